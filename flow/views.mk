# Views of mce_top for chip integration, from the final layout, in build/views. Included by the top-level
# Makefile after its stages.

VIEWS := build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_THREADS ?= 2
VIEWS_CORNERS := ss ff
VIEWS_TIMER_TCL := tools/views_timer.tcl
VIEWS_INPUTS := flow/views.mk flow/views_layout.tcl flow/views_arrivals.tcl flow/views_timing.tcl flow/views_liberty.txt \
	scripts/views/platform_tcl.py scripts/views/integration_sdc.py constraints/mce_func.sdc constraints/mce_shift.sdc \
	$(VIEWS_TIMER_TCL) tools/tools.mk
VIEWS_HASH := $(shell (echo $(ECO_HASH); cat $(VIEWS_INPUTS)) | sha256sum | cut -c1-16)
VIEWS_STAMP := $(VIEWS)/stamp.$(VIEWS_HASH)
FINAL := $(BUILD)/final

# Runs one session for each corner side by side, and fails if any of them fails: $(call each_corner,COMMAND)
each_corner = pids=""; for corner in $(VIEWS_CORNERS); do ( $(1) ) & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0

.PHONY: views check-views check-pin-order check-pin-order-bad check-views-pins check-views-pins-bad \
	check-views-gds check-views-gds-bad check-views-timing check-views-timing-bad pin-order

views: $(VIEWS_STAMP)

$(VIEWS_STAMP): $(FINAL_STAMP)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_WORK)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
		print-RCX_RULES print-SET_RC_TCL | python3 scripts/views/platform_tcl.py > $(VIEWS_WORK)/platform.tcl
	@# The model is written without the drivers of the block's SDC, since one on the clock port went into
	@# every arc (25 ps); the clock arrivals that the budgets count from are read with them.
	sed '/^set_driving_cell /d' constraints/mce_func.sdc > $(VIEWS_WORK)/mce_func_model.sdc
	! cmp -s constraints/mce_func.sdc $(VIEWS_WORK)/mce_func_model.sdc

	@# Parasitics, abstract and netlist with supplies
	VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_OUT=$(VIEWS) VIEWS_DEF=$(FINAL)/mce_top.def VIEWS_DB=$(VIEWS_WORK)/mce_top.odb \
		$(OPENROAD_VIEWER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_layout.tcl \
		> $(VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

	@# Clock arrivals in sign-off's timer, then the timing models, a session for each corner
	$(call each_corner,VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS) \
		VIEWS_DB=$(VIEWS_WORK)/mce_top.odb VIEWS_BLOCK_SDC=constraints/mce_func.sdc \
		VIEWS_ARRIVALS=$(VIEWS_WORK)/clock_arrivals_$$corner.txt \
		$(OPENROAD_VIEWER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_arrivals.tcl \
		> $(VIEWS_WORK)/arrivals_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/arrivals_$$corner.log; exit 1; })
	$(call each_corner,VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS) \
		VIEWS_ODB=$(FINAL)/mce_top.odb VIEWS_SDC=$(VIEWS_WORK)/mce_func_model.sdc VIEWS_TIMER_TCL=$(VIEWS_TIMER_TCL) \
		VIEWS_LIBERTY=$(VIEWS_WORK)/mce_top_$$corner.lib \
		$(OPENROAD_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_timing.tcl \
		> $(VIEWS_WORK)/timing_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$$corner.log; exit 1; })
	for corner in $(VIEWS_CORNERS); do \
		{ sed "s/@CORNER@/$${corner^^}/" flow/views_liberty.txt; cat $(VIEWS_WORK)/mce_top_$$corner.lib; } > $(VIEWS)/mce_top_$$corner.lib; \
	done

	@# Constraints around the model, for each mode and corner
	for corner in $(VIEWS_CORNERS); do \
		for mode in func shift; do \
			python3 scripts/views/integration_sdc.py constraints/mce_$$mode.sdc $(VIEWS_WORK)/clock_arrivals_$$corner.txt \
				$$mode $${corner^^} $(VIEWS)/mce_top_$${mode}_$$corner.sdc; \
		done; \
	done

	@# ASAP7 has one set of extraction rules, so sign-off's SS, TT and FF parasitics are this one extraction.
	for corner in ss tt ff; do ln -s mce_top.spef $(VIEWS)/mce_top_$$corner.spef; done
	cp $(FINAL)/mce_top.gds $(FINAL)/mce_top.v $(VIEWS)/
	cp $(BUILD)/place/scan_chains.txt $(VIEWS)/mce_top_scan_chains.txt
	ls -l $(VIEWS)
	touch $@

# Checks of the views, each with a bad input of its own that it must reject
VIEWS_CHECK := build/views_check
TIMING_CHECK := $(VIEWS_CHECK)/timing
TIMING_TOLERANCES := scripts/views/timing_tolerances.txt

