# Top timing ECO on the routed database

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/scan_check.tcl
source $flow_dir/common/incremental.tcl

set eco_source_dir $build_dir/routed
set eco_dir $build_dir/eco
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $eco_source_dir/final.odb
read_constraints {slow fast}
read_rc_rules
source $flow_dir/common/eco.tcl
