# ============================================================================
# Makefile : hinge_slice build and flow targets
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# ============================================================================
# Physical flow
# ============================================================================
FLOW_HOME ?= /opt/orfs/flow
# Placement and routing repeat exactly only at one thread count, so every
# flow stage runs on eight
NUM_CORES := 8
FLOW_WORK ?= build/flow

# The platform sets its own list of barred cells, so the flow's list goes on
# the command line. DFFHQx4 has no scan twin and is barred for that reason.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       $(if $(TAPS),TAPS=$(TAPS)) $(if $(FLOW_RTL),FLOW_RTL='$(FLOW_RTL)')

FLOW_VARIANT = $(if $(TAPS),taps$(TAPS),base)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hinge_slice/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/hinge_slice/$(FLOW_VARIANT)

.PHONY: synth floorplan place detail_place cts route final flow-check flow-check-bad clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Global placement with scan stitched and the lane registers fixed, then the
# project checks on the placed database
place:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory flow-check

detail_place: place
	$(ORFS) place

cts: detail_place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------
# A variant of its own takes the final database, repairs timing on extracted
# parasitics, routes the design again from new guides and gives its own final
# database and GDS. The hold margin covers the change of routing. A clock
# buffer that the ECO itself inserts has no extracted parasitics in the
# session, so the clock tree step buffers far registers (clock.tcl) and the
# ECO's own clock buffers stay a fallback (none in run 7).
ECO_VARIANT      = eco
ECO_RESULTS      = $(FLOW_WORK)/results/asap7/hinge_slice/$(ECO_VARIANT)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 15
ECO_ESTIMATE_HOLD_MARGIN ?= 10
ECO_CLOCK_SLEW   ?= 55
ECO_SLEW_MARGIN  ?= 10
ECO_CAP_MARGIN   ?= 10

.PHONY: eco eco-stage

eco: final
	$(MAKE) --no-print-directory eco-stage

# The stage alone, on the final database as it stands
eco-stage:
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/hinge_slice/$(ECO_VARIANT)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_in.spef
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ESTIMATE_HOLD_MARGIN=$(ECO_ESTIMATE_HOLD_MARGIN) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SDC=$(CURDIR)/constraints/hinge_slice_func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# ----------------------------------------------------------------------------
# Last hold repair on the ECO's routed and extracted database
# ----------------------------------------------------------------------------
# Endpoints that the ECO left under the margin get a delay buffer beside
# their pin. The clock nets keep their wires and every other net is routed
# again. The margin is the 6 ps that a chip top's flat timing may take off
# a block's internal hold, plus 4 ps for routing every data net again. An
# endpoint with less setup slack than the room is left and listed. Its
# database is the final one: sign-off, the views and the project checks read
# it (variant "hold" in the sign-off configuration).
HOLD_VARIANT          = hold
HOLD_RESULTS          = $(FLOW_WORK)/results/asap7/hinge_slice/$(HOLD_VARIANT)
FINAL_RESULTS         = $(HOLD_RESULTS)
ECO_FINAL_HOLD_MARGIN ?= 10
ECO_FINAL_SETUP_ROOM  ?= 60
ECO_FINAL_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R

.PHONY: eco-hold eco-hold-stage eco-drc-stage

eco-hold: eco
	$(MAKE) --no-print-directory eco-hold-stage

eco-hold-stage:
	mkdir -p $(HOLD_RESULTS) $(FLOW_WORK)/logs/asap7/hinge_slice/$(HOLD_VARIANT)
	cp $(ECO_RESULTS)/6_final.odb $(HOLD_RESULTS)/6_eco_in.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(HOLD_RESULTS)/6_eco_in.sdc
	cp $(ECO_RESULTS)/6_final.spef $(HOLD_RESULTS)/6_eco_in.spef
	$(ORFS) FLOW_VARIANT=$(HOLD_VARIANT) ECO_FINAL_HOLD_MARGIN=$(ECO_FINAL_HOLD_MARGIN) \
	  ECO_FINAL_SETUP_ROOM=$(ECO_FINAL_SETUP_ROOM) ECO_FINAL_HOLD_BUFFER=$(ECO_FINAL_HOLD_BUFFER) \
	  ECO_SDC=$(CURDIR)/constraints/hinge_slice_func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold run
	$(MAKE) --no-print-directory eco-drc-stage

# Pin access vias beside the DC clock gates' own V1 cuts, routed again on the
# hold stage's database (flow/eco_drc.tcl), then the final report and GDS.
# The script writes its database only when it ends well. If routing stops on
# pins without access points (DRT-1231), it runs again on the same input
# with those pins' nets routed as well, up to three times; each failed
# attempt's log is kept beside the last one.
HOLD_LOGS    = $(FLOW_WORK)/logs/asap7/hinge_slice/$(HOLD_VARIANT)
ECO_DRC_PINS = $(abspath $(HOLD_LOGS))/6_0_eco_drc_pins.txt

