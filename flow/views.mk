# ============================================================================
# views.mk : hand-off views of the final database and their checks
# ============================================================================
# Included by the Makefile, whose flow variables (FINAL_RESULTS, flow_setting)
# it uses.

VIEWS_DIR      ?= build/views
VIEWS_WORK     ?= $(VIEWS_DIR)_work
VIEWS_ODB      ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS      ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_SPEF_DIR ?= build/signoff/full/parasitics
VIEWS_CORES    ?= 4

VIEWS_OPENROAD = openroad -no_splash -no_init -exit -threads $(VIEWS_CORES)
VIEWS_STA      = sta -no_splash -exit -threads $(VIEWS_CORES)
VIEWS_TOP      = hinge_slice

# Parasitics and constraints at every corner that sign-off extracts, Liberty
# at the slow and the fast one
VIEWS_MODES           = func shift
VIEWS_CORNERS         = SS FF TT
VIEWS_LIBERTY_CORNERS = SS FF

# Layers that the abstract obstructs: M1 to M7 for signals, and M8, whose
# straps are not pins. The M9 straps are the supply pins.
VIEWS_OBS_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8

# Libraries of each corner, as the flow resolves them
views_libs_SS = $(call flow_setting,WC_LIB_FILES)
views_libs_FF = $(call flow_setting,BC_LIB_FILES)
views_libs_TT = $(call flow_setting,TC_NLDM_LIB_FILES) $(call flow_setting,ADDITIONAL_LIBS)
views_macro_libs = $(call flow_setting,ADDITIONAL_LIBS)

# Mode and corner of a pattern target such as views-sdc-func-SS
views_mode   = $(word 1,$(subst -, ,$*))
views_corner = $(lastword $(subst -, ,$*))

VIEWS_SDC_STEPS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-sdc-$(mode)-$(corner)))
VIEWS_LIBERTY_STEPS = $(addprefix views-liberty-,$(VIEWS_LIBERTY_CORNERS))
VIEWS_MIN_STEPS     = $(addprefix views-liberty-min-,$(VIEWS_LIBERTY_CORNERS))

.PHONY: views views-inputs views-copy views-physical $(VIEWS_SDC_STEPS) $(VIEWS_LIBERTY_STEPS) $(VIEWS_MIN_STEPS)

views: views-inputs views-copy views-physical $(VIEWS_SDC_STEPS) $(VIEWS_LIBERTY_STEPS) $(VIEWS_MIN_STEPS)
	@echo "views: every view written to $(VIEWS_DIR)"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The parasitics are the ones that sign-off extracted and judged, so a
# missing corner stops the build.
views-inputs:
	@missing=0; \
	for file in $(VIEWS_ODB) $(VIEWS_GDS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef); do \
	  test -f $$file || { echo "views: missing $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "views: run sign-off first, or point VIEWS_ODB, VIEWS_GDS and VIEWS_SPEF_DIR at its inputs"; exit 1; }
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

# ----------------------------------------------------------------------------
# GDS and parasitics
# ----------------------------------------------------------------------------
views-copy: views-inputs
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_TOP).gds
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/$(VIEWS_TOP)_$$corner.spef; \
	done

# ----------------------------------------------------------------------------
# Abstract LEF and netlists
# ----------------------------------------------------------------------------
views-physical: views-inputs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_TOP).lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v VIEWS_PG_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).pg.v \
	  VIEWS_OBS_LAYERS='$(VIEWS_OBS_LAYERS)' \
	  $(VIEWS_OPENROAD) scripts/views/write_views.tcl 2>&1 | tee $(VIEWS_WORK)/physical.log
	test -s $(VIEWS_DIR)/$(VIEWS_TOP).lef

