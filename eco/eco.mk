# Release 1.2 ECO on release 1.1's final database
# Included by the Makefile. The frozen design's sources and stages stay as
# they are; the ECO's RTL and testbench are the frozen ones with the patches
# in eco/ applied, in a copy under build/eco/src.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LANES := 0 1 2
ECO_STAGE = FBC_ROOT=$(CURDIR) BUILD=$(ECO) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) \
	ECO_BUILD=$(ECO) timeout 3600 $(OPENROAD) -no_init -exit
# Each ECO stage appends its name and end time, in seconds, to this file.
ECO_TIMES := $(ECO)/stage_times.txt
ECO_MINUTES ?= 45

.PHONY: eco-src eco-synth eco-final eco-views signoff-eco check-eco-time check-eco-abstract check-eco-bad-input eco-paths eco-bench-release-1-1 eco-picture

INPUTS_eco_src := $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(ECO_SRC)/rtl/fbc_frame_marks.sv
INPUTS_eco_synth := $(ECO_RTL) constraints/fbc_func.sdc flow/config.mk flow/synth.tcl
INPUTS_eco_units := $(ECO_SRC)/rtl/fbc_pkg.sv $(ECO_SRC)/rtl/fbc_frame_marks.sv eco/unit_synth.tcl \
	eco/frame_marks_cells.sv
INPUTS_eco_netlist := flow/setup.tcl flow/scan_common.tcl flow/scan_restitch.tcl flow/trace.tcl eco/netlist.tcl
INPUTS_eco_place := flow/setup.tcl flow/stage_report.tcl eco/place.tcl constraints/fbc_func.sdc
INPUTS_eco_route := flow/setup.tcl flow/stage_report.tcl flow/eco_route.sh flow/eco_route.tcl \
	flow/eco_parasitics.tcl constraints/fbc_func.sdc

# Patched copy of the RTL and the testbench
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# The stamps of the patched files are taken once the copy is made
$(STAMPS)/eco_synth.sha $(STAMPS)/eco_units.sha: $(ECO_SRC)/patched

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco-synth: $(ECO)/1_synth.v

$(ECO)/1_synth.v: $(STAMPS)/eco_synth.sha
	rm -rf $(ECO)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO)/orfs FLOW_HOME=$(FLOW_HOME) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.sv))" synth
	cp $(ECO)/orfs/results/asap7/fbc/base/1_2_yosys.v $@

# Cells of each lane's new unit, synthesized alone
$(ECO)/unit_%.json: $(STAMPS)/eco_units.sha
	ECO_LANE=$* ECO_SOURCE=$(ECO_SRC) ECO_OUT=$(ECO)/unit_$* FBC_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  TMPDIR=/tmp yosys -q -l $(ECO)/unit_$*.log -c eco/unit_synth.tcl

# Netlist change on the final database of release 1.1
$(ECO)/1_netlist.odb: $(BUILD)/final.odb $(foreach lane,$(ECO_LANES),$(ECO)/unit_$(lane).json) \
	  $(STAMPS)/eco_netlist.sha
	echo "start $$(date +%s)" > $(ECO_TIMES)
	ECO_START=$(BUILD)/final.odb $(ECO_STAGE) eco/netlist.tcl 2>&1 | tee $(ECO)/1_netlist.log; \
	  test $${PIPESTATUS[0]} -eq 0
	echo "netlist $$(date +%s)" >> $(ECO_TIMES)

# Placement and repair of the change
$(ECO)/5_3_eco_placed.odb: $(ECO)/1_netlist.odb $(BUILD)/5_3_eco.odb $(STAMPS)/eco_place.sha
	ECO_START_SPEF=$(BUILD)/5_3_eco_after.spef $(ECO_STAGE) eco/place.tcl 2>&1 | tee $(ECO)/5_3_eco_place.log; \
	  test $${PIPESTATUS[0]} -eq 0
	echo "place $$(date +%s)" >> $(ECO_TIMES)

