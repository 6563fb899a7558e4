# Placement steps shared by both levels

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# Tie cells
# Every tied input gets its own tie cell here, and repair_design joins them
# again under the fan-out limit once they are placed.
repair_tie_fanout

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalization
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# Timing repair
# Rebuffering can leave slew misses behind, and mending those costs setup
# again, so timing is repaired on both sides of a second electrical repair.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/place_$net.rpt
}

estimate_parasitics -placement
report_stage place
save_stage place
