# Top timing ECO, written to its own folder

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/scan_check.tcl
source $flow_dir/common/incremental.tcl

set eco_source_dir $build_dir
set eco_dir $build_dir/eco
set ::clock_tree_built 1
load_stage final {slow fast}
source $flow_dir/common/eco.tcl
