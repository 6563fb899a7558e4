# Top routed views and extracted timing, ahead of its ECO

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/clock_trim.tcl
source $flow_dir/common/scan_check.tcl

set ::clock_tree_built 1
load_stage route {slow fast}

# Clock trim on extracted wires
# The tree stage puts the partitions and the west column behind chains for
# the offsets that the routed top showed; what is left of them is trimmed
# here, on the routed layout.
set rule_file [open [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]]
regexp -line {^set clock_trunk_layers (\S+)} [read $rule_file] -> clock_trunk_layers
close $rule_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
remove_fillers
settle_trim_chains $clock_trim_rounds $build_dir/clock_trim.spef $build_dir/reports/route_clock_trim.rpt
puts [exec cat $build_dir/reports/route_clock_trim.rpt]
puts "clock trim: [open_rooms] room blockages removed"
filler_placement $fill_cells
global_connect

# The ECO stage reads these and writes the top's final views.
set build_dir $build_dir/routed
file mkdir $build_dir/reports
source $flow_dir/common/finish.tcl
