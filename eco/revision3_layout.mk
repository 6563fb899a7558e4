# Revision 3 on release 1.4's routed top, in metal alone
# Needs eco/revision3.mk for the patched copy of the sources. The partition
# and the release top are built by the release's own rules and not touched.

REVISION3_LIBS := $(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS) $(PARTITION)/element_group_slow.lib
REVISION3_HANDOFF := $(BUILD)/views/calib_engine_revision3

# The revision byte as the patched register block states it
revision3_byte = $(shell sed -n "s/.*localparam logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f]*\);.*/0x\1/p" \
	$(REVISION3_SRC)/rtl/control_registers.sv)

revision3_env = env LEVEL=calib_engine BUILD_DIR=$(REVISION3) FLOW_DIR=$(FLOW) NETLIST=$(REVISION3)/synth.v \
	SDC_FILE=$(calib_engine_SDC) PARTITION_DIR=$(PARTITION) EXTRACTOR='$(OPENROAD)'

.PHONY: check-scan-watch-cases eco-revision3 views-revision3 own-checks-revision3 check-trunks-revision3 check-timing-revision3 \
	check-spares-revision3 check-revision-revision3 check-drop-in-revision3 compare-gds-revision3 \
	signoff-revision3 test-eco-revision3 equivalence-revision3

eco-revision3: $(REVISION3)/final.odb $(REVISION3)/final.gds $(REVISION3)/synth.v

