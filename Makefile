# Avens-CAL build

include tools/tools.mk

# One layout run at a time, so that no more than 8 threads run.
.NOTPARALLEL:

BUILD    ?= build
FLOW     := flow
PDK_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Kit views, the platform's where it has them, as sign-off reads them
kit_view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2).$(1)) $(PDK_REF)/$(3)/$(1)/$(2).$(1))
TECH_LEF       := $(call kit_view,lef,sg13g2_tech,sg13g2_stdcell)
CELL_LEF       := $(call kit_view,lef,sg13g2_stdcell,sg13g2_stdcell)
SLOW_CELL_LIB  := $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C,sg13g2_stdcell)
SRAMS          := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_SRAM_LIBS := $(foreach m,$(SRAMS),$(call kit_view,lib,$(m)_slow_1p08V_125C,sg13g2_sram))
SRAM_LEFS      := $(foreach m,$(SRAMS),$(call kit_view,lef,$(m),sg13g2_sram))
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

# Sources in dependency order
RTL_DIR ?= rtl
PARTITION_MODULES := calib_pkg sync_2ff reset_sync clock_gate lockup_latch sram_2p_256x32 sram_1p_256x64 \
	sram_1p_256x32 code_generator lane_corrector lane_despreader lms_updater element_group
TOP_MODULES := $(PARTITION_MODULES) beam_integrator reference_former sequencer revision_id control_registers \
	register_bridge ahb_slave calib_engine
element_group_FILES ?= $(foreach m,$(PARTITION_MODULES),$(RTL_DIR)/$(m).sv)
calib_engine_FILES  ?= $(foreach m,$(TOP_MODULES),$(RTL_DIR)/$(m).sv)

# Constraints
element_group_SDC ?= constraints/element_group.func.sdc
calib_engine_SDC  ?= constraints/calib_engine.func.sdc
SDC_HELPER_DIR    ?= /opt/signoff

PARTITION := $(BUILD)/element_group
TOP       := $(BUILD)/calib_engine
PARTITION_VIEWS := $(PARTITION)/element_group.lef $(foreach corner,slow typ fast,$(PARTITION)/element_group_$(corner).lib)

# Stage environment: $(call stage_env,LEVEL)
stage_env = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW) NETLIST=$(BUILD)/$(1)/synth.v \
	SDC_FILE=$($(1)_SDC) PARTITION_DIR=$(PARTITION) EXTRACTOR='$(OPENROAD)'

.PHONY: all synth floorplan pdn place cts route finish gds views picture check-floorplan derive-die \
	synth-element_group floorplan-element_group pdn-element_group place-element_group views-element_group picture-element_group \
	synth-calib_engine floorplan-calib_engine pdn-calib_engine place-calib_engine picture-calib_engine doc-picture clean \
	cts-element_group route-element_group finish-element_group gds-element_group eco-element_group \
	cts-calib_engine route-calib_engine finish-calib_engine gds-calib_engine eco-calib_engine \
	signoff-element_group signoff-slack-element_group

all: gds picture

synth: synth-element_group synth-calib_engine
floorplan: floorplan-element_group floorplan-calib_engine
pdn: pdn-element_group pdn-calib_engine
place: place-element_group place-calib_engine
cts: cts-element_group cts-calib_engine
route: route-element_group route-calib_engine
finish: finish-element_group finish-calib_engine
gds: gds-element_group gds-calib_engine
views: views-element_group views-calib_engine
picture: picture-element_group picture-calib_engine

synth-element_group: $(PARTITION)/synth.v
floorplan-element_group: $(PARTITION)/floorplan.odb
pdn-element_group: $(PARTITION)/pdn.odb
place-element_group: $(PARTITION)/place.odb
views-element_group: $(PARTITION_VIEWS)
cts-element_group: $(PARTITION)/cts.odb
route-element_group: $(PARTITION)/route.odb
finish-element_group: $(PARTITION)/final.odb
gds-element_group: $(PARTITION)/final.gds
eco-element_group: $(PARTITION)/final.odb
picture-element_group: $(PARTITION)/element_group_placed.png $(PARTITION)/element_group_final.png

