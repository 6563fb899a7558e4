# Partition power grid: Metal1 rails, TopMetal1 straps as the supply pins,
# Metal5 straps over the memories

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl

read_libraries slow
read_db $build_dir/floorplan.odb

# Supply connections
# Both supply pins of the memories' periphery and array go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# The memories' supply pins run upright on Metal4, so Metal5 straps cross
# them and carry the current up to the TopMetal1 straps.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo 0.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