# The patched RTL changes only with the release RTL and the RTL patch, so
# the synthesis and the ECO wait for the copy without rerunning when only the
# bench patch changes
REVISION3_RTL_INPUTS := $(wildcard rtl/*.sv) eco/control_registers.patch

# Synthesis of the patched top, with the release top's script and settings,
# as the reference that the ECO'd netlist is proved against
$(REVISION3)/synth.v: $(REVISION3_RTL_INPUTS) $(calib_engine_SDC) tools/synth.tcl $(PARTITION)/element_group_slow.lib \
		| $(REVISION3_SRC)/applied
	$(call synthesize,calib_engine,$(revision3_FILES),$(calib_engine_SDC),$@,element_group,$(PARTITION)/element_group_slow.lib)

# Nets of the routed top that carry the change's signals, and the pins of
# the read data's cone where the new field can join, found by function
$(REVISION3)/nets.tcl: $(TOP)/final.v $(TOP)/final.def $(PARTITION)/element_group_slow.lib eco/revision3_nets.py \
		eco/netlist_model.py
	mkdir -p $(REVISION3)/reports
	cd eco && python3 revision3_nets.py --netlist $(abspath $(TOP)/final.v) --def $(abspath $(TOP)/final.def) \
		$(foreach lib,$(REVISION3_LIBS),--liberty $(abspath $(lib))) --out $(abspath $(REVISION3))/nets.json \
		--tcl $(abspath $@) > $(abspath $(REVISION3))/reports/nets.rpt

# The ECO on a copy of the release top's routed database
$(REVISION3)/final.odb $(REVISION3)/final.def $(REVISION3)/final.v $(REVISION3)/final.spef &: $(TOP)/final.odb \
		$(REVISION3)/nets.tcl $(REVISION3_RTL_INPUTS) eco/revision3.tcl $(FLOW_COMMON) | $(REVISION3_SRC)/applied
	mkdir -p $(REVISION3)/logs
	$(revision3_env) ECO_START_DIR=$(TOP) ECO_NETS=$(REVISION3)/nets.tcl REVISION=$(revision3_byte) \
		$(call layout,revision3,eco/revision3.tcl,eco)

# GDS, merged as the release top's
$(REVISION3)/final.gds: $(REVISION3)/final.def $(PARTITION)/final.gds $(FLOW)/common/gds_merge.py
	$(KLAYOUT) -r $(FLOW)/common/gds_merge.py -rd def_file=$(REVISION3)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PARTITION)/element_group.lef" \
		-rd gds_files="$(CELL_GDS) $(SRAM_GDS) $(PARTITION)/final.gds" \
		-rd map_file=$(GDS_MAP) -rd top=calib_engine -rd out=$@ > $(REVISION3)/logs/gds.log 2>&1 \
		|| { tail -20 $(REVISION3)/logs/gds.log; false; }

# Views, one corner a session, and the hand-off
$(REVISION3)/calib_engine.lef: $(REVISION3)/final.odb $(FLOW)/common/views.tcl
	$(revision3_env) VIEW=abstract CORNER=slow $(call layout,revision3,$(FLOW)/common/views.tcl,abstract)

$(REVISION3)/calib_engine_%.lib: $(REVISION3)/final.odb $(FLOW)/common/views.tcl
	$(revision3_env) VIEW=timing CORNER=$* $(call layout,revision3,$(FLOW)/common/views.tcl,timing_$*)

views-revision3: $(REVISION3)/final.gds $(REVISION3)/calib_engine.lef \
		$(foreach corner,slow typ fast,$(REVISION3)/calib_engine_$(corner).lib)
	mkdir -p $(REVISION3_HANDOFF)
	cp $(REVISION3)/final.gds $(REVISION3_HANDOFF)/calib_engine.gds
	cp $(REVISION3)/final.v $(REVISION3_HANDOFF)/calib_engine.v
	$(foreach corner,slow typ fast,cp $(REVISION3)/final_$(corner).spef $(REVISION3_HANDOFF)/calib_engine_$(corner).spef &&) true
	cp $(REVISION3)/calib_engine.lef $(foreach corner,slow typ fast,$(REVISION3)/calib_engine_$(corner).lib) \
		$(REVISION3_HANDOFF)/
	cp $(REVISION3)/reports/final_scan.rpt $(REVISION3_HANDOFF)/calib_engine_scan_chains.rpt
	cp constraints/calib_engine.func.sdc constraints/calib_engine.shift.sdc constraints/longlife.sdc \
		constraints/clock_trunk_ndr.tcl $(REVISION3_HANDOFF)/

# Own checks of the ECO'd top
# Every check runs before the target fails.
own-checks-revision3: eco-revision3
	@status=0; \
	$(MAKE) check-trunks-revision3 || status=1; \
	$(LISTED) flat-timing $(MAKE) check-timing-revision3 || status=1; \
	bash scripts/scan_shift.sh --level calib_engine --netlist $(REVISION3)/final.v \
		--report $(REVISION3)/reports/final_scan.rpt --work $(REVISION3)/checks/scan_shift \
		--watch $(revision3_flop)/RESET_B || status=1; \
	bash scripts/four_state_check.sh --rtl $(REVISION3_SRC)/rtl --work $(REVISION3)/checks/four_state || status=1; \
	bash scripts/idle_power.sh --build $(BUILD) --top-layout $(REVISION3) --netlist $(REVISION3)/final.v \
		--work $(REVISION3)/checks/idle_power || status=1; \
	$(MAKE) check-spares-revision3 check-revision-revision3 check-drop-in-revision3 compare-gds-revision3 \
		check-scan-watch-cases || status=1; \
	exit $$status

# The state flop that the ECO took, from its list of used spares
revision3_flop = $(shell awk -F'\t' '$$2 == "sdfrbpq_1" { print $$1 }' $(REVISION3)/reports/eco_spares_used.rpt)

# The shift run's watch must fail on pins that move in shift: the state
# flop's scan input, and the region's release flop, whose tree would have
# cleared the flop while the chains shift
check-scan-watch-cases: $(REVISION3)/final.odb
	@status=0; for pin in '$(revision3_flop)/SCD' 'release_units_q[0]$$_DFF_PP0_/Q'; do \
		if bash scripts/scan_shift.sh --level calib_engine --netlist $(REVISION3)/final.v \
			--report $(REVISION3)/reports/final_scan.rpt --work $(REVISION3)/checks/scan_watch_case \
			--watch "$$pin" > $(REVISION3)/logs/scan_watch_case.log 2>&1; then \
			echo "scan watch case $$pin: passed, FAIL"; status=1; \
		else echo "scan watch case $$pin: failed as expected"; fi; \
	done; exit $$status

# Trunks of the start and of the ECO'd top
check-trunks-revision3: $(REVISION3)/final.odb
	@status=0; $(foreach stage,start final,\
		$(revision3_env) TRUNK_DB=$(if $(filter start,$(stage)),$(TOP),$(REVISION3))/final.odb \
		TRUNK_REPORT=$(REVISION3)/reports/clock_trunks_$(stage).rpt \
		$(LAYOUT_TCL) scripts/clock_trunks.tcl > $(REVISION3)/logs/clock_trunks_$(stage).log 2>&1; \
		line=$$(grep '^clock trunks: \(PASS\|FAIL\)' $(REVISION3)/logs/clock_trunks_$(stage).log) \
		|| { line="no listing"; status=1; }; echo "revision 3 $(stage): $$line"; \
		echo "$$line" | grep -q PASS || status=1;) exit $$status

check-timing-revision3: $(REVISION3)/final.odb
	@status=0; $(foreach corner,slow fast,$(call check_run,revision3,\
		$(revision3_env) CORNER=$(corner) $(TIMER_TCL) scripts/clock_skew.tcl,clock_skew_$(corner))) \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call check_run,revision3,\
		$(revision3_env) CORNER=$(corner) MODE=$(mode) $(TIMER_TCL) scripts/flat_timing.tcl,flat_timing_$(mode)_$(corner)))) \
	exit $$status

# Spares: the used ones in their places, the rest usable as before
check-spares-revision3: $(REVISION3)/final.odb
	@status=0; $(call check_run,revision3,$(revision3_env) SPARE_DB=$(REVISION3)/final.odb \
		SPARE_GROUPS=$(TOP)/reports/spares.rpt SPARES_USED=$(REVISION3)/reports/eco_spares_used.rpt \
		$(LAYOUT_TCL) scripts/spare_check.tcl,spare_check) exit $$status

check-revision-revision3: $(REVISION3)/final.odb
	@status=0; $(call check_run,revision3,$(revision3_env) REVISION_DB=$(REVISION3)/final.odb \
		REVISION_RTL=$(REVISION3_SRC)/rtl/control_registers.sv \
		$(LAYOUT_TCL) scripts/revision_check.tcl,revision_check) exit $$status

# The abstract and macro places against release 1.4's
check-drop-in-revision3: $(REVISION3)/calib_engine.lef $(TOP)/calib_engine.lef
	python3 scripts/lef_compare.py $(TOP)/calib_engine.lef $(REVISION3)/calib_engine.lef \
		--earlier-def $(TOP)/final.def --current-def $(REVISION3)/final.def

# Masks that the change touches, layer by layer, as the order list
PYTHON_EXE ?= python3

compare-gds-revision3: $(REVISION3)/final.gds $(TOP)/final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(TOP)/final.gds $(REVISION3)/final.gds --top calib_engine \
		--report $(REVISION3)/reports/gds_layers.rpt --json $(REVISION3)/reports/gds_layers.json

# Sign-off of the ECO'd top, under the release top's name and pending rows
signoff-revision3: eco-revision3 views-revision3 $(REVISION3)/synth.v
	$(SIGNOFF) run signoff/calib_engine_revision3.toml --out $(BUILD)/signoff/calib_engine_revision3

# CI: the ECO on the top that CI routes, its router gate and the top's
# equivalence proof against the patched RTL
test-eco-revision3: $(REVISION3)/final.odb
	python3 scripts/route_gate.py calib_engine --figures $(REVISION3)/reports/final_figures.rpt

prove_revision3 = env EQUIV_NETLIST=$(REVISION3)/final.v EQUIV_WORK=$(REVISION3)/equivalence \
	$(call prove_equivalence,calib_engine,$(revision3_FILES),$(calib_engine_SDC),element_group,$(PARTITION)/element_group_slow.lib,clk_sample clk_fabric)

equivalence-revision3: $(REVISION3)/final.odb $(PARTITION)/element_group_slow.lib
	$(prove_revision3)

# Picture of the changed area, the used spares and changed wires highlighted
$(REVISION3)/revision3_area.png: $(REVISION3)/final.def eco/revision3_picture.tcl
	$(revision3_env) IMAGE=$@ IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui eco/revision3_picture.tcl \
		> $(REVISION3)/logs/picture.log 2>&1 || { tail -20 $(REVISION3)/logs/picture.log; false; }

doc/images/calib_engine_revision3_area.png: $(REVISION3)/revision3_area.png
	cp $< $@
