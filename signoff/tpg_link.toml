# Link partition
include = "signoff/tpg_link.limits.toml"
design = "designs/tpg_link.json"

[files]
synth = "build/tpg_link/1_synth.v"
def = "build/tpg_link/final.def"
gds = "build/tpg_link/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tpg_link/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_link/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets
# Every signal to and from the top is registered on both sides, so a die crossing has
# 8.25 ns (8.503 ns less 0.25 ns of uncertainty). At the slow corner with the aged derate
# the top's register takes about 0.6 ns from clock to output, 2 mm of wire buffered every
# 300 um takes about 1.9 ns, the receiving register needs 0.2 ns of setup, and the two
# levels' registers may be clocked up to 0.7 ns apart, 3.4 ns in all. The long wire lies
# in the top, because the partition's interface registers sit within about 0.5 mm of its
# north pins. We give the outside 5.0 ns each way, which keeps 1.6 ns for detours, and
# leave 3.25 ns inside for a register and up to 0.5 mm of wire to its pin (about 1.1 ns).
# The link port reaches the die's pins through one buffer in the 30 um strip (0.2 ns), so
# it gets the specification's 3.0 ns plus that buffer and the 0.7 ns of skew, 4.0 ns.
# In shift the die's pins give 16 ns, and up to 3 mm of top wire and the skew add 3.5 ns,
# so every port gets 20 ns, half the 40 ns period.
[[timing.port]]
name = "link_rx_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "link_tx_ready"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "link_tx_data"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "link_tx_ctrl"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "link_tx_valid"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserts at any time and is released through the partition's tpg_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, and the tester holds the reset released while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Power from the workload's full-load window
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# Maximum frames one way at the 2GFC word rate, against 99% of four full links' content
# (834.3 MB/s, Interface of the trunking port group, section Rates and limits)
[[goal]]
figure = "bench_line_rate_mbytes_per_s"
min = 826.0
