# Cells placed after the clock trunks are routed

# Rooms
# A room is a box of rows kept free by hard placement blockages for the cells
# of one clock trim chain, so that a chain that the trim changes on the
# routed layout lands beside its pin without moving another cell. Its box is
# stored in the database as room:NAME, in database units.
proc room_box {name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] room:$name]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc room_names {} {
  set names {}
  foreach property [odb::dbProperty_getProperties [ord::get_db_block]] {
    if {[regexp {^room:(.*)$} [$property getName] -> name]} {
      lappend names $name
    }
  }
  return $names
}

# A partial blockage over a room, such as a bus lane's density cap, is cut
# around it, since a fixed cell under any blockage fails the placement check.
proc carve_blockages {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set density [$blockage getMaxDensity]
    set soft [$blockage isSoft]
    odb::dbBlockage_destroy $blockage
    set pieces [list \
      [list $bx0 $by0 $bx1 [expr {min($by1, $y0)}]] \
      [list $bx0 [expr {max($by0, $y1)}] $bx1 $by1] \
      [list $bx0 [expr {max($by0, $y0)}] [expr {min($bx1, $x0)}] [expr {min($by1, $y1)}]] \
      [list [expr {max($bx0, $x1)}] [expr {max($by0, $y0)}] $bx1 [expr {min($by1, $y1)}]]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        set cut [odb::dbBlockage_create $block $px0 $py0 $px1 $py1]
        $cut setMaxDensity $density
        if {$soft} {
          $cut setSoft
        }
      }
    }
  }
}

proc create_room {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  if {[room_box $name] ne ""} {
    error "room: $name exists"
  }
  carve_blockages $x0 $y0 $x1 $y1
  odb::dbStringProperty_create $block room:$name [list $x0 $y0 $x1 $y1]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Rows of the core inside a box, as {y x0 x1 site orient}, clipped to it
proc rows_in_box {box} {
  lassign $box x0 y0 x1 y1
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site [$row getSpacing]
    set origin [$row_box xMin]
    set start [expr {$origin + int(ceil(double(max($x0, $origin) - $origin) / $site)) * $site}]
    set end [expr {$origin + int(floor(double(min($x1, [$row_box xMax]) - $origin) / $site)) * $site}]
    lappend rows [list [$row_box yMin] $start $end $site [$row getOrient]]
  }
  return [lsort -integer -index 0 $rows]
}

# Free stretches of each row of a box. Fill never counts; with movable 0,
# placed cells that a legalization may still move do not count either.
proc free_stretches {box {movable 1}} {
  lassign $box x0 y0 x1 y1
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] <= $x0 || [$inst_box xMin] >= $x1 || [$inst_box yMax] <= $y0 || [$inst_box yMin] >= $y1} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {!$movable && [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    lappend taken [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }
  set stretches {}
  foreach row [rows_in_box $box] {
    lassign $row y start end site orient
    set cuts {}
    foreach item $taken {
      lassign $item tx0 ty0 tx1 ty1
      if {$ty0 <= $y && $ty1 > $y} {
        lappend cuts [list $tx0 $tx1]
      }
    }
    set x $start
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x && $x < $end} {
        lappend stretches [list $y $x [expr {min($cx0, $end)}] $site $orient $start]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $end} {
      lappend stretches [list $y $x $end $site $orient $start]
    }
  }
  return $stretches
}

proc room_blockages {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMin] >= $x0 && [$blockage_box xMax] <= $x1 && [$blockage_box yMin] >= $y0 \
        && [$blockage_box yMax] <= $y1 && [$blockage getMaxDensity] == 0} {
      lappend found $blockage
    }
  }
  return $found
}

# The free stretches of a room are blocked again after each change.
proc seal_room {name {movable 1}} {
  set box [room_box $name]
  foreach blockage [room_blockages $box] {
    odb::dbBlockage_destroy $blockage
  }
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach stretch [free_stretches $box $movable] {
    lassign $stretch y x0 x1
    odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $height}]
  }
}

