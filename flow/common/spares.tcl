# Spare cells and the revision cells
#
# Spare groups are placed and fixed before global placement, so that the
# placer builds the logic around them and no cell lands beside a tight path
# later. Each group is one row of gates and a scan flop whose inputs are tied
# low through tie cells of their own; outputs stay open. A control anchor
# gets a ring of groups around it, and the rest of the core a grid of them.

# Rows of the core as {y x0 x1 orient origin}, cut by fixed cells and blockages
proc spare_free_rows {} {
  global spare_clearance
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set clearance [expr {round($spare_clearance * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? 0 : $clearance}]
    lappend taken [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach keepout $::spare_keepouts {
    lappend taken [lmap value $keepout {expr {round($value * $dbu)}}]
  }

  # The rows along a memory's pin face hold its read capture registers
  set band [expr {round($::spare_pin_band * $dbu)}]
  foreach inst [$block getInsts] {
    if {$band <= 0 || ![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MX FS R180 S}} {
      lappend taken [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
    } else {
      lappend taken [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cuts {}
    foreach item $taken {
      lassign $item tx0 ty0 tx1 ty1
      if {$ty0 < [$box yMax] && $ty1 > $y} {
        lappend cuts [list $tx0 $tx1]
      }
    }
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend rows [list $y $x [expr {min($cx0, [$box xMax])}] [$row getOrient] [$box xMin]]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < [$box xMax]} {
      lappend rows [list $y $x [$box xMax] [$row getOrient] [$box xMin]]
    }
  }
  return $rows
}

# Nearest place for a group to a point (um), as {distance y x orient index}
proc spare_slot {rows x y width} {
  set dbu [dbu_per_micron]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSpacing]
  set want_x [expr {round(($x - $width / 2.0) * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set span [expr {round($width * $dbu)}]
  set best {}
  set index 0
  foreach row $rows {
    lassign $row row_y x0 x1 orient origin
    set first [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
    set last [expr {$origin + (($x1 - $span - $origin) / $site) * $site}]
    if {$last >= $first} {
      set slot_x [expr {max($first, min($want_x, $last))}]
      set slot_x [expr {$origin + (($slot_x - $origin) / $site) * $site}]
      set distance [expr {abs($slot_x - $want_x) + abs($row_y - $want_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $slot_x $orient $index]
      }
    }
    incr index
  }
  return $best
}

# Takes a group's span out of its row and keeps the rows above and below
# clear beside it, so that groups never stack.
proc spare_take {rows slot width} {
  global spare_clearance
  set dbu [dbu_per_micron]
  lassign $slot distance slot_y slot_x
  set x0 [expr {$slot_x - round($spare_clearance * $dbu)}]
  set x1 [expr {$slot_x + round(($width + $spare_clearance) * $dbu)}]
  set pitch [expr {round($::row_height * $dbu)}]
  set kept {}
  foreach row $rows {
    lassign $row y rx0 rx1 orient origin
    if {abs($y - $slot_y) > $pitch || $rx1 <= $x0 || $rx0 >= $x1} {
      lappend kept $row
      continue
    }
    if {$rx0 < $x0} {
      lappend kept [list $y $rx0 $x0 $orient $origin]
    }
    if {$rx1 > $x1} {
      lappend kept [list $y $x1 $rx1 $orient $origin]
    }
  }
  return $kept
}

proc spare_group_width {} {
  global spare_group_masters spare_tie_master spare_tie_count
  set db [ord::get_db]
  set dbu [dbu_per_micron]
  set width 0
  foreach master [concat $spare_group_masters [lrepeat $spare_tie_count $spare_tie_master]] {
    incr width [[$db findMaster $master] getWidth]
  }
  return [expr {$width / double($dbu)}]
}

# One group at a slot: cells side by side, ties first, every input tied
proc place_spare_group {name slot clock_net enable_net} {
  global spare_group_masters spare_tie_master spare_tie_count spare_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $slot distance y x orient
  set ties {}
  set tie_nets {}
  set cells {}
  for {set k 0} {$k < $spare_tie_count} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${name}_tie_$k]
    set net [odb::dbNet_create $block ${name}_tie_${k}_out]
    [$tie findITerm L_LO] connect $net
    lappend cells $tie
    lappend tie_nets $net
  }
  set counts {}
  set loads 0
  foreach master $spare_group_masters {
    set kind [string map {sg13g2_ ""} $master]
    dict incr counts $kind
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SCE"} {
        $iterm connect $enable_net
      } else {
        set tie_net [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
        if {$tie_net eq ""} {
          error "spares: $name has more tied inputs than its ties take"
        }
        $iterm connect $tie_net
        incr loads
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

proc place_spares {anchors spread_groups ring_radius} {
  global spare_report level
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set width [spare_group_width]
  set clock_net [[$block findBTerm $::spare_clock_port] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set rows [spare_free_rows]
  set placed {}

  # Rings around the control anchors
  foreach {unit ax ay count} $anchors {
    for {set k 0} {$k < $count} {incr k} {
      set angle [expr {2 * acos(-1) * ($k + 0.5) / $count}]
      set slot [spare_slot $rows [expr {$ax + $ring_radius * cos($angle)}] [expr {$ay + $ring_radius * sin($angle)}] $width]
      if {![llength $slot]} {
        error "spares: no room for a group around $unit"
      }
      set rows [spare_take $rows $slot $width]
      lappend placed [list control $unit $slot]
    }
  }

  # Grid over the rest of the core
  # The pitch shrinks until the grid holds the groups wanted; a point whose
  # nearest room is over half a pitch away lies in a macro or a channel.
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_w [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  set core_h [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set pitch [expr {sqrt($core_w * $core_h / $spread_groups)}]
  while {1} {
    set trial $rows
    set grid {}
    for {set gy [expr {$core_y0 + $pitch / 2}]} {$gy < $core_y0 + $core_h} {set gy [expr {$gy + $pitch}]} {
      for {set gx [expr {$core_x0 + $pitch / 2}]} {$gx < $core_x0 + $core_w} {set gx [expr {$gx + $pitch}]} {
        set near 0
        foreach {unit ax ay count} $anchors {
          if {hypot($gx - $ax, $gy - $ay) < $ring_radius + $pitch / 2} {
            set near 1
          }
        }
        if {$near} {
          continue
        }
        set slot [spare_slot $trial $gx $gy $width]
        if {![llength $slot] || [lindex $slot 0] > $pitch / 2 * $dbu} {
          continue
        }
        set trial [spare_take $trial $slot $width]
        lappend grid $slot
      }
    }
    if {[llength $grid] >= $spread_groups || $pitch < 1.5 * $width} {
      break
    }
    set pitch [expr {$pitch * 0.97}]
  }
  if {[llength $grid] < $spread_groups} {
    error "spares: the grid holds [llength $grid] groups, $spread_groups wanted"
  }

  # A grid with more groups than wanted loses those nearest a neighbour.
  while {[llength $grid] > $spread_groups} {
    set closest ""
    set index 0
    foreach slot $grid {
      lassign $slot distance y x
      set nearest 1e18
      foreach other $grid {
        if {$other ne $slot} {
          lassign $other other_distance other_y other_x
          set nearest [expr {min($nearest, hypot($x - $other_x, $y - $other_y))}]
        }
      }
      if {$closest eq "" || $nearest < [lindex $closest 1]} {
        set closest [list $index $nearest]
      }
      incr index
    }
    set grid [lreplace $grid [lindex $closest 0] [lindex $closest 0]]
  }
  set trial $rows
  foreach slot $grid {
    set trial [spare_take $trial $slot $width]
  }
  set rows $trial
  foreach slot $grid {
    lappend placed [list core grid $slot]
  }

  set report [open $spare_report w]
  puts $report [format "%-14s %-8s %-12s %9s %9s" group region unit x y]
  set index 0
  foreach item $placed {
    lassign $item region unit slot
    set name [format "spare_%s_%02d" $region $index]
    place_spare_group $name $slot $clock_net $enable_net
    puts $report [format "%-14s %-8s %-12s %9.2f %9.2f" $name $region $unit \
      [expr {[lindex $slot 2] / double($dbu)}] [expr {[lindex $slot 1] / double($dbu)}]]
    incr index
  }
  puts $report [format "grid pitch %.1f um, group width %.2f um" $pitch $width]
  close $report
  puts "spares: [llength $placed] groups placed, grid pitch [format %.1f $pitch] um"
}

# Revision cells
# Held through the tie repair, which would otherwise give each load a tie of
# its own and join other constants to them.
proc hold_revision_cells {} {
  global revision_cell_pattern
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $revision_cell_pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr held
  }
  return $held
}

# Each bit's pair is fixed side by side at the free sites nearest the joined
# cell's place from global placement, so that a change of the bit moves a
# short wire between neighbours and legalization keeps them together.
proc pair_revision_cells {} {
  global revision_cell_pattern
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set rows [spare_free_rows]
  set pairs 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $revision_cell_pattern $name]} {
      continue
    }
    set output [$inst findITerm [expr {[string match *u_high $name] ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    regsub {u_(high|low)$} [$inst getName] {} stem
    set twin [$block findInst ${stem}[expr {[string match *u_high $name] ? "u_low" : "u_high"}]]
    if {$twin eq "NULL"} {
      error "spares: no twin for the revision cell $name"
    }
    set width [expr {([[$inst getMaster] getWidth] + [[$twin getMaster] getWidth]) / double($dbu)}]
    lassign [inst_center $inst] x y
    set slot [spare_slot $rows $x $y $width]
    if {![llength $slot]} {
      error "spares: no room for the revision pair of $name"
    }
    set rows [spare_take $rows $slot $width]
    lassign $slot distance slot_y slot_x orient
    foreach cell [list $inst $twin] {
      $cell setOrient $orient
      $cell setLocation $slot_x $slot_y
      $cell setPlacementStatus FIRM
      set slot_x [expr {$slot_x + [[$cell getMaster] getWidth]}]
    }
    incr pairs
  }
  return $pairs
}