# ----------------------------------------------------------------------------
# Hand-off constraints, each mode at each corner
# ----------------------------------------------------------------------------
# The project's constraints are read on the final database, and every port
# budget that counts from the mean clock arrival is written as a number.
# Beside the functional ones goes the copy that the Liberty views are
# written from and timed against.
$(VIEWS_SDC_STEPS): views-sdc-%: views-inputs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS='$(views_libs_$(views_corner))' \
	  VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(views_corner).spef VIEWS_SDC=constraints/$(VIEWS_TOP)_$(views_mode).sdc \
	  VIEWS_EVALUATED=$(VIEWS_WORK)/$*.evaluated.sdc VIEWS_ARRIVALS=$(VIEWS_WORK)/$*.arrivals \
	  $(VIEWS_OPENROAD) scripts/views/port_budgets.tcl > $(VIEWS_WORK)/$*.budgets.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/$*.budgets.log; exit 1; }
	grep '^views:' $(VIEWS_WORK)/$*.budgets.log
	python3 scripts/views/handoff_sdc.py --sdc constraints/$(VIEWS_TOP)_$(views_mode).sdc \
	  --arrivals $(VIEWS_WORK)/$*.arrivals --corner $(views_corner) \
	  --title "hand-off constraints, $(views_mode) mode at $(views_corner)" \
	  --out $(VIEWS_DIR)/$(VIEWS_TOP)_$(views_mode)_$(views_corner).sdc \
	  $(if $(filter func,$(views_mode)),--model $(VIEWS_WORK)/model_$(views_corner).sdc)

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
# One session a corner with that corner's libraries alone, from the
# functional constraints
$(VIEWS_LIBERTY_STEPS): views-liberty-%: views-sdc-func-%
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS='$(views_libs_$*)' VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$*.spef \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc VIEWS_EVALUATED=$(VIEWS_WORK)/func-$*.evaluated.sdc \
	  VIEWS_SDF=$(VIEWS_WORK)/$*.sdf VIEWS_LIBERTY=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.lib VIEWS_LIBRARY=$(VIEWS_TOP)_$* \
	  $(VIEWS_OPENROAD) scripts/views/timing_model.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }
	grep '^views:' $(VIEWS_WORK)/liberty_$*.log
	rm -f $(VIEWS_WORK)/$*.sdf $(VIEWS_WORK)/$*.nominal.sdf

# The view for a top's minimum analysis: the corner's view with each
# output's clock-to-output from a second model on the early delays alone
$(VIEWS_MIN_STEPS): views-liberty-min-%: views-liberty-%
	VIEWS_EARLY=1 VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS='$(views_libs_$*)' VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$*.spef \
	  VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc VIEWS_EVALUATED=$(VIEWS_WORK)/func-$*.evaluated.sdc \
	  VIEWS_SDF=$(VIEWS_WORK)/$*_early.sdf VIEWS_LIBERTY=$(VIEWS_WORK)/early_$*.lib VIEWS_LIBRARY=$(VIEWS_TOP)_$*_early \
	  $(VIEWS_OPENROAD) scripts/views/timing_model.tcl > $(VIEWS_WORK)/liberty_min_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/liberty_min_$*.log; exit 1; }
	grep '^views:' $(VIEWS_WORK)/liberty_min_$*.log
	python3 scripts/views/merge_early.py $(VIEWS_DIR)/$(VIEWS_TOP)_$*.lib $(VIEWS_WORK)/early_$*.lib \
	  $(VIEWS_DIR)/$(VIEWS_TOP)_$*_min.lib $(VIEWS_TOP)_$*_min
	rm -f $(VIEWS_WORK)/$*_early.sdf $(VIEWS_WORK)/$*_early.nominal.sdf

# ============================================================================
# Checks on the views
# ============================================================================
VIEWS_CHECKS_WORK ?= $(VIEWS_WORK)/checks
VIEWS_LEF_CHECKED ?= $(VIEWS_DIR)/$(VIEWS_TOP).lef

VIEWS_LIBERTY_CHECKS = $(addprefix views-liberty-check-,$(VIEWS_LIBERTY_CORNERS))
VIEWS_MIN_CHECKS     = $(addprefix views-liberty-min-check-,$(VIEWS_LIBERTY_CORNERS))
VIEWS_SDC_CHECKS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-sdc-check-$(mode)-$(corner)))
VIEWS_CHECKS         = views-lef-check $(VIEWS_LIBERTY_CHECKS) $(VIEWS_MIN_CHECKS) $(VIEWS_SDC_CHECKS)

.PHONY: views-check views-check-bad views-lef-check $(VIEWS_LIBERTY_CHECKS) $(VIEWS_MIN_CHECKS) $(VIEWS_SDC_CHECKS) \
        views-lef-check-bad views-liberty-check-bad views-liberty-min-check-bad views-liberty-comb-check-bad \
        views-sdc-check-bad

