# Edits of a functional patch on a routed database

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name not found"
  }
  return $inst
}

proc patch_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# New cells and nets, and the changed register inputs moved onto them.
# Returns the new cells and the names of the nets that lost a load.
# The release's own ECO leaves the nets that it kept, and their cells, set
# dont_touch in the routed database. A net or cell that the patch connects
# is released for good, since the patch changes it and it is routed again.
proc release_for_patch {objects} {
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::patch_released [$object getName]
    }
  }
}

proc apply_patch {cells nets pins moves} {
  set ::patch_released {}
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
  }
  set created {}
  foreach item $cells {
    lassign $item name master
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "eco: no master $master for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: cell $name exists already"
    }
    lappend created [odb::dbInst_create $block $master_object $name]
  }
  foreach item $pins {
    lassign $item cell pin net
    release_for_patch [list [patch_net $net]]
    [patch_iterm [patch_inst $cell] $pin] connect [patch_net $net]
  }
  set lost {}
  foreach item $moves {
    lassign $item kind owner pin net
    if {$kind eq "pin"} {
      set term [patch_iterm [patch_inst $owner] $pin]
    } else {
      set term [$block findBTerm $owner]
      if {$term eq "NULL"} {
        error "eco: no port $owner"
      }
    }
    set old [$term getNet]
    release_for_patch [list $old [patch_net $net]]
    if {$kind eq "pin"} {
      release_for_patch [list [patch_inst $owner]]
    }
    $term disconnect
    $term connect [patch_net $net]
    if {$old ne "NULL"} {
      lappend lost [$old getName]
    }
  }
  if {[llength $::patch_released]} {
    puts "eco: [llength $::patch_released] kept nets and cells of the release released for the patch: [join [lsort -unique $::patch_released] {, }]"
  }
  return [list $created $lost]
}

# Loads of a net that keep it alive: cell inputs other than antenna diodes,
# and ports
proc live_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

# Dead logic
# A net that drives nothing any more goes, with its antenna diodes and its
# driver, if that is a combinational cell; the driver's inputs are then
# looked at in turn. Registers, clock gates and macros stay.
proc sweep_dead_logic {names} {
  set block [ord::get_db_block]
  set removed {}
  set queue $names
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [live_loads $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend removed [$inst getName]
        release_for_patch [list $inst]
        odb::dbInst_destroy $inst
      }
    }
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
        }
      }
      lappend removed [$driver getName]
      release_for_patch [list $driver]
      odb::dbInst_destroy $driver
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    release_for_patch [list $net]
    odb::dbNet_destroy $net
  }
  return $removed
}

# Start places
# A new cell that drives a register input starts at that register, because
# the old logic there is the other input of most such cells. Any other new
# cell starts at the middle of the old cells that its nets reach, or of new
# cells placed so, or of the scope's cells.
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc scope_cells {scope} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$scope.*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend found $inst
    }
  }
  return $found
}

proc seed_places {cells scope} {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set placed [dict create]
  set pending {}
  foreach inst $cells {
    set registers {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set sink [$other getInst]
        if {[$other isInputSignal] && ![dict exists $new [$sink getName]] && [[$sink getMaster] isSequential]} {
          lappend registers $sink
        }
      }
    }
    if {[llength $registers]} {
      lassign [centre_of $registers] x y
      $inst setLocation $x $y
      dict set placed [$inst getName] 1
    } else {
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set left {}
    foreach inst $pending {
      set neighbours {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
            continue
          }
          if {![dict exists $new $name] || [dict exists $placed $name]} {
            lappend neighbours $neighbour
          }
        }
      }
      if {[llength $neighbours]} {
        lassign [centre_of $neighbours] x y
        $inst setLocation $x $y
        dict set placed [$inst getName] 1
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $pending]} {
      lassign [centre_of [scope_cells $scope]] x y
      foreach inst $left {
        $inst setLocation $x $y
      }
      break
    }
    set pending $left
  }
  set seeds {}
  foreach inst $cells {
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend seeds [list $inst {*}[$inst getLocation]]
  }
  return $seeds
}

# Distance of each new cell from its start place, longest first
proc report_displacement {seeds file} {
  set dbu [dbu_per_micron]
  set rows {}
  foreach item $seeds {
    lassign $item inst x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    lappend rows [list [$inst getName] [$inst getMaster] $distance $x0 $y0 $x1 $y1]
  }
  set channel [open $file w]
  set longest 0.0
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name master distance x0 y0 x1 y1
    set master [$master getName]
    puts $channel [format "%-24s %-18s %8.2f um  (%.2f %.2f) to (%.2f %.2f)" $name $master $distance \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    set longest [expr {max($longest, $distance)}]
  }
  close $channel
  return $longest
}

