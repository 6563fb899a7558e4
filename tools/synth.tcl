# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl
# The make include passes the level in the environment (see tools/tools.mk).

set top        $env(SYNTH_TOP)
set netlist    $env(SYNTH_NETLIST)
set report_dir $env(SYNTH_REPORT_DIR)
set sdc_file   $env(SYNTH_SDC)
file mkdir $report_dir

set_thread_count [expr {min($env(SYNTH_THREADS), 8)}]

# Libraries
# The slow standard cells come first because the first file sets the units.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Register policy
# Registers pair by name with the RTL for the sign-off checks, so none may be
# dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc_file

# Build
set goal   [expr {[info exists env(SYNTH_GOAL)] ? $env(SYNTH_GOAL) : "balanced"}]
set effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -goal $goal
write_netlist $netlist

# Reports
report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
