# Revision cells of the top against the RTL's REVISION
# REVISION_DB and REVISION_RTL may name another database and register block
# source than the top's final database and rtl/control_registers.sv.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
set_thread_count 4

set database [expr {[info exists ::env(REVISION_DB)] ? $::env(REVISION_DB) : "$build_dir/final.odb"}]
set rtl_file [expr {[info exists ::env(REVISION_RTL)] ? $::env(REVISION_RTL) \
  : "[file dirname [file normalize $flow_dir]]/rtl/control_registers.sv"}]
set register_block u_control_registers
set bits 8

# Twins of a bit stand side by side in one row after placement, so the
# centres lie one cell width apart; the limit leaves room for a legalizer's
# step along the row.
set pair_distance_limit 10.0

# A bit net that fans out further than this no longer looks like a read mux.
set walk_limit 200

proc fail {message} {
  puts "revision cells: FAIL, $message"
  exit 1
}

if {$level ne "calib_engine"} {
  fail "the revision cells are at the top, not in $level"
}
foreach path [list $database $rtl_file $::env(SDC_FILE)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Value and read-data register from the RTL
set handle [open $rtl_file]
set rtl_text [read $handle]
close $handle
if {![regexp {localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;} $rtl_text -> revision_hex]} {
  fail "no 8-bit REVISION in $rtl_file"
}
set revision [scan $revision_hex %x]
if {![regexp {read_value\s*=\s*\{[^\}]*\mrevision\M[^\}]*\}} $rtl_text]} {
  fail "the ID read of $rtl_file does not take revision"
}
set read_registers [lsort -unique [lmap {match name} [regexp -all -inline {(\w+)\s*<=[^;]*\mread_value\M} $rtl_text] {set name}]]
if {[llength $read_registers] != 1} {
  fail "expected one register loaded from read_value in $rtl_file, found [llength $read_registers] ($read_registers)"
}
set read_register [lindex $read_registers 0]

if {[catch {
  read_libraries slow
  read_db $database
} message]} {
  fail "cannot load $database: $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pairs
array set twin {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match $revision_cell_pattern $name]} {
    continue
  }
  if {![regexp "^$register_block\\.u_revision\\.g_bit\\\[(\[0-9\]+)\\\]\\.u_(high|low)\$" $name -> bit side]} {
    fault "$name matches the revision cells but not their naming"
    continue
  }
  set wanted [expr {$side eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  if {[[$inst getMaster] getName] ne $wanted} {
    fault "$name is [[$inst getMaster] getName], not $wanted"
    continue
  }
  set twin($bit,$side) $inst
}
for {set bit 0} {$bit < $bits} {incr bit} {
  foreach side {high low} {
    if {![info exists twin($bit,$side)]} {
      fail "no u_$side cell for bit $bit in $database"
    }
  }
}
if {[array size twin] != 2 * $bits} {
  fail "[array size twin] revision cells in $database, $bits pairs expected"
}

# Forward walk from a bit net
# Every sequential pin reached must be the data input of the read-data
# register of the same bit, and the walk must not leave through a port or
# enter a macro or partition.
proc walk_bit {bit net} {
  global register_block read_register walk_limit
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  set reached {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      fault "bit $bit reaches the port [[lindex [$net getBTerms] 0] getName] through [plain_name $net]"
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [plain_name $inst]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        fault "bit $bit reaches $name/$pin, a pin of [$master getName]"
      } elseif {[$master isSequential]} {
        if {[regexp "^$register_block\\.$read_register\\\[(\[0-9\]+)\\\]" $name -> index] && $pin eq "D"} {
          if {$index != $bit} {
            fault "bit $bit reaches $name/D, the read-data register of bit $index"
          }
          lappend reached $name
        } else {
          set roles {RESET_B "a reset" SET_B "a set" SCE "a scan enable" SCD "a scan data" GATE "a clock gate enable"}
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set role "a clock"
          } elseif {[dict exists $roles $pin]} {
            set role [dict get $roles $pin]
          } else {
            set role "an unexpected"
          }
          fault "bit $bit reaches $name/$pin, $role pin and not a read-data input"
        }
      } else {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} {
            continue
          }
          dict set seen [$next getName] 1
          if {[dict size $seen] > $walk_limit} {
            fault "bit $bit fans out through more than $walk_limit nets"
            return $reached
          }
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $reached]
}