# Each cell of a chain is mirrored where needed to take its input on the
# side that faces the stage before it. With the input on the far side
# (sg13g2_buf_8 as placed in the row), the net from the stage before crossed
# the cell's output stack, and the router stepped round it on Metal3.
proc face_input {inst east} {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    return
  }
  set input_box [$input getBBox]
  set output_box [$output getBBox]
  set input_east [expr {[$input_box xMin] + [$input_box xMax] >= [$output_box xMin] + [$output_box xMax]}]
  if {$input_east == $east} {
    return
  }
  set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
  lassign [$inst getLocation] x y
  $inst setOrient [dict get $mirrored [$inst getOrient]]
  $inst setLocation $x $y
}

# Rows of a room that hold cells of its chain (named after the room)
proc chain_rows {name} {
  set rows {}
  set prefix ${name}_
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] == 0 \
        && [string is digit -strict [string range $inst_name [string length $prefix] end]]} {
      dict set rows [lindex [$inst getLocation] 1] 1
    }
  }
  return [dict keys $rows]
}

# Other cells of a room, such as the antenna diode of its pin, go into the
# room's free stretches in the order given, from the west end of the lowest
# row that holds no chain cell. They are placed FIRM, so that no
# legalization moves them.
proc place_in_room {name cells gap {movable 1}} {
  set box [room_box $name]
  if {$box eq ""} {
    error "room: no room $name"
  }
  foreach blockage [room_blockages $box] {
    odb::dbBlockage_destroy $blockage
  }
  set taken [chain_rows $name]
  set stretches {}
  foreach stretch [free_stretches $box $movable] {
    if {[lindex $stretch 0] ni $taken} {
      lappend stretches $stretch
    }
  }
  set index 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set placed 0
    while {$index < [llength $stretches]} {
      lassign [lindex $stretches $index] y x0 x1 site orient start
      set x [expr {$x0 == $start ? $x0 : $x0 + $gap * $site}]
      if {$x + $width <= $x1} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set stretches [lreplace $stretches $index $index [list $y [expr {$x + $width}] $x1 $site $orient $start]]
        set placed 1
        break
      }
      incr index
    }
    if {!$placed} {
      error "room: no place left in $name ([lmap value $box {expr {$value / 1000.0}}]) for [$inst getName]"
    }
  }
  seal_room $name $movable
}

# A chain runs along one row of its room toward the pin that it drives, in
# stage order, with a gap of sites between cells for the trunks' via stacks,
# so that each stage's output faces the next stage's input. Its first stage,
# when kept from an earlier chain, fixes the row and the start; a new chain
# takes the longest free stretch of the room and starts at its far end from
# the pin. Cells in stage order across rows made the chains' nets cross each
# other, and the router stepped round the crossings on Metal2 and Metal3
# (run 028).
# Supply via stacks
# The grid's stacks from the rails up to the straps stand in columns, and a
# chain pin under one had no Metal4 track above it: the router stepped aside
# on Metal3, off the trunk rule (run 028). Chain cells therefore keep their
# pins this far from every supply shape on Metal2 to Metal5.
proc supply_columns {box} {
  global late_cell_stack_clearance
  lassign $box x0 y0 x1 y1
  set reach [expr {round($late_cell_stack_clearance * [dbu_per_micron])}]
  set columns {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > 5 || [$wire xMax] < $x0 - $reach || [$wire xMin] > $x1 + $reach \
            || [$wire yMax] < $y0 || [$wire yMin] > $y1} {
          continue
        }
        lappend columns [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
      }
    }
  }
  # Stacked shapes merge into one column each
  set merged {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column c0 c1
    lassign [lindex $merged end] m0 m1
    if {[llength $merged] && $c0 <= $m1} {
      lset merged end [list $m0 [expr {max($m1, $c1)}]]
    } else {
      lappend merged $column
    }
  }
  return $merged
}

