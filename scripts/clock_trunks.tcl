# Clock trunk layers and widths of one routed level
# TRUNK_DB may name another routed database than the level's final one.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
set_thread_count 4

set database [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$build_dir/reports/clock_trunks.rpt"}]
set rule_file [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]

# Metal off the rule belongs to the via stack down to a pin when both of its
# ends lie within this distance (um) of that pin: the router steps sideways by
# up to a track between the vias of a stack where the pin's access point is
# off the trunk track, and narrows the wire over the pin.
set stack_reach 0.7

# A listing that cannot run exits apart from one that finds violations.
proc fail {message} {
  puts "clock trunks: FAIL, $message"
  exit 3
}

foreach path [list $database $rule_file $::env(SDC_FILE)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Trunk rule
# Layers and widths come from the rule file that the tree stage sources.
set handle [open $rule_file]
set rule_text [read $handle]
close $handle
if {![regexp -line {^set clock_trunk_layers (\w+)-(\w+)\s*$} $rule_text -> low_layer high_layer]} {
  fail "no clock_trunk_layers in $rule_file"
}
if {![regexp -line {^create_ndr -name clock_trunk -width \{([^\}]*)\}} $rule_text -> rule_widths]} {
  fail "no clock_trunk rule in $rule_file"
}
if {[llength $rule_widths] % 2} {
  fail "cannot parse the widths of clock_trunk in $rule_file"
}

if {[catch {
  set ::clock_tree_built 1
  read_libraries slow
  read_db $database
  read_constraints slow
} message]} {
  fail "cannot load $database: $message"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
array set wanted_width {}
foreach {layer width} $rule_widths {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail "clock_trunk names $layer, which the technology lacks"
  }
  set routing_level [$tech_layer getRoutingLevel]
  if {$routing_level < $low_level || $routing_level > $high_level} {
    continue
  }
  set width [expr {round($width * $dbu)}]
  set minimum [$tech_layer getWidth]
  if {$width < 2 * $minimum} {
    fail [format "clock_trunk gives %s %.3f um, below twice its minimum of %.3f um" $layer [expr {$width / $dbu}] [expr {$minimum / $dbu}]]
  }
  set wanted_width($layer) $width
}
if {![array size wanted_width]} {
  fail "clock_trunk gives no width on $low_layer to $high_layer"
}

# Trunk nets
# The trunk runs from the clock port to the inputs of the last branch
# buffers: a clock net is a trunk net when every load passes the clock on (a
# buffer, an inverter, a clock gate or a hardened partition) and more than
# one sink lies below it. A driver chain that leads to one memory alone is
# part of that memory's leaf, so it is left out.
set clock_nets [sta::find_all_clk_nets]
set clock_names {}
foreach net $clock_nets {
  dict set clock_names [$net getName] 1
}

proc is_partition {inst} {
  global sram_masters
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [$master getName] ni $sram_masters}]
}

proc clock_outputs {inst} {
  global clock_names
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_names [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Sinks below a net, up to two, since only "more than one" matters
proc sinks_below {net} {
  global sink_memo
  set name [$net getName]
  if {[info exists sink_memo($name)]} {
    return $sink_memo($name)
  }
  set sink_memo($name) 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs [clock_outputs $inst]
    if {[is_partition $inst]} {
      set count 2
    } elseif {[llength $outputs]} {
      set count 0
      foreach output $outputs {
        incr count [sinks_below $output]
      }
    } else {
      lappend sinks [$inst getName]
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend sinks [$inst getName]/$i
    }
  }
  set sink_memo($name) [expr {min(2, [llength [lsort -unique $sinks]])}]
  return $sink_memo($name)
}

set trunk_nets {}
foreach net $clock_nets {
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_partition $inst] && ![llength [clock_outputs $inst]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && [sinks_below $net] > 1} {
    lappend trunk_nets $net
  }
}
set trunk_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_nets]
if {![llength $trunk_nets]} {
  fail "no trunk net among [llength $clock_nets] clock nets of $database"
}

