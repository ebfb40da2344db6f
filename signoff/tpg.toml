# Port group top
include = "signoff/tpg.limits.toml"
design = "designs/tpg.json"

[files]
synth = "build/tpg/1_synth.v"
def = "build/tpg/final.def"
gds = "build/tpg/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tpg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg/shift.sdc"]

# Memories, inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan pins in operation, at the tester's share of the period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Link partition, hardened once and placed four times
[[macro]]
name = "tpg_link"
lef = "build/tpg_link/abstract/tpg_link.lef"
gds = "build/tpg_link/final.gds"
lib = { slow = "build/tpg_link/abstract/tpg_link_slow.lib", typical = "build/tpg_link/abstract/tpg_link_typical.lib", fast = "build/tpg_link/abstract/tpg_link_fast.lib" }

# APB inputs that no register needs: protection is ignored, and no register has a field in
# bits 31:24, so those data bits and their strobe are never read
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_pprot is ignored and every register field lies in bits 23:0 (Interface of the trunking port group, section Registers)"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request into the core domain, through the register file's tpg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata", "u_apb.request_strobe"]
reason = "held from before request rises until it falls, and taken only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_running"]
reason = "answer and core-domain state into the APB domain, each through the APB slave's tpg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data", "u_regs.acknowledge_error"]
reason = "held while acknowledge is high, and taken only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["apb_running"]
reason = "the APB domain's state for the root gates' enables, cleared by the APB reset, through a tpg_sync into the core domain"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_link*.core_rst_n"]
modes = ["func"]
reason = "each partition releases the raw reset through its own tpg_reset_sync, which the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each asserts at any time and is released through its domain's tpg_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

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
