# calib_engine, functional mode

# Clocks
create_clock -name clk_sample -period 6.667 [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Long-life derates and design rules
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir longlife.sdc]

# Mode
# Scan shift is off in functional operation, which fixes the scan muxes and the
# clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, which lets every reset through its
# bypass.
set_case_analysis 0 [get_ports test_mode]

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

# clk_sample: element streams, west
set element_inputs [get_ports {elem_in_data[*] elem_in_valid elem_in_sof}]
set_input_delay {*}$sample_clock -max 2.7 $element_inputs
set_input_delay {*}$sample_clock -min 0.0 $element_inputs

# clk_sample: corrected streams, east
set corrected_outputs [get_ports {corr_out_data[*] corr_out_valid corr_out_sof}]
set_output_delay {*}$sample_clock -max 3.0 $corrected_outputs
set_output_delay {*}$sample_clock -min 0.0 $corrected_outputs

# clk_sample: calibration beam, east
set beam_inputs [get_ports {cal_beam_data[*] cal_beam_valid}]
set_input_delay {*}$sample_clock -max 3.3 $beam_inputs
set_input_delay {*}$sample_clock -min 0.0 $beam_inputs

# clk_sample: injection codes, north
set injection_outputs [get_ports {inj_chip[*] inj_enable}]
set_output_delay {*}$sample_clock -max 3.6 $injection_outputs
set_output_delay {*}$sample_clock -min 0.0 $injection_outputs

# clk_sample: scan chains 0 to 7
# The scan flops' SCD arcs do not depend on SCE, so these ports keep a budget in
# this mode too.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_clock -max 2.0 $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max 2.0 $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out

# clk_sample: partition scan chains
# In functional mode scan_en is 0, so no partition register takes what its
# scan input carries, and nothing at the top takes what a partition's scan
# output carries: the partition's RTL reads no scan_in, and its equivalence
# proof with scan_en held at 0 shows that its netlist does not either. The
# lockup latches on both sides of a partition pass data half a cycle late,
# which only the shift mode's period allows, so these paths are timed there.
# The exceptions pass through the partition pins, so that they hold in flat
# timing of the hierarchy as well as against the partitions' views.
set_false_path -through [get_pins */scan_in*]
set_false_path -through [get_pins */scan_out*]

# clk_fabric: AHB-Lite, south
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 9.0 $bus_inputs
set_input_delay {*}$fabric_clock -min 0.0 $bus_inputs
set_output_delay {*}$fabric_clock -max 9.0 $bus_outputs
set_output_delay {*}$fabric_clock -min 0.0 $bus_outputs

# clk_fabric: fabric reset, released synchronously like a bus input
set_input_delay {*}$fabric_clock -max 9.0 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports rst_fabric_n]

# clk_fabric: scan chains 8 and 9
set fabric_scan_in [get_ports {scan_in[8] scan_in[9]}]
set fabric_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$fabric_clock -max 2.0 $fabric_scan_in
set_input_delay {*}$fabric_clock -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_clock -max 2.0 $fabric_scan_out
set_output_delay {*}$fabric_clock -min 0.0 $fabric_scan_out

# Crossings
# Fabric to sample: the request level enters a two-flop synchronizer, and the
# address, data and direction are held from before it rises until the access
# ends. One sample period lets the held words settle before the synchronized
# level can select them.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Fabric to sample: hold is not checked, because the held words never change in
# the cycle in which the sample side loads them.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Sample to fabric: the acknowledge and sample-ready levels enter two-flop
# synchronizers, and the read data and response are held while the acknowledge
# is high. The same one-period bound keeps the held words ahead of the level.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# Sample to fabric: hold is not checked, because the held words never change in
# the cycle in which the fabric side loads them.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]

# Asynchronous sample reset
# rst_sample_n has no clock and reaches only the reset synchronizer's clears.
# One sample period bounds its assertion to both flops.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_sample_n]
# The synchronizer takes the release as it comes, so removal is not checked.
set_false_path -hold -from [get_ports rst_sample_n]