# Room for the new cells
# The fill within reach of each start place goes, so that the legalization
# finds free sites there; what the new cells leave free gets its fill back
# under the same names.
proc clear_fill_around {cells reach} {
  set dbu [dbu_per_micron]
  set reach [expr {round($reach * $dbu)}]
  set windows {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

proc restore_fill {removed snapshot} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Fill cleared in one round may come back in the next, where the route's
  # own fill has taken the sites since, so every cell in the area counts.
  set area ""
  foreach item $removed {
    lassign $item name master x y
    if {$area eq ""} {
      set area [list $x $y $x $y]
    }
    lassign $area ax0 ay0 ax1 ay1
    set area [list [expr {min($ax0, $x)}] [expr {min($ay0, $y)}] [expr {max($ax1, $x)}] [expr {max($ay1, $y)}]]
  }
  if {$area eq ""} {
    return 0
  }
  lassign $area ax0 ay0 ax1 ay1
  set margin [expr {round(10 * [dbu_per_micron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $ax0 - $margin || [$box xMin] > $ax1 + $margin || [$box yMax] < $ay0 - $margin || [$box yMin] > $ay1 + $margin} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach item $removed {
    lassign $item name master x y orient
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set master_object [$db findMaster $master]
    set x1 [expr {$x + [$master_object getWidth]}]
    set y1 [expr {$y + [$master_object getHeight]}]
    set free 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master_object $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend boxes [list $x $y $x1 $y1]
      incr restored
    }
  }
  return $restored
}

# Start cells are held in place while a command that may legalize runs.
proc with_start_cells_locked {snapshot script} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {uplevel 1 $script} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error $message
  }
}

# Start cells that are gone or stand elsewhere
proc moved_start_cells {snapshot removed} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set gone [dict create]
  foreach name $removed {
    dict set gone $name 1
  }
  set moved {}
  dict for {name place} $cells {
    if {[dict exists $gone $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name (missing)"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# Cells created since the snapshot, fill aside
proc cells_since {snapshot} {
  set cells [lindex $snapshot 0]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend found $inst
    }
  }
  return $found
}

# Cells created, resized or moved since the snapshot, fill aside
proc cells_changed_since {snapshot} {
  set cells [lindex $snapshot 0]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend found $inst
    }
  }
  return $found
}

# Legalization of the new cells
# The fill around each start place is cleared and the new or changed cells legalized
# with every start cell locked. A cell that still lands farther than the
# reach goes back to its start place, and the fill is cleared farther out.
proc place_new_cells {snapshot reaches report} {
  set seeds {}
  foreach inst [cells_changed_since $snapshot] {
    lappend seeds [list $inst {*}[$inst getLocation]]
  }
  set dbu [dbu_per_micron]
  set cleared {}
  set pending [lmap item $seeds {lindex $item 0}]
  foreach reach $reaches {
    lappend cleared {*}[clear_fill_around $pending $reach]
    if {[catch {legalize_late_cells $snapshot} message]} {
      if {$reach == [lindex $reaches end]} {
        error $message
      }
      puts "eco: no legal place within $reach um of every new cell, clearing farther"
      foreach item $seeds {
        lassign $item inst x y
        $inst setLocation $x $y
      }
      set pending [lmap item $seeds {lindex $item 0}]
      continue
    }
    set pending {}
    foreach item $seeds {
      lassign $item inst x y
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) > $reach * $dbu} {
        lappend pending $inst
      }
    }
    if {![llength $pending] || $reach == [lindex $reaches end]} {
      break
    }
    foreach item $seeds {
      lassign $item inst x y
      if {$inst in $pending} {
        $inst setLocation $x $y
      }
    }
  }
  set longest [expr {[llength $seeds] ? [report_displacement $seeds $report] : 0.0}]
  return [list $cleared $longest]
}

