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

.PHONY: all synth floorplan place spares-repeat cts grt route eco touchup final gds views picture clocks clock-analysis \
	clock-analysis-bad-input sram-power \
	power-sources signoff \
	ci ci-flow check-floorplan early test-model vectors-check function clean FORCE

all: $(BUILD)/placed.odb

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes only what changed. Each stamp
# is rewritten only when the hash of its inputs differs.
INPUTS_synth := $(or $(VERILOG_FILES),$(wildcard rtl/*.sv)) constraints/fbc_func.sdc flow/config.mk flow/synth.tcl
INPUTS_floorplan := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl constraints/fbc_func.sdc
INPUTS_scan := flow/setup.tcl flow/scan_insert.tcl
INPUTS_spares := flow/setup.tcl flow/spare_common.tcl flow/spares.tcl
INPUTS_global_place := flow/setup.tcl flow/spare_common.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/trace.tcl
INPUTS_repair := flow/setup.tcl flow/repair.tcl
INPUTS_detail_place := flow/setup.tcl flow/detail_place.tcl
INPUTS_cts := flow/setup.tcl flow/stage_report.tcl flow/ports.tcl flow/clock_balance.tcl flow/clock_tree.tcl \
	flow/clock_tree_build.tcl flow/scan_restitch.tcl flow/scan_common.tcl flow/spare_common.tcl flow/trace.tcl constraints/fbc_func.sdc
INPUTS_global_route := flow/setup.tcl flow/stage_report.tcl flow/global_route.tcl constraints/fbc_func.sdc
INPUTS_detail_route := flow/setup.tcl flow/detail_route.tcl
INPUTS_eco := flow/setup.tcl flow/stage_report.tcl flow/eco_parasitics.tcl flow/eco.tcl flow/eco_slew.tcl \
	flow/ports.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_route.sh constraints/fbc_func.sdc
INPUTS_touchup := flow/setup.tcl flow/stage_report.tcl flow/touchup.tcl constraints/fbc_func.sdc
INPUTS_finish := flow/setup.tcl flow/finish.tcl
INPUTS_views := flow/setup.tcl flow/views.tcl constraints/fbc_func.sdc constraints/fbc_shift.sdc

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

$(BUILD)/2_3_spares.odb: $(BUILD)/2_2_scan.odb $(STAMPS)/spares.sha
	$(STAGE) flow/spares.tcl 2>&1 | tee $(BUILD)/2_3_spares.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_spares.odb $(STAMPS)/global_place.sha
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_2_repair.odb: $(BUILD)/3_1_global_place.odb $(STAMPS)/repair.sha
	$(STAGE) flow/repair.tcl 2>&1 | tee $(BUILD)/3_2_repair.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_repair.odb $(STAMPS)/detail_place.sha
	$(STAGE) flow/detail_place.tcl 2>&1 | tee $(BUILD)/3_3_place.log; test $${PIPESTATUS[0]} -eq 0

place: $(BUILD)/3_3_place.odb

# Spare placement repeats: two runs of the stage on one input write the same DEF
SPARES_REPEAT := $(BUILD)/spares_repeat
spares-repeat: $(BUILD)/2_2_scan.odb
	for run in 1 2; do \
	  mkdir -p $(SPARES_REPEAT)/$$run && ln -sfn $(CURDIR)/$(BUILD)/2_2_scan.odb $(SPARES_REPEAT)/$$run/2_2_scan.odb && \
	  FBC_ROOT=$(CURDIR) BUILD=$(SPARES_REPEAT)/$$run THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    timeout 600 $(OPENROAD) -no_init -exit flow/spares.tcl > $(SPARES_REPEAT)/$$run/spares.log 2>&1 && \
	  echo "read_db $(SPARES_REPEAT)/$$run/2_3_spares.odb; write_def $(SPARES_REPEAT)/$$run/2_3_spares.def" \
	    > $(SPARES_REPEAT)/$$run/def.tcl && \
	  timeout 600 $(OPENROAD) -no_init -exit $(SPARES_REPEAT)/$$run/def.tcl > $(SPARES_REPEAT)/$$run/def.log 2>&1 || exit 1; \
	done
	cmp $(SPARES_REPEAT)/1/2_3_spares.def $(SPARES_REPEAT)/2/2_3_spares.def
	@echo "spares-repeat: two runs of the spare stage wrote the same DEF"

$(BUILD)/placed.odb: $(BUILD)/3_3_place.odb
	cp $< $@

# Clock tree through the final database
# The clock tree, global and detailed routing and the ECO run on 8 threads,
# with a longer time limit for routing. The thread count stays pinned, so that
# every run uses the same settings. Note that the clock tree stage does not repeat
# exactly even so: its optimize_mirroring, run in the session that inserted the
# hold buffers, mirrored 30,690, 30,700 and 30,705 cells in three runs with
# the same inputs.
ROUTE_THREADS ?= 8
ROUTE_STAGE = FBC_ROOT=$(CURDIR) BUILD=$(BUILD) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) \
	timeout 14400 $(OPENROAD) -no_init -exit

cts: $(BUILD)/4_1_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
touchup: $(BUILD)/5_4_touchup.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_place.odb $(STAMPS)/cts.sha
	$(ROUTE_STAGE) flow/clock_tree.tcl 2>&1 | tee $(BUILD)/4_1_cts.log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory clocks CLOCKS_ODB=$@ CLOCKS_PARASITICS=placement

$(BUILD)/5_1_grt.odb: $(BUILD)/4_1_cts.odb $(STAMPS)/global_route.sha
	$(ROUTE_STAGE) flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/detail_route.sha
	$(ROUTE_STAGE) flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_route.log; test $${PIPESTATUS[0]} -eq 0

# The ECO stage: extraction and timing, repairs, the route of the touched nets
# and the timing of the result, each in a session of its own (flow/eco.tcl).
ECO_TIMING = FBC_ROOT=$(CURDIR) BUILD=$(BUILD) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) \
	timeout 3600 $(OPENROAD) -no_init -exit flow/eco_parasitics.tcl

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(STAMPS)/eco.sha
	ECO_ODB=$(BUILD)/5_2_route.odb ECO_SPEF=$(BUILD)/5_3_eco_before.spef ECO_LABEL=before \
	  $(ECO_TIMING) 2>&1 | tee $(BUILD)/5_3_eco_before.log; test $${PIPESTATUS[0]} -eq 0
	$(ROUTE_STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log; test $${PIPESTATUS[0]} -eq 0
	FBC_ROOT=$(CURDIR) BUILD=$(BUILD) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
	  flow/eco_route.sh 2>&1 | tee $(BUILD)/5_3_eco_route.log; test $${PIPESTATUS[0]} -eq 0
	ECO_ODB=$(BUILD)/5_3_eco.odb ECO_SPEF=$(BUILD)/5_3_eco_after.spef ECO_LABEL=after \
	  $(ECO_TIMING) 2>&1 | tee $(BUILD)/5_3_eco_after.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_4_touchup.odb: $(BUILD)/5_3_eco.odb $(STAMPS)/touchup.sha
	$(STAGE) flow/touchup.tcl 2>&1 | tee $(BUILD)/5_4_touchup.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_final.odb: $(BUILD)/5_4_touchup.odb $(STAMPS)/finish.sha
	$(STAGE) flow/finish.tcl 2>&1 | tee $(BUILD)/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/6_final.def: $(BUILD)/6_final.odb

# Clock arrivals and slews, one corner a session
# Port registers must lie within 30 ps of the mean arrival at every corner,
# and clock pins within 60 ps of slew at TT.
CLOCKS_ODB ?= $(BUILD)/final.odb
CLOCKS_PARASITICS ?= extract
clocks:
	for corner in SS TT FF; do \
	  CORNER=$$corner STAGE_ODB=$(CLOCKS_ODB) PARASITICS=$(CLOCKS_PARASITICS) \
	    $(STAGE) flow/report_clocks.tcl || exit 1; \
	done 2>&1 | tee $(basename $(CLOCKS_ODB))_clocks.log | grep "^clocks"; test $${PIPESTATUS[0]} -eq 0

# Clock tree analysis of a final database, one corner a session
# ANALYSIS_SIGNOFF is the sign-off run whose parasitics and power table are read.
ANALYSIS_ODB ?= $(BUILD)/final.odb
ANALYSIS_SIGNOFF ?= build/signoff/final
clock-analysis:
	for corner in SS FF; do \
	  CORNER=$$corner ANALYSIS_ODB=$(ANALYSIS_ODB) ANALYSIS_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$$corner.spef \
	    $(STAGE) scripts/clock_tree_analysis.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/clock_analysis.log | grep -E "^(analysis|Error)"; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/clock_power.py $(ANALYSIS_SIGNOFF)/power/instances.tsv $(ANALYSIS_SIGNOFF)/report.json

clock-analysis-bad-input:
	BUILD=$(BUILD) THREADS=$(THREADS) tests/clock_analysis_bad_input.sh $(ANALYSIS_ODB) $(ANALYSIS_SIGNOFF)

# GDS
# The technology file names its LEF files relative to the DEF's folder, so it
# is written next to the DEF. The SRAMs have no layout in the kit.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' timeout 1800 klayout -zz -rd design_name=fbc \
	  -rd in_def=$$(realpath $(BUILD)/6_final.def) -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(BUILD)/final_new.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/final_gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $(BUILD)/final_new.gds $@

# Hand-off views
VIEWS := build/views

views: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v $(STAMPS)/views.sha
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(BUILD)/final.gds $(VIEWS)/fbc.gds
	cp $(BUILD)/final.v $(VIEWS)/fbc.v
	VIEW=abstract VIEWS=$(VIEWS) $(STAGE) flow/views.tcl > $(VIEWS)/work/abstract.log 2>&1; \
	  status=$$?; cat $(VIEWS)/work/abstract.log; test $$status -eq 0
	@# Per corner: the timing model and both modes' standalone SDC side by
	@# side, each in a session of its own, then each SDC read alone.
	status=0; \
	for corner in SS FF; do \
	  VIEW=$$corner VIEWS=$(VIEWS) $(STAGE) flow/views.tcl > $(VIEWS)/work/$$corner.log 2>&1 & \
	  for mode in func shift; do \
	    VIEW=sdc MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) $(STAGE) flow/views.tcl \
	      > $(VIEWS)/work/sdc_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait -n && wait -n && wait -n || { status=1; wait; break; }; \
	  for mode in func shift; do \
	    VIEW=sdc_check MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) $(STAGE) flow/views.tcl \
	      > $(VIEWS)/work/sdc_check_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait -n && wait -n || { status=1; wait; break; }; \
	done; \
	grep -h "^views\|Error\|ERROR" $(VIEWS)/work/*.log | tee $(VIEWS)/views.log; test $$status -eq 0

# README picture of the final layout
picture: $(BUILD)/6_final.def
	python3 scripts/layout_picture.py $< runs/layout_1_4.png

# Drop analysis inputs
# Sign-off reads SRAM views without their power, so that each SRAM counts at
# the specification's figure alone. The bump feed points are committed, and
# regenerated from the floorplan when the grid changes.
SRAM_POWER := build/fbc/sram_power

sram-power: $(SRAM_POWER)/fakeram_256x128.lib $(SRAM_POWER)/fakeram_256x64.lib

$(SRAM_POWER)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/sram_power_views.tcl
	mkdir -p $(@D)
	tclsh scripts/sram_power_views.tcl $< $@

power-sources: $(BUILD)/2_1_floorplan.odb
	POWER_ODB=$< POWER_TOML=signoff/fbc_power.toml $(STAGE) scripts/power_sources.tcl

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
	BUILD=$(BUILD) tests/flow_check_bad_input.sh $(BUILD)/3_1_global_place.odb
	$(MAKE) --no-print-directory check-spares SPARES_ODB=$(BUILD)/3_1_global_place.odb
	$(MAKE) --no-print-directory check-spares-bad-input SPARES_ODB=$(BUILD)/3_1_global_place.odb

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
	diff -r -q -x pins_release_1_2.tsv build/vectors tests/cases
	@echo "vectors-check: tests/cases, apart from the pin table, is what the generator writes"

function:
	signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# CI: the README's test command
ci:
	tests/ci.sh

clean:
	rm -rf $(BUILD)

# Whole sign-off
# Builds what is missing or stale from synthesis to the GDS and the views, runs
# the sign-off command on the final database in both modes at every corner, and
# then the project's own checks on the final netlist and database. From a clean
# checkout it takes about three hours, so it runs outside CI. SIGNOFF_ARGS can
# add --record. Every part runs even when an earlier one fails.
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v views sram-power
	status=0; \
	signoff run signoff/fbc.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-scan check-reset-x check-vt check-layout check-views check-spares check-pins || status=1; \
	exit $$status

# Scan, reset, Vt, layout, spare and pin checks
# Each takes its input from a variable, so that it can be run on an earlier
# stage, for example SCAN_NETLIST=build/fbc/placed.v or
# LAYOUT_ODB=build/fbc/placed.odb LAYOUT_OPTIONS=--placed. Before placement
# the spare check takes SPARES_STAGE=spares, which leaves out reach and depth.
SCAN_NETLIST ?= $(BUILD)/final.v
VT_NETLIST ?= $(BUILD)/final.v
LAYOUT_ODB ?= $(BUILD)/final.odb
LAYOUT_OPTIONS ?=
SPARES_ODB ?= $(BUILD)/final.odb
SPARES_STAGE ?=

.PHONY: check-scan check-scan-bad-input check-reset-x check-reset-x-bad-input \
	check-vt check-vt-bad-input check-layout check-layout-bad-input check-views check-views-bad-input \
	check-scan-restitch-bad-input check-spares check-spares-bad-input check-pins

check-scan:
	BUILD=$(BUILD) tests/scan_shift/run.sh $(SCAN_NETLIST)

check-scan-bad-input:
	BUILD=$(BUILD) tests/scan_shift_bad_input.sh $(SCAN_NETLIST)

check-reset-x:
	BUILD=$(BUILD) tests/reset_x/run.sh rtl

check-reset-x-bad-input:
	BUILD=$(BUILD) tests/reset_x_bad_input.sh rtl

check-vt:
	python3 scripts/check_vt.py $(VT_NETLIST)

check-vt-bad-input:
	BUILD=$(BUILD) tests/vt_bad_input.sh $(VT_NETLIST)

check-layout:
	CHECK_LAYOUT_ARGS="$(LAYOUT_ODB) $(LAYOUT_OPTIONS)" $(OPENROAD) -no_init -exit scripts/check_layout.tcl

check-layout-bad-input:
	BUILD=$(BUILD) tests/layout_bad_input.sh $(LAYOUT_ODB)

check-spares:
	SPARES_ODB=$(SPARES_ODB) SPARES_LIST=$(BUILD)/2_3_spares.tsv SPARES_STAGE=$(SPARES_STAGE) \
	  $(OPENROAD) -no_init -exit scripts/check_spares.tcl

check-spares-bad-input:
	BUILD=$(BUILD) SPARES_STAGE=$(SPARES_STAGE) tests/spares_bad_input.sh $(SPARES_ODB) $(BUILD)/2_3_spares.tsv

check-views:
	python3 scripts/check_views.py $(VIEWS)

check-views-bad-input:
	BUILD=$(BUILD) tests/views_bad_input.sh $(VIEWS)

# The abstract keeps release 1.2's pins
check-pins:
	python3 scripts/pin_table.py $(VIEWS)/fbc.lef $(BUILD)/pins.tsv
	diff <(grep -v '^#' tests/cases/pins_release_1_2.tsv) <(grep -v '^#' $(BUILD)/pins.tsv)
	@echo "check-pins: the abstract's pins equal release 1.2's"

check-scan-restitch-bad-input: $(BUILD)/4_1_cts.odb
	BUILD=$(BUILD) tests/scan_restitch_bad_input.sh $(BUILD)/4_0_tree.odb
