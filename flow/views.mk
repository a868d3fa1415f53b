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

.PHONY: views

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