# Holds for a repair of the patch alone
# Every cell and net but the given ones is set dont_touch for the repair,
# and exactly those are released after it.
proc hold_all_but {cells nets} {
  set free [dict create]
  foreach object [concat $cells $nets] {
    dict set free $object 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $free $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Signal nets of the given cells
proc nets_of {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Pins of each signal net, as instance and pin names. A count alone would
# miss a net that lost one load and gained another.
proc net_terminals {} {
  set terminals [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

# Nets that lose their wires: those of cells that are new or changed since
# the snapshot, and those whose pins changed since the given terminals.
# Returns their names.
proc unwire_touched {snapshot terminals} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_terminals] {
    if {![dict exists $terminals $name] || [dict get $terminals $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $touched]
}

# Nets whose wires lie over or near the given cells on the layers that
# their pins need, unwired by the flow's own search. Returns their names.
proc unwire_nets_near {insts margin max_level} {
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  unwire_nets_over $insts $margin $max_level
  set names {}
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Untouched nets held for the detailed route
# Every signal net whose wires are as they were at the start of the round
# is set special, so that the router keeps its wires and routes around
# them, as around the trunks. The trunks are left to
# detailed_route_around_trunks, and a net that lost part of its wires in
# the round stays free to be completed.
proc hold_routed_nets {round_wires} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $round_wires $name] && [dict get $round_wires $name] eq [wire_fingerprint $net]} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

proc release_special {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

# Misses of the layout on extracted wires against the start's: setup at the
# slow corner and hold at the fast one below the start's or zero, whichever
# is lower, and more electrical violations than the start had
proc patch_misses {start} {
  set misses {}
  lassign [corner_slack slow max] setup
  lassign [corner_slack fast min] hold
  if {$setup ne "" && $setup < min(0.0, [dict get $start setup])} {
    lappend misses "setup [format %.3f $setup] ns"
  }
  if {$hold ne "" && $hold < min(0.0, [dict get $start hold]) - 0.005} {
    lappend misses "hold [format %.3f $hold] ns"
  }
  foreach check {max_slew max_capacitance max_fanout} {
    set count [regexp -all -line {VIOLATED} [captured [list report_check_types -$check -violators]]]
    if {$count > [dict get $start $check]} {
      lappend misses "$count $check"
    }
  }
  return $misses
}

proc layout_figures {} {
  lassign [corner_slack slow max] setup
  lassign [corner_slack fast min] hold
  set figures [list setup $setup hold $hold]
  foreach check {max_slew max_capacitance max_fanout} {
    lappend figures $check [regexp -all -line {VIOLATED} [captured [list report_check_types -$check -violators]]]
  }
  return $figures
}

# A fingerprint of each routed net's wires, to count the nets whose wires
# the route changed, the neighbours that the router moved among them
proc wire_fingerprint {net} {
  set wire [$net getWire]
  set box [$wire getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire getLength] [$wire count]]
}

proc wire_fingerprints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set prints [$net getName] [wire_fingerprint $net]
  }
  return $prints
}

# Names of the nets whose wires differ from the given fingerprints
proc rewired_nets {before} {
  set names {}
  dict for {name print} [wire_fingerprints] {
    if {![dict exists $before $name] || [dict get $before $name] ne $print} {
      lappend names $name
    }
  }
  return $names
}

# Wire shapes of the signal nets on the given layers and below, as boxes
# {x0 y0 x1 y1 fixed}, for the nets whose wires reach into the box, but
# those named in free, which lose their wires anyway. Fixed
# wires are those that no unwiring takes up: the trunks and the nets that
# the release kept dont_touch.
proc low_wire_boxes {box max_level free} {
  lassign $box x0 y0 x1 y1
  set boxes {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $free [$net getName]]} {
      continue
    }
    set wire_box [$wire getBBox]
    if {[$wire_box xMax] < $x0 || [$wire_box xMin] > $x1 || [$wire_box yMax] < $y0 || [$wire_box yMin] > $y1} {
      continue
    }
    set fixed [expr {[$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch] || [$net isSpecial]}]
    set level 0
    set previous ""
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set level [[$decoder getLayer] getRoutingLevel]
        set previous ""
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set above [[$decoder getLayer] getRoutingLevel]
        if {$previous ne "" && min($level, $above) <= $max_level} {
          lassign $previous px py
          lappend boxes [list $px $py $px $py $fixed]
        }
        set level $above
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$level <= $max_level} {
          lassign [expr {$previous eq "" ? $point : $previous}] px py
          lassign $point qx qy
          lappend boxes [list [expr {min($px, $qx)}] [expr {min($py, $qy)}] [expr {max($px, $qx)}] [expr {max($py, $qy)}] $fixed]
        }
        set previous $point
      }
    }
  }
  return $boxes
}

