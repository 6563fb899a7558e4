# Spare cells of one level against the groups that placement listed
# SPARE_DB and SPARE_GROUPS may name another database and group list than the
# level's final database and its spares.rpt. SPARES_USED lists the spares that
# a metal-only change has taken, one name a line with its kind and function:
# each must stand in its place as logic, and the rest stay usable, with the
# minimums lowered by the number taken.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
set_thread_count 4

set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$build_dir/final.odb"}]
set group_file [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : $spare_report}]

# Figures of the specification
set control_radius 200.0
set control_gates_minimum 70
array set level_minimum {
  element_group 663
  calib_engine  468
}
array set control_units {
  element_group {updater u_updater.* code_generators g_code*}
  calib_engine  {register_block u_control_registers.* sequencer u_sequencer.* reference_former u_reference_former.*}
}
set tie_load_limit 8

proc fail {message} {
  puts "spare cells: FAIL, $message"
  exit 1
}

set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
foreach path [concat [list $database $group_file $::env(SDC_FILE)] [expr {$used_file ne "" ? [list $used_file] : {}}]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Spares taken by a change
set used_spares [dict create]
if {$used_file ne ""} {
  set handle [open $used_file]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![regexp {^spare_(control|core)_[0-9]+_\S+$} [lindex $fields 0]]} {
      close $handle
      fail "cannot parse line $line_number of $used_file: $line"
    }
    dict set used_spares [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle
  if {![dict size $used_spares]} {
    fail "$used_file lists no spare"
  }
}

# Group list
set groups {}
set handle [open $group_file]
set line_number 0
set header 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^group\s+region\s+unit\s+x\s+y\s*$} $line]} {
    set header 1
  } elseif {[regexp {^(spare_(control|core)_([0-9]+))\s+(control|core)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> name region index listed_region unit x y]} {
    if {$region ne $listed_region} {
      close $handle
      fail "$group_file line $line_number gives $name the region $listed_region"
    }
    lappend groups [list $name $region $unit $x $y]
  } elseif {![regexp {^grid pitch [0-9.]+ um, group width [0-9.]+ um\s*$} $line]} {
    close $handle
    fail "cannot parse line $line_number of $group_file: $line"
  }
}
close $handle
if {!$header || ![llength $groups]} {
  fail "no groups in $group_file"
}

if {[catch {
  set ::clock_tree_built 1
  read_libraries slow
  read_db $database
  read_constraints slow
} message]} {
  fail "cannot load $database: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} {
      continue
    }
    lappend found $iterm
  }
  return $found
}

# Spare instances by name
array set spare_inst {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match spare_* $name]} {
    set spare_inst($name) $inst
  }
}
if {![array size spare_inst]} {
  fail "no spare instances in $database"
}

# Expected cells of every group, in row order
array set cell_group {}
array set cell_kind {}
array set cell_master {}
set group_cells {}
foreach group $groups {
  lassign $group name
  set cells {}
  for {set k 0} {$k < $spare_tie_count} {incr k} {
    lappend cells [list ${name}_tie_$k $spare_tie_master tie]
  }
  set counts {}
  foreach master $spare_group_masters {
    set kind [string map {sg13g2_ ""} $master]
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    lappend cells [list ${name}_${kind}_$index $master $kind]
  }
  foreach cell $cells {
    lassign $cell cell_name master kind
    set cell_group($cell_name) $name
    set cell_kind($cell_name) $kind
    set cell_master($cell_name) $master
  }
  dict set group_cells $name $cells
}
foreach name [lsort [array names spare_inst]] {
  if {![info exists cell_group($name)]} {
    fault "$name is not a cell of any group in $group_file"
  }
}

# Scan enable polarity
# Buffers keep the enable and inverters turn it over on the way from the
# port, so each net is 1 (scan_en), -1 (its complement) or 0 (neither).
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "no scan_en port net in $database"
}
array set enable_polarity [list [[$enable_port getNet] getName] 1]
proc polarity_of {net} {
  global enable_polarity
  set name [$net getName]
  if {[info exists enable_polarity($name)]} {
    return $enable_polarity($name)
  }
  set enable_polarity($name) 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    return 0
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_buf_* $master]} {
    set enable_polarity($name) [polarity_of [$input getNet]]
  } elseif {[string match sg13g2_inv_* $master]} {
    set enable_polarity($name) [expr {-[polarity_of [$input getNet]]}]
  }
  return $enable_polarity($name)
}