# A pin is clear when a stretch of it as long as it or half a micron stays
# outside every column, so that a wide output pin may reach under one.
proc pins_clear_of {inst columns} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set covered {}
    foreach column $columns {
      lassign $column c0 c1
      if {$c1 > [$box xMin] && $c0 < [$box xMax]} {
        lappend covered [list [expr {max($c0, [$box xMin])}] [expr {min($c1, [$box xMax])}]]
      }
    }
    set longest 0
    set x [$box xMin]
    foreach piece [lsort -integer -index 0 $covered] {
      lassign $piece p0 p1
      set longest [expr {max($longest, $p0 - $x)}]
      set x [expr {max($x, $p1)}]
    }
    set longest [expr {max($longest, [$box xMax] - $x)}]
    if {$longest < min([$box xMax] - [$box xMin], round(0.5 * [dbu_per_micron]))} {
      return 0
    }
  }
  return 1
}

# A room narrower than a chain row holds one chain cell a row
proc room_is_column {name} {
  global trim_room_width
  lassign [room_box $name] x0 y0 x1 y1
  return [expr {$x1 - $x0 < round($trim_room_width * [dbu_per_micron]) / 2}]
}

# A column room's chain runs down its rows toward the cell below it, one
# cell a row at the end nearest the pin, so that each stage reaches the next
# by a short wire on Metal4.
# A stretch can end at the edge of a block or macro that is off the site
# grid, so a place worked out from that end is put back on the grid of the
# row, away from the end.
proc on_site_grid {x stretch west} {
  lassign $stretch y x0 x1 site orient start
  set steps [expr {double($x - $start) / $site}]
  set steps [expr {$west ? int(ceil($steps)) : int(floor($steps))}]
  return [expr {$start + $steps * $site}]
}

proc place_chain_in_column {name cells west movable} {
  set box [room_box $name]
  set block [ord::get_db_block]
  set head [$block findInst ${name}_0]
  set rows [lsort -integer -decreasing -index 0 [free_stretches $box $movable]]
  if {$head ne "NULL" && [lsearch -exact $cells $head] < 0} {
    set below {}
    foreach stretch $rows {
      if {[lindex $stretch 0] < [[$head getBBox] yMin]} {
        lappend below $stretch
      }
    }
    set rows $below
  }
  set columns [supply_columns $box]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    # One cell a row, in the first of the remaining rows where it fits
    set placed 0
    while {!$placed && [llength $rows]} {
      set rows [lassign $rows stretch]
      lassign $stretch y x0 x1 site orient
      # A cell against a neighbour at the stretch's west end found no access
      # to its input beside the neighbour's pins, so it keeps the gap unless
      # the stretch starts its row.
      set x [expr {$west ? $x0 : $x1 - $width}]
      if {$west} {
        lassign [room_rows_at $x0 $y 1] row_x0
        if {$row_x0 ne "" && $x0 > $row_x0} {
          set x [expr {$x0 + $::trim_room_gap * $site}]
        }
      }
      set x [on_site_grid $x $stretch $west]
      while {$x >= $x0 && $x + $width <= $x1} {
        $inst setOrient $orient
        $inst setLocation $x $y
        face_input $inst $west
        if {[pins_clear_of $inst $columns]} {
          set placed 1
          break
        }
        set x [expr {$west ? $x + $site : $x - $site}]
      }
    }
    if {!$placed} {
      error "room: no place left in $name ([lmap value $box {expr {$value / 1000.0}}]) for [$inst getName]"
    }
    $inst setPlacementStatus FIRM
  }
  seal_room $name $movable
}

