# Clock trim of the top
# The tree builder balances the top's registers and the partitions' clock
# pins, against the insertion delay that the partitions' timing view states,
# on its own wire estimate. Routed, two parts of the tree came out off that
# balance: the partitions' registers about 0.3 ns early against the top's, and
# the west column's registers 0.2 to 0.4 ns early against the rest of the
# top, whose trunks run through the crowded strip and east column. Each
# partition's clock pin and the root of each subtree that serves the west
# column alone is therefore driven through a chain of its own from the tree
# stage on, and on the routed layout every chain that leaves its part off
# the middle of the top's other registers is changed for the one from the
# same tree net that brings it there.

proc trim_name {iterm} {
  return [string map {[ _ ] "" . _ \\ "" / _} [pin_name $iterm]]_clock_trim
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set output ""
      foreach pin {X Y GCLK} {
        set candidate [$cell findITerm $pin]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {$output ne "" && [[$load getMTerm] getName] in {A CLK}} {
        lappend queue [$output getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Input pins of the sample clock tree's cells whose registers all lie in the
# west column, the highest such cell on each path
proc west_subtree_roots {} {
  global partition_master
  set dbu [dbu_per_micron]
  set west_edge 1e9
  foreach inst [instances_of $partition_master] {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin] / double($dbu))}]
  }
  set west {}
  foreach net [sta::find_all_clk_nets] {
    set sinks [sinks_below $net]
    if {![llength $sinks] || [clock_root [lindex $sinks 0]] ne "clk_sample"} {
      continue
    }
    set all_west 1
    foreach sink $sinks {
      set cell [$sink getInst]
      if {[[$cell getMaster] isBlock] || [lindex [inst_center $cell] 0] >= $west_edge} {
        set all_west 0
        break
      }
    }
    dict set west [$net getName] $all_west
  }
  set roots {}
  dict for {name all_west} $west {
    if {!$all_west} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set parent [[$input getNet] getName]
    if {![dict exists $west $parent] || ![dict get $west $parent]} {
      lappend roots $input
    }
  }
  return $roots
}

proc partition_clock_pins {} {
  global partition_master
  set pins {}
  foreach inst [instances_of $partition_master] {
    set iterm [$inst findITerm clk_sample]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Insertion delay of the partition's clock pin from its timing view: the
# min_clock_tree_path and max_clock_tree_path tables of clk_sample, read at
# the given input slew
proc view_insertion {liberty slew} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first {pin("clk_sample")} $text]
  if {$start < 0} {
    set start [string first {pin(clk_sample)} $text]
  }
  if {$start < 0} {
    error "clock trim: no clk_sample pin in $liberty"
  }
  set insertion {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "clock trim: no ${kind}_clock_tree_path for clk_sample in $liberty"
    }
    set index [dict get $templates $template]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1 || $i == [llength $index] - 1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    dict set insertion $kind $value
  }
  return $insertion
}

# Flat timing puts the late cell derate of the long-life set-up on the
# partition's own tree.
proc late_cell_derate {} {
  set channel [open [file join [file dirname $::env(SDC_FILE)] longlife.sdc]]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)} $text -> derate]} {
    error "clock trim: no late cell derate in longlife.sdc"
  }
  return $derate
}

