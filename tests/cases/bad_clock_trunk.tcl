# Damages a scratch copy of a routed database for the clock trunk check.
# BAD_TRUNK_MODE=layer moves the longest Metal4 trunk segment to Metal3,
# narrow takes the trunk rule off it. Run it in the router's Tcl:
#   env BAD_TRUNK_IN=final.odb BAD_TRUNK_OUT=bad.odb BAD_TRUNK_MODE=layer <router> bad_clock_trunk.tcl

set mode $::env(BAD_TRUNK_MODE)
if {$mode ni {layer narrow}} {
  puts "bad_clock_trunk: BAD_TRUNK_MODE must be layer or narrow"
  exit 1
}
read_db $::env(BAD_TRUNK_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal3 [$tech findLayer Metal3]

# Decoded wire, one list an opcode
proc decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext [$decoder getPoint_ext] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getVia] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list rect [$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule [$decoder getRule]]
      } default {
        error "opcode $code is not handled"
      }
  }
  return $ops
}

# Longest Metal4 segment with the trunk rule
set best ""
set best_length 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set ops [decode [$net getWire]]
  for {set i 0} {$i < [llength $ops] - 3} {incr i} {
    lassign [lindex $ops $i] kind layer
    if {$kind ne "path" || [$layer getName] ne "Metal4" || [lindex $ops $i+1 0] ne "rule"} {
      continue
    }
    if {[lindex $ops $i+2 0] ne "point" || [lindex $ops $i+3 0] ne "point"} {
      continue
    }
    lassign [lindex $ops $i+2 1] x0 y0
    lassign [lindex $ops $i+3 1] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length > $best_length} {
      set best [list $net $i]
      set best_length $length
    }
  }
}
if {$best eq ""} {
  puts "bad_clock_trunk: no Metal4 trunk segment found"
  exit 1
}
lassign $best net index
set ops [decode [$net getWire]]

# Rewrite the wire with the one path changed
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
array set new_id {}
for {set i 0} {$i < [llength $ops]} {incr i} {
  set op [lindex $ops $i]
  set kind [lindex $op 0]
  set rule ""
  if {$kind in {path junction short vwire} && [lindex $ops $i+1 0] eq "rule"} {
    set rule [lindex $ops $i+1 1]
  }
  if {$i == $index} {
    if {$mode eq "layer"} {
      lset op 1 $metal3
      set rule [$net getNonDefaultRule]
      set rule [$rule getLayerRule $metal3]
    } else {
      set rule ""
    }
  }
  switch -- $kind {
    path {
      if {$rule ne ""} {
        $encoder newPath [lindex $op 1] [lindex $op 2] $rule
      } else {
        $encoder newPath [lindex $op 1] [lindex $op 2]
      }
    }
    junction {
      if {$rule ne ""} {
        $encoder newPath $new_id([lindex $op 1]) [lindex $op 2] $rule
      } else {
        $encoder newPath $new_id([lindex $op 1]) [lindex $op 2]
      }
    }
    short {
      $encoder newPathShort $new_id([lindex $op 1]) [lindex $op 2] [lindex $op 1]
    }
    vwire {
      $encoder newPathVirtualWire $new_id([lindex $op 1]) [lindex $op 2] [lindex $op 1]
    }
    point {
      set new_id([lindex $op 2]) [$encoder addPoint {*}[lindex $op 1]]
    }
    point_ext {
      set new_id([lindex $op 2]) [$encoder addPoint {*}[lindex $op 1]]
    }
    via {
      set new_id([lindex $op 2]) [$encoder addVia [lindex $op 1]]
    }
    tech_via {
      set new_id([lindex $op 2]) [$encoder addTechVia [lindex $op 1]]
    }
    rect {
      $encoder addRect {*}[lindex $op 1]
    }
    iterm {
      $encoder addITerm [lindex $op 1]
    }
    bterm {
      $encoder addBTerm [lindex $op 1]
    }
  }
}
$encoder end

set after [decode [$net getWire]]
lassign [lindex $ops $index+2 1] x0 y0
puts [format "bad_clock_trunk: %s segment of %s at (%.2f %.2f), %.2f um long: %s" \
  [expr {$mode eq "layer" ? "moved to Metal3 the" : "narrowed the"}] [$net getName] \
  [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$best_length / 1000.0}] "[llength $ops] opcodes before, [llength $after] after"]
write_db $::env(BAD_TRUNK_OUT)