# Slack through every port in sign-off's timer, of the flat block or, given a model, of the model in a top
# of its own: $(call port_slacks,CORNER,SDC,NETLIST,OUT_TSV[,MODEL])
port_slacks = VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_CORNER=$(1) VIEWS_SDC=$(2) VIEWS_NETLIST=$(3) \
	VIEWS_SLACKS=$(4) VIEWS_DB=$(VIEWS_WORK)/mce_top.odb VIEWS_SPEF=$(VIEWS)/mce_top.spef $(if $(5),VIEWS_MODEL=$(5) VIEWS_ABSTRACT=$(VIEWS)/mce_top.lef) \
	VIEWS_REPORT="core_rst_n recon_in_data[0] recon_out_data[0]" \
	$(OPENROAD_VIEWER) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/timing_ports.tcl \
	> $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }

# The pin order file against the final layout's pins, and its generator
check-pin-order: $(FINAL_STAMP)
	python3 scripts/views/pin_order.py --check $(FINAL)/mce_top.def doc/pin_order.csv

check-pin-order-bad: $(FINAL_STAMP)
	mkdir -p $(VIEWS_CHECK)/bad
	sed -f tests/cases/bad_pin_order.sed doc/pin_order.csv > $(VIEWS_CHECK)/bad/pin_order.csv
	! python3 scripts/views/pin_order.py --check $(FINAL)/mce_top.def $(VIEWS_CHECK)/bad/pin_order.csv > $(VIEWS_CHECK)/bad/pin_order.log
	cat $(VIEWS_CHECK)/bad/pin_order.log
	test "$$(grep -c '^FAIL \(ref0_rsp_data\[0\]\|scan_in\[3\]\|hclk\):' $(VIEWS_CHECK)/bad/pin_order.log)" = 3
	test "$$(grep -c '^FAIL ' $(VIEWS_CHECK)/bad/pin_order.log)" = 3

pin-order: $(FINAL_STAMP)
	python3 scripts/views/pin_order.py $(FINAL)/mce_top.def doc/pin_order.csv

# Pins of the abstract, the netlists, the RTL and the pin order file, and the abstract's size
VIEWS_PINS = python3 scripts/views/check_pins.py --netlist $(VIEWS)/mce_top.v --power-netlist $(VIEWS)/mce_top.pg.v \
	--rtl rtl/mce_top.sv --pin-order doc/pin_order.csv --def $(FINAL)/mce_top.def --config flow/config.mk

check-views-pins: $(VIEWS_STAMP)
	$(VIEWS_PINS) --lef $(VIEWS)/mce_top.lef

check-views-pins-bad: $(VIEWS_STAMP)
	mkdir -p $(VIEWS_CHECK)/bad
	sed -f tests/cases/bad_abstract.sed $(VIEWS)/mce_top.lef > $(VIEWS_CHECK)/bad/mce_top.lef
	test "$$(diff $(VIEWS)/mce_top.lef $(VIEWS_CHECK)/bad/mce_top.lef | grep -c '^>')" = 6
	! $(VIEWS_PINS) --lef $(VIEWS_CHECK)/bad/mce_top.lef > $(VIEWS_CHECK)/bad/pins.log
	grep "^FAIL\|^PASS\|^check_pins" $(VIEWS_CHECK)/bad/pins.log
	test "$$(grep -c '^FAIL \(lef_size\|pins_netlist\|pins_rtl\|pins_power_netlist\|pins_pin_order\|pin_edges\):' $(VIEWS_CHECK)/bad/pins.log)" = 6
	grep -q "^  dec_valid is input in the LEF, output in the RTL" $(VIEWS_CHECK)/bad/pins.log
	grep -q "^  src_ready_n is missing from the RTL" $(VIEWS_CHECK)/bad/pins.log
	grep -q "^  mot_valid belongs on M5 at the south edge" $(VIEWS_CHECK)/bad/pins.log

# The GDS holds the routed top and a layout for every placed cell and macro
check-views-gds: $(VIEWS_STAMP)
	python3 scripts/views/check_gds.py $(VIEWS)/mce_top.gds $(FINAL)/mce_top.def

check-views-gds-bad: $(VIEWS_STAMP)
	mkdir -p $(VIEWS_CHECK)/bad
	python3 tests/cases/bad_gds.py $(VIEWS)/mce_top.gds $(VIEWS_CHECK)/bad/mce_top.gds
	! python3 scripts/views/check_gds.py $(VIEWS_CHECK)/bad/mce_top.gds $(FINAL)/mce_top.def > $(VIEWS_CHECK)/bad/gds.log
	cat $(VIEWS_CHECK)/bad/gds.log
	grep -q "^FAIL top_cell" $(VIEWS_CHECK)/bad/gds.log
	grep -q "^  TAPCELL_ASAP7_75t_R (.*) is an empty cell" $(VIEWS_CHECK)/bad/gds.log
	rm $(VIEWS_CHECK)/bad/mce_top.gds

