# calib_engine, scan shift mode

# Clocks
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Long-life derates and design rules
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir longlife.sdc]

# Mode
# Shift selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every synchronized reset inactive through its bypass.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the sample reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_sample_n]
# The tester holds the fabric reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_fabric_n]

# Port drivers and loads
# Views for the level above are written with NO_DRIVING_CELL set, because the
# driving cell would otherwise be counted into every arc of the view.
set no_driving_cell 0
if {[info exists ::env(NO_DRIVING_CELL)]} {
  set no_driving_cell $::env(NO_DRIVING_CELL)
}
if {[info exists ::NO_DRIVING_CELL]} {
  set no_driving_cell $::NO_DRIVING_CELL
}
if {!$no_driving_cell} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set fabric_clock [at_mean_arrival clk_fabric]

# Every port has a quarter of the 40 ns shift period outside the block, for the
# tester and the pad ring.

# clk_sample: scan chains 0 to 7
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_clock -max 10.0 $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max 10.0 $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out

# clk_sample: element streams, corrected streams, beam and injection
set sample_inputs [get_ports {elem_in_data[*] elem_in_valid elem_in_sof cal_beam_data[*] cal_beam_valid}]
set sample_outputs [get_ports {corr_out_data[*] corr_out_valid corr_out_sof inj_chip[*] inj_enable}]
set_input_delay {*}$sample_clock -max 10.0 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_output_delay {*}$sample_clock -max 10.0 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

# clk_fabric: scan chains 8 and 9
set fabric_scan_in [get_ports {scan_in[8] scan_in[9]}]
set fabric_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$fabric_clock -max 10.0 $fabric_scan_in
set_input_delay {*}$fabric_clock -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_clock -max 10.0 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0.0 $fabric_scan_out

# clk_fabric: AHB-Lite
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 10.0 $bus_inputs
set_input_delay {*}$fabric_clock -min 0.0 $bus_inputs
set_output_delay {*}$fabric_clock -max 10.0 $bus_outputs
set_output_delay {*}$fabric_clock -min 0.0 $bus_outputs

# Crossings
# Fabric to sample: the functional paths of the register bridge are still
# present while the chains shift. They keep the functional mode's one-period
# bound, which the held words already meet.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Fabric to sample: hold is not checked, because every flop takes its scan input
# while shifting and no chain crosses between the clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Sample to fabric: the same one-period bound on the bridge's functional paths.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# Sample to fabric: hold is not checked, because every flop takes its scan input
# while shifting and no chain crosses between the clocks.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