views-check:
	@failed=0; \
	for check in $(VIEWS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "view check $$check FAILED"; }; \
	done; \
	echo "view checks: $$failed of $(words $(VIEWS_CHECKS)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Abstract LEF against the final database
# ----------------------------------------------------------------------------
views-lef-check:
	mkdir -p $(VIEWS_CHECKS_WORK)
	rm -f $(VIEWS_CHECKS_WORK)/lef_facts.tsv
	CHECK_ODB=$(VIEWS_ODB) CHECK_FACTS=$(VIEWS_CHECKS_WORK)/lef_facts.tsv \
	  $(VIEWS_OPENROAD) scripts/checks/views_lef_facts.tcl > $(VIEWS_CHECKS_WORK)/lef_facts.log 2>&1 || true
	python3 scripts/checks/views_lef.py $(VIEWS_CHECKS_WORK)/lef_facts.tsv $(VIEWS_LEF_CHECKED) '$(VIEWS_OBS_LAYERS)' 2>&1 \
	  | tee $(VIEWS_CHECKS_WORK)/views_lef.log

# ----------------------------------------------------------------------------
# Liberty views against flat timing at the same corner
# ----------------------------------------------------------------------------
# The routed netlist with its parasitics, and a wrapper around the view,
# are timed with the same constraints, and their slacks compared port by
# port.
VIEWS_LIBERTY_CHECKED ?= $(VIEWS_DIR)/$(VIEWS_TOP)_$*.lib

$(VIEWS_LIBERTY_CHECKS): views-liberty-check-%:
	mkdir -p $(VIEWS_CHECKS_WORK)
	rm -f $(VIEWS_CHECKS_WORK)/flat_$*.tsv $(VIEWS_CHECKS_WORK)/model_$*.tsv
	python3 scripts/checks/model_wrapper.py $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_TOP) $(VIEWS_CHECKS_WORK)/model_wrapper.v || true
	CHECK_NAME=views_liberty_$* CHECK_LIBS='$(views_libs_$*)' CHECK_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v CHECK_TOP=$(VIEWS_TOP) \
	  CHECK_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.spef CHECK_SDC=$(VIEWS_WORK)/model_$*.sdc CHECK_SLACKS=$(VIEWS_CHECKS_WORK)/flat_$*.tsv \
	  $(VIEWS_STA) scripts/checks/port_slacks.tcl > $(VIEWS_CHECKS_WORK)/flat_$*.log 2>&1 || true
	CHECK_NAME=views_liberty_$* CHECK_LIBS='$(VIEWS_LIBERTY_CHECKED) $(views_macro_libs)' \
	  CHECK_NETLIST=$(VIEWS_CHECKS_WORK)/model_wrapper.v CHECK_TOP=$(VIEWS_TOP)_model CHECK_UNDERATED=1 \
	  CHECK_SDC=$(VIEWS_WORK)/model_$*.sdc CHECK_SLACKS=$(VIEWS_CHECKS_WORK)/model_$*.tsv \
	  $(VIEWS_STA) scripts/checks/port_slacks.tcl > $(VIEWS_CHECKS_WORK)/model_$*.log 2>&1 || true
	python3 scripts/checks/views_liberty.py $* $(VIEWS_CHECKS_WORK)/flat_$*.tsv $(VIEWS_CHECKS_WORK)/model_$*.tsv \
	  $(VIEWS_CHECKS_WORK)/flat_$*.log $(VIEWS_CHECKS_WORK)/model_$*.log 2>&1 | tee $(VIEWS_CHECKS_WORK)/views_liberty_$*.log

# The minimum view against the same flat timing: outputs on the early
# clock-to-output, inputs on setup and hold as in the corner's view
VIEWS_MIN_CHECKED ?= $(VIEWS_DIR)/$(VIEWS_TOP)_$*_min.lib

