include = "signoff/element_group.limits.toml"
design = "designs/element_group.json"

[files]
synth = "build/element_group/synth.v"
def = "build/element_group/final.def"
gds = "build/element_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/element_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/element_group.shift.sdc"]

[timing]
max_fanout = 8

# Every port has a top register at the boundary, and between 0.1 and 1.0 ns
# of the path lies outside the partition.
[[timing.port]]
name = "*"
input_ns = [0.1, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 15

# The broadcast bus comes from the top's broadcast registers up the east
# column to registers at the partition's pins, and 4.6 ns of it lies outside.
[[timing.port]]
name = "bcast_*"
input_ns = [0.1, 4.6]
driver = "sg13g2_buf_2"
load_ff = 15

[decks]
# Over 10,000 cells the extra rules are left out at a release too.
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Not in the partition, but the top's reference memory is in the bench's RTL.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis, which ties each chain's last flop to the lockup latch (in the RTL) that drives scan_out"

[[allow]]
what = "latch"
names = ["g_chain_end*.u_lockup.u_cell"]
reason = "lockup latch at the end of each scan chain, clocked from the leaf of the chain's last flop, because the skew across the hierarchy exceeds a direct shift path's hold at the top's first flop"

[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
