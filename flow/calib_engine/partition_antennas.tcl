# Antenna diodes at the partitions
# The partition's abstract has no antenna values, so the router cannot see
# the gate area behind a partition input, nor the wire of a partition output
# that reaches a top gate. A diode is put beside each partition input and
# beside each top gate that a partition drives, before global routing.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global diode_master diodes
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master partition_diode_$diodes]
  place_new_cell $diode $x $y
  # The scan and test enable trees are held, and a held net takes no new pin.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr diodes
}

foreach partition [instances_of $partition_master] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [iterm_center $iterm] x y
      add_diode $net [expr {$x + 2.0}] $y
      # A clock pin's diode goes into the room of its trim chain, where the
      # trim never moves it.
      if {[room_box [trim_name $iterm]] ne ""} {
        place_in_room [trim_name $iterm] [list [$block findInst partition_diode_[expr {$diodes - 1}]]] $trim_room_gap
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [inst_center [$load getInst]] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antennas: $diodes diodes beside partition pins and the gates they drive"

detailed_placement
global_connect
check_placement -verbose