$(VIEWS_MIN_CHECKS): views-liberty-min-check-%:
	mkdir -p $(VIEWS_CHECKS_WORK)
	rm -f $(VIEWS_CHECKS_WORK)/flat_min_$*.tsv $(VIEWS_CHECKS_WORK)/model_min_$*.tsv
	python3 scripts/checks/model_wrapper.py $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_TOP) $(VIEWS_CHECKS_WORK)/model_wrapper.v || true
	CHECK_NAME=views_liberty_$*_min CHECK_LIBS='$(views_libs_$*)' CHECK_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v CHECK_TOP=$(VIEWS_TOP) \
	  CHECK_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$*.spef CHECK_SDC=$(VIEWS_WORK)/model_$*.sdc CHECK_SLACKS=$(VIEWS_CHECKS_WORK)/flat_min_$*.tsv \
	  $(VIEWS_STA) scripts/checks/port_slacks.tcl > $(VIEWS_CHECKS_WORK)/flat_min_$*.log 2>&1 || true
	CHECK_NAME=views_liberty_$*_min CHECK_LIBS='$(VIEWS_MIN_CHECKED) $(views_macro_libs)' \
	  CHECK_NETLIST=$(VIEWS_CHECKS_WORK)/model_wrapper.v CHECK_TOP=$(VIEWS_TOP)_model CHECK_UNDERATED=1 \
	  CHECK_SDC=$(VIEWS_WORK)/model_$*.sdc CHECK_SLACKS=$(VIEWS_CHECKS_WORK)/model_min_$*.tsv \
	  $(VIEWS_STA) scripts/checks/port_slacks.tcl > $(VIEWS_CHECKS_WORK)/model_min_$*.log 2>&1 || true
	python3 scripts/checks/views_liberty.py $* $(VIEWS_CHECKS_WORK)/flat_min_$*.tsv $(VIEWS_CHECKS_WORK)/model_min_$*.tsv \
	  $(VIEWS_CHECKS_WORK)/flat_min_$*.log $(VIEWS_CHECKS_WORK)/model_min_$*.log min 2>&1 | tee $(VIEWS_CHECKS_WORK)/views_liberty_$*_min.log

# ----------------------------------------------------------------------------
# Hand-off constraints read alone
# ----------------------------------------------------------------------------
# The hand-off file is read by sta with the netlist and parasitics alone,
# and compared with the project's constraints read on the final database.
VIEWS_SDC_CHECKED ?= $(VIEWS_DIR)/$(VIEWS_TOP)_$(views_mode)_$(views_corner).sdc

$(VIEWS_SDC_CHECKS): views-sdc-check-%:
	mkdir -p $(VIEWS_CHECKS_WORK)
	rm -f $(VIEWS_CHECKS_WORK)/flow_$*.tsv $(VIEWS_CHECKS_WORK)/handoff_$*.tsv
	CHECK_NAME=views_sdc_$* CHECK_LIBS='$(views_libs_$(views_corner))' CHECK_ODB=$(VIEWS_ODB) \
	  CHECK_SPEF=$(VIEWS_SPEF_DIR)/$(views_corner).spef CHECK_SDC=constraints/$(VIEWS_TOP)_$(views_mode).sdc \
	  CHECK_SLACKS=$(VIEWS_CHECKS_WORK)/flow_$*.tsv CHECK_WRITE_SDC=$(VIEWS_CHECKS_WORK)/flow_$*.sdc \
	  $(VIEWS_OPENROAD) scripts/checks/port_slacks.tcl > $(VIEWS_CHECKS_WORK)/flow_$*.log 2>&1 || true
	CHECK_NAME=views_sdc_$* CHECK_LIBS='$(views_libs_$(views_corner))' CHECK_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v \
	  CHECK_TOP=$(VIEWS_TOP) CHECK_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$(views_corner).spef CHECK_SDC=$(VIEWS_SDC_CHECKED) \
	  CHECK_SLACKS=$(VIEWS_CHECKS_WORK)/handoff_$*.tsv CHECK_WRITE_SDC=$(VIEWS_CHECKS_WORK)/handoff_$*.sdc \
	  $(VIEWS_STA) scripts/checks/port_slacks.tcl > $(VIEWS_CHECKS_WORK)/handoff_$*.log 2>&1 || true
	python3 scripts/checks/views_sdc.py $* $(VIEWS_CHECKS_WORK)/flow_$* $(VIEWS_CHECKS_WORK)/handoff_$* 2>&1 \
	  | tee $(VIEWS_CHECKS_WORK)/views_sdc_$*.log

