# Setup and hold across the hierarchy, one corner and mode a session

set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# Slack
# Port budgets count from the mean clock arrival at the level's registers. Read
# flat, that mean takes in the partitions' registers too and moves every top
# port's budget, so at the top the judged figures are those between
# registers and memories, and the port paths are reported for information.
# At the partition alone, every path is judged.
proc endpoint_figures {side scope} {
  set worst ""
  set total 0.0
  set count 0
  set text [captured [list report_checks -path_delay $side {*}$scope -format end -digits 3 -group_path_count 1]]
  foreach {match slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set text [captured [list report_checks -path_delay $side {*}$scope -format end -digits 3 -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  foreach {match slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+) \(VIOLATED\)\s*$} $text] {
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

set registers [all_registers]
set scopes [list all {} internal [list -from $registers -to $registers]]
set judged [expr {$level eq $partition_master ? "all" : "internal"}]
set figures {}
foreach {scope options} $scopes {
  foreach {side name} {max setup min hold} {
    lassign [endpoint_figures $side $options] worst total count
    if {![string is double -strict $worst]} {
      fail "no $name path among $scope paths"
    }
    dict set figures $scope $name [list $worst $total $count]
  }
}

set report_file $report_dir/flat_timing_${mode}_$corner.rpt
set channel [open $report_file w]
puts $channel "Flat timing of $level, mode $mode, corner $corner"
puts $channel "Read: $inputs_summary"
puts $channel ""
puts $channel [format "%-9s %-6s %8s %10s %10s  %s" paths check wns tns violations judged]
dict for {scope checks} $figures {
  dict for {name values} $checks {
    puts $channel [format "%-9s %-6s %8.3f %10.3f %10d  %s" $scope $name {*}$values [expr {$scope eq $judged ? "yes" : "no"}]]
  }
}
puts $channel ""
puts $channel $setup_text
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> $report_file

lassign [dict get $figures $judged setup] setup_wns setup_tns
lassign [dict get $figures $judged hold] hold_wns hold_tns
lassign [dict get $figures all setup] all_setup
lassign [dict get $figures all hold] all_hold
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts "report: $report_file"
set others [expr {$judged eq "all" ? "" : [format " (all paths %.3f and %.3f)" $all_setup $all_hold]}]
puts [format "flat_timing %s %s %s: %s, %s paths setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns%s" \
  $level $mode $corner [expr {$passed ? "PASS" : "FAIL"}] $judged $setup_wns $setup_tns $hold_wns $hold_tns $others]
exit [expr {!$passed}]