# Inverters between the clock port and a net
proc net_polarity {net} {
  set polarity 0
  while {[set driver [driver_iterm $net]] ne ""} {
    set cell [$driver getInst]
    if {[string match *_inv_* [[$cell getMaster] getName]]} {
      set polarity [expr {!$polarity}]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $polarity
}

# Late arrival of the edge that becomes the registers' rising clock edge
proc late_arrival {iterm} {
  set edge [expr {[net_polarity [$iterm getNet]] ? "fall" : "rise"}]
  return [get_property [get_pins [pin_name $iterm]] arrival_max_$edge]
}

# Middle of the late arrivals at the top's registers outside the trimmed
# subtrees, memories left out
proc reference_middle {trimmed} {
  global sram_masters partition_master
  set skip {}
  foreach iterm $trimmed {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      foreach sink [sinks_below [$iterm getNet]] {
        dict set skip [string map {\\ ""} [pin_name $sink]] 1
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock clk_sample -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in $sram_masters || [string match ${partition_master}* $ref] \
        || [dict exists $skip [string map {\\ ""} [get_full_name $pin]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock trim: no register of clk_sample is timed"
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Middle of what lies below a trimmed pin, counted from the pin: the view's
# insertion for a partition, the registers' arrivals for a west subtree
proc insertion_below {iterm} {
  global partition_dir partition_master
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {![string is double -strict $slew]} {
      set slew 0.1
    }
    set insertion [view_insertion $partition_dir/${partition_master}_slow.lib $slew]
    return [expr {[late_cell_derate] * ([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
  }
  set arrivals {}
  foreach sink [sinks_below [$iterm getNet]] {
    lappend arrivals [late_arrival $sink]
  }
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  return [expr {$middle - [late_arrival $iterm]}]
}

# Builds a chain of buffers between a pin and a tree net, its cells together
# in the pin's room, so that the tree keeps its wires and the chain adds the
# delay of its cells. Spread along a long trunk, the chains' delay went with
# their wires and changed by 0.8 ns from one chain to the next. Other loads on
# an old chain's nets, such as antenna diodes, move to the net that drives
# the pin. With movable 0 the room is taken before legalization, which then
# moves the other cells out of it.
proc drive_through_chain {iterm tap_net chain {movable 1}} {
  global trim_room_gap
  set name [trim_name $iterm]
  set block [ord::get_db_block]
  # The first cell stays where it is, so that the tree net that feeds it
  # keeps its route: routing a long trunk anew moved the registers on it.
  set head [$block findInst ${name}_0]
  set kept 0
  if {$head ne "NULL" && [[$head getMaster] getName] eq [lindex $chain 0]} {
    set kept 1
  }
  set old_nets {}
  for {set stage $kept} {[set old [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
    foreach old_iterm [$old getITerms] {
      if {[$old_iterm isOutputSignal] && [$old_iterm getNet] ne "NULL"} {
        lappend old_nets [[$old_iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $old
  }
  if {$kept} {
    set head_output [$head findITerm X]
    set old_nets [linsert $old_nets 0 [[$head_output getNet] getName]]
  }
  $iterm disconnect
  set riders {}
  foreach old_name $old_nets {
    set old_net [$block findNet $old_name]
    if {$old_net eq "NULL"} {
      continue
    }
    foreach load [$old_net getITerms] {
      if {![$load isOutputSignal]} {
        lappend riders $load
      }
      $load disconnect
    }
    odb::dbNet_destroy $old_net
  }
  lassign [iterm_center $iterm] x y
  if {$kept} {
    set net [new_net ${name}_0_out]
    $head_output connect $net
    lappend ::clock_trim_rewired [$net getName]
    set input $net
  } else {
    lappend ::clock_trim_rewired [$tap_net getName]
    set input $tap_net
  }
  set cells {}
  for {set stage $kept} {$stage < [llength $chain]} {incr stage} {
    set master [lindex $chain $stage]
    set cell [new_cell $master ${name}_$stage $x $y]
    set net [new_net ${name}_${stage}_out]
    [$cell findITerm A] connect $input
    [$cell findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] connect $net
    lappend ::clock_trim_rewired [$net getName]
    set input $net
    lappend cells $cell
  }
  $iterm connect $input
  foreach load $riders {
    $load connect $input
  }

  lassign [room_box $name] room_x0 room_y0 room_x1
  set west [expr {2 * $x * [dbu_per_micron] < $room_x0 + $room_x1}]
  place_chain_in_room $name $cells $trim_room_gap $west $movable
  lappend ::clock_trim_new_cells {*}$cells
}

# Rooms
# Each trimmed pin gets its room in the tree stage, before any trunk is
# routed, beside the pin that it drives: a partition's clock pin in the rows
# just outside the partition's halo level with the pin, a west subtree root
# in the rows of its cell.
# Legalization then moves the other cells out of it. Rooms reserved at
# placement instead moved the pinned registers beside the partitions' pins,
# and the tree that the builder then made came out 0.3 ns later and 0.3 ns
# wider at the routed top (run 028).
proc room_rows_at {x y rows} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $rows * $height}]]
    }
  }
  return ""
}

proc open_room_beside_pin {name iterm} {
  global trim_room_width trim_room_rows
  set width [expr {round($trim_room_width * [dbu_per_micron])}]
  set pin [$iterm getBBox]
  set edge [[$iterm getInst] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set east [expr {[$pin xMax] >= [$edge xMax]}]
  # The first row beyond the halo on the pin's side
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || $y >= [$box yMax]} {
      continue
    }
    if {$east && [$box xMin] >= [$edge xMax] && ($found eq "" || [$box xMin] < $found)} {
      set found [$box xMin]
    } elseif {!$east && [$box xMax] <= [$edge xMin] && ($found eq "" || [$box xMax] > $found)} {
      set found [$box xMax]
    }
  }
  if {$found eq ""} {
    error "clock trim: no row beside [pin_name $iterm] for its room"
  }
  # The room spans the pin's row, one row below it and the rest above, so
  # that pinned registers in the pin's rows leave it room enough.
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign [room_rows_at [expr {$east ? $found : $found - 1}] [expr {$y - $height}] $trim_room_rows] rx0 ry0 rx1 ry1
  set x0 [expr {$east ? $found : $found - $width}]
  set x1 [expr {$east ? $found + $width : $found}]
  create_room $name $x0 $ry0 $x1 $ry1
  if {[llength [rows_in_box [room_box $name]]] != $trim_room_rows} {
    error "clock trim: the room of [pin_name $iterm] lacks rows"
  }
}

proc open_room_at_cell {name inst} {
  global trim_room_width trim_room_rows trim_column_width trim_column_rows
  set width [expr {round($trim_room_width * [dbu_per_micron])}]
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set rows [room_rows_at $x [expr {[$box yMin] - $height}] $trim_room_rows]
  if {$rows eq ""} {
    set rows [room_rows_at $x [$box yMin] $trim_room_rows]
  }
  if {$rows eq ""} {
    error "clock trim: no row under [$inst getName] for its room"
  }
  # East of the cell where its row segment leaves room, else west of it.
  # In the west column, whose free strip beside the pinned registers is
  # narrower than a chain, the room is a column over the cell instead, with
  # one chain cell a row.
  lassign $rows rx0 ry0 rx1 ry1
  if {$rx1 - [$box xMax] >= $width} {
    create_room $name [$box xMax] $ry0 [expr {[$box xMax] + $width}] $ry1
  } elseif {[$box xMin] - $rx0 >= $width} {
    create_room $name [expr {[$box xMin] - $width}] $ry0 [$box xMin] $ry1
  } else {
    # The column lies at the east end of the cell's row segment, beside the
    # pinned registers, and starts at the nearest row over or under the cell
    # from which every row of it has room for the widest chain cell and no
    # other room. Right over the cell, the pinned registers filled it at one
    # top.
    set column [expr {round($trim_column_width * [dbu_per_micron])}]
    set x1 $rx1
    set x0 [expr {max($rx0, $x1 - $column)}]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSpacing]
    set need [expr {[[[ord::get_db] findMaster sg13g2_buf_16] getWidth] + $::trim_room_gap * $site}]
    set chosen ""
    foreach step {0 1 -7 2 -8 3 -9 4 -10 5 -11 6 -12 7 -13 8 -14 9 -15 10 -16 11 -17 12 -18} {
      set y0 [expr {[$box yMax] + $step * $height}]
      set y1 [expr {$y0 + $trim_column_rows * $height}]
      set shared 0
      foreach other [room_names] {
        lassign [room_box $other] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          set shared 1
        }
      }
      if {$shared} {
        continue
      }
      set roomy {}
      foreach stretch [free_stretches [list $x0 $y0 $x1 $y1] 0] {
        lassign $stretch y sx0 sx1
        if {$sx1 - $sx0 >= $need} {
          dict set roomy $y 1
        }
      }
      if {[dict size $roomy] == $trim_column_rows} {
        set chosen $y0
        break
      }
    }
    if {$chosen eq ""} {
      error "clock trim: no column of free rows near [$inst getName] for its room"
    }
    create_room $name $x0 $chosen $x1 [expr {$chosen + $trim_column_rows * $height}]
  }
}

# Tree stage: a chain in front of every trimmed pin, from the net that the
# tree builder gave it
proc insert_trim_chains {partition_chain west_chain} {
  set ::clock_trim_rewired {}
  set points {}
  foreach iterm [partition_clock_pins] {
    lappend points $iterm $partition_chain
  }
  foreach iterm [west_subtree_roots] {
    lappend points $iterm $west_chain
  }
  foreach {iterm chain} $points {
    set name [trim_name $iterm]
    if {[room_box $name] eq "" && [[[$iterm getInst] getMaster] isBlock]} {
      open_room_beside_pin $name $iterm
    } elseif {[room_box $name] eq ""} {
      open_room_at_cell $name [$iterm getInst]
    }
    drive_through_chain $iterm [$iterm getNet] $chain 0
  }
  set_dont_touch [get_cells -quiet *_clock_trim_*]
  return [expr {[llength $points] / 2}]
}

# Chains read back from the database, each with the pin that it drives and
# the tree net at its input
proc trim_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach head [$block getInsts] {
    if {![regexp {^(.*_clock_trim)_0$} [$head getName] -> name]} {
      continue
    }
    set chain {}
    set last ""
    for {set stage 0} {[set cell [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
      lappend chain [[$cell getMaster] getName]
      set last $cell
    }
    set output [$last findITerm X]
    if {$output eq "NULL"} {
      set output [$last findITerm Y]
    }
    set pin ""
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [trim_name $load] eq $name} {
        set pin $load
      }
    }
    if {$pin eq ""} {
      error "clock trim: chain $name drives no pin of its name"
    }
    lappend chains [list $pin [[[$head findITerm A] getNet] getName] $chain {} {}]
  }
  return $chains
}

# Whether a chain's stages after its kept first cell fit in the row of its
# room beside that cell, with the gaps between them
proc chain_fits {iterm chain} {
  global trim_room_gap
  set block [ord::get_db_block]
  set name [trim_name $iterm]
  set head [$block findInst ${name}_0]
  lassign [room_box $name] x0 y0 x1 y1
  if {$head eq "NULL" || $x0 eq ""} {
    return 0
  }
  set site [[lindex [$block getRows] 0] getSpacing]
  lassign [iterm_center $iterm] pin_x
  set head_box [$head getBBox]
  if {2 * $pin_x * [dbu_per_micron] < $x0 + $x1} {
    set length [expr {[$head_box xMin] - $x0}]
  } else {
    set length [expr {$x1 - [$head_box xMax]}]
  }
  if {[room_is_column $name]} {
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [expr {[llength $chain] - 1 <= ([$head_box yMin] - $y0) / $height}]
  }
  # Pins keep off the supply stacks, which can cost up to a column's width
  # each.
  set needed 0
  foreach column [supply_columns [room_box $name]] {
    lassign $column c0 c1
    incr needed [expr {$c1 - $c0}]
  }
  foreach master [lrange $chain 1 end] {
    incr needed [expr {[[[ord::get_db] findMaster $master] getWidth] + $trim_room_gap * $site}]
  }
  return [expr {$needed <= $length}]
}

# One round: every trimmed part off the reference middle by more than the
# tolerance gets the untried chain whose delay comes nearest, behind the same
# first cell on the same tree net. Chain delays start from the table and
# follow what each part measured. Moving a pin to another tree net gave that
# net a load and a longer route, and moved the top's registers by up to
# 0.3 ns. In the last round a part goes back to the best chain that it had.
proc retune_trim_chains {chains_var final report {moves 1}} {
  upvar $chains_var chains
  global clock_trim_drivers clock_trim_tolerance
  set pins {}
  foreach item $chains {
    lappend pins [lindex $item 0]
  }
  set middle [reference_middle $pins]
  set moved 0
  set retuned {}
  foreach item $chains {
    lassign $item iterm tap_name chain tried measured
    set tap_net [[ord::get_db_block] findNet $tap_name]
    set tap_driver [driver_iterm $tap_net]
    set tap_arrival [expr {$tap_driver eq "" ? 0.0 : [late_arrival $tap_driver]}]
    set arrival [late_arrival $iterm]
    set insertion [insertion_below $iterm]
    set error [expr {$arrival + $insertion - $middle}]
    dict set measured $chain [expr {$arrival - $tap_arrival}]
    dict set tried $chain [expr {abs($error)}]
    puts $report [format "clock trim: %s by %s from %s, pin %.3f, below it %.3f, middle of the top %.3f, off %+.3f" \
      [pin_name $iterm] [join $chain +] $tap_name $arrival $insertion $middle $error]
    if {$moves && abs($error) > $clock_trim_tolerance} {
      set target [expr {$middle - $insertion - $tap_arrival}]
      set offsets {}
      dict for {name delay} $measured {
        lappend offsets [expr {$delay - [dict get $clock_trim_drivers $name]}]
      }
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set next ""
      set best 1e9
      dict for {name delay} $clock_trim_drivers {
        if {$final} {
          if {[dict exists $tried $name] && [dict get $tried $name] < $best} {
            set best [dict get $tried $name]
            set next $name
          }
          continue
        }
        if {[dict exists $tried $name] || [chain_polarity $name] || [lindex $name 0] ne [lindex $chain 0] \
            || ![chain_fits $iterm $name]} {
          continue
        }
        set predicted [expr {[dict exists $measured $name] ? [dict get $measured $name] : $delay + $offset}]
        if {abs($predicted - $target) < $best} {
          set best [expr {abs($predicted - $target)}]
          set next $name
        }
      }
      if {$next ne "" && $next ne $chain} {
        drive_through_chain $iterm $tap_net $next
        set chain $next
        incr moved
      }
    }
    lappend retuned [list $iterm $tap_name $chain $tried $measured]
  }
  set chains $retuned
  return $moved
}

# New chains take the trunk rule, as the tree stage gave it to the chains
# that it built.
proc rule_trim_chains {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "clock trim: no clock_trunk rule in the database"
  }
  foreach inst [$block getInsts] {
    if {![string match *_clock_trim_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setNonDefaultRule $rule
      }
    }
  }
}

# Trim on routed wires
# Each round extracts the layout, changes the chains of the parts that are
# off, and routes the changed nets anew, the chains and their taps first.
proc settle_trim_chains {rounds spef report_file} {
  global trim_wire_margin
  unset_dont_touch [get_cells -quiet *_clock_trim_*]
  set chains [trim_chains]
  set report [open $report_file w]
  set moved 0
  for {set round 0} {$round <= $rounds} {incr round} {
    write_def [file rootname $spef].def
    extract_wires [file rootname $spef].def $spef
    set ::clock_trim_rewired {}
    set ::clock_trim_new_cells {}
    set moved [retune_trim_chains chains [expr {$round == $rounds}] $report]
    if {!$moved} {
      break
    }
    rule_trim_chains
    check_placement -verbose
    global_route -start_incremental
    foreach name [lsort -unique $::clock_trim_rewired] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "clock trim: [unwire_nets_over $::clock_trim_new_cells $trim_wire_margin 5] nets over the new chain cells unwired"
    global_route -end_incremental
    detailed_route_around_trunks -verbose 0
  }
  if {$moved} {
    write_def [file rootname $spef].def
    extract_wires [file rootname $spef].def $spef
    puts $report "clock trim: as left"
    retune_trim_chains chains 1 $report 0
  }
  close $report
  set_dont_touch [get_cells -quiet *_clock_trim_*]
}
