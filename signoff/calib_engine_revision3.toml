include = "signoff/calib_engine.limits.toml"
# Revision 3, the metal-only change on release 1.4's routed top. Judged under
# the release top's name, so that the top's rows in signoff/pending apply to
# it as they stand; run it with --out, since the default folder is the
# release top's.
name = "calib_engine"
design = "designs/calib_engine_revision3.json"
patience = 4

# Hand-off views of the partition. An early run before they exist can point
# this at an empty folder with -D.
[vars]
partition_views = "build/element_group"

# The patched RTL's synthesis is the reference of equiv; the layout is the
# ECO script's, on a copy of the release top's routed database.
[files]
synth = "build/revision3/synth.v"
def = "build/revision3/final.def"
gds = "build/revision3/final.gds"

# Release 1.4's routed top is the start. The change takes spare cells that
# stand in the layout already and moves a revision bit between its two tie
# cells, so the base layers, the pins, the outline and the clock tree stay as
# they were, and so does every shape from Via3 up.
[frozen]
start = "build/calib_engine/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 3 is a metal-only change on Metal1 to Metal3 with their vias"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins change, counted from the change before the layout ran:
# 6 new nets of the patch (the state bit, its next-state pair, the counted
# event and the read field's pair), 8 tie nets of the two spare groups used
# (four a group), both nets of revision bit 0, the scan link that the flop
# splits, and 6 nets that gain or trade a load (the clear, CANCELLED_COUNT's
# bit 0 and its next value, the STATUS word decode, a leaf of the reset tree
# and the read term that the field joins). No other net may move.
[[goal]]
figure = "nets_rerouted"
max = 23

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