synth-calib_engine: $(TOP)/synth.v
floorplan-calib_engine: $(TOP)/floorplan.odb
pdn-calib_engine: $(TOP)/pdn.odb
place-calib_engine: $(TOP)/place.odb
cts-calib_engine: $(TOP)/cts.odb
route-calib_engine: $(TOP)/route.odb
finish-calib_engine: $(TOP)/final.odb
gds-calib_engine: $(TOP)/final.gds
eco-calib_engine: $(TOP)/final.odb
picture-calib_engine: $(TOP)/calib_engine_placed.png $(TOP)/calib_engine_final.png
doc-picture: doc/images/calib_engine_placed.png doc/images/calib_engine_final.png doc/images/element_group_final.png

# Synthesis
# The top is synthesized against the partition's timing view, in which
# element_group is a library cell.
$(PARTITION)/synth.v: $(element_group_FILES) $(element_group_SDC) tools/synth.tcl
	$(call synthesize,element_group,$(element_group_FILES),$(element_group_SDC),$@,,)

$(TOP)/synth.v: $(calib_engine_FILES) $(calib_engine_SDC) tools/synth.tcl $(PARTITION)/element_group_slow.lib
	$(call synthesize,calib_engine,$(calib_engine_FILES),$(calib_engine_SDC),$@,element_group,$(PARTITION)/element_group_slow.lib)

# Die from the first synthesis
# The top is counted with the partition as a black box, before any view of it
# exists. The result is committed and frozen with the RTL.
derive-die: $(PARTITION)/synth.v
	$(call synthesize,calib_engine,$(calib_engine_FILES),$(calib_engine_SDC),$(TOP)/first/synth.v,element_group,)
	python3 scripts/derive_die.py --partition-netlist $(PARTITION)/synth.v \
		--top-netlist $(TOP)/first/synth.v --liberty $(SLOW_CELL_LIB) \
		--lef $(CELL_LEF) $(foreach f,$(SRAM_LEFS),--lef $(f)) --output $(FLOW)/die.tcl

# Layouts of the cells for the GDS merge
KLAYOUT  ?= klayout -zz
CELL_GDS := $(call kit_view,gds,sg13g2_stdcell,sg13g2_stdcell)
SRAM_GDS := $(foreach m,$(SRAMS),$(call kit_view,gds,$(m),sg13g2_sram))
GDS_MAP  := $(PLATFORM)/sg13g2.map

