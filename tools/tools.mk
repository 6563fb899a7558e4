# Tool command lines for the Makefile

# Threads of every layout run, fixed, since runs repeat exactly only at one count
FLOW_THREADS ?= 8
export FLOW_THREADS

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD ?= env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# The router's Tcl shell and the timer, as the checks call them
LAYOUT_TCL = $(LAYPNR)
TIMER_TCL  = $(STA)
POPPY    ?= poppy
EQCHECK  ?= eqcheck

# Flat timing of the hierarchy runs in sta, because the router's timer cannot
# read a partition's SPEF onto an instance whose name holds brackets
# (tools/logs/laypnr_read_spef_path.txt).
STA      ?= sta -no_init -no_splash -threads 4 -exit

# Goal and effort of each level's synthesis. At the top the reference
# former's 16 x 18 multiply met its period only with the speed goal at high
# effort (worst slack +0.28 ns against -1.86 ns balanced, for 0.3% more area
# with the macros); the partition does best balanced (-0.64 against -0.86).
SYNTH_GOAL_element_group    ?= balanced
SYNTH_EFFORT_element_group  ?= medium
SYNTH_GOAL_calib_engine     ?= speed
SYNTH_EFFORT_calib_engine   ?= high

# Synthesis of one level: $(call synthesize,TOP,FILES,SDC,NETLIST,BLACKBOXES,MACRO_LIBS)
# Reports go to reports/ and the log to logs/ beside the netlist.
synthesize = mkdir -p $(dir $(4))reports $(dir $(4))logs && \
	env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_NETLIST='$(4)' SYNTH_REPORT_DIR='$(dir $(4))reports' \
	SYNTH_GOAL='$(SYNTH_GOAL_$(1))' SYNTH_EFFORT='$(SYNTH_EFFORT_$(1))' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS) $(6)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEFS='$(CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=8 $(GATESYN) tools/synth.tcl > $(dir $(4))logs/synth.log 2>&1 \
	|| { tail -20 $(dir $(4))logs/synth.log; false; }

# One layout stage: $(call layout,LEVEL,SCRIPT,LOG)
layout = $(LAYPNR) -log $(BUILD)/$(1)/logs/$(3).log $(2) > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/logs/$(3).log; false; }

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1200

# Equivalence of a level's last netlist with the RTL:
# $(call prove_equivalence,LEVEL,FILES,SDC,BLACKBOXES,MACRO_LIBS,CLOCKS)
# The synthesis variables are those of the level's own run, so that the stages
# that guide the proof lead to its netlist.
prove_equivalence = env BUILD='$(BUILD)' SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' \
	SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_LIBS='$(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS) $(5)' SYNTH_TECH_LEF='$(TECH_LEF)' \
	SYNTH_LEFS='$(CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	EQUIV_LIBS='$(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS) $(5)' EQUIV_CLOCKS='$(6)' \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equivalence.sh $(1)
