# Global and detailed routing shared by both levels

set_dont_use $dont_use_cells
# The trunk rule is kept in the database from the tree stage, and the rule
# file would create it again, so only its layer range is read here.
set rule_file [open [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]]
regexp -line {^set clock_trunk_layers (\S+)} [read $rule_file] -> clock_trunk_layers
close $rule_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# Global route
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# Repair on global routes
global_route -start_incremental
repair_all_nets {slow fast}
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_all_nets {slow fast}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/reports/grt_antennas.rpt
report_stage grt
report_clocks grt
save_stage grt

# Detailed route
# The trunks go first, alone on their own layers, so that each pin is
# reached by a via stack, and keep their wires while the rest is routed.
route_clock_trunks
detailed_route_around_trunks -output_drc $build_dir/reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Memory clocks on extracted wires
# Routing moved the advance by up to 0.08 ns in the partition and 0.17 ns at
# the top, so the chains are retuned once more on extracted wires.
settle_routed_sram_clocks $sram_clock_routed_rounds($level) $build_dir/route_settle.spef
report_sram_clocks $build_dir/reports/route_sram_clock.rpt
puts [exec cat $build_dir/reports/route_sram_clock.rpt]

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $build_dir/reports/route_antennas.rpt
estimate_parasitics -global_routing
report_stage route
save_stage route
