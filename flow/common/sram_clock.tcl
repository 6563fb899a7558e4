# SRAM clock advance
# The memories' clock pins are taken off the clock before the tree is built,
# so that the tree balances the registers alone. Each pin is then hung on a
# tree net through a buffer of its own, picked so that the pin is clocked
# ahead of the registers that capture its DOUT by what its read path needs
# at the slow corner with the long-life derates, plus a margin, and never
# behind them. Any more advance only widens the clock skew.

source $flow_dir/common/late_cells.tcl

proc sram_clock_pins {} {
  global sram_masters
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match {[AB]_CLK} $name] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc detach_sram_clocks {} {
  set detached {}
  foreach iterm [sram_clock_pins] {
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers whose D takes a DOUT bit of the port of this clock pin, through
# buffers if the repairs put any there
proc capture_flops {clock_iterm} {
  set inst [$clock_iterm getInst]
  set port [string index [[$clock_iterm getMTerm] getName] 0]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[[$load getMTerm] getName] eq "D"} {
          lappend flops $cell
        } elseif {[$cell findITerm X] ne "NULL" && [[$cell findITerm X] getNet] ne "NULL"} {
          lappend nets [[$cell findITerm X] getNet]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc clock_arrival {pin_path {edge rise}} {
  return [get_property [get_pins $pin_path] arrival_max_$edge]
}

# Worst setup slack of the paths from a memory clock pin through its DOUT
proc read_slack {pin_path} {
  set worst ""
  foreach path [find_timing_paths -from [get_pins $pin_path] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Advance that the read path of a pin needs: a change of the pin's arrival
# moves the read slack by as much, so the need is the same whatever the
# present advance.
proc needed_advance {advance slack} {
  global sram_read_margin
  return [expr {max(0.0, $advance - $slack + $sram_read_margin)}]
}

proc capture_arrival {flops} {
  set earliest ""
  foreach flop $flops {
    set arrival [clock_arrival "[$flop getName]/CLK"]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc drives_sram {net} {
  global sram_masters
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] in $sram_masters} {
      return 1
    }
  }
  return 0
}

# Tree nets below a root, through buffers and inverters, each with its
# polarity and the arrival of the clock's rising edge at its driver. Nets
# into the memories and the memory clock drivers are no taps.
proc tree_taps {root_name} {
  set block [ord::get_db_block]
  set taps [list [list [$block findNet $root_name] 0.0 0]]
  set queue [list [list [$block findNet $root_name] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "A"} {
        continue
      }
      set cell [$load getInst]
      if {[string match *_sram_clock_* [$cell getName]] || [string match *_clock_trim_* [$cell getName]]} {
        continue
      }
      foreach {pin flips} {X 0 Y 1} {
        set output [$cell findITerm $pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set polarity [expr {$inverted ^ $flips}]
        set edge [expr {$polarity ? "fall" : "rise"}]
        set next [$output getNet]
        if {[drives_sram $next]} {
          continue
        }
        lappend taps [list $next [clock_arrival "[$cell getName]/$pin" $edge] $polarity]
        lappend queue [list $next $polarity]
      }
    }
  }
  return $taps
}

# Distance from a point to the nearest pin of a net, and that pin's place
proc nearest_pin {net x y} {
  set nearest [list 1e9 $x $y]
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_center $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [bterm_center $bterm]
  }
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance $px $py]
    }
  }
  return $nearest
}

proc chain_polarity {chain} {
  set polarity 0
  foreach master $chain {
    if {[string match *_inv_* $master]} {
      set polarity [expr {!$polarity}]
    }
  }
  return $polarity
}

