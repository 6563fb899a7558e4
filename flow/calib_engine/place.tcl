# Top placement, timed at the slow corner against the partitions' views

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/die.tcl

load_stage pdn slow

# Pinned registers
# The registers at the partitions' pins and at the ports are placed by query
# beside the pin that they serve, before global placement, and stay there.
# Left to the placer they moved with every small change of the netlist, and
# the broadcast paths swung from 0 to -0.76 ns with them.
set block [ord::get_db_block]
set partitions [instances_of $partition_master]
set core [$block getCoreArea]
set dbu [dbu_per_micron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set partition_x0 1e9
set partition_x1 0
foreach inst $partitions {
  set box [$inst getBBox]
  set partition_x0 [expr {min($partition_x0, [$box xMin] / double($dbu))}]
  set partition_x1 [expr {max($partition_x1, [$box xMax] / double($dbu))}]
}
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]

# Partition pins and ports on a register's net, through up to three cells of
# logic or buffering, each as {x y}
proc served_pins {iterm kind} {
  global partition_master
  set found {}
  set nets [list [$iterm getNet] 0]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {$kind eq "port"} {
        lappend found [bterm_center $bterm]
      }
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      set cell [$other getInst]
      if {[[$cell getMaster] getName] eq $partition_master} {
        if {$kind eq "partition"} {
          lappend found [iterm_center $other]
        }
        continue
      }
      if {$depth >= 3 || [[$cell getMaster] isSequential]} {
        continue
      }
      # Onwards in the direction of the signal
      set inward [$iterm isInputSignal]
      if {$inward && [$other isOutputSignal]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet] [expr {$depth + 1}]
          }
        }
      } elseif {!$inward && [$other isInputSignal]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Free sites of a rectangle, one slot for each register
proc open_slots {x0 y0 x1 y1 per_row} {
  global core_x0 core_y0 row_height site_width slot_width
  set slots {}
  set first_row [expr {int(ceil(($y0 - $core_y0) / $row_height - 1e-6))}]
  set last_row [expr {int(floor(($y1 - $core_y0) / $row_height + 1e-6)) - 1}]
  set start [expr {$core_x0 + ceil(($x0 - $core_x0) / $site_width - 1e-6) * $site_width}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set count 0
    for {set x $start} {$x + $slot_width <= $x1 + 1e-6 && $count < $per_row} {set x [expr {$x + $slot_width}]} {
      lappend slots [list $x [expr {$core_y0 + $row * $row_height}] $row]
      incr count
    }
  }
  return $slots
}

# Each register takes the free slot nearest its target, the one nearest its
# slot first, so that registers keep the order of their pins.
set pinned {}
proc pin_registers {group registers targets slots_var x_weight} {
  upvar $slots_var slots
  global row_height pinned
  set order {}
  foreach inst $registers target $targets {
    lappend order [list $inst {*}$target]
  }
  foreach item [lsort -real -index 2 [lsort -real -index 1 $order]] {
    lassign $item inst tx ty
    set best -1
    set best_distance 1e9
    set index 0
    foreach slot $slots {
      lassign $slot x y
      set distance [expr {$x_weight * abs($x - $tx) + abs($y + $row_height / 2 - $ty)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "place: no free site left for [plain_name $inst] of the $group registers"
    }
    lassign [lindex $slots $best] x y row
    set slots [lreplace $slots $best $best]
    place_inst -name [$inst getName] -location [list $x $y] \
      -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
    lappend pinned [list $group $inst $tx $ty $best_distance]
  }
}

# Targets: the lowest partition pin or the port that a register reads from
# (D) or drives (Q), as the group says
proc register_targets {group registers pin kind} {
  set targets {}
  foreach inst $registers {
    set points [served_pins [$inst findITerm $pin] [expr {$kind eq "partition_mean" ? "partition" : $kind}]]
    if {![llength $points]} {
      error "place: [plain_name $inst] of the $group registers reaches no $kind through its $pin"
    }
    if {$kind eq "partition_mean"} {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend targets [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    } else {
      lappend targets [lindex [lsort -real -index 1 $points] 0]
    }
  }
  return $targets
}

# Group, name patterns, pin and what it reaches, sites. A port register sits
# in the column between its port and the partition pin that it serves, at the
# height of that pin or of its port, and an injection register under its
# port. The broadcast sources and the reply registers sit at the foot of the
# east column's bus lane, where the strip's logic that feeds and reads them
# meets the bus up the column, in the order of the partition pins that they
# serve. The window request fields, which the lane has no room left for, sit
# in the east column at the mean height of the four partitions' pins, so that
# no partition is more than half the column away; left to the placer they sat
# at the foot and missed P3 by 3 ps. The request flags stay with the placer:
# pinned up the column they stretched the units' reset tree, which then missed
# recovery by 0.46 ns.
set pinned_groups {
  west_data   {g_west*.elem_data_q* elem_valid_q* elem_sof_q*} Q partition west_slots
  west_ports  {seq_valid_q* seq_sof_q*}                        D port      west_slots
  east_data   {g_east*.corr_data_q*}                           D partition east_slots
  east_ports  {corr_valid_q* corr_sof_q*}                      Q port      east_slots
  beam        {beam_data_q* beam_valid_q*}                     D port      east_slots
  injection   {inj_chip_q* inj_enable_q*}                      Q port      north_slots
  broadcast   {u_sequencer.bcast_* bcast_data_q*}              Q partition lane_slots
  reply       {window_ack_q* window_rdata_q* estimate_ack_q* estimate_rdata_q*} D partition lane_slots
  request     {window_write_q* window_lane_q* window_addr_q* window_wdata_q* estimate_lane_q* estimate_addr_q*} Q partition_mean east_slots
}
set widest 0.0
foreach {group patterns pin kind slots} $pinned_groups {
  set registers [registers_matching $patterns]
  if {![llength $registers]} {
    error "place: no register matches the $group patterns $patterns"
  }
  dict set group_registers $group $registers
  foreach inst $registers {
    set widest [expr {max($widest, [lindex [master_size $inst] 0])}]
  }
}

# Sites: the west column, the east column's register side, the foot of its
# bus lane and its top rows, as the floorplan leaves them open. A slot has
# room for the next size up, so that sizing keeps the registers legal, and
# the columns keep room in each row for clock buffers and repeaters: a block
# of four a row sent its clock leaves outside it, over the clock slew limit.
set slot_width [expr {(round($widest / $site_width) + 2) * $site_width}]
set strip_y1 1e9
foreach inst $partitions {
  set strip_y1 [expr {min($strip_y1, [[$inst getBBox] yMin] / double($dbu) - $channel)}]
}
set register_column [expr {$partition_x1 + $east_bus_lane}]
set lane_x0 [expr {$partition_x1 + $macro_halo_side}]
set north_y0 [expr {$core_y1 - $north_register_rows * $row_height}]
set west_slots [open_slots $core_x0 $core_y0 [expr {$partition_x0 - $macro_halo_side}] $core_y1 1]
set east_slots [open_slots $register_column $core_y0 $core_x1 $north_y0 2]
set lane_slots [open_slots $lane_x0 $strip_y1 [expr {$partition_x1 + $bus_lane_foot_width}] \
  [expr {$strip_y1 + $bus_lane_foot_height}] 2]
set north_slots [open_slots $lane_x0 $north_y0 $core_x1 $core_y1 100]

foreach {group patterns pin kind slots} $pinned_groups {
  set registers [dict get $group_registers $group]
  puts "place: $group, [llength $registers] registers, [llength [set $slots]] free sites"
  set x_weight [expr {$slots eq "north_slots" ? 1.0 : 0.05}]
  pin_registers $group $registers [register_targets $group $registers $pin $kind] $slots $x_weight
}

# Reset release flops
# Each region's release flop sits among the registers that it resets, so that
# the recovery paths stay inside the region; its target is their mean place.
proc load_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set nets [list [[$inst findITerm Q] getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential]} {
        lassign [inst_center $cell] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      } elseif {$depth < 3} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  if {!$count} {
    error "place: [plain_name $inst] resets no register"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The east release resets the injection registers at the column's top and
# the beam's valid register at its foot. At their mean place it sat among the
# first, 2.3 mm of wire from the second, which then missed recovery by
# 0.25 ns behind a chain of 30 buffers, so its target is the middle of its
# registers' bounding box instead.
proc load_middle {inst} {
  set box {}
  set nets [list [[$inst findITerm Q] getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential]} {
        if {![$cell isPlaced]} {
          continue
        }
        lassign [inst_center $cell] x y
        if {![llength $box]} {
          set box [list $x $y $x $y]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      } elseif {$depth < 3} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  if {![llength $box]} {
    error "place: [plain_name $inst] resets no register"
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

foreach {group pattern slots target} {
  release_west release_west_q* west_slots load_centroid
  release_east release_east_q* east_slots load_middle
} {
  set registers [registers_matching [list $pattern]]
  if {![llength $registers]} {
    error "place: no register matches $pattern"
  }
  set targets {}
  foreach inst $registers {
    lappend targets [$target $inst]
  }
  pin_registers $group $registers $targets $slots 1.0
}

set report [open $build_dir/reports/place_pinned.rpt w]
puts $report [format "%-11s %-44s %9s %9s %9s %9s %8s" group register x y target_x target_y distance]
foreach item $pinned {
  lassign $item group inst tx ty distance
  lassign [$inst getLocation] x y
  puts $report [format "%-11s %-44s %9.2f %9.2f %9.2f %9.2f %8.1f" $group [plain_name $inst] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $tx $ty $distance]
}
close $report
puts "place: [llength $pinned] registers pinned beside their pins"

# Spare anchors
# The register block and the sequencer sit at the east end of the strip,
# east of the bus lane's foot, and the reference former below the pins of
# its memory.
# The columns beside the partitions and the strip's corner under the west
# column take no spares: they hold the pinned registers, and the tree stage
# opens the trim chains' rooms there.
set spare_keepouts [list \
  [list $core_x0 $core_y0 [expr {$partition_x0 + 150.0}] $core_y1] \
  [list $partition_x1 $strip_y1 $core_x1 $core_y1]]
set reference [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set reference_box [$reference getBBox]
set spare_anchors [list \
  control [expr {$partition_x1 + $bus_lane_foot_width + 60.0}] [expr {$core_y0 + 150.0}] 6 \
  reference [expr {([$reference_box xMin] + [$reference_box xMax]) / 2.0 / $dbu}] \
    [expr {[$reference_box yMin] / double($dbu) - 60.0}] 3]

source $flow_dir/common/place.tcl
