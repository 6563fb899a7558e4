# Picture of a routed level with its spare cells and revision cells highlighted

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [kit_view lef $master]
}
if {$level ne $partition_master} {
  read_lef $partition_dir/$partition_master.lef
}
read_def $build_dir/final.def

# Spares in the first highlight group, revision cells in the second. The
# selection needs the GUI's session, drawn off screen.
set spares 0
set revision 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    select -type Inst -name $name -highlight 0
    incr spares
  } elseif {[string match $revision_cell_pattern [string map {\\ ""} $name]]} {
    select -type Inst -name $name -highlight 1
    incr revision
  }
}
if {!$spares} {
  error "spares_picture: no spare cells in $build_dir/final.def"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE)
puts "spares_picture: $spares spare cells and $revision revision cells highlighted"
exit
