# Sample clock spread across the hierarchy, one corner a session
# Every clk_sample clock pin counts, those of the memories included, although
# the memories are clocked ahead of their capture registers on purpose.

set check_name clock_skew
set ::env(MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

set skew_limit 0.7

# Sinks
# The timer counts the memories among the registers, so they are taken out
# here and collected by master.
set register_pins {}
foreach pin [all_registers -clock clk_sample -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
    lappend register_pins $pin
  }
}
set memory_pins {}
foreach master $sram_masters {
  foreach memory [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
      if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
        lappend memory_pins $pin
      }
    }
  }
}
if {![llength $register_pins] || ![llength $memory_pins]} {
  fail "found [llength $register_pins] register and [llength $memory_pins] memory clock pins of clk_sample"
}

# Arrivals
# The spread is judged on the late arrivals, so that every pin carries the
# same derate. The early spread is given for information.
proc hierarchy_of {pin_name} {
  global partition_instances
  foreach instance $partition_instances {
    set prefix "[get_full_name $instance]/"
    if {[string first $prefix $pin_name] == 0} {
      return [get_full_name $instance]
    }
  }
  global level
  return $level
}

set untimed {}
set sinks {}
foreach {kind pins} [list register $register_pins memory $memory_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      lappend untimed $name
      continue
    }
    lappend sinks [list $name $kind [hierarchy_of $name] $late $early]
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] clock pins without a clk_sample arrival ([lrange $untimed 0 4])"
}

proc spread {sinks column} {
  set sorted [lsort -real -index $column $sinks]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [list [expr {[lindex $last $column] - [lindex $first $column]}] $first $last]
}

set report_file $report_dir/clock_skew_$corner.rpt
set channel [open $report_file w]
puts $channel "Sample clock spread of $level, corner $corner"
puts $channel "Read: $inputs_summary"
puts $channel ""
puts $channel [format "%-28s %-9s %6s %8s %8s %8s %8s" part sinks count late_min late_max early_min early_max]
foreach part [lsort -unique [lmap sink $sinks {lindex $sink 2}]] {
  foreach kind {register memory} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 -exact $sinks $part] $kind]
    if {![llength $group]} {
      continue
    }
    set late [lsort -real -index 3 $group]
    set early [lsort -real -index 4 $group]
    puts $channel [format "%-28s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $part $kind [llength $group] \
      [lindex $late 0 3] [lindex $late end 3] [lindex $early 0 4] [lindex $early end 4]]
  }
}
puts $channel ""

lassign [spread $sinks 3] all_spread all_first all_last
lassign [spread $sinks 4] early_spread
set registers [lsearch -all -inline -index 1 $sinks register]
lassign [spread $registers 3] register_spread register_first register_last
puts $channel [format "All sinks, late:       %.3f ns, from %s (%.3f) to %s (%.3f)" $all_spread \
  [lindex $all_first 0] [lindex $all_first 3] [lindex $all_last 0] [lindex $all_last 3]]
puts $channel [format "All sinks, early:      %.3f ns" $early_spread]
puts $channel [format "Registers only, late:  %.3f ns, from %s (%.3f) to %s (%.3f)" $register_spread \
  [lindex $register_first 0] [lindex $register_first 3] [lindex $register_last 0] [lindex $register_last 3]]
close $channel

set passed [expr {$all_spread <= $skew_limit}]
puts "report: $report_file"
puts [format "clock_skew %s %s: %s, clk_sample spread %.3f ns over %d pins (%d memory), limit %.1f, registers alone %.3f ns" \
  $level $corner [expr {$passed ? "PASS" : "FAIL"}] $all_spread [llength $sinks] [llength $memory_pins] $skew_limit $register_spread]
exit [expr {!$passed}]
