# element_group, scan shift mode

# Clock
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Long-life derates and design rules
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir longlife.sdc]

# Mode
# Shift selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the local reset inactive through its bypass.
set_case_analysis 1 [get_ports test_mode]
# The top holds the partition reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# Port drivers and loads
# Views for the top are written with NO_DRIVING_CELL set, because the driving
# cell would otherwise be counted into every arc of the view.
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

# Every functional input is driven by a top register, so nothing reaches the
# pin before that register's clock-to-output, 0.12 ns at the fast corner with
# its derates. The budget's least outside delay is 0.1 ns, which keeps the hold
# repair from padding every input path, and the paths across the boundary are
# timed whole by flat timing of the hierarchy. The scan inputs come from
# lockup latches and keep 0.
set input_min 0.1

# The partition keeps its functional budgets outside every port.

# Scan chains
set_input_delay {*}$sample_clock -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[*]}]

# Lane streams
set lane_inputs [get_ports {lane_in_data[*] lane_in_valid lane_in_sof}]
set lane_outputs [get_ports {lane_out_data[*] lane_out_valid lane_out_sof}]
set_input_delay {*}$sample_clock -max 1.0 $lane_inputs
set_input_delay {*}$sample_clock -min $input_min $lane_inputs
set_output_delay {*}$sample_clock -max 1.0 $lane_outputs
set_output_delay {*}$sample_clock -min 0.0 $lane_outputs

# Broadcast
# Registers at the pins capture the bus. The top drives it from its broadcast
# registers up the east column, which took up to 4.13 ns past the partition's
# mean clock arrival in release 1.0 (slow corner, long-life derates), so the
# outside part is 4.6 ns and leaves the top 0.47 ns of that.
set broadcast_outside 4.6
set broadcast_inputs [get_ports {bcast_data[*] bcast_valid bcast_mode bcast_first bcast_subband[*] bcast_chip[*] bcast_preshift[*] bcast_mu[*] bcast_hold[*]}]
set_input_delay {*}$sample_clock -max $broadcast_outside $broadcast_inputs
set_input_delay {*}$sample_clock -min $input_min $broadcast_inputs

# Code chips
set code_inputs [get_ports {code_rows[*] code_period_start code_chip[*] code_sign_load}]
set code_outputs [get_ports {code_inj[*] code_sign[*]}]
set_input_delay {*}$sample_clock -max 1.0 $code_inputs
set_input_delay {*}$sample_clock -min $input_min $code_inputs
set_output_delay {*}$sample_clock -max 1.0 $code_outputs
set_output_delay {*}$sample_clock -min 0.0 $code_outputs

# Memory window
set window_inputs [get_ports {mem_req mem_write mem_lane[*] mem_addr[*] mem_wdata[*] mem_est_req mem_est_lane[*] mem_est_addr[*]}]
set window_outputs [get_ports {mem_ack mem_rdata[*] mem_est_ack mem_est_rdata[*] mem_init_done}]
set_input_delay {*}$sample_clock -max 1.0 $window_inputs
set_input_delay {*}$sample_clock -min $input_min $window_inputs
set_output_delay {*}$sample_clock -max 1.0 $window_outputs
set_output_delay {*}$sample_clock -min 0.0 $window_outputs
