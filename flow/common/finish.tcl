# Final database, netlist, parasitics and reports shared by both levels

# Final views
# Sign-off reads the DEF, and extraction drops the router's patches from the
# database, so both are written before any extraction.
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

# Checks
set antenna_count [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set drc_file [open $build_dir/reports/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set wiring_faults [check_wiring]
set scan_faults [check_scan_chains $build_dir/reports/final_scan.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/final_$net.rpt
}

# Extracted timing
extract_wires $build_dir/final.def $build_dir/final.spef
report_stage final
report_clocks final
set sram_outside [report_sram_clocks $build_dir/reports/final_sram_clock.rpt]
# Sign-off also judges the edges of the test nets, which the functional
# constraints hold constant.
unset_case_analysis [get_ports {scan_en test_mode}]
set test_slews [regexp -all -line {VIOLATED} [captured {report_check_types -max_slew -violators}]]
set channel [open $build_dir/reports/final_figures.rpt a]
puts $channel "max_slew_violations_test_nets_free $test_slews"
puts $channel "antenna_violations $antenna_count"
puts $channel "router_violations $drc_count"
puts $channel "wiring_faults $wiring_faults"
puts $channel "sram_clock_pins_outside $sram_outside"
puts $channel "scan_chain_faults $scan_faults"
close $channel