# ----------------------------------------------------------------------------
# Each check on a view with a known fault
# ----------------------------------------------------------------------------
# A pass on a faulty view is the miss
VIEWS_BAD = $(VIEWS_WORK)/bad

views-check-bad:
	@missed=0; \
	for check in views-lef-check-bad views-liberty-check-bad views-liberty-min-check-bad views-liberty-comb-check-bad \
	             views-sdc-check-bad; do \
	  $(MAKE) --no-print-directory $$check || { missed=$$((missed + 1)); echo "$$check: the fault was not found"; }; \
	done; \
	echo "view checks on bad inputs: $$missed of 5 missed their fault"; \
	test $$missed -eq 0

# s_axis_tdata[0] moved from the west edge to the east edge
views-lef-check-bad:
	mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views/move_pin.py $(VIEWS_DIR)/$(VIEWS_TOP).lef $(VIEWS_BAD)/$(VIEWS_TOP).lef 's_axis_tdata[0]'
	! $(MAKE) --no-print-directory views-lef-check VIEWS_LEF_CHECKED=$(VIEWS_BAD)/$(VIEWS_TOP).lef VIEWS_CHECKS_WORK=$(VIEWS_BAD)
	grep -q '^FAIL views_lef_pins' $(VIEWS_BAD)/views_lef.log

# The SS view with the setup arc of s_axis_tdata[0] 10 ps later
views-liberty-check-bad:
	mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views/shift_arc.py $(VIEWS_DIR)/$(VIEWS_TOP)_SS.lib $(VIEWS_BAD)/$(VIEWS_TOP)_SS.lib 's_axis_tdata[0]' setup_rising 10
	! $(MAKE) --no-print-directory views-liberty-check-SS VIEWS_LIBERTY_CHECKED=$(VIEWS_BAD)/$(VIEWS_TOP)_SS.lib VIEWS_CHECKS_WORK=$(VIEWS_BAD)
	grep -q '^FAIL views_liberty_SS_setup' $(VIEWS_BAD)/views_liberty_SS.log

# The SS minimum view with the clock-to-output of m_axis_tdata[0] 10 ps later
views-liberty-min-check-bad:
	mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views/shift_arc.py $(VIEWS_DIR)/$(VIEWS_TOP)_SS_min.lib $(VIEWS_BAD)/$(VIEWS_TOP)_SS_min.lib 'm_axis_tdata[0]' rising_edge 10
	! $(MAKE) --no-print-directory views-liberty-min-check-SS VIEWS_MIN_CHECKED=$(VIEWS_BAD)/$(VIEWS_TOP)_SS_min.lib VIEWS_CHECKS_WORK=$(VIEWS_BAD)
	grep -q '^FAIL views_liberty_SS_min_clock_to_output' $(VIEWS_BAD)/views_liberty_SS_min.log

# The SS minimum view with the late arc from rst_n to m_axis_tvalid: the
# corner's view itself in place of the minimum one
views-liberty-comb-check-bad:
	mkdir -p $(VIEWS_BAD)
	! $(MAKE) --no-print-directory views-liberty-min-check-SS VIEWS_MIN_CHECKED=$(VIEWS_DIR)/$(VIEWS_TOP)_SS.lib VIEWS_CHECKS_WORK=$(VIEWS_BAD)
	grep -q '^FAIL views_liberty_SS_min_combinational' $(VIEWS_BAD)/views_liberty_SS_min.log

# The functional SS constraints with one port name that matches nothing
views-sdc-check-bad:
	mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views/unmatched_port.py $(VIEWS_DIR)/$(VIEWS_TOP)_func_SS.sdc $(VIEWS_BAD)/$(VIEWS_TOP)_func_SS.sdc
	! $(MAKE) --no-print-directory views-sdc-check-func-SS VIEWS_SDC_CHECKED=$(VIEWS_BAD)/$(VIEWS_TOP)_func_SS.sdc VIEWS_CHECKS_WORK=$(VIEWS_BAD)
	grep -q '^FAIL views_sdc_func-SS_read' $(VIEWS_BAD)/views_sdc_func-SS.log
