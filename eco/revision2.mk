# Revision 2: the release sources with the ECO's patches applied
# The release's own files are never edited. make copies what the bench needs and
# applies every patch of eco/ in name order, and the copy's own bench script runs
# the patched bench from the copy.

REVISION2         := $(BUILD)/revision2
REVISION2_SRC     := $(REVISION2)/src
REVISION2_PATCHES := $(sort $(wildcard eco/*.patch))
REVISION2_INPUTS  := $(wildcard rtl/*.sv tb/*.sv tb/*.svh) scripts/run_bench.sh tools/bench_sim.sh

# Runs in CI: the register map and the counter clears
REVISION2_RUNS := registers count_clear count_clear_race count_clear_reset_sample count_clear_reset_fabric

$(REVISION2_SRC)/applied: $(REVISION2_PATCHES) $(REVISION2_INPUTS)
	rm -rf $(REVISION2_SRC)
	mkdir -p $(REVISION2_SRC)/scripts $(REVISION2_SRC)/tools $(REVISION2_SRC)/tests/cases
	cp -r rtl tb $(REVISION2_SRC)/
	cp scripts/run_bench.sh $(REVISION2_SRC)/scripts/
	cp tools/bench_sim.sh $(REVISION2_SRC)/tools/
	cp -r tests/cases/model_sweep $(REVISION2_SRC)/tests/cases/
	$(foreach p,$(REVISION2_PATCHES),patch -s -p1 -d $(REVISION2_SRC) < $(p) &&) true
	touch $@

# Patched RTL of the top, for the layout ECO's synthesis
revision2_FILES := $(foreach m,$(TOP_MODULES),$(REVISION2_SRC)/rtl/$(m).sv)

$(revision2_FILES): $(REVISION2_SRC)/applied ;

.PHONY: revision2-sources bench-revision2 test-revision2 check-revision2-cases

revision2-sources: $(REVISION2_SRC)/applied

# Every run of the patched bench
bench-revision2: $(REVISION2_SRC)/applied
	bash $(REVISION2_SRC)/scripts/run_bench.sh --jobs 4 --work $(abspath $(REVISION2))/bench

test-revision2: $(REVISION2_SRC)/applied
	bash $(REVISION2_SRC)/scripts/run_bench.sh --jobs 4 --work $(abspath $(REVISION2))/bench $(REVISION2_RUNS)

# The patched bench against the release RTL and against faulty revision 2 RTL,
# where every listed run must fail (outside CI, one bench build for each case)
check-revision2-cases: $(REVISION2_SRC)/applied
	bash tests/cases/revision2/run_cases.sh --copy $(REVISION2_SRC) --work $(REVISION2)/cases --jobs 4