# Tie nets
# A tie net must be driven by its spare tie alone and load nothing but spare
# pins, at most tie_load_limit of them.
proc tie_driver {net} {
  global cell_kind
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set name [plain_name [[lindex $drivers 0] getInst]]
  if {![info exists cell_kind($name)] || $cell_kind($name) ne "tie"} {
    return ""
  }
  return $name
}

set tie_rows {}
foreach name [lsort [array names spare_inst]] {
  if {![info exists cell_kind($name)] || $cell_kind($name) ne "tie"} {
    continue
  }
  foreach iterm [signal_iterms $spare_inst($name) OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      set load_name [plain_name [$load getInst]]
      if {![info exists cell_kind($load_name)]} {
        fault "tie net [$net getName] loads $load_name/[[$load getMTerm] getName], which is not a spare cell"
      }
    }
    if {[llength [$net getBTerms]]} {
      fault "tie net [$net getName] reaches a port"
    }
    if {$loads > $tie_load_limit} {
      fault "tie net [$net getName] has $loads loads, over $tie_load_limit"
    }
  }
}

# Cells of each group
# A cell counts as usable when it stands in its row with its own master and
# every input tied, clocked or enabled as it should be and no output loaded.
set spare_clock [lindex [all_clocks] [lsearch -exact [lmap clock [all_clocks] {get_name $clock}] $spare_clock_port]]
if {$spare_clock eq ""} {
  fail "no clock $spare_clock_port in $::env(SDC_FILE)"
}
set usable_cells {}
set taken_cells {}
foreach group $groups {
  lassign $group name region unit group_x group_y
  set row_y [expr {round($group_y * $dbu)}]
  set row_x0 [expr {round($group_x * $dbu)}]
  set span 0
  foreach cell [dict get $group_cells $name] {
    set span [expr {$span + [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  set row_x1 [expr {$row_x0 + $span}]
  foreach cell [dict get $group_cells $name] {
    lassign $cell cell_name master kind
    if {![info exists spare_inst($cell_name)]} {
      fault "$cell_name is missing"
      continue
    }
    set inst $spare_inst($cell_name)
    set good 1
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      fault "$cell_name is $actual, not $master"
      set good 0
    }
    lassign [$inst getLocation] x y
    if {$y != $row_y || $x < $row_x0 - 10 || $x + [[$inst getMaster] getWidth] > $row_x1 + 10} {
      fault [format "%s is at (%.2f %.2f), off its row at (%.2f %.2f)" $cell_name [expr {$x / $dbu}] [expr {$y / $dbu}] $group_x $group_y]
      set good 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$cell_name is [$inst getPlacementStatus], not FIRM"
      set good 0
    }
    set sequential [[$inst getMaster] isSequential]
    if {[dict exists $used_spares $cell_name]} {
      set driven 0
      foreach iterm [signal_iterms $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          incr driven
        }
      }
      if {!$driven} {
        fault "$cell_name is listed as used but drives nothing"
      }
      lappend taken_cells [list $cell_name $kind $sequential {*}[dict get $used_spares $cell_name]]
      continue
    }
    if {!$sequential && ![$inst isDoNotTouch]} {
      fault "$cell_name is not dont_touch"
      set good 0
    }
    if {$kind eq "tie"} {
      continue
    }

    foreach iterm [signal_iterms $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fault "$cell_name/$pin is unconnected"
        set good 0
      } elseif {$sequential && $pin eq "CLK"} {
        set clocks [get_property [get_pins $cell_name/$pin] clocks]
        if {[lsearch -exact $clocks $spare_clock] < 0} {
          fault "$cell_name/$pin does not see $spare_clock_port ([$net getName])"
          set good 0
        }
      } elseif {$sequential && $pin eq "SCE"} {
        if {[polarity_of $net] != 1} {
          fault "$cell_name/$pin is not driven by scan_en at true polarity ([$net getName])"
          set good 0
        }
      } elseif {[tie_driver $net] eq ""} {
        fault "$cell_name/$pin is not tied by a spare tie cell ([$net getName])"
        set good 0
      }
    }

    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        fault "$cell_name/[[$iterm getMTerm] getName] drives $loads pins or ports on [$net getName]"
        set good 0
      }
    }
    if {$good} {
      set box [$inst getBBox]
      lappend usable_cells [list $cell_name $region $unit $kind $sequential \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# Control units
# Each unit stands at the median position of its registers, the spares
# excepted.
set unit_rows {}
set unit_points {}
foreach {unit pattern} $control_units($level) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match $pattern $name] || ![[$inst getMaster] isSequential]
        || [string match $clock_gate_cells [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {![llength $xs]} {
    fail "no registers of $unit ($pattern) in $database"
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -real $xs] $middle]
  set y [lindex [lsort -real $ys] $middle]
  lappend unit_points [list $unit $x $y]
  lappend unit_rows [list $unit $pattern [llength $xs] $x $y]
}

# Counts
array set near_unit {}
set near_gates 0
set usable_total 0
array set by_region {}
array set by_kind {}
foreach cell $usable_cells {
  lassign $cell cell_name region unit kind sequential x y
  incr usable_total
  set place [expr {$region eq "control" ? "control $unit" : "core grid"}]
  incr by_region($place,[expr {$sequential ? "flops" : "gates"}])
  incr by_kind($kind,$region)
  if {$sequential} {
    continue
  }
  set near 0
  foreach point $unit_points {
    lassign $point unit_name unit_x unit_y
    if {hypot($x - $unit_x, $y - $unit_y) <= $control_radius} {
      incr near_unit($unit_name)
      set near 1
    }
  }
  incr near_gates $near
}
array set group_count {}
foreach group $groups {
  lassign $group name region unit
  incr group_count([expr {$region eq "control" ? "control $unit" : "core grid"}])
}

# Spares taken lower both minimums, and each listed one must have been found.
foreach name [dict keys $used_spares] {
  if {[lsearch -exact -index 0 $taken_cells $name] < 0} {
    fault "$name is listed as used but is no spare of a listed group"
  }
}
set taken_gates [llength [lsearch -all -exact -index 2 $taken_cells 0]]
set level_minimum($level) [expr {$level_minimum($level) - [llength $taken_cells]}]
set control_gates_minimum [expr {$control_gates_minimum - $taken_gates}]

# Report
puts "Spare cells of $level from $database"
puts "Groups from $group_file: [llength $groups], [llength [array names spare_inst]] spare instances"
puts ""
puts [format "%-28s %7s %7s %7s" region groups gates flops]
foreach place [lsort [array names group_count]] {
  puts [format "%-28s %7d %7d %7d" $place $group_count($place) \
    [expr {[info exists by_region($place,gates)] ? $by_region($place,gates) : 0}] \
    [expr {[info exists by_region($place,flops)] ? $by_region($place,flops) : 0}]]
}
puts ""
puts [format "%-14s %8s %8s %8s" type control core total]
set kinds [lsort -unique [lmap master $spare_group_masters {string map {sg13g2_ ""} $master}]]
foreach kind $kinds {
  set control [expr {[info exists by_kind($kind,control)] ? $by_kind($kind,control) : 0}]
  set core [expr {[info exists by_kind($kind,core)] ? $by_kind($kind,core) : 0}]
  puts [format "%-14s %8d %8d %8d" $kind $control $core [expr {$control + $core}]]
}
puts ""
puts "Control units (median register position, usable spare gates within $control_radius um)"
puts [format "%-18s %-24s %9s %9s %9s %7s" unit cells registers x y gates]
foreach row $unit_rows {
  lassign $row unit pattern registers x y
  puts [format "%-18s %-24s %9d %9.2f %9.2f %7d" $unit $pattern $registers $x $y \
    [expr {[info exists near_unit($unit)] ? $near_unit($unit) : 0}]]
}
if {[llength $taken_cells]} {
  puts ""
  puts "Spares used by the change ([llength $taken_cells])"
  foreach cell $taken_cells {
    lassign $cell cell_name kind sequential used_kind function
    puts [format "  %-34s %-10s %s" $cell_name $kind $function]
  }
}
puts ""
puts [format "%-54s %8s %8s" figure measured minimum]
puts [format "%-54s %8d %8d" "usable spare gates within $control_radius um of a control unit" $near_gates $control_gates_minimum]
puts [format "%-54s %8d %8d" "usable spare gates and flops of $level" $usable_total $level_minimum($level)]
puts ""

if {$near_gates < $control_gates_minimum} {
  fault "$near_gates usable spare gates within $control_radius um of the control units, under $control_gates_minimum"
}
if {$usable_total < $level_minimum($level)} {
  fault "$usable_total usable spare gates and flops, under $level_minimum($level)"
}
if {[llength $faults]} {
  puts "Faults"
  foreach item $faults {
    puts "  $item"
  }
  puts "spare cells: FAIL, [llength $faults] faults, the first: [lindex $faults 0]"
  exit 1
}
puts "spare cells: PASS, $level $usable_total usable spares, $near_gates gates near the control units"
