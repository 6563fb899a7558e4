# Top placement, timed at the slow corner against the partitions' views

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl

load_stage pdn slow
source $flow_dir/common/place.tcl
