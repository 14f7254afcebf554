# ============================================================================
# Makefile : unit tests of the macro models, ring and coefficient path, and
# of the views' SDF derating
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := $(abspath ../..)
RTL   := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit

VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

MACRO_SOURCES := $(RTL)/sram_256x128.sv $(RTL)/sram_256x64.sv $(RTL)/regfile_64x64.sv \
                 $(RTL)/macros/fakeram_256x128.sv $(RTL)/macros/fakeram_256x64.sv \
                 $(RTL)/macros/fakeregfile_64x64.sv
RING_SOURCES  := $(RTL)/ring_if.sv $(RTL)/config_fifo.sv $(RTL)/config_regs.sv $(RTL)/sync_2ff.sv \
                 $(RTL)/clock_gate.sv $(ROOT)/tb/ICGx1_ASAP7_75t_L.sv
PASS_SOURCES  := $(RTL)/fading_gen.sv $(RTL)/corr_unit.sv $(RTL)/clock_gate.sv $(RTL)/sram_256x64.sv \
                 $(RTL)/macros/fakeram_256x64.sv $(ROOT)/tb/ICGx1_ASAP7_75t_L.sv

.PHONY: all macro_models ring_path coefficient_path lane_multiplier derate_sdf

all: macro_models ring_path coefficient_path lane_multiplier derate_sdf

# ----------------------------------------------------------------------------
# Macro models: overwrite, zero write to a power-up word, Icarus and Verilator
# ----------------------------------------------------------------------------
macro_models:
	mkdir -p $(BUILD)/macro_models
	iverilog -g2012 -o $(BUILD)/macro_models/sim.vvp macro_models_tb.sv $(MACRO_SOURCES)
	vvp -n $(BUILD)/macro_models/sim.vvp | tee $(BUILD)/macro_models/icarus.log
	grep -q "^MACRO MODELS PASS" $(BUILD)/macro_models/icarus.log
	$(VERILATOR) --top-module macro_models_tb -Mdir $(BUILD)/macro_models/obj macro_models_tb.sv \
	  $(MACRO_SOURCES) > $(BUILD)/macro_models/build.log
	$(BUILD)/macro_models/obj/Vmacro_models_tb | tee $(BUILD)/macro_models/verilator.log
	grep -q "^MACRO MODELS PASS" $(BUILD)/macro_models/verilator.log

# ----------------------------------------------------------------------------
# Ring frames into the registers; Icarus also checks four-state reset
# ----------------------------------------------------------------------------
ring_path:
	mkdir -p $(BUILD)/ring_path
	iverilog -g2012 -s ring_path_tb -o $(BUILD)/ring_path/sim.vvp ring_path_tb.sv $(RING_SOURCES)
	vvp -n $(BUILD)/ring_path/sim.vvp | tee $(BUILD)/ring_path/icarus.log
	grep -q "^TESTBENCH DONE" $(BUILD)/ring_path/icarus.log
	$(VERILATOR) --top-module ring_path_tb -Mdir $(BUILD)/ring_path/obj ring_path_tb.sv $(RING_SOURCES) \
	  > $(BUILD)/ring_path/build.log
	$(BUILD)/ring_path/obj/Vring_path_tb | tee $(BUILD)/ring_path/verilator.log
	grep -q "^TESTBENCH DONE" $(BUILD)/ring_path/verilator.log

# ----------------------------------------------------------------------------
# Coefficient passes against the reference model at TAPS 6, 8 and 10
# ----------------------------------------------------------------------------
PASS_RUNS := 6:0000000000000000:2 8:0123456789abcdef:1 10:fedcba9876543210:3

coefficient_path:
	for run in $(PASS_RUNS); do \
	  IFS=: read -r taps seed draw <<< "$$run"; \
	  folder=$(BUILD)/coefficient_path/taps$$taps; \
	  python3 coefficient_path.py generate $$folder --taps $$taps --seed $$seed --draw $$draw; \
	  $(VERILATOR) -GTAPS=$$taps --top-module coefficient_path_tb -Mdir $$folder/obj coefficient_path_tb.sv \
	    $(PASS_SOURCES) > $$folder/build.log; \
	  $$folder/obj/Vcoefficient_path_tb +folder=$$folder | tee $$folder/verilator.log; \
	  grep -q "^TESTBENCH DONE" $$folder/verilator.log; \
	  python3 coefficient_path.py check $$folder --taps $$taps; \
	done
	folder=$(BUILD)/coefficient_path/icarus; \
	python3 coefficient_path.py generate $$folder --taps 8 --draw 4; \
	iverilog -g2012 -P coefficient_path_tb.TAPS=8 -s coefficient_path_tb -o $$folder/sim.vvp \
	  coefficient_path_tb.sv $(PASS_SOURCES); \
	vvp -n $$folder/sim.vvp +folder=$$folder | tee $$folder/icarus.log; \
	grep -q "^TESTBENCH DONE" $$folder/icarus.log; \
	python3 coefficient_path.py check $$folder --taps 8

# ----------------------------------------------------------------------------
# Lane multiplier: every coefficient digit, full-scale corners, random operands
# ----------------------------------------------------------------------------
lane_multiplier:
	mkdir -p $(BUILD)/lane_multiplier
	verilator --binary -O3 -Wno-fatal -Wno-lint -Wno-style --top-module lane_multiplier_tb \
	  -Mdir $(BUILD)/lane_multiplier/obj lane_multiplier_tb.sv $(RTL)/lane_multiplier.sv \
	  > $(BUILD)/lane_multiplier/build.log
	$(BUILD)/lane_multiplier/obj/Vlane_multiplier_tb | tee $(BUILD)/lane_multiplier/run.log
	grep -qx "PASS" $(BUILD)/lane_multiplier/run.log

# ----------------------------------------------------------------------------
# Views: the derated SDF keeps every conditional arc's own delay
# ----------------------------------------------------------------------------
derate_sdf:
	mkdir -p $(BUILD)/derate_sdf
	python3 derate_sdf.py $(ROOT)/scripts/views/derate_sdf.py $(ROOT)/tests/cases/views/derate_sdf \
	  $(BUILD)/derate_sdf | tee $(BUILD)/derate_sdf/test.log
	grep -q "^DERATE SDF PASS" $(BUILD)/derate_sdf/test.log
