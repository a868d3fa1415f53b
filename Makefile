# mce_top: synthesis, floorplan and placement on ASAP7, early sign-off and the floorplan check.
# A stage runs again only when the content of its inputs changes: each one leaves a stamp named by the
# hash of its inputs and of the stage before it.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

NUM_CORES ?= 6
export NUM_CORES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
DESIGN_JSON ?= design.json
BUILD := build/flow
ROOT := $(CURDIR)

hash = $(shell cat $(1) | sha256sum | cut -c1-16)

# Synthesis
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*)) constraints/mce_func.sdc tools/synth.tcl tools/tools.mk
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS))
SYNTH_DIR := $(BUILD)/synth
SYNTH_STAMP := $(SYNTH_DIR)/stamp.$(SYNTH_HASH)
NETLIST := $(ROOT)/$(SYNTH_DIR)/mce_top.v

# Layout
ORFS_DIR := $(ROOT)/$(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/mce/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_DIR) MCE_ROOT=$(ROOT) MCE_NETLIST=$(NETLIST) \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

FLOORPLAN_INPUTS := flow/config.mk flow/die.tcl flow/pins.tcl flow/macros.tcl flow/macro_columns.tcl flow/regions.tcl flow/pdn.tcl flow/fastroute.tcl \
	flow/scan_common.tcl flow/scan_swap.tcl tools/port_buffers.tcl tools/parasitics.tcl constraints/mce_func.sdc