proc site_conflicts {box blocked} {
  set y [$box yMin]
  if {![dict exists $blocked $y]} {
    return 1
  }
  foreach span [dict get $blocked $y] {
    lassign $span s0 s1
    if {$s1 >= [$box xMin] && $s0 <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

# Nearest free origin of the cell within the reach whose row stretch no
# blocked span touches, as {distance x y orient}, or nothing
proc nearest_clear_site {inst blocked reach height} {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] cx cy
  set best ""
  foreach stretch [free_stretches [list [expr {$cx - $reach}] [expr {$cy - $reach}] [expr {$cx + $reach + $width}] [expr {$cy + $reach + $height}]]] {
    lassign $stretch y sx0 sx1 site orient start
    if {![dict exists $blocked $y] || $sx1 - $sx0 < $width} {
      continue
    }
    set free [list [list $sx0 [expr {$sx1 - $width}]]]
    foreach span [dict get $blocked $y] {
      lassign $span s0 s1
      set b0 [expr {$s0 - $width}]
      set cut {}
      foreach piece $free {
        lassign $piece f0 f1
        if {$s1 < $f0 || $b0 > $f1} {
          lappend cut $piece
          continue
        }
        if {$b0 - 1 >= $f0} {
          lappend cut [list $f0 [expr {$b0 - 1}]]
        }
        if {$s1 + 1 <= $f1} {
          lappend cut [list [expr {$s1 + 1}] $f1]
        }
      }
      set free $cut
    }
    foreach piece $free {
      lassign $piece f0 f1
      if {$f1 < $f0} {
        continue
      }
      set x [expr {min(max($cx, $f0), $f1)}]
      set x [expr {$start + int(ceil(double($x - $start) / $site)) * $site}]
      if {$x > $f1} {
        continue
      }
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x $y $orient]
      }
    }
  }
  return $best
}

# Clearance of new cells from routed wires
# A new cell with wires of an untouched net over it or within the margin,
# on the layers of its pins, costs that net its wires, and a trunk or a
# kept net there, which is never unwired, can leave a pin without access.
# Such a cell moves to the nearest free sites within the reach that are
# clear of every wire, or else clear of the fixed ones. Fill there goes,
# and is counted apart, since the fill of the route takes its place. The
# cells' own nets do not count, and start cells never move. Returns the
# moved cells.
proc clear_new_cells_of_wires {cells margin max_level reach} {
  global moved_fill_removed
  if {![llength $cells]} {
    return {}
  }
  set free [dict create]
  foreach net [nets_of $cells] {
    dict set free [$net getName] 1
  }
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set margin [expr {round($margin * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x0 ""
  foreach inst $cells {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set region [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  set wires [low_wire_boxes $region $max_level $free]

  # Spans of each row that wires within the margin, or placement
  # blockages, rule out: all of them, and the fixed ones alone
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked_all [dict create]
  set blocked_fixed [dict create]
  foreach row [rows_in_box $region] {
    set y [lindex $row 0]
    set all {}
    set fixed {}
    foreach wire $wires {
      lassign $wire wx0 wy0 wx1 wy1 hard
      if {$wy1 >= $y - $margin && $wy0 <= $y + $height + $margin} {
        set span [list [expr {$wx0 - $margin}] [expr {$wx1 + $margin}]]
        lappend all $span
        if {$hard} {
          lappend fixed $span
        }
      }
    }
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$by1 > $y && $by0 < $y + $height} {
        lappend all [list $bx0 $bx1]
        lappend fixed [list $bx0 $bx1]
      }
    }
    dict set blocked_all $y $all
    dict set blocked_fixed $y $fixed
  }

  set moved {}
  set crowded 0
  set shut 0
  foreach inst $cells {
    if {![site_conflicts [$inst getBBox] $blocked_all]} {
      continue
    }
    set best [nearest_clear_site $inst $blocked_all $reach $height]
    if {$best eq "" && [site_conflicts [$inst getBBox] $blocked_fixed]} {
      set best [nearest_clear_site $inst $blocked_fixed $reach $height]
      if {$best eq ""} {
        incr shut
      }
    }
    if {$best eq ""} {
      incr crowded
      continue
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    foreach fill [$block getInsts] {
      if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] > [$box xMin] && [$fill_box xMin] < [$box xMax] && [$fill_box yMin] == [$box yMin]} {
        lappend moved_fill_removed [$fill getName]
        odb::dbInst_destroy $fill
      }
    }
    lappend moved $inst
  }
  puts "eco: [llength $moved] new cells moved clear of routed wires; [expr {$crowded - $shut}] stay beside wires that are unwired, $shut beside trunks or kept nets"
  return $moved
}
