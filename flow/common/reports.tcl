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
}
