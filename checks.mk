# Checks: the test command of CI, the project's own scripts and sign-off
# A check whose key is listed in signoff/pending may fail without stopping make,
# but only with the exit status and verdict that its row names (scripts/listed.sh).
# Every other failure stops it.

SIGNOFF ?= signoff
LEVELS  := element_group calib_engine
LISTED  := bash scripts/listed.sh

.PHONY: test test-functions test-layouts test-model test-setup test-rtl test-bench test-function test-layout test-early \
	test-route test-equivalence equivalence equivalence-element_group equivalence-calib_engine \
	own-checks check-trunks trunks-by-stage check-utilization check-flat-timing check-clock-skew check-scan \
	check-idle-power check-routed-cases signoff signoff-levels check-drop-in \
	check-spares check-revision-cells check-spare-cases prove-revision-flip check-gds-layers-cases

# CI
# Two streams side by side, so that CI stays within its half hour: the
# layout with its gates and proofs, which runs FLOW_THREADS threads, and the
# simulations and function checks beside it. Both finish before the target
# fails, and the function stream's log follows the layout's.
test:
	mkdir -p $(BUILD)/ci
	@$(MAKE) test-functions > $(BUILD)/ci/functions.log 2>&1 & functions=$$!; \
	$(MAKE) test-layouts; layouts=$$?; \
	wait $$functions; status=$$?; \
	echo "== function stream"; cat $(BUILD)/ci/functions.log; \
	echo "layout stream exit $$layouts, function stream exit $$status"; \
	test $$layouts -eq 0 -a $$status -eq 0

test-functions: test-model test-setup test-rtl test-bench test-function
test-layouts: test-layout test-early test-route test-equivalence

test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-setup:
	tclsh scripts/longlife_setup.tcl --check
	bash tests/cases/route_gate/run_cases.sh

test-rtl:
	bash scripts/lanes_check.sh
	bash scripts/four_state_check.sh
	bash tests/cases/listed/run_cases.sh

test-bench:
	bash scripts/run_bench.sh

# Bench, coverage and mutants of each level; SIGNOFF OPEN (listed misses) exits 0
test-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/ci/function_$(level) &&) true

# The flow at full size through detailed routing and finish, then the floorplan targets
test-layout: finish
	$(LISTED) floorplan-check $(MAKE) check-floorplan

# Constraints and taps of each level on its placed database
test-early: place
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --early $(BUILD)/$(level)/place.def \
		--out $(BUILD)/ci/early_$(level) &&) true

# Router faults, slew misses and negative slack, unless listed
test-route: finish
	$(foreach level,$(LEVELS),python3 scripts/route_gate.py $(level) &&) true

# The top's proof runs directly rather than through make, so that its own exit
# status reaches scripts/listed.sh.
test-equivalence: finish $(TOP)/final.def $(PARTITION)/element_group_slow.lib
	$(MAKE) equivalence-element_group
	$(LISTED) equivalence-calib_engine $(prove_calib_engine)

# Equivalence of each level's last netlist with the RTL
equivalence: equivalence-element_group equivalence-calib_engine

equivalence-element_group: $(PARTITION)/final.def
	$(call prove_equivalence,element_group,$(element_group_FILES),$(element_group_SDC),,,clk_sample)

prove_calib_engine = $(call prove_equivalence,calib_engine,$(calib_engine_FILES),$(calib_engine_SDC),element_group,$(PARTITION)/element_group_slow.lib,clk_sample clk_fabric)

equivalence-calib_engine: $(TOP)/final.def $(PARTITION)/element_group_slow.lib
	$(prove_calib_engine)

# Own checks of the routed levels
# $(call check_run,LEVEL,COMMAND,LOG) runs one check and shows its last line.
check_run = { $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || status=1; tail -1 $(BUILD)/$(1)/logs/$(3).log; };

# The trunk listing runs directly, once for each level, for the same reason.
own-checks: finish
	@status=0; $(foreach level,$(LEVELS),$(LISTED) --log $(BUILD)/$(level)/logs/clock_trunks.log clock-trunks \
		$(call stage_env,$(level)) $(LAYOUT_TCL) scripts/clock_trunks.tcl || status=1;) exit $$status
	$(MAKE) trunks-by-stage
	$(LISTED) utilization $(MAKE) check-utilization
	$(LISTED) flat-timing $(MAKE) check-flat-timing
	$(LISTED) clock-skew $(MAKE) check-clock-skew
	$(LISTED) scan-shift $(MAKE) check-scan
	$(LISTED) idle-power $(MAKE) check-idle-power
	$(MAKE) check-spares check-revision-cells

check-trunks: $(PARTITION)/final.odb $(TOP)/final.odb
	@status=0; $(foreach level,$(LEVELS),$(call check_run,$(level),\
		$(call stage_env,$(level)) $(LAYOUT_TCL) scripts/clock_trunks.tcl,clock_trunks)) exit $$status

# Trunk listing of every stage that routes: the routed layout, the layout
# after the finish stage's clock trim, the ECO and the final choice. Each
# listing's last line goes to the log; a listing that does not finish fails.
TRUNK_STAGES := route routed/final eco/final final
trunks-by-stage: $(PARTITION)/final.odb $(TOP)/final.odb
	@status=0; $(foreach level,$(LEVELS),$(foreach stage,$(TRUNK_STAGES),\
		$(call stage_env,$(level)) TRUNK_DB=$(BUILD)/$(level)/$(stage).odb \
		TRUNK_REPORT=$(BUILD)/$(level)/reports/clock_trunks_$(subst /,_,$(stage)).rpt \
		$(LAYOUT_TCL) scripts/clock_trunks.tcl > $(BUILD)/$(level)/logs/clock_trunks_$(subst /,_,$(stage)).log 2>&1; \
		line=$$(grep '^clock trunks: \(PASS\|FAIL\)' $(BUILD)/$(level)/logs/clock_trunks_$(subst /,_,$(stage)).log) \
		|| { line="no listing"; status=1; }; echo "$(level) $(stage): $$line";)) exit $$status