# Wires
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc pin_distance {x y boxes} {
  set nearest 1e12
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

set end_code $odb::dbWireDecoder_END_DECODE
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set rule_code $odb::dbWireDecoder_RULE
set rect_code $odb::dbWireDecoder_RECT

# Every wire of a trunk net is a segment and must lie on the trunk layers at
# the rule's width, except for the via stack down to a pin.
set rows {}
set stack_rows {}
set violations 0
set trunk_length 0.0
set rule_count 0
set stack_count 0
set patch_count 0
set unrouted {}
set without_rule {}
array set via_count {}
array set segment_count {}

foreach net $trunk_nets {
  set name [$net getName]
  if {[$net getNonDefaultRule] eq "NULL"} {
    lappend without_rule $name
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set boxes [pin_boxes $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set path_rule NULL
  set previous ""
  while {[set code [$decoder next]] != $end_code} {
    if {$code in $path_codes} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set path_rule NULL
      set previous ""
    } elseif {$code == $rule_code} {
      set path_rule [$decoder getRule]
      set width [$path_rule getWidth]
    } elseif {$code in $via_codes} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      incr via_count([$via getName])
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      if {$path_rule ne "NULL"} {
        set layer_rule [[$path_rule getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      }
      set previous ""
    } elseif {$code == $rect_code} {
      incr patch_count
    } elseif {$code in $point_codes} {
      set point [$decoder getPoint]
      if {$previous ne "" && $point ne $previous} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set layer_name [$layer getName]
        set routing_level [$layer getRoutingLevel]
        set reach [expr {max([pin_distance $x0 $y0 $boxes], [pin_distance $x1 $y1 $boxes]) / $dbu}]
        set on_trunk_layer [expr {$routing_level >= $low_level && $routing_level <= $high_level}]
        incr segment_count($layer_name)
        if {$on_trunk_layer && $width >= $wanted_width($layer_name)} {
          set status ok
          incr rule_count
          set trunk_length [expr {$trunk_length + $length}]
        } elseif {$reach <= $stack_reach} {
          set status stack
          incr stack_count
        } elseif {$on_trunk_layer} {
          set status narrow
          incr violations
        } else {
          set status layer
          incr violations
        }
        set row [format "%-52s %-8s %6.3f %9.2f %8.2f %10.2f %10.2f  %s" $name $layer_name [expr {$width / $dbu}] $length $reach \
          [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $status]
        if {$status eq "stack"} {
          lappend stack_rows $row
        } else {
          lappend rows $row
        }
      }
      set previous $point
    }
  }
}
foreach name $unrouted {
  incr violations
  lappend rows [format "%-52s %-8s %6s %9s %8s %10s %10s  %s" $name - - - - - - unrouted]
}

# Report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Clock trunks of $level from $database"
puts $channel "Rule from $rule_file: $low_layer to $high_layer, widths [array get wanted_width] (database units)"
puts $channel "Via stacks down to pins: vias, and metal off the rule with both ends within $stack_reach um of a pin of its net"
puts $channel ""
set header [format "%-52s %-8s %6s %9s %8s %10s %10s  %s" net layer width length to_pin x y status]
puts $channel "Trunk segments (um; to_pin is the farther end's distance from a pin of the net)"
puts $channel $header
foreach row $rows {
  puts $channel $row
}
puts $channel ""
puts $channel "Metal of via stacks (um)"
puts $channel $header
foreach row $stack_rows {
  puts $channel $row
}
puts $channel ""
puts $channel "Segments by layer: [lsort -stride 2 [array get segment_count]]"
puts $channel "Vias by name (not judged): [lsort -stride 2 [array get via_count]]"
puts $channel "Router patches (not judged): $patch_count"
set rule_only {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $trunk_nets $net] < 0} {
    lappend rule_only [$net getName]
  }
}
puts $channel "Trunk nets without the clock_trunk rule: [llength $without_rule] [lrange $without_rule 0 19]"
puts $channel "Nets with the rule that are no trunk nets: [llength $rule_only] [lrange $rule_only 0 19]"
set summary [format "clock trunks: %s, %d trunk nets of %d clock nets, %d segments on the rule (%.0f um), %d pieces of via stacks, %d violations" \
  [expr {$violations ? "FAIL" : "PASS"}] [llength $trunk_nets] [llength $clock_nets] $rule_count $trunk_length $stack_count $violations]
puts $channel $summary
close $channel

if {$violations} {
  foreach row [lsearch -all -inline -regexp $rows {(narrow|layer|unrouted)$}] {
    puts $row
  }
}
puts "report: $report_file"
puts $summary
exit [expr {$violations > 0}]
