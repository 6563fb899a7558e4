# Partition floorplan: macro rows, pins, blockages and scan flops

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/die.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints slow

# Outline
set core_x0 $partition_margin_x
set core_y0 $partition_margin_y
set core_x1 [expr {$partition_width - $partition_margin_x}]
set core_y1 [expr {$partition_height - $partition_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Macro rows
# The north row holds W0, C0 and W1 with their pins facing south, the south
# row W2, C1 and W3 mirrored so that their pins face north. Both rows sit
# against the core edge and leave the logic band between them.
set weights     [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set correlation [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $weights] != 4 || [llength $correlation] != 2} {
  error "floorplan: expected 4 weight and 2 correlation memories, found [llength $weights] and [llength $correlation]"
}
set north_row [list [lindex $weights 0] [lindex $correlation 0] [lindex $weights 1]]
set south_row [list [lindex $weights 2] [lindex $correlation 1] [lindex $weights 3]]

set row_width [expr {2 * $partition_macro_gap}]
foreach inst $north_row {
  set row_width [expr {$row_width + [lindex [master_size $inst] 0]}]
}
set row_x0 [expr {floor((($core_x0 + $core_x1 - $row_width) / 2.0) / $track_pitch_x) * $track_pitch_x}]

set x $row_x0
foreach inst $north_row {
  lassign [master_size $inst] width height
  place_fixed $inst $x [expr {$core_y1 - $height}] R0
  set x [expr {$x + $width + $partition_macro_gap}]
}
set x $row_x0
foreach inst $south_row {
  lassign [master_size $inst] width height
  place_fixed $inst $x $core_y0 MX
  set x [expr {$x + $width + $partition_macro_gap}]
}

# Rows and blockages around the macros
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_pins
set north_bottom $core_y1
set south_top $core_y0
foreach inst $north_row {
  set north_bottom [expr {min($north_bottom, $core_y1 - [lindex [master_size $inst] 1])}]
}
foreach inst $south_row {
  set south_top [expr {max($south_top, $core_y0 + [lindex [master_size $inst] 1])}]
}

# The gaps between the macros of a row carry straps and the vertical routes
# into the band, so they take only a few cells.
set x $row_x0
foreach inst [lrange $north_row 0 1] {
  set x [expr {$x + [lindex [master_size $inst] 0]}]
  block_placement [expr {$x + $macro_halo_side}] [expr {$north_bottom + $macro_halo_pins}] \
    [expr {$x + $partition_macro_gap - $macro_halo_side}] $core_y1 25
  set x [expr {$x + $partition_macro_gap}]
}
set x $row_x0
foreach inst [lrange $south_row 0 1] {
  set x [expr {$x + [lindex [master_size $inst] 0]}]
  block_placement [expr {$x + $macro_halo_side}] $core_y0 \
    [expr {$x + $partition_macro_gap - $macro_halo_side}] [expr {$south_top - $macro_halo_pins}] 25
  set x [expr {$x + $partition_macro_gap}]
}

# Pins
# Lane inputs enter at the west edge, lanes 2 and 3 below 0 and 1 as their
# memories lie. Every other pin is on the east edge, one group per interface,
# with the clock at mid-height where the top's trunk reaches it. The east edge
# needs most of its length for about 340 pins at two tracks apart.
set band_y0 [expr {$south_top + $macro_halo_pins}]
set band_y1 [expr {$north_bottom - $macro_halo_pins}]
set lane_bits 24
set lanes [expr {[llength [ports_matching lane_in_data*]] / $lane_bits}]
set west_groups {}
foreach lane [list 2 3 valid 1 0] {
  if {$lane eq "valid"} {
    lappend west_groups {lane_in_valid lane_in_sof}
    continue
  }
  if {$lane >= $lanes} {
    continue
  }
  set bits {}
  for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
    lappend bits "lane_in_data\[$bit\]"
  }
  lappend west_groups $bits
}
place_pin_groups left $band_y0 $band_y1 $west_groups

set edge_y0 [expr {$core_y0 + 10}]
set edge_y1 [expr {$core_y1 - 10}]
set middle [expr {($edge_y0 + $edge_y1) / 2.0}]

# Clock pin
# The pin is drawn on Metal5 at the trunk rule's width, so that the top's
# trunk lands on it without a narrow piece. It is placed before the other
# pins, which then keep off its tracks.
set rule_file [open [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]]
regexp -line {^create_ndr -name clock_trunk -width \{([^\}]*)\}} [read $rule_file] -> trunk_widths
close $rule_file
set clock_pin_y [expr {round($middle / $track_pitch_y) * $track_pitch_y}]
place_pin -pin_name clk_sample -layer Metal5 -location [list $partition_width $clock_pin_y] \
  -pin_size [list 1.0 [dict get $trunk_widths Metal5]] -force_to_die_boundary

place_pin_groups right $edge_y0 [expr {$middle - 6}] {
  {mem_*}
  {code_*}
}
place_pin_groups right [expr {$middle - 6}] [expr {$middle + 6}] {
  {rst_n scan_en test_mode scan_in* scan_out*}
}
place_pin_groups right [expr {$middle + 6}] $edge_y1 {
  {lane_out_*}
  {bcast_*}
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Scan flops
source $flow_dir/common/scan.tcl
swap_scan_flops scan_en

save_stage floorplan