proc place_chain_in_room {name cells gap west {movable 1}} {
  set box [room_box $name]
  if {$box eq ""} {
    error "room: no room $name"
  }
  foreach blockage [room_blockages $box] {
    odb::dbBlockage_destroy $blockage
  }
  if {[room_is_column $name]} {
    place_chain_in_column $name $cells $west $movable
    return
  }
  set block [ord::get_db_block]
  set head [$block findInst ${name}_0]
  set stretches [free_stretches $box $movable]
  set chosen ""
  if {$head ne "NULL" && [lsearch -exact $cells $head] < 0} {
    set head_box [$head getBBox]
    foreach stretch $stretches {
      lassign $stretch y x0 x1
      if {$y == [$head_box yMin] && ($west ? $x1 == [$head_box xMin] : $x0 == [$head_box xMax])} {
        set chosen $stretch
      }
    }
    if {$chosen eq ""} {
      error "room: no free row beside [$head getName] in $name"
    }
    lassign $chosen y x0 x1 site orient
    set cursor [expr {$west ? $x1 - $gap * $site : $x0 + $gap * $site}]
  } else {
    foreach stretch $stretches {
      lassign $stretch y x0 x1
      if {$chosen eq "" || $x1 - $x0 > [lindex $chosen 2] - [lindex $chosen 1]} {
        set chosen $stretch
      }
    }
    if {$chosen eq ""} {
      error "room: no free row in $name"
    }
    lassign $chosen y x0 x1 site orient
    set cursor [expr {$west ? $x1 : $x0}]
  }
  set columns [supply_columns $box]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set x [on_site_grid [expr {$west ? $cursor - $width : $cursor}] $chosen [expr {!$west}]]
    while 1 {
      if {$x < $x0 || $x + $width > $x1} {
        error "room: no place left in $name ([lmap value $box {expr {$value / 1000.0}}]) for [$inst getName]"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      face_input $inst $west
      if {[pins_clear_of $inst $columns]} {
        break
      }
      set x [expr {$west ? $x - $site : $x + $site}]
    }
    $inst setPlacementStatus FIRM
    set cursor [expr {$west ? $x - $gap * $site : $x + $width + $gap * $site}]
  }
  seal_room $name $movable
}

# Once the chains are final the rooms give up their blockages, so that fill
# closes every gap. Fill kept out of a room left gaps under a micron between
# cells, which broke the n-well spacing rule (NW.b, run 028).
proc open_rooms {} {
  set count 0
  foreach name [room_names] {
    foreach blockage [room_blockages [room_box $name]] {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  return $count
}

# Legalization among routed wires
# Cells that were there before the edits keep their places, so that no pin
# moves under wires routed to its old place, and new or changed cells keep
# off the via stacks at the trunks' pins, since a held trunk leaves a pin
# beside its stack no access point.
proc legalize_late_cells {snapshot} {
  global late_cell_stack_clearance
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  set reach [expr {round($late_cell_stack_clearance * [dbu_per_micron])}]
  set keep_outs {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      lappend keep_outs [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set status [catch {detailed_placement} message]
  foreach keep_out $keep_outs {
    odb::dbBlockage_destroy $keep_out
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error $message
  }
  puts "late cells: [llength $changed] new or changed cells legalized, [llength $locked] kept in place, [llength $keep_outs] trunk pins kept clear"
  return $changed
}

# Signal wires over new cells
# A new cell can sit under wires that were routed while its sites were free.
# Every signal net, trunks and held nets aside, with wire on the lower
# layers over a new cell loses its wires, so that the router reaches the
# cell's pins.
proc unwire_nets_over {insts margin max_level} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [dbu_per_micron])}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  if {![llength $boxes]} {
    return 0
  }
  set unwired 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" \
        || [$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set wire_box [$wire getBBox]
    set near {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$wire_box xMax] >= $x0 && [$wire_box xMin] <= $x1 && [$wire_box yMax] >= $y0 && [$wire_box yMin] <= $y1} {
        lappend near $box
      }
    }
    if {![llength $near]} {
      continue
    }
    set over 0
    set level 0
    set previous ""
    $decoder begin $wire
    while {!$over && [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set segment {}
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set level [[$decoder getLayer] getRoutingLevel]
        set previous ""
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        # A via stands at the last point and reaches down to the lower of its
        # two layers.
        set above [[$decoder getLayer] getRoutingLevel]
        if {$previous ne "" && min($level, $above) <= $max_level} {
          set segment [list $previous $previous]
        }
        set level $above
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$level <= $max_level} {
          set segment [list [expr {$previous eq "" ? $point : $previous}] $point]
        }
        set previous $point
      }
      if {[llength $segment]} {
        lassign [lindex $segment 0] px py
        lassign [lindex $segment 1] qx qy
        foreach box $near {
          lassign $box x0 y0 x1 y1
          if {max($px, $qx) >= $x0 && min($px, $qx) <= $x1 && max($py, $qy) >= $y0 && min($py, $qy) <= $y1} {
            set over 1
            break
          }
        }
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  return $unwired
}