# Layout stages
FLOW_COMMON := $(FLOW)/settings.tcl $(FLOW)/die.tcl $(wildcard $(FLOW)/common/*.tcl)

define level_stages
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v $(FLOW)/$(1)/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/$(1)/logs
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/floorplan.tcl,floorplan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb $(FLOW)/$(1)/pdn.tcl
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/pdn.tcl,pdn)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/pdn.odb $(FLOW)/$(1)/place.tcl $(FLOW)/common/place.tcl \
		$(FLOW)/$(1)/scan_chains.tcl
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/place.tcl,place)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb $(FLOW)/$(1)/cts.tcl $(FLOW)/common/cts.tcl
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/cts.tcl,cts)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/cts.odb $(FLOW)/$(1)/route.tcl $(FLOW)/common/route.tcl
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/route.tcl,route)

$(BUILD)/$(1)/routed/final.odb $(BUILD)/$(1)/routed/final.def &: $(BUILD)/$(1)/route.odb $(FLOW)/$(1)/finish.tcl $(FLOW)/common/finish.tcl
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/finish.tcl,finish)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def &: $(BUILD)/$(1)/routed/final.odb $(FLOW)/$(1)/eco.tcl $(FLOW)/common/eco.tcl \
		$(FLOW)/common/incremental.tcl $(FLOW)/common/choose_final.py
	$$(call stage_env,$(1)) $$(call layout,$(1),$(FLOW)/$(1)/eco.tcl,eco)
	python3 $(FLOW)/common/choose_final.py $(BUILD)/$(1)/routed $(BUILD)/$(1)/eco $(BUILD)/$(1) \
		| tee $(BUILD)/$(1)/logs/choose_final.log
endef
# The ECO is part of each level's flow: the routed layout goes to routed/,
# the ECO on its extracted wires writes eco/, and the better of the two, by
# the same figures on extracted wires, becomes the level's final views that
# sign-off reads and, for the partition, that the top is built against.
$(foreach level,element_group calib_engine,$(eval $(call level_stages,$(level))))

$(TOP)/floorplan.odb: $(PARTITION_VIEWS) $(FLOW)/calib_engine/pins.tcl

# The top's pins, taken once from a release's hand-off abstract, so that later
# layouts keep them: make freeze-pins EARLIER_LEF=... EARLIER_NAME='...'
.PHONY: freeze-pins
freeze-pins:
	@test -n "$(EARLIER_LEF)" -a -n "$(EARLIER_NAME)" || { echo "freeze-pins: EARLIER_LEF and EARLIER_NAME are needed"; exit 2; }
	python3 scripts/pin_positions.py $(EARLIER_LEF) --source "$(EARLIER_NAME)" -o $(FLOW)/calib_engine/pins.tcl
$(TOP)/route.odb: $(FLOW)/calib_engine/partition_antennas.tcl

# GDS: $(call stream,LEVEL,MORE_LEFS,MORE_GDS,FOLDER)
stream = $(KLAYOUT) -r $(FLOW)/common/gds_merge.py -rd def_file=$(4)/final.def \
	-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(2)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS) $(3)" \
	-rd map_file=$(GDS_MAP) -rd top=$(1) -rd out=$(4)/final.gds > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/gds.log; false; }

$(PARTITION)/final.gds: $(PARTITION)/final.def $(FLOW)/common/gds_merge.py
	$(call stream,element_group,,,$(PARTITION))

$(TOP)/final.gds: $(TOP)/final.def $(PARTITION)/final.gds $(FLOW)/common/gds_merge.py
	$(call stream,calib_engine,$(PARTITION)/element_group.lef,$(PARTITION)/final.gds,$(TOP))

# Views of each level, one corner a session
# The partition's are read by the top's flow; both go to the hand-off folder.
define level_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb $(FLOW)/common/views.tcl
	$$(call stage_env,$(1)) VIEW=abstract CORNER=slow \
		$$(call layout,$(1),$(FLOW)/common/views.tcl,abstract)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(FLOW)/common/views.tcl
	$$(call stage_env,$(1)) VIEW=timing CORNER=$$* \
		$$(call layout,$(1),$(FLOW)/common/views.tcl,timing_$$*)

# Hand-off: GDS, abstract, Liberty at three corners, netlist, SPEF, the SDC of
# each mode and the long-life set-up that both modes read
HANDOFF_$(1) := $(BUILD)/views/$(1)
views-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/$(1)_$(corner).lib)
	mkdir -p $$(HANDOFF_$(1))
	cp $(BUILD)/$(1)/final.gds $$(HANDOFF_$(1))/$(1).gds
	cp $(BUILD)/$(1)/final.v $$(HANDOFF_$(1))/$(1).v
	$(foreach corner,slow typ fast,cp $(BUILD)/$(1)/final_$(corner).spef $$(HANDOFF_$(1))/$(1)_$(corner).spef &&) true
	cp $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/$(1)_$(corner).lib) $$(HANDOFF_$(1))/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/longlife.sdc constraints/clock_trunk_ndr.tcl $$(HANDOFF_$(1))/
endef
$(foreach level,element_group calib_engine,$(eval $(call level_views,$(level))))

# Partition sign-off: a whole run, or slack and electrical between layouts
signoff-element_group: $(PARTITION)/final.def $(PARTITION)/final.gds
	signoff run signoff/element_group.toml --out $(BUILD)/signoff_eg_full

signoff-slack-element_group: $(PARTITION)/final.def
	signoff run signoff/element_group.toml --only slack,electrical --out $(BUILD)/signoff_eg_slack

# Pictures
$(PARTITION)/element_group_placed.png: $(PARTITION)/place.odb $(FLOW)/picture.tcl
	$(call stage_env,element_group) IMAGE=$@ IMAGE_WIDTH=2000 $(OPENROAD) $(FLOW)/picture.tcl > $(PARTITION)/logs/picture.log 2>&1

$(TOP)/calib_engine_placed.png: $(TOP)/place.odb $(FLOW)/picture.tcl
	$(call stage_env,calib_engine) IMAGE=$@ IMAGE_WIDTH=2000 $(OPENROAD) $(FLOW)/picture.tcl > $(TOP)/logs/picture.log 2>&1

$(PARTITION)/element_group_final.png: $(PARTITION)/final.def $(FLOW)/picture.tcl
	$(call stage_env,element_group) STAGE=final IMAGE=$@ IMAGE_WIDTH=2000 $(OPENROAD) $(FLOW)/picture.tcl > $(PARTITION)/logs/picture_final.log 2>&1

$(TOP)/calib_engine_final.png: $(TOP)/final.def $(FLOW)/picture.tcl
	$(call stage_env,calib_engine) STAGE=final IMAGE=$@ IMAGE_WIDTH=2000 $(OPENROAD) $(FLOW)/picture.tcl > $(TOP)/logs/picture_final.log 2>&1

doc/images/calib_engine_final.png: $(TOP)/final.def $(FLOW)/picture.tcl
	mkdir -p $(@D)
	$(call stage_env,calib_engine) STAGE=final IMAGE=$@ IMAGE_WIDTH=600 $(OPENROAD) $(FLOW)/picture.tcl > $(TOP)/logs/doc_picture_final.log 2>&1

doc/images/element_group_final.png: $(PARTITION)/final.def $(FLOW)/picture.tcl
	mkdir -p $(@D)
	$(call stage_env,element_group) STAGE=final IMAGE=$@ IMAGE_WIDTH=600 $(OPENROAD) $(FLOW)/picture.tcl > $(PARTITION)/logs/doc_picture_final.log 2>&1

doc/images/calib_engine_placed.png: $(TOP)/place.odb $(FLOW)/picture.tcl
	mkdir -p $(@D)
	$(call stage_env,calib_engine) IMAGE=$@ IMAGE_WIDTH=600 $(OPENROAD) $(FLOW)/picture.tcl > $(TOP)/logs/doc_picture.log 2>&1

# Spares and revision cells highlighted on each routed level
define spares_picture
doc/images/$(1)_spares.png: $(BUILD)/$(1)/final.def $(FLOW)/spares_picture.tcl
	mkdir -p $$(@D)
	$$(call stage_env,$(1)) IMAGE=$$@ IMAGE_WIDTH=900 $(OPENROAD) -gui $(FLOW)/spares_picture.tcl \
		> $(BUILD)/$(1)/logs/spares_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/spares_picture.log; false; }
endef
$(foreach level,element_group calib_engine,$(eval $(call spares_picture,$(level))))

# Floorplan check of the placed levels
# Both levels are checked before the target fails.
check-floorplan: $(PARTITION)/place.odb $(TOP)/place.odb
	@status=0; for level in element_group calib_engine; do \
		env LEVEL=$$level BUILD_DIR=$(BUILD)/$$level FLOW_DIR=$(FLOW) PARTITION_DIR=$(PARTITION) \
		$(OPENROAD) scripts/floorplan_check.tcl > $(BUILD)/$$level/reports/floorplan_check.rpt 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|^floorplan check' $(BUILD)/$$level/reports/floorplan_check.rpt \
			|| tail -5 $(BUILD)/$$level/reports/floorplan_check.rpt; \
	done; exit $$status

clean:
	rm -rf $(PARTITION) $(TOP)

include checks.mk