# Picks the untried tap and driver chain whose predicted arrival, tap plus
# chain, is nearest the target, among taps within reach of the pin that keep
# one load spare under the fanout limit once the chain is on them, because a
# full tap net broke the clock slew limit on routed wires. Chain
# delays start from the table in the settings and follow what each pin
# measured.
proc pick_tap {taps target delays x y reach tried {skip_trunks 0}} {
  global clock_max_fanout
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival polarity
    if {[lindex [nearest_pin $net $x $y] 0] > $reach} {
      continue
    }
    if {$skip_trunks && [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + 1 >= $clock_max_fanout} {
      continue
    }
    dict for {chain delay} $delays {
      if {[chain_polarity $chain] != $polarity || [dict exists $tried [list [$net getName] $chain]]} {
        continue
      }
      set error [expr {abs($arrival + $delay - $target)}]
      if {$error < $best_error} {
        set best [list {*}$tap $chain]
        set best_error $error
      }
    }
  }
  return $best
}

proc sram_driver_name {iterm} {
  return [string map {[ _ ] "" . _ \\ "" / _} [pin_name $iterm]]_sram_clock
}

# The test enable trees are held from the repairs, and the database refuses
# to join or leave a held net, so the hold is lifted while a copy of a clock
# gate joins its test enable or is removed.
proc with_nets_free {inst script} {
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# Drives a memory clock pin from a tap through a chain of buffers or
# inverters. The chain starts near the tap's nearest pin, so that the tree
# net gains little wire, and steps towards the memory.
proc drive_sram_clock {iterm tap} {
  lassign $tap tap_net arrival polarity chain
  set name [sram_driver_name $iterm]
  set block [ord::get_db_block]
  set first [$block findInst ${name}_0]
  if {$first ne "NULL"} {
    foreach pin {A CLK} {
      set input [$first findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend ::sram_clock_rewired [[$input getNet] getName]
      }
    }
  }
  lappend ::sram_clock_rewired [$tap_net getName]
  set riders {}
  if {[$iterm getNet] ne "NULL"} {
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lappend riders $load
        $load disconnect
      }
    }
  }
  set old_nets {}
  for {set stage 0} {[set old [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
    foreach old_iterm [$old getITerms] {
      if {[$old_iterm isOutputSignal] && [$old_iterm getNet] ne "NULL"} {
        lappend old_nets [[$old_iterm getNet] getName]
      }
    }
    with_nets_free $old {odb::dbInst_destroy $old}
  }
  $iterm disconnect
  foreach old_name $old_nets {
    set old_net [$block findNet $old_name]
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  lassign [iterm_center $iterm] x y
  lassign [nearest_pin $tap_net $x $y] distance px py
  set input $tap_net
  set stages [llength $chain]
  set stage 0
  foreach master $chain {
    set share [expr {($stage + 1) / double($stages + 3)}]
    set cell_x [expr {$px + $share * ($x - $px)}]
    set cell_y [expr {$py + $share * ($y - $py)}]
    set net [new_net ${name}_${stage}_out]
    if {$master eq "gate_copy"} {
      lassign $::sram_clock_gate($name) gate_master gate_net test_net
      set cell [new_cell $gate_master ${name}_$stage $cell_x $cell_y]
      [$cell findITerm GATE] connect [[ord::get_db_block] findNet $gate_net]
      set test [[ord::get_db_block] findNet $test_net]
      set held [$test isDoNotTouch]
      $test setDoNotTouch 0
      [$cell findITerm SCE] connect $test
      $test setDoNotTouch $held
      [$cell findITerm CLK] connect $input
      [$cell findITerm GCLK] connect $net
    } else {
      set cell [new_cell $master ${name}_$stage $cell_x $cell_y]
      set output [$cell findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]]
      [$cell findITerm A] connect $input
      $output connect $net
    }
    set input $net
    incr stage
  }
  $iterm connect $input
  foreach load $riders {
    $load connect $input
  }
  return $tap
}

# A pin whose port has no DOUT capture registers (a write-only port) follows
# the other clock pin of its memory.
proc hang_sram_clocks {detached} {
  global sram_read_margin sram_clock_reach
  set hung {}
  set followers {}
  foreach item $detached {
    lassign $item iterm root_name
    set flops [capture_flops $iterm]
    if {![llength $flops]} {
      lappend followers $iterm
      continue
    }
    set gate [clock_gate_of [[ord::get_db_block] findNet $root_name]]
    set gated [expr {$gate ne ""}]
    if {$gated} {
      set ::sram_clock_gate([sram_driver_name $iterm]) [gate_template $gate]
      set root_name [clock_root [$gate findITerm CLK]]
    }
    # The read path is not timed before the pin is hung, so the first aim is
    # the margin alone, and the retune rounds go on from what it measures.
    lassign [iterm_center $iterm] x y
    set target [expr {[capture_arrival $flops] - $sram_read_margin}]
    set tap [pick_tap [tree_taps $root_name] $target [driver_delays $gated] $x $y $sram_clock_reach {}]
    if {$tap eq ""} {
      error "sram clock: no tree net within $sram_clock_reach um of [pin_name $iterm]"
    }
    drive_sram_clock $iterm $tap
    lappend hung [list $iterm $flops $root_name $tap {} {} $gated]
  }
  foreach iterm $followers {
    set leader ""
    foreach item $hung {
      if {[[lindex $item 0] getInst] eq [$iterm getInst]} {
        set leader [lindex $item 0]
      }
    }
    if {$leader eq ""} {
      error "sram clock: no capture registers on any port of [[$iterm getInst] getName]"
    }
    $iterm connect [$leader getNet]
  }
  return $hung
}

# A memory clocked behind a clock gate gets a copy of that gate at the head
# of its chain, so that the copy can take an earlier tap of the ungated tree.
proc driver_delays {{gated 0}} {
  global sram_clock_drivers sram_clock_gate_delay
  if {!$gated} {
    return $sram_clock_drivers
  }
  set delays [dict create gate_copy $sram_clock_gate_delay]
  dict for {chain delay} $sram_clock_drivers {
    dict set delays [list gate_copy {*}$chain] [expr {$delay + $sram_clock_gate_delay}]
  }
  return $delays
}

# What a copy of a clock gate needs: its master and its enable nets
proc gate_template {gate} {
  return [list [[$gate getMaster] getName] [[[$gate findITerm GATE] getNet] getName] \
    [[[$gate findITerm SCE] getNet] getName]]
}

proc clock_gate_of {net} {
  set driver [driver_iterm $net]
  if {$driver ne "" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
    return [$driver getInst]
  }
  return ""
}

# How far a measured advance is off what the pin needs. With raise_only a
# pin with more advance than it needs counts as settled, and one short of it
# counts far worse than any with too much.
proc advance_error {advance needed raise_only} {
  global sram_clock_tolerance
  if {!$raise_only} {
    return [expr {abs($advance - $needed)}]
  }
  if {$advance >= $needed - $sram_clock_tolerance} {
    return [expr {max(0.0, $advance - $needed)}]
  }
  return [expr {1.0 + $needed - $advance}]
}

# Each pin whose advance is off what it needs moves to the untried tap and
# driver that its measured delays point to. A pin that has not settled when
# the rounds end goes back to the best one it had. On routed wires every
# move also moves the tap net's other loads, so there only pins short of
# their need move (raise_only), and neither to nor from a trunk net, whose
# wires are routed ahead of the others at the tree stage.
proc retune_sram_clocks {hung_var final {raise_only 0}} {
  upvar $hung_var hung
  global sram_clock_tolerance sram_clock_reach
  set moved 0
  set retuned {}
  foreach item $hung {
    lassign $item iterm flops root_name tap tried measured gated
    lassign $tap tap_net tap_arrival polarity chain
    set arrival [clock_arrival [pin_name $iterm]]
    set capture [capture_arrival $flops]
    set advance [expr {$capture - $arrival}]
    set slack [read_slack [pin_name $iterm]]
    set needed [needed_advance $advance $slack]
    dict set measured $chain [expr {$arrival - $tap_arrival}]
    set offsets {}
    dict for {name delay} $measured {
      lappend offsets [expr {$delay - [dict get [driver_delays $gated] $name]}]
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set delays {}
    dict for {name delay} [driver_delays $gated] {
      dict set delays $name [expr {[dict exists $measured $name] ? [dict get $measured $name] : $delay + $offset}]
    }
    set error [advance_error $advance $needed $raise_only]
    dict set tried [list [$tap_net getName] $chain] [list $tap $error]
    puts [format "sram clock: %s from %s by %s, advance %.3f, read slack %.3f, needed %.3f" \
      [pin_name $iterm] [$tap_net getName] $chain $advance $slack $needed]
    set fixed [expr {$raise_only && [$tap_net getNonDefaultRule] ne "NULL"}]
    if {$error > $sram_clock_tolerance && !$fixed} {
      lassign [iterm_center $iterm] x y
      set next ""
      if {$final} {
        set best 1e9
        dict for {key entry} $tried {
          if {[lindex $entry 1] < $best} {
            set best [lindex $entry 1]
            set next [lindex $entry 0]
          }
        }
        if {$next eq $tap} {
          set next ""
        }
      } else {
        set target [expr {$capture - $needed}]
        set next [pick_tap [tree_taps $root_name] $target $delays $x $y $sram_clock_reach $tried $raise_only]
      }
      if {$next ne ""} {
        set tap [drive_sram_clock $iterm $next]
        incr moved
      }
    }
    lappend retuned [list $iterm $flops $root_name $tap $tried $measured $gated]
  }
  set hung $retuned
  return $moved
}

# Retunes until every pin is in its window, then keeps the repairs off the
# memory clock drivers
proc settle_sram_clocks {hung_var rounds} {
  upvar $hung_var hung
  for {set round 0} {$round <= $rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    if {![retune_sram_clocks hung [expr {$round == $rounds}]]} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set_dont_touch [get_cells *_sram_clock_*]
}

# A pin is short when its advance falls below what its read path needs by
# more than the tolerance, and early when it exceeds it by as much. Short
# pins are counted.
proc report_sram_clocks {file} {
  global sram_clock_tolerance sram_read_margin
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel [format "%-52s %-14s %-28s %8s %8s %8s %8s %8s" pin drivers tap clock capture advance slack needed]
  set outside 0
  foreach iterm [sram_clock_pins] {
    set arrival [clock_arrival [pin_name $iterm]]
    set flops [capture_flops $iterm]
    if {![llength $flops]} {
      puts $channel [format "%-52s %-14s %-28s %8.3f" [pin_name $iterm] shared [[$iterm getNet] getName] $arrival]
      continue
    }
    set capture [capture_arrival $flops]
    set advance [expr {$capture - $arrival}]
    set slack [read_slack [pin_name $iterm]]
    set needed [needed_advance $advance $slack]
    set mark ""
    if {$advance < $needed - $sram_clock_tolerance} {
      set mark " short"
      incr outside
    } elseif {$advance > $needed + $sram_clock_tolerance} {
      set mark " early"
    }
    set name [sram_driver_name $iterm]
    set chain {}
    for {set stage 0} {[set cell [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
      set master [string map {sg13g2_ ""} [[$cell getMaster] getName]]
      lappend chain [expr {[$cell findITerm GCLK] ne "NULL" ? "gate_copy" : $master}]
    }
    set first [$block findInst ${name}_0]
    set input [$first findITerm A]
    if {$input eq "NULL"} {
      set input [$first findITerm CLK]
    }
    set tap [$input getNet]
    puts $channel [format "%-52s %-14s %-28s %8.3f %8.3f %8.3f %8.3f %8.3f%s" [pin_name $iterm] \
      [join $chain +] [$tap getName] $arrival $capture $advance $slack $needed $mark]
  }
  puts $channel "read margin $sram_read_margin ns; pins short of the advance they need by more than $sram_clock_tolerance ns: $outside"
  close $channel
  return $outside
}

# Memory clocks on routed wires
# The chains are read back from the database, timed on extracted wires and
# retuned. Tap nets that gain or lose a pin give up their wires, and the
# router takes them, trunk nets first, and the new chain nets anew.
proc routed_sram_clocks {} {
  set block [ord::get_db_block]
  set hung {}
  foreach iterm [sram_clock_pins] {
    set flops [capture_flops $iterm]
    if {![llength $flops]} {
      continue
    }
    set name [sram_driver_name $iterm]
    set chain {}
    set gated 0
    for {set stage 0} {[set cell [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
      if {[$cell findITerm GCLK] ne "NULL"} {
        lappend chain gate_copy
        set gated 1
        set ::sram_clock_gate($name) [gate_template $cell]
      } else {
        lappend chain [[$cell getMaster] getName]
      }
    }
    set first [$block findInst ${name}_0]
    set input [$first findITerm [expr {$gated ? "CLK" : "A"}]]
    set tap_net [$input getNet]
    set root_name [clock_root $input]
    set tap ""
    foreach candidate [tree_taps $root_name] {
      if {[[lindex $candidate 0] getName] eq [$tap_net getName]} {
        set tap [list {*}$candidate $chain]
      }
    }
    if {$tap eq ""} {
      error "sram clock: tap [$tap_net getName] of [pin_name $iterm] is not on the tree of $root_name"
    }
    lappend hung [list $iterm $flops $root_name $tap {} {} $gated]
  }
  return $hung
}

proc settle_routed_sram_clocks {rounds spef} {
  global extraction_rules late_cell_wire_margin
  unset_dont_touch [get_cells *_sram_clock_*]
  set hung [routed_sram_clocks]
  for {set round 0} {$round <= $rounds} {incr round} {
    write_def [file rootname $spef].def
    extract_wires [file rootname $spef].def $spef
    set ::sram_clock_rewired {}
    set snapshot [layout_snapshot]
    if {![retune_sram_clocks hung [expr {$round == $rounds}] 1]} {
      break
    }
    set changed [legalize_late_cells $snapshot]
    global_route -start_incremental
    foreach name [lsort -unique $::sram_clock_rewired] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "sram clock: [unwire_nets_over $changed $late_cell_wire_margin 3] nets over the new chain cells unwired"
    global_route -end_incremental
    detailed_route_around_trunks -verbose 0
  }
  set_dont_touch [get_cells *_sram_clock_*]
}

# Clock trunk routing
# The trunk nets are routed alone, ahead of all other nets and on the trunk
# layers only. Among the other nets the router stepped down to Metal2 and
# Metal3 to reach a pin or to pass a neighbour; with the pins still free it
# reaches each one by a via stack. The other nets are held as special nets
# meanwhile, which the router leaves alone. Among routed nets a pin may have
# no way in from the trunk layers, and the trunk nets are then left to the
# next detailed route with the others.
#
# Along a memory's edge the router cannot keep the rule's spacing to the
# memory's pins, nor to the pins of the capture flops in the row beside
# them, and it narrowed the trunk there to the default width (a 0.07 um
# piece in the partition, 525 um at the top). The trunk layers are closed
# along each memory while the trunks are routed: over the halo on its sides,
# and in a band beyond its upper and lower edges. Which band width leaves no
# such piece differs from layout to layout: on one top 4, 6 and 7 um did and
# 5 um did not, on two other tops and three partitions 5 um did, 3 um left
# the top's trunk running just outside the band and 8 um cut trunk pins off
# their layers. The trunks are therefore routed with each width of
# trunk_keep_outs in turn, and the first that leaves no piece off the rule is
# kept, or else the one that leaves the fewest.
set trunk_keep_outs {5.0 4.0 6.0 7.0}
# Metal off the rule within this distance (um) of a pin of its net belongs
# to the via stack down to the pin, as the specification defines a trunk
# segment.
set trunk_stack_reach 0.7

proc memory_keep_outs {across} {
  global sram_masters macro_halo_side
  set dbu [dbu_per_micron]
  set across [expr {round($across * $dbu)}]
  set along [expr {round($macro_halo_side * $dbu)}]
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend bands [list $x0 $y1 $x1 [expr {$y1 + $across}]] [list $x0 [expr {$y0 - $across}] $x1 $y0] \
      [list [expr {$x0 - $along}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $along}] $y1]
  }
  return $bands
}

# Pieces of a trunk net's wire that are narrowed or off the trunk layers,
# farther from its pins than a via stack reaches, as {x0 y0 x1 y1}
proc trunk_pieces_off_rule {net} {
  global clock_trunk_layers trunk_stack_reach
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set tech [ord::get_db_tech]
  set dbu [dbu_per_micron]
  lassign [split $clock_trunk_layers -] low high
  set low_level [[$tech findLayer $low] getRoutingLevel]
  set high_level [[$tech findLayer $high] getRoutingLevel]
  set rule [[$net getNonDefaultRule] getLayerRule [$tech findLayer $low]]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set reach [expr {$trunk_stack_reach * $dbu}]
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set ruled 0
  set previous ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set ruled 0
      set previous ""
    } elseif {$code == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne "" && $point ne $previous} {
        set level [$layer getRoutingLevel]
        if {!$ruled || $level < $low_level || $level > $high_level} {
          set far 0
          foreach end [list $previous $point] {
            lassign $end x y
            set nearest 1e12
            foreach box $boxes {
              lassign $box bx0 by0 bx1 by1
              set nearest [expr {min($nearest, max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1))}]
            }
            set far [expr {$far || $nearest > $reach}]
          }
          if {$far} {
            lassign $previous x0 y0
            lassign $point x1 y1
            lappend pieces [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          }
        }
      }
      set previous $point
    }
  }
  return $pieces
}

# Only trunk nets without wires are routed, so that a later call for a few
# nets leaves the trunks that are already in place as they are.
proc route_open_trunks {open across} {
  global clock_trunk_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [split $clock_trunk_layers -] low high
  set keep_outs {}
  foreach box [memory_keep_outs $across] {
    foreach name [list $low $high] {
      lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $name] {*}$box]
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $open $net] < 0} {
      $net setSpecial
      lappend held $net
    }
  }
  set status [catch {detailed_route -bottom_routing_layer $low -top_routing_layer $high -verbose 0} message]
  foreach net $held {
    $net clearSpecial
  }
  foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
  }
  if {$status} {
    error $message
  }
  set pieces 0
  foreach net $open {
    incr pieces [llength [trunk_pieces_off_rule $net]]
  }
  return $pieces
}

