# Revision 2 on the release top's routed database
# Needs eco/revision2.mk for the patched copy of the sources.

REVISION2_LIBS := $(SLOW_CELL_LIB) $(SLOW_SRAM_LIBS) $(PARTITION)/element_group_slow.lib

.PHONY: eco-revision2 revision2-views

eco-revision2: $(REVISION2)/final.odb $(REVISION2)/final.gds

# Synthesis of the patched top
# Same script, settings and partition view as the release top, so that the
# comparison of the two sees only what the patch changed.
$(REVISION2)/synth.v: $(REVISION2_SRC)/applied $(calib_engine_SDC) tools/synth.tcl $(PARTITION)/element_group_slow.lib
	$(call synthesize,calib_engine,$(revision2_FILES),$(calib_engine_SDC),$@,element_group,$(PARTITION)/element_group_slow.lib)

# Register inputs whose logic the patch changed, proved against the release
# synthesis, with a witness of each difference
$(REVISION2)/changed_points.json: $(TOP)/synth.v $(REVISION2)/synth.v tools/changed_points.py
	python3 tools/changed_points.py --eqcheck '$(EQCHECK)' --golden $(TOP)/synth.v --candidate $(REVISION2)/synth.v \
		--top calib_engine $(foreach lib,$(REVISION2_LIBS),--lib $(lib)) --clock clk_sample --clock clk_fabric \
		--threads $(EQUIV_THREADS) --work $(REVISION2)/changed_points --out $@

# Latest arrival of each net of the release top at the slow corner, from its
# extracted wires
$(REVISION2)/release_arrivals.txt: $(TOP)/final.odb eco/net_arrivals.tcl
	mkdir -p $(REVISION2)/logs
	env LEVEL=calib_engine BUILD_DIR=$(REVISION2) FLOW_DIR=$(FLOW) NETLIST=$(TOP)/synth.v SDC_FILE=$(calib_engine_SDC) \
		PARTITION_DIR=$(PARTITION) CORNER=slow ARRIVAL_DIR=$(TOP) ARRIVALS_OUT=$@ \
		$(call layout,revision2,eco/net_arrivals.tcl,release_arrivals)

# Edits for the routed database: the changed cones of the patched synthesis,
# cut wherever a routed net already carries the same function and arrives
# early enough for the gates behind it: at the slow corner, its arrival and
# 0.35 ns a gate up to the register within 9.0 ns, where the registers of
# the sample clock need their data by about 9.5 ns (6.667 ns period, 3.0 ns
# of clock latency at the capture, less uncertainty and setup time)
REVISION2_BUDGET_NS := 9.0
REVISION2_LEVEL_NS  := 0.35
# A reused net takes a new load only with 0.3 ns of setup slack on its own
# paths, and only from a driver within 700 um of the registers that it is to
# feed. With limits of 200 to 450 um, no product of layout nets matched the
# error flag's new clear, and the patch fell back to a copy of 28 gates or
# more behind nets that arrive late.
REVISION2_MIN_SLACK_NS := 0.3
REVISION2_FARTHEST_UM  := 700

$(REVISION2)/patch.tcl: $(REVISION2)/changed_points.json $(TOP)/final.v $(TOP)/final.def $(REVISION2)/release_arrivals.txt \
		eco/cone_patch.py
	mkdir -p $(REVISION2)/reports
	python3 eco/cone_patch.py --rectify --release $(TOP)/synth.v --patched $(REVISION2)/synth.v --routed $(TOP)/final.v \
		--routed-def $(TOP)/final.def --changed $(REVISION2)/changed_points.json \
		--arrivals $(REVISION2)/release_arrivals.txt --budget-ns $(REVISION2_BUDGET_NS) --level-ns $(REVISION2_LEVEL_NS) \
		--min-slack-ns $(REVISION2_MIN_SLACK_NS) --farthest-driver $(REVISION2_FARTHEST_UM) --factor-flips \
		$(foreach lib,$(REVISION2_LIBS),--liberty $(lib)) --hold scan_en=0 --hold test_mode=0 \
		--test-output 'scan_out*' --scope u_control_registers --tcl $@ --report $(REVISION2)/reports/patch.rpt

# Layout
revision2_env = env LEVEL=calib_engine BUILD_DIR=$(REVISION2) FLOW_DIR=$(FLOW) NETLIST=$(REVISION2)/synth.v \
	SDC_FILE=$(calib_engine_SDC) PARTITION_DIR=$(PARTITION) EXTRACTOR='$(OPENROAD)' \
	ECO_START_DIR=$(TOP) ECO_PATCH=$(REVISION2)/patch.tcl

$(REVISION2)/final.odb $(REVISION2)/final.def $(REVISION2)/final.v &: $(TOP)/final.odb $(REVISION2)/patch.tcl \
		eco/revision2.tcl eco/cone_edits.tcl $(FLOW_COMMON)
	mkdir -p $(REVISION2)/logs
	$(revision2_env) $(call layout,revision2,eco/revision2.tcl,eco)

