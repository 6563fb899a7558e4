include = "signoff/calib_engine.limits.toml"
design = "designs/calib_engine.json"
patience = 4

# Hand-off views of the partition. An early run before they exist can point
# this at an empty folder with -D.
[vars]
partition_views = "build/element_group"

[files]
synth = "build/calib_engine/synth.v"
def = "build/calib_engine/final.def"
gds = "build/calib_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/calib_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calib_engine.shift.sdc"]

[timing]
max_fanout = 8
max_delay_ns = 6.667

# The fabric reset is released synchronously and timed like the bus.
[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 9.0]

# Scan ports carry nothing in functional mode but stay timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# A quarter of the shift period outside every port, for the tester and pads.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[decks]
# Over 10,000 cells the extra rules are left out at a release too.
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "element_group"
lef = "$partition_views/element_group.lef"
gds = "$partition_views/final.gds"
lib = { slow = "$partition_views/element_group_slow.lib", typical = "$partition_views/element_group_typ.lib", fast = "$partition_views/element_group_fast.lib" }

# Register bridge, fabric to sample
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request"]
reason = "the request level enters the sample half through u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_write", "u_register_bridge.request_addr", "u_register_bridge.request_wdata"]
reason = "held from before the request rises until the access ends, and taken when the synchronized request starts it"

# Register bridge, sample to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge"]
reason = "the acknowledge level enters the fabric half through u_sync_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.sample_ready"]
reason = "the sample-ready level enters the fabric half through u_sync_ready"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_rdata", "u_register_bridge.response_error"]
reason = "held while the acknowledge is high, and taken when the synchronized acknowledge or ready selects it"

# Sample reset
[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func"]
reason = "asynchronous outside reset, released through u_reset_sync"

[[crossing]]
scheme = "static"
from = ["rst_sample_n"]
modes = ["shift"]
reason = "held inactive by case analysis while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis, which stitches the top's flops from each partition's scan_out, driven by the partition's own lockup latch, to scan_out"

[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[allow]]
what = "latch"
names = ["g_scan*.u_entry_latch.u_cell"]
reason = "lockup latches where a scan chain enters a partition, because the skew across the hierarchy exceeds a direct shift path's hold (the partition's own latch ends the chain where it leaves)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the register map decodes ahb_haddr[15:0] and ignores bits 16 to 31; bursts are served as single transfers, so SEQ and NONSEQ are alike, and the protection and lock signals are ignored, as the interface states"
