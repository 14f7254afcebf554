# ============================================================================
# checks.mk : project checks that follow the sign-off command
# ============================================================================
# Included by the Makefile, whose flow variables (ORFS, FLOW_RESULTS,
# FLOW_REPORTS, FLOW_CHECK_ENV, FLOW_CHECK) it uses.

CHECKS_DIR   ?= build/checks
CHECKS_ODB   ?= $(FINAL_RESULTS)/6_final.odb
CHECKS_CORES ?= 2

CHECKS_OPENROAD = openroad -no_splash -no_init -exit -threads $(CHECKS_CORES)
CHECKS_LIST     = $(FLOW_REPORTS)/lane_placement.txt

# reset-x (tb/bench.mk) runs its own unreset copy, which must fail
CHECKS     = reset-x scan-shift slvt-share hold-reserve final-floorplan lane-sites lane-rebuild
BAD_CHECKS = $(addsuffix -bad,$(filter-out reset-x,$(CHECKS)))

.PHONY: project-checks project-checks-bad $(CHECKS) $(BAD_CHECKS)

project-checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "project check $$check FAILED"; }; \
	done; \
	echo "project checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

# Each check on its bad input, where a pass is the miss
project-checks-bad:
	@missed=0; \
	for check in $(BAD_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { missed=$$((missed + 1)); echo "$$check: the fault was not found"; }; \
	done; \
	echo "project checks on bad inputs: $$missed of $(words $(BAD_CHECKS)) missed their fault"; \
	test $$missed -eq 0

# ============================================================================
# Scan shift through every chain
# ============================================================================
scan-shift:
	mkdir -p $(CHECKS_DIR)/scan_shift
	CHECKS_CORES=$(CHECKS_CORES) python3 scripts/checks/scan_shift.py $(CHECKS_ODB) $(CHECKS_DIR)/scan_shift 2>&1 \
	  | tee $(CHECKS_DIR)/scan_shift.log

# A scan flop whose enable is tied low loads its functional input in shift
scan-shift-bad:
	mkdir -p $(CHECKS_DIR)/scan_shift_bad
	CHECK_ODB=$(CHECKS_ODB) CHECK_BAD=$(CHECKS_DIR)/scan_shift_bad/bad.odb \
	  $(CHECKS_OPENROAD) tests/cases/scan_shift/scan_enable_low.tcl
	! CHECKS_CORES=$(CHECKS_CORES) python3 scripts/checks/scan_shift.py $(CHECKS_DIR)/scan_shift_bad/bad.odb $(CHECKS_DIR)/scan_shift_bad 2>&1 \
	  | tee $(CHECKS_DIR)/scan_shift_bad.log
	grep -q '^FAIL scan_shift_[0-9]' $(CHECKS_DIR)/scan_shift_bad.log

# ============================================================================
# SLVT share
# ============================================================================
slvt-share:
	mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/slvt_share.log

slvt-share-bad:
	mkdir -p $(CHECKS_DIR)/slvt_share_bad
	CHECK_ODB=$(CHECKS_ODB) CHECK_BAD=$(CHECKS_DIR)/slvt_share_bad/bad.odb \
	  $(CHECKS_OPENROAD) tests/cases/slvt_share/swap_to_slvt.tcl
	! CHECK_ODB=$(CHECKS_DIR)/slvt_share_bad/bad.odb $(CHECKS_OPENROAD) scripts/checks/slvt_share.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/slvt_share_bad.log
	grep -q '^FAIL slvt_share' $(CHECKS_DIR)/slvt_share_bad.log

# ============================================================================
# Hold reserve for a chip top, at FF in both modes
# ============================================================================
# Sign-off's extraction at FF (make signoff's run) and the project's
# constraints, one session a mode
CHECKS_SPEF_FF ?= $(VIEWS_SPEF_DIR)/FF.spef
checks_libs_FF  = $(call flow_setting,BC_LIB_FILES)

hold-reserve:
	mkdir -p $(CHECKS_DIR)
	@libs='$(checks_libs_FF)'; failed=0; \
	for mode in func shift; do \
	  CHECK_ODB=$(CHECKS_ODB) CHECK_LIBS="$$libs" CHECK_SPEF=$(CHECKS_SPEF_FF) \
	    CHECK_SDC=constraints/$(VIEWS_TOP)_$$mode.sdc CHECK_MODE=$$mode \
	    $(CHECKS_OPENROAD) scripts/checks/hold_reserve.tcl > $(CHECKS_DIR)/hold_reserve_$$mode.log 2>&1 || true; \
	  grep '^PASS hold_reserve\|^FAIL hold_reserve' $(CHECKS_DIR)/hold_reserve_$$mode.log \
	    || echo "FAIL hold_reserve $$mode - no verdict in $(CHECKS_DIR)/hold_reserve_$$mode.log"; \
	  grep -q '^PASS hold_reserve' $(CHECKS_DIR)/hold_reserve_$$mode.log || failed=1; \
	done; \
	test $$failed -eq 0

# Every hold buffer of the flow removed from a copy of the database: the
# endpoints that they repaired fall back under the reserve in the func mode
hold-reserve-bad:
	mkdir -p $(CHECKS_DIR)/hold_reserve_bad
	CHECK_ODB=$(CHECKS_ODB) CHECK_BAD=$(CHECKS_DIR)/hold_reserve_bad/bad.odb \
	  $(CHECKS_OPENROAD) tests/cases/hold_reserve/bypass_hold_buffers.tcl
	! CHECK_ODB=$(CHECKS_DIR)/hold_reserve_bad/bad.odb CHECK_LIBS='$(checks_libs_FF)' CHECK_SPEF=$(CHECKS_SPEF_FF) \
	  CHECK_SDC=constraints/$(VIEWS_TOP)_func.sdc CHECK_MODE=func \
	  $(CHECKS_OPENROAD) scripts/checks/hold_reserve.tcl > $(CHECKS_DIR)/hold_reserve_bad.log 2>&1
	grep '^FAIL hold_reserve' $(CHECKS_DIR)/hold_reserve_bad.log
	! grep -q 'cannot run' $(CHECKS_DIR)/hold_reserve_bad.log

# ============================================================================
# Outline, pin sides and macro orientation on the final database
# ============================================================================
# check_placed.tcl reads 3_3_place_gp.odb and 1_synth.odb from one folder,
# so the final database is linked there under the placed name.
CHECKS_FINAL = $(CHECKS_DIR)/final_floorplan

final-floorplan:
	mkdir -p $(CHECKS_FINAL)
	test -f $(CHECKS_ODB) || { echo "FAIL final_floorplan - cannot run: no database $(CHECKS_ODB)"; exit 1; }
	ln -sf $(abspath $(CHECKS_ODB)) $(CHECKS_FINAL)/3_3_place_gp.odb
	ln -sf $(abspath $(FLOW_RESULTS)/1_synth.odb) $(CHECKS_FINAL)/1_synth.odb
	$(FLOW_CHECK_ENV) FLOW_RESULTS=$(CHECKS_FINAL) $(FLOW_CHECK) > $(CHECKS_FINAL)/check_placed.log 2>&1 || true
	python3 scripts/checks/final_floorplan.py $(CHECKS_FINAL)/check_placed.log 2>&1 \
	  | tee $(CHECKS_DIR)/final_floorplan.log

CHECKS_FINAL_BAD = $(CHECKS_DIR)/final_floorplan_bad

final-floorplan-bad:
	mkdir -p $(CHECKS_FINAL_BAD)
	CHECK_ODB=$(CHECKS_ODB) CHECK_BAD=$(CHECKS_FINAL_BAD)/3_3_place_gp.odb \
	  $(CHECKS_OPENROAD) tests/cases/final_floorplan/faults.tcl
	ln -sf $(abspath $(FLOW_RESULTS)/1_synth.odb) $(CHECKS_FINAL_BAD)/1_synth.odb
	$(FLOW_CHECK_ENV) FLOW_RESULTS=$(CHECKS_FINAL_BAD) $(FLOW_CHECK) > $(CHECKS_FINAL_BAD)/check_placed.log 2>&1 || true
	! python3 scripts/checks/final_floorplan.py $(CHECKS_FINAL_BAD)/check_placed.log 2>&1 \
	  | tee $(CHECKS_DIR)/final_floorplan_bad.log
	for check in utilization pin_sides macro_orientation; do \
	  grep -q "^FAIL $$check" $(CHECKS_DIR)/final_floorplan_bad.log || { echo "final-floorplan-bad: $$check passed a fault"; exit 1; }; \
	done

# ============================================================================
# Lane registers on their sites after the tree and routing
# ============================================================================
lane-sites:
	mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(CHECKS_ODB) LANE_LIST=$(CHECKS_LIST) $(CHECKS_OPENROAD) scripts/checks/lane_sites.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/lane_sites.log

lane-sites-bad:
	mkdir -p $(CHECKS_DIR)/lane_sites_bad
	CHECK_ODB=$(CHECKS_ODB) LANE_LIST=$(CHECKS_LIST) CHECK_BAD=$(CHECKS_DIR)/lane_sites_bad/bad.odb \
	  $(CHECKS_OPENROAD) tests/cases/lane_sites/move_register.tcl
	! CHECK_ODB=$(CHECKS_DIR)/lane_sites_bad/bad.odb LANE_LIST=$(CHECKS_LIST) \
	  $(CHECKS_OPENROAD) scripts/checks/lane_sites.tcl 2>&1 | tee $(CHECKS_DIR)/lane_sites_bad.log
	grep -q '^FAIL lane_sites' $(CHECKS_DIR)/lane_sites_bad.log

# ============================================================================
# Lane placement rebuilt from a fresh netlist
# ============================================================================
# Synthesis, floorplan and the lane placement step run again in a scratch
# work folder, and the two register lists must agree line for line.
CHECKS_REBUILD      = $(CHECKS_DIR)/rebuild
CHECKS_REBUILT_LIST = $(CHECKS_REBUILD)/reports/asap7/hinge_slice/$(FLOW_VARIANT)/lane_placement.txt

lane-rebuild:
	rm -rf $(CHECKS_REBUILD)
	mkdir -p $(CHECKS_REBUILD)
	$(ORFS) WORK_HOME=$(CHECKS_REBUILD) NUM_CORES=$(CHECKS_CORES) 3_1_place_gp_skip_io \
	  > $(CHECKS_REBUILD)/flow.log 2>&1 || echo "lane-rebuild: the flow stopped, see $(CHECKS_REBUILD)/flow.log"
	python3 scripts/checks/lane_rebuild.py $(CHECKS_LIST) $(CHECKS_REBUILT_LIST) 2>&1 \
	  | tee $(CHECKS_DIR)/lane_rebuild.log

# The rebuilt list with one register moved a column east must not compare
lane-rebuild-bad:
	mkdir -p $(CHECKS_DIR)/lane_rebuild_bad
	python3 tests/cases/lane_rebuild/shift_register.py $(CHECKS_LIST) $(CHECKS_DIR)/lane_rebuild_bad/lane_placement.txt
	! python3 scripts/checks/lane_rebuild.py $(CHECKS_LIST) $(CHECKS_DIR)/lane_rebuild_bad/lane_placement.txt 2>&1 \
	  | tee $(CHECKS_DIR)/lane_rebuild_bad.log
	grep -q '^FAIL lane_rebuild' $(CHECKS_DIR)/lane_rebuild_bad.log
