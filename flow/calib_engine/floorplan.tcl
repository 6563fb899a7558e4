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
# The pins stay where release 1.3 has them, so that the top remains a drop-in
# for it. Release 1.3 placed them by groups (each partition's streams beside
# the partition, the beam at the strip's east end, the bus, clocks and test
# ports along the south edge, the clock port on Metal4 at the trunk rule's
# width), but the pin placer's choice within a group follows the netlist, and
# the new base moved 643 pins by a track or more.
source $flow_dir/calib_engine/pins.tcl

# Scan flops
source $flow_dir/common/scan.tcl
swap_scan_flops scan_en

save_stage floorplan