# Wires of a net as layers and vias with their counts
set end_code $odb::dbWireDecoder_END_DECODE
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
proc wire_usage {net} {
  global end_code path_codes point_codes via_codes dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set usage {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set code [$decoder next]] != $end_code} {
    if {$code in $path_codes} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$code in $via_codes} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      dict incr usage [$via getName]
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$code in $point_codes} {
      set point [$decoder getPoint]
      if {$previous ne "" && $point ne $previous} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set key [$layer getName]
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        dict set usage $key [expr {([dict exists $usage $key] ? [dict get $usage $key] : 0) + $length}]
      }
      set previous $point
    }
  }
  return $usage
}

# The database counts as routed when most signal nets carry wires.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$wired_nets > $signal_nets / 2}]

# Bits
set value 0
set rows {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set loaded {}
  array unset output_net
  foreach side {high low} {
    set output [$twin($bit,$side) findITerm [expr {$side eq "high" ? "L_HI" : "L_LO"}]]
    set output_net($side) [$output getNet]
    if {$output_net($side) ne "NULL" && ([llength [loads_of $output_net($side)]] || [llength [$output_net($side) getBTerms]])} {
      lappend loaded $side
    }
  }
  if {[llength $loaded] != 1} {
    fault "bit $bit has [expr {[llength $loaded] ? "both twins" : "neither twin"}] driving loads"
    lappend rows [list $bit ? - - - - "-"]
    continue
  }
  set side [lindex $loaded 0]
  set idle [expr {$side eq "high" ? "low" : "high"}]
  set net $output_net($side)
  set value [expr {$value | (($side eq "high") << $bit)}]

  # Driver, loads and hold
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend drivers "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $drivers] != 1} {
    fault "bit $bit net [plain_name $net] has [llength $drivers] drivers ([join $drivers {, }])"
  }
  if {![$net isDoNotTouch] || ![$twin($bit,$side) isDoNotTouch] || ![$twin($bit,$idle) isDoNotTouch]} {
    fault "bit $bit cells or net are not held dont_touch"
  }
  set reached [walk_bit $bit $net]
  if {![llength $reached]} {
    fault "bit $bit net [plain_name $net] reaches no read-data register"
  }

  # Distance between the twins
  set box_a [$twin($bit,high) getBBox]
  set box_b [$twin($bit,low) getBBox]
  set distance [expr {hypot((([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax])) / 2.0, \
    (([$box_a yMin] + [$box_a yMax]) - ([$box_b yMin] + [$box_b yMax])) / 2.0) / $dbu}]
  if {$distance > $pair_distance_limit} {
    fault [format "bit %d twins are %.2f um apart, over %.1f um" $bit $distance $pair_distance_limit]
  }

  # Wires
  set usage [wire_usage $net]
  if {$usage eq ""} {
    set wires "not routed"
    if {$routed} {
      fault "bit $bit net [plain_name $net] has no wires in a routed database"
    }
  } else {
    set parts {}
    foreach key [lsort [dict keys $usage]] {
      set layer [$tech findLayer $key]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend parts [format "%s %.2f um" $key [dict get $usage $key]]
        if {[$layer getRoutingLevel] > $max_level} {
          fault "bit $bit net [plain_name $net] uses $key, above $max_signal_layer"
        }
      } else {
        lappend parts "[dict get $usage $key] x $key"
      }
    }
    set wires [join $parts ", "]
  }
  lappend rows [list $bit [expr {$side eq "high"}] u_$side [plain_name $net] [llength $reached] [format %.2f $distance] $wires]
}

# Report
puts "Revision cells of $level from $database ([expr {$routed ? "routed" : "not routed"}])"
puts [format "REVISION in %s: 8'h%02X, read through %s.%s" $rtl_file $revision $register_block $read_register]
puts ""
puts [format "%-4s %-6s %-7s %-48s %-9s %-10s %s" bit value joined net registers apart_um wires]
foreach row $rows {
  lassign $row bit bit_value joined net registers distance wires
  puts [format "%-4s %-6s %-7s %-48s %-9s %-10s %s" $bit $bit_value $joined $net $registers $distance $wires]
}
puts ""
if {$value != $revision} {
  fault [format "the cells give 8'h%02X, the RTL's REVISION is 8'h%02X" $value $revision]
}
if {[llength $faults]} {
  puts "Faults"
  foreach item $faults {
    puts "  $item"
  }
  puts "revision cells: FAIL, [llength $faults] faults, the first: [lindex $faults 0]"
  exit 1
}
puts [format "revision cells: PASS, 8'h%02X from %d pairs, each bit read by its read-data register only" $value $bits]