# Timing models against the flat block: port slack of the block with its own SDC, and of the model in a
# top of its own with the views' SDC, in one timer, a session for each corner
$(TIMING_CHECK)/block.done: $(VIEWS_STAMP) scripts/views/timing_ports.tcl
	rm -rf $(TIMING_CHECK) && mkdir -p $(TIMING_CHECK)
	$(call each_corner,$(call port_slacks,$$corner,constraints/mce_func.sdc,$(VIEWS)/mce_top.v,$(TIMING_CHECK)/block_$$corner.tsv))
	touch $@

check-views-timing: $(TIMING_CHECK)/block.done
	python3 scripts/views/model_shell.py $(VIEWS)/mce_top.v $(TIMING_CHECK)/mce_shell.v
	$(call each_corner,$(call port_slacks,$$corner,$(VIEWS)/mce_top_func_$$corner.sdc,$(TIMING_CHECK)/mce_shell.v,$(TIMING_CHECK)/model_$$corner.tsv,$(VIEWS)/mce_top_$$corner.lib))
	failed=0; for corner in $(VIEWS_CORNERS); do \
		python3 scripts/views/compare_timing.py $(TIMING_CHECK)/block_$$corner.tsv $(TIMING_CHECK)/model_$$corner.tsv \
			$(VIEWS)/mce_top_$$corner.lib $${corner^^} $(TIMING_TOLERANCES) | tee $(TIMING_CHECK)/compare_$$corner.txt || failed=1; \
	done; test $$failed = 0

check-views-timing-bad: $(TIMING_CHECK)/block.done
	mkdir -p $(VIEWS_CHECK)/bad
	python3 tests/cases/bad_timing_model.py $(VIEWS)/mce_top_ff.lib $(VIEWS_CHECK)/bad/mce_top_ff.lib
	python3 scripts/views/model_shell.py $(VIEWS)/mce_top.v $(VIEWS_CHECK)/bad/mce_shell.v
	$(call port_slacks,ff,$(VIEWS)/mce_top_func_ff.sdc,$(VIEWS_CHECK)/bad/mce_shell.v,$(VIEWS_CHECK)/bad/model_ff.tsv,$(VIEWS_CHECK)/bad/mce_top_ff.lib)
	! python3 scripts/views/compare_timing.py $(TIMING_CHECK)/block_ff.tsv $(VIEWS_CHECK)/bad/model_ff.tsv \
		$(VIEWS_CHECK)/bad/mce_top_ff.lib FF $(TIMING_TOLERANCES) > $(VIEWS_CHECK)/bad/timing.log
	cat $(VIEWS_CHECK)/bad/timing.log
	grep -q "^FAIL setup/FF/pass_through .*recon_out_valid" $(VIEWS_CHECK)/bad/timing.log
	grep -q "^FAIL hold/FF/source_luma .*src_valid" $(VIEWS_CHECK)/bad/timing.log

	@# A data port's fault beside a handshake output with a listed item of its own: the interface's item
	@# must fail on the data port alone, and only the handshake output's item may stand in the pending list.
	python3 tests/cases/bad_timing_data_port.py $(VIEWS)/mce_top_ss.lib $(VIEWS_CHECK)/bad/mce_top_ss.lib
	$(call port_slacks,ss,$(VIEWS)/mce_top_func_ss.sdc,$(VIEWS_CHECK)/bad/mce_shell.v,$(VIEWS_CHECK)/bad/model_ss.tsv,$(VIEWS_CHECK)/bad/mce_top_ss.lib)
	! python3 scripts/views/compare_timing.py $(TIMING_CHECK)/block_ss.tsv $(VIEWS_CHECK)/bad/model_ss.tsv \
		$(VIEWS_CHECK)/bad/mce_top_ss.lib SS $(TIMING_TOLERANCES) > $(VIEWS_CHECK)/bad/timing_data_port.log
	cat $(VIEWS_CHECK)/bad/timing_data_port.log
	grep -q "^FAIL setup/SS/dec_valid " $(VIEWS_CHECK)/bad/timing_data_port.log
	grep -A1 "^FAIL setup/SS/decision_records " $(VIEWS_CHECK)/bad/timing_data_port.log | grep -q "ports over: .*dec_data\[40\] [-+]"
	! grep -A1 "^FAIL setup/SS/decision_records " $(VIEWS_CHECK)/bad/timing_data_port.log | grep -q "dec_valid"
	grep -q "^own\.views_timing\.setup/SS/dec_valid[[:space:]]" signoff/pending
	! grep -q "^own\.views_timing\.setup/SS/decision_records[[:space:]]" signoff/pending

check-views: check-pin-order check-pin-order-bad check-views-pins check-views-pins-bad check-views-gds check-views-gds-bad \
	check-views-timing check-views-timing-bad
