# Crossings between apb_clk and core_clk

# The APB slave holds its request and data steady until the core domain acknowledges, and the core
# domain holds its answer until the request falls. Request, acknowledge and core_running pass through
# tpg_sync pairs, and the held words are taken only after them. A bound under one core_clk period keeps
# every held word ahead of the synchronized strobe that qualifies it, in both directions.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks. The handshake keeps the data steady instead.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same bound on the way back, from the register file to the APB slave.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold has no meaning here either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
