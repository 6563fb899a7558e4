# Top routing

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/clock_trim.tcl
source $flow_dir/common/incremental.tcl

set ::clock_tree_built 1
load_stage cts {slow fast}
source $flow_dir/calib_engine/partition_antennas.tcl
source $flow_dir/common/route.tcl
