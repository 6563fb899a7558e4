# Picture of a level at a stage (placed by default)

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
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $build_dir/$stage.def

# The supply straps would hide the cells, so they are left out.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
