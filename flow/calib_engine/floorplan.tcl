# Top floorplan: partition stack, columns, south strip, pins and scan flops

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/die.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints slow

# Outline
set core_x0 $top_margin_x
set core_y0 $top_margin_y
set core_x1 [expr {$die_width - $top_margin_x}]
set core_y1 [expr {$die_height - $top_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Partition stack
# P0 to P3 are stacked south to north, all in R0, from the core's north edge
# down, with a channel under each. Whatever height is left at the bottom is
# the south strip.
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set partition_x0 [expr {$core_x0 + $west_column}]
set partition_x1 [expr {$partition_x0 + $partition_width}]
set partition_y {}
set index 0
foreach inst $partitions {
  set y [expr {$core_y1 - (4 - $index) * $partition_height - (3 - $index) * $channel}]
  place_fixed $inst $partition_x0 $y R0
  lappend partition_y $y
  incr index
}
set strip_y1 [expr {[lindex $partition_y 0] - $channel}]

# Top memories
# Along the strip's north side, from the east: the chip-integral pair under
# the east end of the partitions, then the reference, which leaves the west
# end of the strip to the register interface. Their pins face south into the
# strip's logic.
set integrals [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set reference [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $integrals] != 2 || [llength $reference] != 1} {
  error "floorplan: expected 2 chip-integral and 1 reference memory, found [llength $integrals] and [llength $reference]"
}
set x [expr {$partition_x1 + $partition_macro_gap}]
foreach inst [concat [lreverse $integrals] $reference] {
  lassign [master_size $inst] width height
  set x [expr {floor(($x - $partition_macro_gap - $width) / $track_pitch_x) * $track_pitch_x}]
  place_fixed $inst $x [expr {$strip_y1 - $height}] R0
}

cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_pins

# Routing-only regions
# The channels carry straps and the routes around the partitions' corners,
# so they take no cells. The bus lane at the west side of the east column
# carries the broadcast, window and code wires up to the partitions' pins and
# takes only the repeaters that those long wires need, except at its foot and
# in the column's top rows, where the placement puts registers.
foreach y $partition_y {
  block_placement $partition_x0 [expr {$y - $channel}] $partition_x1 $y
}
set lane_x1 [expr {$partition_x1 + $east_bus_lane}]
set foot_x1 [expr {$partition_x1 + $bus_lane_foot_width}]
set foot_y1 [expr {$strip_y1 + $bus_lane_foot_height}]
set lane_y1 [expr {$core_y1 - $north_register_rows * $row_height}]
block_placement $foot_x1 $strip_y1 $lane_x1 $foot_y1 20
block_placement $partition_x1 $foot_y1 $lane_x1 $lane_y1 20

# Pins
# Each partition's element streams enter at the west edge beside its
# lane_in pins and leave at the east edge beside its lane_out pins. The beam
# enters at the east end of the strip, where the integrator sits.
set lanes [expr {[llength [ports_matching elem_in_data*]] / 96}]
set lane_bits 24
set index 0
foreach y $partition_y {
  set west_groups {}
  set east_bits {}
  foreach lane {2 3 1 0} {
    if {$lane >= $lanes} {
      continue
    }
    set element [expr {$index * $lanes + $lane}]
    set bits {}
    for {set bit [expr {$element * $lane_bits}]} {$bit < ($element + 1) * $lane_bits} {incr bit} {
      lappend bits "elem_in_data\[$bit\]"
    }
    lappend west_groups $bits
    for {set bit [expr {$element * 28}]} {$bit < ($element + 1) * 28} {incr bit} {
      lappend east_bits "corr_out_data\[$bit\]"
    }
  }
  place_pin_groups left [expr {$y + 10}] [expr {$y + $partition_height - 10}] $west_groups
  place_pin_groups right [expr {$y + 10}] [expr {$y + $partition_height - 10}] [list $east_bits]
  incr index
}
set middle_channel [expr {[lindex $partition_y 2] - $channel}]
place_pin_groups left $middle_channel [lindex $partition_y 2] {{elem_in_valid elem_in_sof}}
place_pin_groups right $middle_channel [lindex $partition_y 2] {{corr_out_valid corr_out_sof}}
place_pin_groups right [expr {$core_y0 + 10}] [expr {$strip_y1 - 10}] {{cal_beam_*}}
place_pin_groups top $partition_x1 [expr {$core_x1 - 5}] {{inj_*}}

set south_third [expr {$core_x0 + ($core_x1 - $core_x0) / 3.0}]
place_pin_groups bottom [expr {$core_x0 + 10}] $south_third {
  {ahb_*}
  {clk_fabric rst_fabric_n}
}
place_pin_groups bottom [expr {($core_x0 + $core_x1) / 2.0 - 40}] [expr {($core_x0 + $core_x1) / 2.0 + 40}] {
  {scan_* test_mode}
}

# Clock port
# The port is drawn on Metal4 at the trunk rule's width, so that the trunk
# starts at full width. It sits at the west end of the east column's foot,
# nearest the far registers of the strip, and is placed ahead of the other
# pins, which then keep off its tracks. It is 1.26 um long, because the
# router narrows the first 0.96 um of the trunk past its way into the pin,
# which it takes on the last Metal5 track inside: on a 1.0 um pin that piece
# ended 0.80 um beyond the pin.
set rule_file [open [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]]
regexp -line {^create_ndr -name clock_trunk -width \{([^\}]*)\}} [read $rule_file] -> trunk_widths
close $rule_file
set clock_port_x [expr {round(($partition_x1 + 10) / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name clk_sample -layer Metal4 -location [list $clock_port_x 0] \
  -pin_size [list [dict get $trunk_widths Metal4] 1.26] -force_to_die_boundary

place_pin_groups bottom [expr {$partition_x1 + 10}] [expr {$core_x1 - 10}] {
  {rst_sample_n}
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Scan flops
source $flow_dir/common/scan.tcl
swap_scan_flops scan_en

save_stage floorplan
