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

# Nets kept in place
# A repair unwires the nets that it touches, and the incremental route took
# them anew: at the top it once detoured a broadcast net and lost 3 ns of
# setup. Every net whose setup slack at the slow corner is under the stated
# slack therefore keeps its wires: the net is left alone by the repairs, and
# its driver and loads keep their cells and places.
proc keep_critical_nets {min_slack} {
  set held {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set slack [get_property [get_pins [pin_name $driver]] slack_max]
    if {![string is double -strict $slack] || $slack >= $min_slack} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend ::eco_firm_cells $inst
        }
      }
    }
    dict set held [$net getName] $slack
  }
  return $held
}

proc check_kept_nets {held} {
  set block [ord::get_db_block]
  dict for {name slack} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: net $name, setup slack [format %.3f $slack] ns, lost its wires"
    }
  }
}

set eco_firm_cells {}
set kept_nets [keep_critical_nets $eco_keep_slack]
puts "eco: [dict size $kept_nets] nets under [format %.2f $eco_keep_slack] ns of setup slack kept in place"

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
  check_kept_nets $::kept_nets
  global_route -end_incremental
  puts "eco: round $round, $touched nets changed"

  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route_around_trunks -output_drc $build_dir/reports/eco_drc_$round.rpt -droute_time_limit $route_time_limit -verbose 1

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
foreach inst [lsort -unique $eco_firm_cells] {
  $inst setPlacementStatus PLACED
}

# ECO database
set build_dir $eco_dir
file mkdir $build_dir/reports
source $flow_dir/common/finish.tcl