FLOORPLAN_HASH := $(shell (echo $(SYNTH_HASH); cat $(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
FLOORPLAN_STAMP := $(BUILD)/floorplan/stamp.$(FLOORPLAN_HASH)

PLACE_INPUTS := flow/scan_stitch.tcl flow/place_post.tcl flow/report_stage.tcl
PLACE_HASH := $(shell (echo $(FLOORPLAN_HASH); cat $(PLACE_INPUTS)) | sha256sum | cut -c1-16)
PLACE_STAMP := $(BUILD)/place/stamp.$(PLACE_HASH)
PLACED_DEF := $(BUILD)/place/mce_top.def

CTS_INPUTS := flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clocks.tcl flow/clock_split.tcl
CTS_HASH := $(shell (echo $(PLACE_HASH); cat $(CTS_INPUTS)) | sha256sum | cut -c1-16)
CTS_STAMP := $(BUILD)/cts/stamp.$(CTS_HASH)

GRT_INPUTS := flow/congestion.tcl tools/overflow.py flow/grt_layers.tcl tools/passthru_layers.tcl flow/passthru_nets.tcl
GRT_HASH := $(shell (echo $(CTS_HASH); cat $(GRT_INPUTS)) | sha256sum | cut -c1-16)
GRT_STAMP := $(BUILD)/grt/stamp.$(GRT_HASH)

ROUTE_INPUTS := tools/route_post.tcl
ROUTE_HASH := $(shell (echo $(GRT_HASH); cat $(ROUTE_INPUTS)) | sha256sum | cut -c1-16)
ROUTE_STAMP := $(BUILD)/route/stamp.$(ROUTE_HASH)

ECO_INPUTS := flow/eco.tcl flow/extract.tcl constraints/mce_func.sdc
ECO_HASH := $(shell (echo $(ROUTE_HASH); cat $(ECO_INPUTS)) | sha256sum | cut -c1-16)
ECO_STAMP := $(BUILD)/eco/stamp.$(ECO_HASH)
FINAL_STAMP := $(BUILD)/final/stamp.$(ECO_HASH)

# Figures, DEF and netlist of a stage: $(call report_stage,DATABASE,PARASITICS,FOLDER)
report_stage = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report_stage.tcl MCE_STAGE=$(1) MCE_PARASITICS=$(2) \
	MCE_OUT=$(ROOT)/$(3) > $(3)/report.log 2>&1 || { tail -20 $(3)/report.log; exit 1; }

.PHONY: signoff check-signoff-bad synth floorplan place cts grt route eco final early picture picture-route picture-units check-floorplan check-floorplan-bad check-route-gate-bad equivalence equivalence-final lock ci clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

$(SYNTH_STAMP):
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@# Synthesis and the equivalence check read one copy of the sources, so that edits landing during a run
	@# can't part them.
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(["+incdir+$(SYNTH_DIR)/"+i for i in d.get("inc") or []] + ["$(SYNTH_DIR)/"+f for f in d["files"]]))' $(DESIGN_JSON) > $(SYNTH_DIR)/files.f
	cp -r --parents $(RTL_FILES) $(RTL_INCLUDES) $(SYNTH_DIR)/
	$(SYNTHESIZE) $(SYNTH_DIR)/files.f $(SYNTH_DIR) constraints/mce_func.sdc > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units.txt
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -rf $(BUILD)/floorplan $(ORFS_DIR) && mkdir -p $(BUILD)/floorplan
	@# The outline is fixed in flow/config.mk; die.tcl reports what this netlist's area would give.
	MCE_NETLIST=$(NETLIST) MCE_DIE=$(BUILD)/floorplan/die.txt $(OPENROAD_EXE) -exit flow/die.tcl > $(BUILD)/floorplan/die.log 2>&1
	tail -3 $(BUILD)/floorplan/die.log
	$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan/flow.log 2>&1 || { tail -30 $(BUILD)/floorplan/flow.log; exit 1; }
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/mce_top.odb
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -rf $(BUILD)/place && mkdir -p $(BUILD)/place
	$(ORFS) do-place > $(BUILD)/place/flow.log 2>&1 || { tail -30 $(BUILD)/place/flow.log; exit 1; }
	cp $(RESULTS)/scan_chains.txt $(RESULTS)/3_place.odb $(BUILD)/place/
	$(call report_stage,3_place,placement,$(BUILD)/place)
	cat $(BUILD)/place/figures.txt
	touch $@

# Clock tree and timing repair
$(CTS_STAMP): $(PLACE_STAMP)
	rm -rf $(BUILD)/cts $(BUILD)/grt $(BUILD)/route && mkdir -p $(BUILD)/cts
	$(ORFS) do-cts > $(BUILD)/cts/flow.log 2>&1 || { tail -30 $(BUILD)/cts/flow.log; exit 1; }
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts/
	$(call report_stage,4_cts,placement,$(BUILD)/cts)
	grep "$(CTS_SUMMARY)" $(BUILD)/cts/flow.log | grep -v "^cts_post.tcl: u_" || true
	cat $(BUILD)/cts/figures.txt
	touch $@

# Global route with its congestion figures. Overflow is reported here and stops the detailed route.
$(GRT_STAMP): $(CTS_STAMP)
	rm -rf $(BUILD)/grt $(BUILD)/route && mkdir -p $(BUILD)/grt
	$(ORFS) do-grt > $(BUILD)/grt/flow.log 2>&1 || { tail -30 $(BUILD)/grt/flow.log; exit 1; }
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/congestion.txt $(BUILD)/grt/
	cp $(ORFS_DIR)/reports/asap7/mce/base/congestion.rpt $(BUILD)/grt/ 2>/dev/null || true
	python3 tools/overflow.py $(BUILD)/grt/flow.log >> $(BUILD)/grt/congestion.txt
	$(call report_stage,5_1_grt,global_routing,$(BUILD)/grt)
	cat $(BUILD)/grt/congestion.txt $(BUILD)/grt/figures.txt
	touch $@

# Detailed route, only after a global route in which every gcell edge fits its tracks. An edge over the
# adjusted capacity, the 5% of tracks kept back, passes where it still has free tracks: in run p19 such a
# route ended with 0 router violations, while the same design with no tracks kept back on M6 left 4,278
# violations over the SRAMs (CI run of 6dc69d7).
$(ROUTE_STAMP): $(GRT_STAMP)
	grep -q "^edges_without_free_tracks 0$$" $(BUILD)/grt/congestion.txt || { echo "route: global routing overflows ($(BUILD)/grt/congestion.txt)"; exit 1; }
	rm -rf $(BUILD)/route && mkdir -p $(BUILD)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route/flow.log 2>&1 || { tail -30 $(BUILD)/route/flow.log; exit 1; }
	cp $(RESULTS)/5_route.odb $(BUILD)/route/
	cp $(ORFS_DIR)/reports/asap7/mce/base/5_route_drc.rpt $(BUILD)/route/drc.rpt
	echo "drc_markers $$(grep -c '^violation type' $(BUILD)/route/drc.rpt || true)" > $(BUILD)/route/drc.txt
	$(call report_stage,5_route,extraction,$(BUILD)/route)
	cat $(BUILD)/route/drc.txt $(BUILD)/route/figures.txt
	touch $@

# ECO on the routed database, always from the routed stage's own copy
$(ECO_STAMP): $(ROUTE_STAMP)
	rm -rf $(BUILD)/eco $(BUILD)/final && mkdir -p $(BUILD)/eco
	cp $(BUILD)/route/5_route.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl MCE_OUT=$(ROOT)/$(BUILD)/eco MCE_EXTRACTOR=$(OPENROAD_VIEWER) > $(BUILD)/eco/flow.log 2>&1 || { tail -30 $(BUILD)/eco/flow.log; exit 1; }
	cp $(RESULTS)/5_route.odb $(BUILD)/eco/
	cp $(ORFS_DIR)/reports/asap7/mce/base/5_route_drc.rpt $(BUILD)/eco/drc.rpt
	echo "drc_markers $$(grep -c '^violation type' $(BUILD)/eco/drc.rpt || true)" > $(BUILD)/eco/drc.txt
	$(call report_stage,5_route,extraction,$(BUILD)/eco)
	cat $(BUILD)/eco/eco.txt $(BUILD)/eco/drc.txt $(BUILD)/eco/figures.txt
	touch $@

# Final database, DEF and netlist, and the GDS streamed from the DEF with the cells' layouts. The flow's
# drop analysis is left out: it stops on M8 and M9, which the platform gives no resistance, and the grid
# is judged by sign-off.
$(FINAL_STAMP): $(ECO_STAMP)
	rm -rf $(BUILD)/final && mkdir -p $(BUILD)/final
	$(ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
		> $(BUILD)/final/flow.log 2>&1 || { tail -30 $(BUILD)/final/flow.log; exit 1; }
	cp $(RESULTS)/6_final.odb $(BUILD)/final/mce_top.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final/mce_top.def
	cp $(RESULTS)/6_final.v $(BUILD)/final/mce_top.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final/mce_top.gds
	ls -l $(BUILD)/final/mce_top.gds
	touch $@

# Early sign-off on the placed layout
early: $(PLACE_STAMP)
	signoff run signoff/mce.toml --early $(PLACED_DEF) --out build/signoff/early -j $(NUM_CORES)

# Layout pictures for the documents. OpenROAD leaves out cells smaller than a pixel, so the layout is
# drawn 1600 pixels wide and then halved.
picture: $(PLACE_STAMP)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PNG=$(BUILD)/place/picture.png $(OPENROAD_VIEWER) -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	python3 flow/picture_scale.py $(BUILD)/place/picture.png doc/images/mce_place.png

# Picture of the routed layout: cells and macros
picture-route: $(FINAL_STAMP)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/mce_top.def PNG=$(BUILD)/final/picture.png \
		$(OPENROAD_VIEWER) -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	python3 flow/picture_scale.py $(BUILD)/final/picture.png doc/images/mce_route.png

# Placed cells coloured by unit
picture-units: $(PLACE_STAMP)
	mkdir -p doc/images
	python3 flow/picture_units.py $(PLACED_DEF) doc/images/mce_units.png > $(BUILD)/place/picture_units.log 2>&1 \
		|| { tail -3 $(BUILD)/place/picture_units.log; exit 1; }

# Floorplan and scan targets on the placed layout
check-floorplan: $(PLACE_STAMP)
	DEF=$(PLACED_DEF) CHAINS=1 $(OPENROAD_VIEWER) -exit scripts/check_floorplan.tcl

# The same check on a layout with a turned SRAM and a pin on the wrong edge, under settings that allow
# M9 for signals and one corner. It must fail on exactly those four.
check-floorplan-bad: $(PLACE_STAMP)
	mkdir -p $(BUILD)/bad
	tclsh tests/cases/bad_floorplan.tcl $(PLACED_DEF) $(BUILD)/bad/mce_top.def
	DEF=$(BUILD)/bad/mce_top.def CONFIG=tests/cases/bad_config.mk $(OPENROAD_VIEWER) -exit scripts/check_floorplan.tcl \
		> $(BUILD)/bad/check.log 2>&1 && { echo "check-floorplan-bad: the check passed a bad layout"; exit 1; } || true
	grep "^FAIL" $(BUILD)/bad/check.log
	test "$$(grep -c '^FAIL *\(routing_layers\|corners\|macro_orientation\|pin_edges\) ' $(BUILD)/bad/check.log)" = 4

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACE_STAMP)
	$(EQUIVALENCE) $(BUILD)/place/mce_top.v $(SYNTH_DIR) $(BUILD)/equivalence

# The route gate on a global-route log with edges that have no free track: it must refuse
check-route-gate-bad:
	python3 tools/overflow.py tests/cases/bad_grt_overflow.log > $(BUILD)/bad_grt_overflow.txt
	! grep -q "^edges_without_free_tracks 0$$" $(BUILD)/bad_grt_overflow.txt
	grep "^edges_without_free_tracks" $(BUILD)/bad_grt_overflow.txt

# Equivalence of the final netlist with the RTL
equivalence-final: $(FINAL_STAMP)
	$(EQUIVALENCE) $(BUILD)/final/mce_top.v $(SYNTH_DIR) $(BUILD)/equivalence_final

# Sign-off from a clean checkout: every stage to the final layout, the sign-off command's whole run with
# its record, and the own checks on the RTL and the final layout (build/signoff/summary.txt)
signoff: $(FINAL_STAMP)
	scripts/signoff/run.sh

# The layout figures' judge and the summary of make signoff on bad inputs: each must fail
check-signoff-bad:
	! python3 scripts/layout/judge_figures.py tests/cases/bad_figures.txt tests/cases/bad_die.txt
	! scripts/signoff/run.sh --logs tests/cases/bad_signoff > $(BUILD)/bad_signoff.txt
	grep -q "^make signoff: FAIL$$" $(BUILD)/bad_signoff.txt
	grep -q "views_timing.hold/FF/pass_through: an unexpected failure" $(BUILD)/bad_signoff.txt
	grep -q "^OPEN  views_timing.setup/SS/core_reset" $(BUILD)/bad_signoff.txt
	grep -c "^FAIL" $(BUILD)/bad_signoff.txt

lock:
	signoff lock

ci: lock place early check-floorplan check-floorplan-bad equivalence

clean:
	rm -rf $(BUILD)
# Views for chip integration and their checks
include flow/views.mk
