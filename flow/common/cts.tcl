# Clock tree and timing repair shared by both levels

set_dont_use $dont_use_cells
set constraints_dir [file dirname $::env(SDC_FILE)]
source $constraints_dir/clock_trunk_ndr.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/clock_trim.tcl

# Trunk wire
# The platform's figures price Metal4 and Metal5 at 0.63 to 0.68 ohm/um and
# every via cut at 2 ohms, which is what the estimates of the trunks go by.
# Extraction reads 0.44 ohm/um at double width as at single and the LEF's
# 20 ohms a cut, and a routed trunk changes layer about 30 times a millimetre
# and reaches each pin by a stack of four cuts: 1.8 ohm/um in all on the
# top's trunks. The top's gated row copies came out 0.6 ns later than the tree
# had planned. The tree stage therefore prices Metal4 and Metal5, which only
# the trunks take here, at 0.44 ohm/um plus 30 cuts of 20 ohms a millimetre,
# and every cut at 20 ohms.
if {$level in $trunk_wire_levels} {
  foreach layer {Metal4 Metal5} {
    set_layer_rc -layer $layer -resistance $trunk_wire_resistance -capacitance $trunk_wire_capacitance
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $trunk_via_resistance
  }
}

# Tree
# The builder's own rules are left off, and the trunk rule of the long-life
# set-up goes on every net whose loads all pass the clock on.
set detached [detach_sram_clocks]
set_max_transition -clock_path $cts_slew_target [all_clocks]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none
align_clock_roots
hang_lockup_latches
if {$level in $clock_trim_levels} {
  puts "cts: [insert_trim_chains $clock_trim_partition_chain $clock_trim_west_chain] pins behind trim chains"
}
set trunk_nets [assign_clock_trunk_ndr]
puts "cts: $trunk_nets trunk nets on the double-width rule"

# Trunk drivers
# The builder sizes its cells for wires of the default width. A smallest
# driver on a long double-width trunk missed the clock slew limit once
# routed, so no trunk net keeps a driver below the level's drive, and a long
# trunk gets a stronger one by its span. At the top an sg13g2_inv_4 drove the
# register block's gated branch 870 um to its leaves at 0.44 ns, and in the
# partition an sg13g2_buf_8 drove a gated branch 2.1 mm at 0.42 ns, against
# the 0.35 ns clock limit that the flow's timer holds.
proc net_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / double([dbu_per_micron])}]
}

foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch] || ![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$inst getMaster] getName] -> family drive]} {
      continue
    }
    set span [net_span $net]
    set wanted [expr {$span > $trunk_min_drive_span ? $trunk_min_drive : 1}]
    foreach {length long_drive} $long_trunk_drives {
      if {$span > $length && $long_drive > $wanted} {
        set wanted $long_drive
      }
    }
    if {$drive < $wanted} {
      replace_cell [$inst getName] ${family}_$wanted
    }
  }
}

# Trunk repeaters
# A trunk net that runs further to a load than the strongest driver can take
# within the clock limit gets a repeater before that load. At the top an
# sg13g2_buf_16 drove a trunk net 1.6 mm from the east column to a load on
# the south strip, which saw 0.44 ns once routed. The repeater goes halfway
# along the L-shaped run from the driver to the load whose halfway point lies
# outside the partitions and memories, so that it lands in a channel.
proc inside_block {x y} {
  set x [expr {$x * [dbu_per_micron]}]
  set y [expr {$y * [dbu_per_micron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc halfway_in_channel {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  set step_x [expr {$x1 >= $x0 ? 1 : -1}]
  set step_y [expr {$y1 >= $y0 ? 1 : -1}]
  set dy [expr {abs($y1 - $y0)}]
  set dx [expr {abs($x1 - $x0)}]
  # Upright first, then across
  set upright [expr {$half <= $dy ? [list $x0 [expr {$y0 + $step_y * $half}]] \
    : [list [expr {$x0 + $step_x * ($half - $dy)}] $y1]}]
  # Across first, then upright
  set across [expr {$half <= $dx ? [list [expr {$x0 + $step_x * $half}] $y0] \
    : [list $x1 [expr {$y0 + $step_y * ($half - $dx)}]]}]
  foreach point [list $upright $across] {
    if {![inside_block {*}$point]} {
      return $point
    }
  }
  return $upright
}

if {$level in $trunk_repeater_levels} {
  set repeaters 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_center $driver] x0 y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [iterm_center $iterm] x1 y1
      set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$run <= $trunk_repeater_length} {
        continue
      }
      set location [halfway_in_channel [list $x0 $y0] [list $x1 $y1]]
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      insert_buffer -buffer_cell $tree_root_buffer -load_pins [list [get_pins $pin]] -location $location \
        -buffer_name trunk_repeater -net_name trunk_repeater
      set new_net [$iterm getNet]
      $new_net setSigType CLOCK
      $new_net setNonDefaultRule [$net getNonDefaultRule]
      puts "cts: $pin, [format %.0f $run] um from [[$driver getInst] getName], gets a repeater at\
        ([format %.1f [lindex $location 0]], [format %.1f [lindex $location 1]])"
      incr repeaters
    }
  }
  puts "cts: $repeaters trunk repeaters"
}

# Memory clocks
set ::clock_tree_built 1
read_constraints {slow fast}
estimate_parasitics -placement
set hung [hang_sram_clocks $detached]
settle_sram_clocks hung $sram_clock_rounds
report_sram_clocks $build_dir/reports/cts_sram_clock_tree.rpt
source $flow_dir/common/test_enable_tree.tcl

# Timing repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sram_clocks $build_dir/reports/cts_sram_clock.rpt
puts [exec cat $build_dir/reports/cts_sram_clock.rpt]
global_connect
report_stage cts
report_clocks cts
save_stage cts
