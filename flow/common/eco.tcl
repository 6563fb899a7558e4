# Timing ECO on the routed database, shared by both levels

set_dont_use $dont_use_cells
set rule_file [open [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]]
regexp -line {^set clock_trunk_layers (\S+)} [read $rule_file] -> clock_trunk_layers
close $rule_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
read_extracted $eco_source_dir/final.spef
report_stage eco_before

# Repairs
# The repairs run on extracted wires. Nets whose pins changed or moved lose
# their wires and are taken anew by an incremental global and detailed route.
# Routing every net again instead, once more than 500 had changed, moved
# wires that the repairs had judged and left the top with 82 slew misses and
# setup 0.14 ns worse (run 021), where the incremental route left 6 and none,
# with no router violation. A second round repairs what the first left, on
# the wires extracted again.
proc eco_round {round} {
  global build_dir eco_setup_margin eco_hold_margin antenna_cell antenna_margin route_time_limit fill_cells
  set snapshot [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_all_nets {slow fast}
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_all_nets {slow fast}
  detailed_placement
  set touched [unwire_changes $snapshot]
  global_route -end_incremental
  puts "eco: round $round, $touched nets changed"

  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $build_dir/reports/eco_drc_$round.rpt -droute_time_limit $route_time_limit -verbose 1

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# The repairs judge new nets on global routes, whose detailed routes then came
# out with slews up to 0.1 ns over the limit at the top, so the ECO repairs
# slew with a wider margin.
set slew_margin $eco_slew_margin
eco_round 1
write_def $build_dir/eco_round1.def
extract_wires $build_dir/eco_round1.def $build_dir/eco_round1.spef
report_stage eco_round1
eco_round 2

# ECO database
set build_dir $eco_dir
file mkdir $build_dir/reports
source $flow_dir/common/finish.tcl
