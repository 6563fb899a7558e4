# Revision 3: the release 1.4 sources with the patches of eco/ applied
# The release's own files are not edited. The copy holds what the bench needs, and the copy's own
# bench script runs the patched bench from there.

REVISION3         := $(BUILD)/revision3
REVISION3_SRC     := $(REVISION3)/src
REVISION3_PATCHES := $(sort $(wildcard eco/*.patch))
REVISION3_INPUTS  := $(wildcard rtl/*.sv tb/*.sv tb/*.svh) scripts/run_bench.sh tools/bench_sim.sh \
	$(wildcard tests/cases/model_sweep/*.hex tests/cases/model_sweep/*/*)

# Runs in CI: the register map, the counter clears and CANCEL_SEEN
REVISION3_RUNS := registers count_clear count_clear_race count_clear_reset_sample count_clear_reset_fabric \
	cancel_seen cancel_seen_race cancel_seen_reset_sample cancel_seen_reset_fabric cancel_seen_sustained

$(REVISION3_SRC)/applied: $(REVISION3_PATCHES) $(REVISION3_INPUTS)
	rm -rf $(REVISION3_SRC)
	mkdir -p $(REVISION3_SRC)/scripts $(REVISION3_SRC)/tools $(REVISION3_SRC)/tests/cases
	cp -r rtl tb $(REVISION3_SRC)/
	cp scripts/run_bench.sh $(REVISION3_SRC)/scripts/
	cp tools/bench_sim.sh $(REVISION3_SRC)/tools/
	cp -r tests/cases/model_sweep $(REVISION3_SRC)/tests/cases/
	$(foreach p,$(REVISION3_PATCHES),patch -s -p1 -d $(REVISION3_SRC) < $(p) &&) true
	touch $@

# Patched RTL of the top, for the synthesis of the ECO's reference
revision3_FILES := $(foreach m,$(TOP_MODULES),$(REVISION3_SRC)/rtl/$(m).sv)

$(revision3_FILES): $(REVISION3_SRC)/applied ;

.PHONY: revision3-sources bench-revision3 test-revision3 check-revision3-cases

revision3-sources: $(REVISION3_SRC)/applied

# Every run of the patched bench
bench-revision3: $(REVISION3_SRC)/applied
	bash $(REVISION3_SRC)/scripts/run_bench.sh --jobs 4 --work $(abspath $(REVISION3))/bench

test-revision3: $(REVISION3_SRC)/applied
	bash $(REVISION3_SRC)/scripts/run_bench.sh --jobs 4 --work $(abspath $(REVISION3))/bench $(REVISION3_RUNS)

# The patched bench on the patched RTL, on the release RTL and on faulty revision 3 RTL (outside
# CI, one bench build for each case)
check-revision3-cases: $(REVISION3_SRC)/applied
	bash tests/cases/revision3/run_cases.sh --copy $(REVISION3_SRC) --work $(REVISION3)/cases --jobs 4
