# Placement steps shared by both levels

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# Tie cells
# Every tied input gets its own tie cell here, and repair_design joins them
# again under the fan-out limit once they are placed.
source $flow_dir/common/spares.tcl
puts "place: [hold_revision_cells] revision cells held"
repair_tie_fanout

# Spare cells
place_spares $spare_anchors $spare_grid_groups($level) $spare_ring_radius

# Synchronizers
# No buffer may stand between a synchronizer's two stages, and the repairs,
# the one inside timing-driven placement too, buffer their nets like any
# other. They are held, except while the chains are stitched.
proc hold_synchronizer_nets {held} {
  global sync_first_stage_pattern
  foreach inst [[ord::get_db_block] getInsts] {
    set q [$inst findITerm Q]
    if {[string match $sync_first_stage_pattern [$inst getName]] && $q ne "NULL" && [$q getNet] ne "NULL"} {
      [$q getNet] setDoNotTouch $held
    }
  }
}

# Global placement
hold_synchronizer_nets 1
global_placement -timing_driven -routability_driven -density $place_density
hold_synchronizer_nets 0
puts "place: [pair_revision_cells] revision pairs fixed side by side"

# Cells at the pins
# The registers and clock gates that an input port feeds, straight or through
# buffers, are moved in line with that port's pin, just inside the core, and
# the legalizer then gives each the nearest free site. The placer had put the
# partition's broadcast input registers next to their loads, up to 1.5 mm
# from the pins.
proc cells_behind_port {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match *lgcp* [$master getName]]} {
      lappend found $inst
    } elseif {$depth < 4 && [string match sg13g2_buf_* [$master getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[cells_behind_port [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc move_beside_pins {ports inset} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set wanted 0
    foreach pattern $ports {
      if {[string match $pattern $port]} {
        set wanted 1
        break
      }
    }
    if {!$wanted || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [cells_behind_port [$bterm getNet]] {
      set master [$inst getMaster]
      set x [expr {max([$core xMin] + round($inset * $dbu), min($pin_x, [$core xMax] - round($inset * $dbu) - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {!$moved} {
    error "place: no register or clock gate behind the ports $ports"
  }
  puts "place: $moved cells moved beside their pins"
}

if {[info exists pin_cell_ports($level)]} {
  move_beside_pins $pin_cell_ports($level) $pin_cell_inset
}

# Scan chains
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/$level/scan_chains.tcl
source $flow_dir/common/scan_check.tcl
if {[check_scan_chains $build_dir/reports/place_scan.rpt]} {
  error "scan: chain trace failed, see reports/place_scan.rpt"
}
hold_synchronizer_nets 1

# Port buffers
buffer_ports -buffer_cell $port_buffer_cell

# Reset trees
if {$level in $reset_tree_levels} {
  rebuild_reset_trees $reset_tree_min_loads $reset_tree_buffer $scan_tree_fanout
}

# Reset release trunk
if {$level in $release_trunk_levels} {
  source $flow_dir/common/release_trunk.tcl
  puts "place: [build_release_trunk $release_flop_patterns $release_trunk_buffer $release_trunk_pitch\
    $release_trunk_reach] release trunk repeaters"
}

# Test enable of the clock gates
# Held constant by the constraints, so no repair would mend its edges, which
# reached 1.2 ns over the partition's width.
rebuild_reset_trees $test_enable_tree_fanout $test_enable_tree_buffer $test_enable_tree_fanout SCE $clock_gate_cells

# A test enable root at the top was sized down to sg13g2_buf_1 by a repair
# that saw its net as constant, and then drove 1.26 mm with a 1.57 ns edge.
# The trees' roots are kept as built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_tree_root [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Kept buffers
# The timing repairs remove buffers that stand in a path's way, port buffers
# too, which left 28 top inputs wired straight into logic. Sign-off wants a
# buffer at every port, so the one buffer on each port's net is kept. That is
# the buffer that buffer_ports placed, or the one that synthesis had put
# there already, which buffer_ports takes as the port's own.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers kept"

# Electrical repair
estimate_parasitics -placement
repair_all_nets slow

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
repair_all_nets slow
repair_timing -setup -skip_pin_swap
repair_all_nets slow
detailed_placement
check_placement -verbose
source $flow_dir/common/test_enable_tree.tcl

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/place_$net.rpt
}

estimate_parasitics -placement
report_stage place
save_stage place