check-utilization: $(PARTITION)/final.odb $(TOP)/final.odb
	@status=0; $(foreach level,$(LEVELS),$(call check_run,$(level),\
		$(call stage_env,$(level)) $(LAYOUT_TCL) scripts/utilization.tcl,utilization)) exit $$status

check-flat-timing: $(PARTITION)/final.odb $(TOP)/final.odb
	@status=0; $(foreach corner,slow fast,$(foreach mode,func shift,$(call check_run,calib_engine,\
		$(call stage_env,calib_engine) CORNER=$(corner) MODE=$(mode) $(TIMER_TCL) scripts/flat_timing.tcl,flat_timing_$(mode)_$(corner)))) \
		exit $$status

check-clock-skew: $(PARTITION)/final.odb $(TOP)/final.odb
	@status=0; $(foreach corner,slow fast,$(call check_run,calib_engine,\
		$(call stage_env,calib_engine) CORNER=$(corner) $(TIMER_TCL) scripts/clock_skew.tcl,clock_skew_$(corner))) exit $$status

check-scan: $(PARTITION)/final.odb $(TOP)/final.odb
	bash scripts/scan_shift.sh --level element_group
	bash scripts/scan_shift.sh --level calib_engine

check-idle-power: $(PARTITION)/final.odb $(TOP)/final.odb
	bash scripts/idle_power.sh --build $(BUILD)

# Damaged copies of the partition, each of which its check must fail
check-routed-cases: $(PARTITION)/final.odb $(TOP)/final.odb
	env LAYOUT_TCL="$(LAYOUT_TCL)" TIMER_TCL="$(TIMER_TCL)" BUILD=$(BUILD) bash tests/cases/run_routed_cases.sh

# Every level to GDS and views, the own checks, then a whole sign-off run of each level, one at a
# time; a level that fails does not stop the next one's run. The proof of the moved revision
# cells, the damaged spare layouts and the route gate of both levels follow. Each run writes its figures to
# runs/signoff.csv, the record that the next run of a layout is compared with.
SIGNOFF_RECORD ?= --record

signoff: gds views own-checks signoff-levels prove-revision-flip check-spare-cases test-route

signoff-levels: gds views
	@status=0; $(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(level) || status=1;) \
		exit $$status


# Drop-in against an earlier release: the abstracts of both levels and the
# places of their macros, compared with that release's views and layouts
# (EARLIER_BUILD, a build folder of the earlier release's commit)
EARLIER_BUILD ?=
check-drop-in: $(PARTITION)/element_group.lef $(TOP)/calib_engine.lef
	@test -n "$(EARLIER_BUILD)" || { echo "drop-in: FAIL, no EARLIER_BUILD given"; exit 2; }
	@status=0; $(foreach level,$(LEVELS),python3 scripts/lef_compare.py $(EARLIER_BUILD)/$(level)/$(level).lef \
		$(BUILD)/$(level)/$(level).lef --earlier-def $(EARLIER_BUILD)/$(level)/final.def \
		--current-def $(BUILD)/$(level)/final.def || status=1;) exit $$status

# Spare cells and the revision cells

# Spare cells of each level, against the group list that placement wrote
check-spares: $(PARTITION)/final.odb $(TOP)/final.odb
	@status=0; $(foreach level,$(LEVELS),$(call check_run,$(level),\
		$(call stage_env,$(level)) $(LAYOUT_TCL) scripts/spare_check.tcl,spare_check)) exit $$status

check-revision-cells: $(TOP)/final.odb
	@status=0; $(call check_run,calib_engine,$(call stage_env,calib_engine) $(LAYOUT_TCL) scripts/revision_check.tcl,revision_check) exit $$status

# Damaged copies of both levels, each of which the spare or revision check must fail
check-spare-cases: $(PARTITION)/final.odb $(TOP)/final.odb
	env LAYOUT_TCL="$(LAYOUT_TCL)" BUILD=$(BUILD) bash tests/cases/spares/run_cases.sh

# Tiny layouts with known changes for the GDS layer comparison, and inputs it must refuse
check-gds-layers-cases:
	env BUILD=$(BUILD) bash tests/cases/gds_layers/run_cases.sh

# The top's final netlist with every revision bit moved to its other tie cell,
# proved against the RTL with the complement value. The proof runs outside CI,
# so it gets a longer budget than the top's own proof, which ends undecided at
# 1200 s.
REVISION_FLIP := $(TOP)/revision_flip
REVISION_FLIP_BUDGET_S ?= 3600
prove-revision-flip: EQUIV_BUDGET_S = $(REVISION_FLIP_BUDGET_S)
prove-revision-flip: $(TOP)/final.def $(PARTITION)/element_group_slow.lib
	python3 scripts/flip_revision.py $(TOP)/final.v --rtl $(RTL_DIR) --out $(REVISION_FLIP)
	EQUIV_NETLIST=$(REVISION_FLIP)/final.v EQUIV_WORK=$(REVISION_FLIP)/equivalence \
	$(call prove_equivalence,calib_engine,$(patsubst $(RTL_DIR)/%,$(REVISION_FLIP)/rtl/%,$(calib_engine_FILES)),$(calib_engine_SDC),element_group,$(PARTITION)/element_group_slow.lib,clk_sample clk_fabric)
