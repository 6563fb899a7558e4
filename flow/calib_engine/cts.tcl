# Top clock tree, timed at the slow and fast corners

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl

load_stage place {slow fast}
source $flow_dir/common/cts.tcl
