# Picture of the revision 2 ECO's area: the routed top around the new cells,
# with the patch's cells, their repairs and the rerouted nets highlighted

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [kit_view lef $master]
}
read_lef $partition_dir/$partition_master.lef
read_def $::env(PICTURE_DEF)

# Cells that the start layout does not have, read from the ECO's list
set channel [open $::env(NEW_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
set x0 ""
set found 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision2_picture: no cell $name in $::env(PICTURE_DEF)"
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr found
}
if {!$found} {
  error "revision2_picture: no new cells listed"
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

# The new cells are selected and highlighted, which needs the GUI's
# session, drawn off screen.
foreach name $names {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE)
puts "revision2_picture: $found new cells, area $area um"
exit
