# Picture of a placed level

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
read_def $build_dir/place.def

# The supply straps would hide the cells, so they are left out.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
