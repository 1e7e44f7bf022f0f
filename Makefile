# fbc build

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
THREADS ?= 4
SHELL := bash

BUILD := build/fbc
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/fbc/base
STAMPS := $(BUILD)/stamps

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

STAGE = FBC_ROOT=$(CURDIR) BUILD=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	timeout 3600 $(OPENROAD) -no_init -exit

.PHONY: all synth floorplan place ci ci-flow check-floorplan early test-model vectors-check \
	function clean FORCE

all: $(BUILD)/placed.odb

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes only what changed. Each stamp
# is rewritten only when the hash of its inputs differs.
INPUTS_synth := $(or $(VERILOG_FILES),$(wildcard rtl/*.sv)) constraints/fbc_func.sdc flow/config.mk flow/synth.tcl
INPUTS_floorplan := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl constraints/fbc_func.sdc
INPUTS_scan := flow/setup.tcl flow/scan_insert.tcl
INPUTS_global_place := flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/trace.tcl
INPUTS_repair := flow/setup.tcl flow/repair.tcl
INPUTS_detail_place := flow/setup.tcl flow/detail_place.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/fbc/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

# Floorplan through detailed placement
floorplan: $(BUILD)/2_1_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb $(STAMPS)/scan.sha
	$(STAGE) flow/scan_insert.tcl 2>&1 | tee $(BUILD)/2_2_scan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_2_scan.odb $(STAMPS)/global_place.sha
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_2_repair.odb: $(BUILD)/3_1_global_place.odb $(STAMPS)/repair.sha
	$(STAGE) flow/repair.tcl 2>&1 | tee $(BUILD)/3_2_repair.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_repair.odb $(STAMPS)/detail_place.sha
	$(STAGE) flow/detail_place.tcl 2>&1 | tee $(BUILD)/3_3_place.log; test $${PIPESTATUS[0]} -eq 0

place: $(BUILD)/3_3_place.odb

$(BUILD)/placed.odb: $(BUILD)/3_3_place.odb
	cp $< $@

# Flow checks
# OpenSTA only warns about a constraint that matches nothing, so the check's
# log is searched for those warnings.
ci-flow: $(BUILD)/3_1_global_place.odb
	FLOW_ODB=$(BUILD)/3_1_global_place.odb $(STAGE) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@if grep -E "^\[WARNING STA-[0-9]+\] .*'[^']*' not found" $(BUILD)/check_flow.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	FLOORPLAN_ODB=$(BUILD)/3_1_global_place.odb $(STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0
	BUILD=$(BUILD) tests/floorplan_bad_input.sh $(BUILD)/3_1_global_place.odb

check-floorplan: $(BUILD)/3_3_place.odb
	FLOORPLAN_ODB=$(BUILD)/3_3_place.odb $(STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan_placed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Early sign-off: constraints and taps before routing
early: $(BUILD)/placed.odb
	signoff run signoff/fbc.toml --early $(BUILD)/placed.odb

# Model, vectors and function
test-model:
	python3 tests/test_model.py

vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	python3 tests/gen_vectors.py --out build/vectors
	diff -r -q build/vectors tests/cases
	@echo "vectors-check: tests/cases is what the generator writes"

function:
	signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# CI: the README's test command
ci: test-model vectors-check function ci-flow
	signoff run signoff/fbc.toml --early $(BUILD)/3_1_global_place.odb --out build/signoff/early
	@echo "ci: done"

clean:
	rm -rf $(BUILD)
