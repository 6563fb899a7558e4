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

# Misses on extracted wires: setup under its margin at the slow corner, hold
# at the fast one, and the electrical limits. A partition that the ECO left
# at 0.000 ns missed by 0.001 ns at sign-off, so setup counts from its margin.
proc eco_misses {} {
  set misses {}
  lassign [corner_slack slow max] setup
  lassign [corner_slack fast min] hold
  if {$setup ne "" && $setup < $::eco_setup_margin} {
    lappend misses "setup [format %.3f $setup] ns"
  }
  if {$hold ne "" && $hold < 0} {
    lappend misses "hold [format %.3f $hold] ns"
  }
  foreach check {max_slew max_capacitance max_fanout} {
    set count [llength [electrical_violators $check]]
    if {$count} {
      lappend misses "$count $check"
    }
  }
  return $misses
}

# Pins over one electrical limit
# The platform's memory views give their outputs a capacitance limit of
# 6.4e-14 pF (the kit's own views give 0.064), which every memory output
# breaks. Those pins are left out, since no repair can meet them and each
# round's buffers on the memories' outputs cost the read paths up to 0.05 ns.
proc electrical_violators {check} {
  set pins {}
  foreach line [split [captured [list report_check_types -$check -violators]] \n] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && $check eq "max_capacitance"
        && [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "eco: unparsed violator line: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# Nets kept in place
# A repair unwires the nets that it touches, and the incremental route took
# them anew: at the top it once detoured a broadcast net and lost 3 ns of
# setup. Every net whose setup slack at the slow corner is under the stated
# slack therefore keeps its wires: the net is left alone by the repairs, and
# its driver and loads keep their cells and places. Nets that miss setup or
# an electrical limit are what the ECO is for, so they stay free.
proc keep_critical_nets {min_slack free} {
  set held {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $free [string map {\\ ""} [$net getName]]]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set slack [get_property [get_pins [pin_name $driver]] slack_max]
    if {![string is double -strict $slack] || $slack >= $min_slack || $slack < 0} {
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

# Drivers of the pins over the slew or capacitance limit
proc electrical_violator_nets {} {
  set nets {}
  foreach check {max_slew max_capacitance} {
    foreach pin [electrical_violators $check] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

# A routed layout with nothing to repair goes to the ECO's folder as it is,
# so that the ECO's database is the routed one, byte for byte.
set misses [eco_misses]
if {![llength $misses]} {
  puts "eco: nothing to repair on the routed layout, which is copied unchanged"
  file delete -force $eco_dir
  file copy $eco_source_dir $eco_dir
  exit
}

set eco_firm_cells {}
# The driver of a violating net may be resized, which moves its input pin,
# so the nets into that driver stay free as well.
set free_nets [dict create]
foreach name [electrical_violator_nets] {
  dict set free_nets [string map {\\ ""} $name] 1
  set net [[ord::get_db_block] findNet $name]
  set driver [expr {$net eq "NULL" ? "" : [driver_iterm $net]}]
  if {$driver eq ""} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set free_nets [string map {\\ ""} [[$iterm getNet] getName]] 1
    }
  }
}
set kept_nets [keep_critical_nets $eco_keep_slack $free_nets]
puts "eco: [dict size $kept_nets] nets under [format %.2f $eco_keep_slack] ns of setup slack kept in place"

# Repairs
# The repairs run on extracted wires. Nets whose pins changed or moved lose
# their wires and are taken anew by an incremental global and detailed route.
# Routing every net again instead, once more than 500 had changed, moved
# wires that the repairs had judged and left the top with 82 slew misses and
# setup 0.14 ns worse (run 021), where the incremental route left 6 and none,
# with no router violation. A second round repairs what the first left, on
# the wires extracted again.

# The slew repair sees only the violating nets: with every net in reach, the
# ECO's wider slew margin buffered long broadcast nets that met their limit,
# whose new wires then cost up to 3 ns of setup (run 028).
proc repair_violator_nets {} {
  global slew_margin cap_margin
  set names [electrical_violator_nets]
  if {![llength $names]} {
    return 0
  }
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] 1
  }
  set frozen {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $wanted [string map {\\ ""} [$net getName]]]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  # A kept port buffer on a violating net may be sized, not removed.
  set port_buffers {}
  foreach name $names {
    set net [$block findNet $name]
    set driver [expr {$net eq "NULL" ? "" : [driver_iterm $net]}]
    if {$driver ne "" && [[$driver getInst] isDoNotTouch]
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setDoNotTouch 0
      lappend port_buffers [$driver getInst]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set status [catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} message]
  foreach net $frozen {
    $net setDoNotTouch 0
  }
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  read_constraints {slow fast}
  if {$status} {
    error $message
  }
  return [llength $names]
}

proc eco_round {round} {
  global build_dir eco_setup_margin eco_hold_margin antenna_cell antenna_margin route_time_limit fill_cells
  set snapshot [layout_snapshot]
  remove_fillers
  global_route -start_incremental
  puts "eco: round $round, slew repair on [repair_violator_nets] nets"
  lassign [corner_slack slow max] setup
  if {$setup ne "" && $setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  lassign [corner_slack fast min] hold
  if {$hold ne "" && $hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set changed [legalize_late_cells $snapshot]
  set touched [unwire_changes $snapshot]
  set crossed [unwire_nets_over $changed $::late_cell_wire_margin 3]
  check_kept_nets $::kept_nets
  global_route -end_incremental
  puts "eco: round $round, $touched nets changed, $crossed more over new or moved cells"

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
puts "eco: repairing [join $misses {, }]"
eco_round 1
for {set round 2} {$round <= $eco_rounds} {incr round} {
  set last [expr {$round - 1}]
  write_def $build_dir/eco_round$last.def
  extract_wires $build_dir/eco_round$last.def $build_dir/eco_round$last.spef
  report_stage eco_round$last
  set misses [eco_misses]
  if {![llength $misses]} {
    break
  }
  puts "eco: after round $last, [join $misses {, }]"
  eco_round $round
}
foreach inst [lsort -unique $eco_firm_cells] {
  $inst setPlacementStatus PLACED
}

# ECO database
set build_dir $eco_dir
file mkdir $build_dir/reports
source $flow_dir/common/finish.tcl
