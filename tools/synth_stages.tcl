# Synthesis stages for the equivalence check: gatesyn tools/synth_stages.tcl
# The level is built again by synth.tcl with -stages added, so that the stages
# lead to the netlist in synth.v. Point SYNTH_NETLIST and SYNTH_REPORT_DIR away
# from the level's own files, or the layout stages will be run again.

rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}

source tools/synth.tcl
