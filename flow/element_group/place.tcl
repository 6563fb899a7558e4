# Partition placement, timed at the slow corner

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl

load_stage pdn slow

# Spare anchors
# The updater sits in the middle of the band between the memory rows, and
# the code generators at the east edge beside their pins.
set block [ord::get_db_block]
set dbu [dbu_per_micron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [concat [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]] {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 > $middle_y} {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  } else {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  }
}
set code_x 0.0
set code_y 0.0
set code_pins [get_ports code_*]
foreach port $code_pins {
  lassign [bterm_center [$block findBTerm [get_full_name $port]]] x y
  set code_x [expr {$code_x + $x / [llength $code_pins]}]
  set code_y [expr {$code_y + $y / [llength $code_pins]}]
}
set spare_anchors [list \
  updater [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {($band_y0 + $band_y1) / 2.0 / $dbu}] 6 \
  code_generators [expr {$code_x - 60.0}] $code_y 2]

source $flow_dir/common/place.tcl
