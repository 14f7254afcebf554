# ============================================================================
# bench.mk : testbench build, runs and case generation
# ============================================================================

BENCH_DIR     ?= build/tb
BENCH_THREADS ?= 4
BENCH_TAPS    ?= 8

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# design.json names the RTL once it exists; before that every file in rtl/.
# The macro models are the ones that sign-off's [[macro]] tables name.
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                  2>/dev/null || echo $(wildcard rtl/*.sv))
BENCH_MACROS := $(wildcard rtl/macros/*.sv)
BENCH_TB     := tb/ICGx1_ASAP7_75t_L.sv tb/ring_monitor.sv tb/hinge_slice_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One line per run, in the form that design.json lists them. The reset sweep
# starts from random flop and memory contents.
BENCH_RUNS := \
  +test=workload \
  +test=resets \
  +test=reset_sweep@+verilator+rand+reset+2@+verilator+seed+11 \
  +test=delays \
  +test=roots \
  +test=seeds \
  +test=gaps \
  +test=saturation \
  +test=hold \
  +test=ring \
  +test=biquad_limit \
  +test=reset_valid

BENCH_PERIOD := +period_ns=0.941

.PHONY: bench bench-build cases reset-x

bench-build: $(BENCH_DIR)/obj/Vhinge_slice_tb

$(BENCH_DIR)/obj/Vhinge_slice_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module hinge_slice_tb -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run goes to its own log. Verilator adds its own report after the
# bench's last line, so the verdict is the last line that starts with BENCH.
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); \
	  name=$$(echo $$run | sed 's/^+test=//; s/@.*//'); \
	  start=$$(date +%s%N); \
	  ./$(BENCH_DIR)/obj/Vhinge_slice_tb $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_DIR)/$$name.log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	    verdict="BENCH FAIL"; failed=1; \
	  fi; \
	  printf "%-12s %-10s %6d ms\n" $$name "$$verdict" $$milliseconds; \
	done; \
	exit $$failed

cases:
	python3 tests/generate_cases.py --taps $(BENCH_TAPS)

# ----------------------------------------------------------------------------
# Four-state reset check (Icarus)
# ----------------------------------------------------------------------------
# The run with reset held off must fail, which shows that the check can.
RESET_X_DIR := $(BENCH_DIR)/reset_x

reset-x: $(BENCH_RTL) $(BENCH_MACROS) tb/reset_x_tb.sv tb/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(RESET_X_DIR)
	iverilog -g2012 -s reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp \
	    $(BENCH_RTL) $(BENCH_MACROS) tb/ICGx1_ASAP7_75t_L.sv tb/reset_x_tb.sv
	vvp -n $(RESET_X_DIR)/reset_x.vvp > $(RESET_X_DIR)/reset.log 2>&1 || true
	vvp -n $(RESET_X_DIR)/reset_x.vvp +no_reset > $(RESET_X_DIR)/no_reset.log 2>&1 || true
	@echo "with reset:    $$(grep -E '^RESET X (PASS|FAIL)$$' $(RESET_X_DIR)/reset.log | tail -1)"
	@echo "without reset: $$(grep -E '^RESET X (PASS|FAIL)$$' $(RESET_X_DIR)/no_reset.log | tail -1)"
	@grep -E '^RESET X (PASS|FAIL)$$' $(RESET_X_DIR)/reset.log | tail -1 | grep -qx "RESET X PASS"
	@grep -E '^RESET X (PASS|FAIL)$$' $(RESET_X_DIR)/no_reset.log | tail -1 | grep -qx "RESET X FAIL"
