# Stage reports

proc sram_instances {} {
  global sram_masters
  set cells {}
  foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      lappend cells $cell
    }
  }
  return $cells
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [string trim [sta::redirect_string_end]]
}

# One line a figure, per corner, for the run records
proc corner_slack {corner side} {
  set scene [expr {[llength $::session_corners] > 1 ? [list -scenes $corner] : {}}]
  set text [captured [list report_checks -path_delay $side {*}$scene -format end \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set worst ""
  set total 0.0
  foreach {match slack} [regexp -all -inline -line {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total]
}

proc report_figures {stage} {
  global build_dir
  set channel [open $build_dir/reports/${stage}_figures.rpt w]
  puts $channel "stage $stage"
  foreach corner $::session_corners {
    foreach {side name} {max setup min hold} {
      lassign [corner_slack $corner $side] wns tns
      puts $channel [format "%s_wns_%s %s" $name $corner $wns]
      puts $channel [format "%s_tns_%s %.3f" $name $corner $tns]
    }
  }
  set area [captured report_design_area]
  regexp {area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization
  puts $channel "design_area_um2 $cell_area"
  puts $channel "utilization_pct $utilization"
  foreach check {max_slew max_capacitance max_fanout} {
    set lines [captured [list report_check_types -$check -violators]]
    puts $channel "${check}_violations [regexp -all -line {VIOLATED} $lines]"
  }
  close $channel
  puts [exec cat $build_dir/reports/${stage}_figures.rpt]
}

proc report_clocks {stage} {
  global build_dir
  sta::redirect_file_begin $build_dir/reports/${stage}_clock.rpt
  report_clock_skew -digits 3
  report_clock_skew -hold -digits 3
  report_clock_latency -digits 3
  sta::redirect_file_end
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  report_design_area > $report
  report_worst_slack -max -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

  # Worst read path of any memory, from its clock through its data outputs
  set srams [sram_instances]
  set dout [get_pins -quiet -of_objects $srams -filter "direction == output"]
  set clocks [get_pins -quiet -of_objects $srams -filter "name =~ *_CLK && name !~ *BIST*"]
  if {[llength $dout] && [llength $clocks]} {
    report_checks -path_delay max -from $clocks -through $dout -fields {slew cap} -digits 3 \
      > $build_dir/reports/${stage}_sram_read.rpt
  }
  puts [exec cat $report]
  report_figures $stage
}
