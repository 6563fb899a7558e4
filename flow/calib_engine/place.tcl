# Top placement, timed at the slow corner against the partitions' views

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl

# Broadcast and window registers
# These registers drive the same inputs of all four partitions. From the foot
# of the east column, where placement puts them beside the sequencer and the
# register block, the northern partitions' inputs missed their budget of
# 1.0 ns by up to 0.39 ns (run 023). They are moved into the east column's
# register zone beside the channel between the second and third partitions,
# so that no partition pin is more than half the stack away, and the long
# wires fall on their input side, which has the whole period.
set distribution_patterns {
  bcast_data_q* u_sequencer.bcast_* u_sequencer.code_* window_*_q* estimate_*_q* code_rows_q*
}

proc place_level_registers {} {
  global distribution_patterns partition_master row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set partitions [instances_of $partition_master]
  set lower [[lindex $partitions 1] getBBox]
  set upper [[lindex $partitions 2] getBBox]
  set middle [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]
  set zone_x1 [expr {[$core xMax] / double($dbu) - 2.0}]
  set zone_x0 [expr {$zone_x1 - 56.0}]

  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_DFF* $name]} {
      continue
    }
    foreach pattern $distribution_patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }

  # Rows of registers from the middle outwards, above and below in turn, at
  # three quarters of the zone's width
  set x $zone_x0
  set row 0
  foreach inst $registers {
    lassign [master_size $inst] width height
    if {$x + $width > $zone_x1} {
      set x $zone_x0
      incr row
    }
    set offset [expr {(($row + 1) / 2) * $row_height * ($row % 2 ? 1 : -1)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($middle + $offset) * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width / 0.75}]
  }
  puts "place: [llength $registers] distribution registers moved beside y = $middle um in [expr {$row + 1}] rows"
}

load_stage pdn slow
source $flow_dir/common/place.tcl