proc unwire_nets {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_clock_trunks {} {
  global clock_trunk_layers min_signal_layer max_signal_layer trunk_keep_outs
  lassign [split $clock_trunk_layers -] low high
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  set best ""
  set tried {}
  foreach across $trunk_keep_outs {
    unwire_nets $open
    if {[catch {route_open_trunks $open $across} message]} {
      error "clock trunks: the trunks alone did not route: $message"
    }
    set pieces $message
    lappend tried "$across um: $pieces"
    if {$best eq "" || $pieces < [lindex $best 1]} {
      set best [list $across $pieces]
    }
    if {!$pieces} {
      break
    }
  }
  if {[lindex $best 0] != $across} {
    unwire_nets $open
    route_open_trunks $open [lindex $best 0]
  }

  # A trunk that a repair unwired is routed alone among the signal wires
  # already there, and in the partition's ECO one stepped 1.4 um along Metal3
  # beside a leaf buffer's pin. The signal wires around the pins of a trunk
  # still off its layers are therefore routed again after it.
  if {[lindex $best 1] > 0} {
    set cells {}
    foreach net $open {
      if {![llength [trunk_pieces_off_rule $net]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          lappend cells [$iterm getInst]
        }
      }
    }
    set cleared [unwire_nets_over $cells $::trunk_clear_margin [[[ord::get_db_tech] findLayer $high] getRoutingLevel]]
    unwire_nets $open
    lappend tried "[lindex $best 0] um with $cleared signal nets cleared: [route_open_trunks $open [lindex $best 0]]"
  }
  puts "clock trunks: [llength $open] trunk nets routed alone; pieces off the rule with a band of [join $tried {, }]"
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
}

# Detailed route around the trunks
# The router loads the wires already in the design and moves them to make
# way, and a later route took parts of the trunks again on Metal2 and Metal3.
# Every trunk net that has lost its wires is routed alone first, and the
# routed trunk nets are then held as special nets, whose wires the router
# keeps as they are and routes around.
proc detailed_route_around_trunks {args} {
  set block [ord::get_db_block]
  set trunks {}
  set open 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
      lappend trunks $net
      if {[$net getWire] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    route_clock_trunks
  }
  set held {}
  foreach net $trunks {
    if {[$net getWire] ne "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "clock trunks: $open of [llength $trunks] trunk nets routed alone first, [llength $held] held"
  set status [catch {detailed_route {*}$args} message]
  foreach net $held {
    $net clearSpecial
  }
  # Routing again with the trunks free would take them off their layers, so
  # a pin that the held trunks shut in stops the stage.
  if {$status} {
    if {[regexp {No access point for (\S+)} $message -> pin]} {
      error "clock trunks: $pin has no access point beside the held trunks: $message"
    }
    error $message
  }
}

# Clock roots
# A trunk that left its port across the pin's layer (on Metal4 from the
# partition's Metal5 pin) was narrowed by the router for about a micron past
# the pin, and for 155 um where it then ran along the pins at the
# partition's edge. The buffer that a clock port drives is therefore placed
# in line with the pin, just inside the core, and kept from the repairs, so
# that the trunk leaves the pin on the pin's own layer and its narrowed start
# lies within the pin.
proc align_clock_roots {} {
  global track_pitch_x
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set core [$block getCoreArea]
  set gap [expr {round(10 * $track_pitch_x * $dbu)}]
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  foreach port [lsort -unique $ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set root [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    set cell [expr {$root eq "" ? "" : [lindex [get_lib_cells -quiet */[[$root getMaster] getName]] 0]}]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      puts "clock roots: $port drives no single buffer, left as placed"
      continue
    }
    set input [lindex $loads 0]
    set width [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # A pin on the east or west edge gets the cell in its row, one on the
    # south or north edge in the row at that edge, with the cell's input on
    # the pin's line.
    if {$pin_x <= [$core xMin] || $pin_x >= [$core xMax]} {
      set x [expr {$pin_x <= [$core xMin] ? [$core xMin] + $gap : [$core xMax] - $gap - $width}]
      set y $pin_y
    } else {
      $root setLocation 0 0
      set input_box [$input getBBox]
      set x [expr {$pin_x - ([$input_box xMin] + [$input_box xMax]) / 2}]
      set y [expr {$pin_y <= [$core yMin] ? [$core yMin] : [$core yMax] - 1}]
    }
    set placed 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        $root setLocation $x [$box yMin]
        $root setOrient [$row getOrient]
        $root setDoNotTouch 1
        set placed 1
        puts [format "clock roots: %s drives %s, placed at (%.2f %.2f) in line with the pin" $port [$root getName] \
          [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        break
      }
    }
    if {!$placed} {
      error "clock roots: no row beside $port for [$root getName]"
    }
  }
}