# Route of the touched nets and timing on extracted parasitics
# The release 1.1 ECO stage's route and timing steps, on the ECO's folder.
$(ECO)/5_3_eco.odb: $(ECO)/5_3_eco_placed.odb $(STAMPS)/eco_route.sha
	FBC_ROOT=$(CURDIR) BUILD=$(ECO) THREADS=$(ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
	  flow/eco_route.sh 2>&1 | tee $(ECO)/5_3_eco_route.log; test $${PIPESTATUS[0]} -eq 0
	echo "route $$(date +%s)" >> $(ECO_TIMES)
	ECO_ODB=$(ECO)/5_3_eco.odb ECO_SPEF=$(ECO)/5_3_eco_after.spef ECO_LABEL=after \
	  $(ECO_STAGE) flow/eco_parasitics.tcl 2>&1 | tee $(ECO)/5_3_eco_after.log; test $${PIPESTATUS[0]} -eq 0
	echo "timing $$(date +%s)" >> $(ECO_TIMES)

# Touch-up, fill, GDS and views
# The frozen design's rules run on the ECO's folder. -o keeps make from
# looking behind the ECO's touched-up database for the stages before it, so
# the files after it are removed first whenever it changes.
$(ECO)/5_4_touchup.odb: $(ECO)/5_3_eco.odb $(STAMPS)/touchup.sha
	$(ECO_STAGE) flow/touchup.tcl 2>&1 | tee $(ECO)/5_4_touchup.log; test $${PIPESTATUS[0]} -eq 0
	echo "touchup $$(date +%s)" >> $(ECO_TIMES)

$(ECO)/final.gds: $(ECO)/5_4_touchup.odb
	rm -f $(ECO)/6_final.odb $(ECO)/final.odb $(ECO)/final.v $(ECO)/6_final.def $(ECO)/final.gds
	$(MAKE) --no-print-directory BUILD=$(ECO) VIEWS=$(ECO)/views -o $(ECO)/5_4_touchup.odb $(ECO)/final.gds
	echo "gds $$(date +%s)" >> $(ECO_TIMES)

eco-final: $(ECO)/final.gds

eco-views: $(ECO)/final.gds
	$(MAKE) --no-print-directory BUILD=$(ECO) VIEWS=$(ECO)/views -o $(ECO)/5_4_touchup.odb views
	echo "views $$(date +%s)" >> $(ECO_TIMES)

# ECO stage time, from the start database to the GDS and the views
check-eco-time:
	@awk -v limit=$(ECO_MINUTES) ' \
	  $$1 == "start" { start = $$2 } $$1 == "views" { end = $$2 } \
	  END { if (start == "" || end == "") { print "eco_time: FAIL no start or end in $(ECO_TIMES)"; exit 1 } \
	        minutes = (end - start) / 60; printf "eco_time: %.1f minutes from the start database to the views, limit %d\n", minutes, limit; \
	        if (minutes >= limit) { print "eco_time: FAIL"; exit 1 } print "eco_time: PASS" }' $(ECO_TIMES)

# The ECO's LEF abstract equals release 1.1's
check-eco-abstract:
	@test -s $(VIEWS)/fbc.lef && test -s $(ECO)/views/fbc.lef || { echo "eco_abstract: FAIL a LEF view is missing"; exit 1; }
	@if cmp -s $(VIEWS)/fbc.lef $(ECO)/views/fbc.lef; then \
	  echo "eco_abstract: PASS $(ECO)/views/fbc.lef equals $(VIEWS)/fbc.lef"; \
	else diff $(VIEWS)/fbc.lef $(ECO)/views/fbc.lef | head -20; echo "eco_abstract: FAIL"; exit 1; fi

# Sign-off of the ECO and its own checks
signoff-eco: eco-views $(ECO)/1_synth.v sram-power
	status=0; \
	signoff run signoff/fbc_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-scan check-vt check-layout check-views \
	  BUILD=$(ECO) SCAN_NETLIST=$(ECO)/final.v VT_NETLIST=$(ECO)/final.v LAYOUT_ODB=$(ECO)/final.odb \
	  VIEWS=$(ECO)/views || status=1; \
	BUILD=$(ECO) tests/reset_x/run.sh $(ECO_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory -k check-eco-time check-eco-abstract || status=1; \
	exit $$status

check-eco-bad-input:
	tests/eco_checks_bad_input.sh $(VIEWS) $(ECO)/views

# Worst paths through the ECO's cells, one corner and mode a session
ECO_SIGNOFF ?= build/signoff/fbc_eco
eco-paths:
	for corner in SS FF; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode PATHS_ODB=$(ECO)/final.odb PATHS_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef \
	    PATHS_ADDED=$(ECO)/1_netlist_added.txt $(STAGE) eco/changed_paths.tcl || exit 1; \
	done; done 2>&1 | tee $(ECO)/changed_paths.log | grep "^changed_paths"; test $${PIPESTATUS[0]} -eq 0

# The patched testbench on release 1.1's RTL, where its new checks must fail
eco-bench-release-1-1: $(ECO_SRC)/patched
	tests/eco_bench_on_release_1_1.sh $(ECO)/bench_release_1_1

# Layout picture with the ECO's cells marked
eco-picture: $(ECO)/final.gds
	python3 scripts/layout_picture.py $(ECO)/6_final.def runs/layout_1_2.png $(ECO)/5_3_eco_cells.txt
