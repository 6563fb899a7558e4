# Views of a level for the level above: abstract LEF, and one timing model a session

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/final.odb

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# The model is written without the constraints' driving cells, which it
# would otherwise count into every arc. Only one corner is loaded, because
# with several the fast model takes the slow clock-to-output and hides hold
# misses at the top.
set ::NO_DRIVING_CELL 1
set ::clock_tree_built 1
read_constraints $corner
read_rc_rules
read_extracted $build_dir/final.spef
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