# GDS, merged as the release top's
$(REVISION2)/final.gds: $(REVISION2)/final.def $(PARTITION)/final.gds $(FLOW)/common/gds_merge.py
	$(KLAYOUT) -r $(FLOW)/common/gds_merge.py -rd def_file=$(REVISION2)/final.def \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PARTITION)/element_group.lef" \
		-rd gds_files="$(CELL_GDS) $(SRAM_GDS) $(PARTITION)/final.gds" \
		-rd map_file=$(GDS_MAP) -rd top=calib_engine -rd out=$@ > $(REVISION2)/logs/gds.log 2>&1 \
		|| { tail -20 $(REVISION2)/logs/gds.log; false; }

# Picture of the ECO's area, the new cells highlighted
$(REVISION2)/revision2_area.png: $(REVISION2)/final.def eco/revision2_picture.tcl
	awk '{print $$1}' $(REVISION2)/reports/eco_added_cells.rpt > $(REVISION2)/reports/eco_added_names.txt
	$(revision2_env) PICTURE_DEF=$(REVISION2)/final.def NEW_CELLS=$(REVISION2)/reports/eco_added_names.txt \
		IMAGE=$@ IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui eco/revision2_picture.tcl \
		> $(REVISION2)/logs/picture.log 2>&1 || { tail -20 $(REVISION2)/logs/picture.log; false; }

# The picture as committed under doc/images
doc/images/calib_engine_revision2_area.png: $(REVISION2)/revision2_area.png
	cp $< $@

# Views, one corner a session, and the hand-off
$(REVISION2)/calib_engine.lef: $(REVISION2)/final.odb $(FLOW)/common/views.tcl
	$(revision2_env) VIEW=abstract CORNER=slow $(call layout,revision2,$(FLOW)/common/views.tcl,abstract)

$(REVISION2)/calib_engine_%.lib: $(REVISION2)/final.odb $(FLOW)/common/views.tcl
	$(revision2_env) VIEW=timing CORNER=$* $(call layout,revision2,$(FLOW)/common/views.tcl,timing_$*)

REVISION2_HANDOFF := $(BUILD)/views/calib_engine_revision2

revision2-views: $(REVISION2)/final.gds $(REVISION2)/calib_engine.lef $(foreach corner,slow typ fast,$(REVISION2)/calib_engine_$(corner).lib)
	mkdir -p $(REVISION2_HANDOFF)
	cp $(REVISION2)/final.gds $(REVISION2_HANDOFF)/calib_engine.gds
	cp $(REVISION2)/final.v $(REVISION2_HANDOFF)/calib_engine.v
	$(foreach corner,slow typ fast,cp $(REVISION2)/final_$(corner).spef $(REVISION2_HANDOFF)/calib_engine_$(corner).spef &&) true
	cp $(REVISION2)/calib_engine.lef $(foreach corner,slow typ fast,$(REVISION2)/calib_engine_$(corner).lib) $(REVISION2_HANDOFF)/
	cp constraints/calib_engine.func.sdc constraints/calib_engine.shift.sdc constraints/longlife.sdc \
		constraints/clock_trunk_ndr.tcl $(REVISION2_HANDOFF)/

# Revision 2, the ECO on the release top's routed database: the own checks
# on the ECO'd top and its sign-off run, which make signoff adds after the
# release's
REVISION2_CHECK_ENV = env LEVEL=calib_engine BUILD_DIR=$(REVISION2) FLOW_DIR=$(FLOW) NETLIST=$(REVISION2)/synth.v \
	SDC_FILE=$(calib_engine_SDC) PARTITION_DIR=$(PARTITION)

.PHONY: own-checks-revision2 check-trunks-revision2 check-timing-revision2 signoff-revision2

# Every check runs before the target fails.
own-checks-revision2: eco-revision2
	@status=0; \
	$(LISTED) clock-trunks $(MAKE) check-trunks-revision2 || status=1; \
	$(MAKE) check-timing-revision2 || status=1; \
	bash scripts/scan_shift.sh --level calib_engine --netlist $(REVISION2)/final.v \
		--report $(REVISION2)/reports/final_scan.rpt --work $(REVISION2)/checks/scan_shift || status=1; \
	bash scripts/four_state_check.sh --rtl $(REVISION2_SRC)/rtl --work $(REVISION2)/checks/four_state || status=1; \
	bash scripts/idle_power.sh --build $(BUILD) --top-layout $(REVISION2) --netlist $(REVISION2)/final.v \
		--work $(REVISION2)/checks/idle_power || status=1; \
	exit $$status

check-trunks-revision2: $(REVISION2)/final.odb
	@status=0; $(call check_run,revision2,$(REVISION2_CHECK_ENV) $(LAYOUT_TCL) scripts/clock_trunks.tcl,clock_trunks) exit $$status

check-timing-revision2: $(REVISION2)/final.odb
	@status=0; $(foreach corner,slow fast,$(call check_run,revision2,\
		$(REVISION2_CHECK_ENV) CORNER=$(corner) $(TIMER_TCL) scripts/clock_skew.tcl,clock_skew_$(corner))) \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call check_run,revision2,\
		$(REVISION2_CHECK_ENV) CORNER=$(corner) MODE=$(mode) $(TIMER_TCL) scripts/flat_timing.tcl,flat_timing_$(mode)_$(corner)))) \
	exit $$status

signoff-revision2: eco-revision2 revision2-views
	$(SIGNOFF) run signoff/calib_engine_revision2.toml --out $(BUILD)/signoff/calib_engine_revision2