eco-drc-stage:
	rm -f $(ECO_DRC_PINS) $(HOLD_LOGS)/6_0_eco_drc_attempt*.log
	@for attempt in 1 2 3; do \
	  if ECO_DRC_PINS=$(ECO_DRC_PINS) $(ORFS) FLOW_VARIANT=$(HOLD_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_drc.tcl \
	       RUN_LOG_NAME_STEM=6_0_eco_drc run; then \
	    break; \
	  fi; \
	  cp $(HOLD_LOGS)/6_0_eco_drc.log $(HOLD_LOGS)/6_0_eco_drc_attempt$$attempt.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(HOLD_LOGS)/6_0_eco_drc.log); \
	  if [ -z "$$pins" ] || [ $$attempt -eq 3 ]; then \
	    echo "eco_drc: attempt $$attempt failed, see $(HOLD_LOGS)/6_0_eco_drc_attempt$$attempt.log"; exit 1; \
	  fi; \
	  echo "$$pins" >> $(ECO_DRC_PINS); \
	  echo "eco_drc: attempt $$attempt stopped on pins without access points, routed again with their nets:"; \
	  echo "$$pins"; \
	done
	$(ORFS) FLOW_VARIANT=$(HOLD_VARIANT) do-6_report do-gds

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
# The checks take the flow's own settings, as ORFS resolves them
flow_setting = $(shell $(ORFS) -s print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

FLOW_CHECK_ENV = FLOW_SDC='$(call flow_setting,SDC_FILE)' \
                 FLOW_PLATFORM_TCL='$(call flow_setting,PLATFORM_TCL)' \
                 FLOW_LIBS='$(call flow_setting,WC_LIB_FILES)' \
                 FLOW_HALO='$(call flow_setting,FLOORPLAN_HALO)' \
                 FLOW_UTILIZATION='$(call flow_setting,FLOORPLAN_UTILIZATION)' \
                 FLOW_ASPECT='$(call flow_setting,FLOORPLAN_ASPECT)' \
                 FLOW_MAX_ROUTING_LAYER='$(call flow_setting,MAX_ROUTING_LAYER)'
FLOW_CHECK = openroad -no_splash -no_init -exit scripts/flow_checks/check_placed.tcl

flow-check:
	$(FLOW_CHECK_ENV) FLOW_RESULTS=$(FLOW_RESULTS) $(FLOW_CHECK) 2>&1 | tee $(FLOW_REPORTS)/flow_check.log

# A copy of the placed database with known faults must fail the checks
FLOW_BAD = $(FLOW_WORK)/check_bad

flow-check-bad:
	mkdir -p $(FLOW_BAD)
	$(FLOW_CHECK_ENV) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_BAD=$(FLOW_BAD) \
	  openroad -no_splash -no_init -exit tests/cases/flow_checks/faults.tcl 2>&1 | tee $(FLOW_BAD)/faults.log
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BAD)/
	! $(FLOW_CHECK_ENV) FLOW_RESULTS=$(FLOW_BAD) FLOW_SDC=$(FLOW_BAD)/constraints.sdc $(FLOW_CHECK) \
	  2>&1 | tee $(FLOW_BAD)/flow_check.log
	for check in "constraints match objects" "check_setup" "macros legal" "pin sides" \
	             "supply pins connected" "scan chains"; do \
	  grep -q "^FAIL $$check" $(FLOW_BAD)/flow_check.log || { echo "flow-check-bad: '$$check' passed a fault"; exit 1; }; \
	done
	echo "flow-check-bad: every fault was found"

clean-flow:
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/hinge_slice/$(FLOW_VARIANT))

# ============================================================================
# Verification
# ============================================================================
SIGNOFF_CONFIG = signoff/hinge_slice.toml

.PHONY: unit signoff-function early signoff signoff-stage ci

unit:
	$(MAKE) --no-print-directory -C tests/unit all

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Constraints and taps on the placed database, every mode and corner
early:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Every check on the final database after the ECO and the last hold stage,
# then the hand-off views from sign-off's parasitics with their checks, and
# the project's own checks, which run whatever the verdict
signoff: eco-hold
	$(MAKE) --no-print-directory signoff-stage

# The same on the final database as it stands
signoff-stage:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory views views-check || status=1; \
	$(MAKE) --no-print-directory views-check-bad || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory project-checks-bad || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
CI_STEPS = signoff-function unit reset-x place flow-check-bad early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Layout picture
# ============================================================================
# runs/layout.png is generated from the latest database of the flow: the
# final one after the last hold stage once it exists
PICTURE_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/6_final.odb \
                                     $(FINAL_RESULTS)/6_final.odb))

.PHONY: picture

picture:
	test -f "$(PICTURE_ODB)"
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=$(FLOW_WORK)/layout_boxes.txt \
	  openroad -no_splash -no_init -exit scripts/picture/dump_layout.tcl > $(FLOW_WORK)/layout_boxes.log 2>&1
	python3 scripts/picture/draw_layout.py $(FLOW_WORK)/layout_boxes.txt runs/layout.png

include tb/bench.mk
include flow/checks.mk
include flow/views.mk
