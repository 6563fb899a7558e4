# Top routed views and extracted timing, ahead of its ECO

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/scan_check.tcl

set ::clock_tree_built 1
load_stage route {slow fast}

# The ECO stage reads these and writes the top's final views.
set build_dir $build_dir/routed
file mkdir $build_dir/reports
source $flow_dir/common/finish.tcl
