# ============================================================================
# Makefile : arithmetic unit benches under Verilator
# ============================================================================

# Usage from the repository root, for example:
#   make -C tests/unit kalman
#   make -C tests/unit all

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/units
RTL     := $(ROOT)/rtl
BENCH   := $(ROOT)/tests/unit
VECTORS := python3 $(BENCH)/gen_unit_vectors.py
VERILATE = verilator --binary -j 4 -Wno-fatal --top-module $(1)_tb -Mdir $(BUILD)/obj_$(1)_$(2) \
           -GENGINES=$(2) $(BENCH)/$(1)_tb.sv

.PHONY: all kalman kalman_small_r stokes model tap moment

all: kalman kalman_small_r stokes model tap moment

$(BUILD):
	mkdir -p $(BUILD)

kalman: | $(BUILD)
	$(VECTORS) kalman 4000 $(BUILD)/kalman.hex
	verilator --binary -j 4 -Wno-fatal --top-module srt_kalman_engine_tb \
	  -Mdir $(BUILD)/obj_kalman $(BENCH)/srt_kalman_engine_tb.sv \
	  $(RTL)/srt_pkg.sv $(RTL)/srt_kalman_engine.sv $(RTL)/srt_mac.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_kalman/Vsrt_kalman_engine_tb +vectors=$(BUILD)/kalman.hex

kalman_small_r: kalman
	$(VECTORS) kalman 16384 $(BUILD)/kalman_small_r.hex --case small_r
	$(BUILD)/obj_kalman/Vsrt_kalman_engine_tb +vectors=$(BUILD)/kalman_small_r.hex

stokes: | $(BUILD)
	$(VECTORS) stokes 4000 $(BUILD)/stokes.hex
	$(call VERILATE,srt_stokes_map,1) $(RTL)/srt_stokes_map.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_stokes_map_1/Vsrt_stokes_map_tb +vectors=$(BUILD)/stokes.hex
	$(call VERILATE,srt_stokes_map,2) $(RTL)/srt_stokes_map.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_stokes_map_2/Vsrt_stokes_map_tb +vectors=$(BUILD)/stokes.hex

model: | $(BUILD)
	$(VECTORS) model 6000 $(BUILD)/model.hex
	$(call VERILATE,srt_model_eval,1) $(RTL)/srt_model_eval.sv
	$(BUILD)/obj_srt_model_eval_1/Vsrt_model_eval_tb +vectors=$(BUILD)/model.hex
	$(call VERILATE,srt_model_eval,2) $(RTL)/srt_model_eval.sv
	$(BUILD)/obj_srt_model_eval_2/Vsrt_model_eval_tb +vectors=$(BUILD)/model.hex

tap: | $(BUILD)
	$(VECTORS) tap 5000 $(BUILD)/tap_1.hex --engines 1
	$(call VERILATE,srt_tap_gen,1) $(RTL)/srt_pkg.sv $(RTL)/srt_tap_gen.sv $(RTL)/srt_mac.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_tap_gen_1/Vsrt_tap_gen_tb +vectors=$(BUILD)/tap_1.hex
	$(VECTORS) tap 5000 $(BUILD)/tap_2.hex --engines 2
	$(call VERILATE,srt_tap_gen,2) $(RTL)/srt_pkg.sv $(RTL)/srt_tap_gen.sv $(RTL)/srt_mac.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_tap_gen_2/Vsrt_tap_gen_tb +vectors=$(BUILD)/tap_2.hex
	$(VECTORS) tap 5000 $(BUILD)/tap_4.hex --engines 4
	$(call VERILATE,srt_tap_gen,4) $(RTL)/srt_pkg.sv $(RTL)/srt_tap_gen.sv $(RTL)/srt_mac.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_tap_gen_4/Vsrt_tap_gen_tb +vectors=$(BUILD)/tap_4.hex

moment: | $(BUILD)
	$(VECTORS) moment 60 $(BUILD)/moment.hex
	$(call VERILATE,srt_moment_acc,1) $(RTL)/srt_moment_acc.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_moment_acc_1/Vsrt_moment_acc_tb +vectors=$(BUILD)/moment.hex
	$(call VERILATE,srt_moment_acc,2) $(RTL)/srt_moment_acc.sv $(RTL)/srt_booth_mult.sv
	$(BUILD)/obj_srt_moment_acc_2/Vsrt_moment_acc_tb +vectors=$(BUILD)/moment.hex

# ----------------------------------------------------------------------------
# Testbench reference against the fixed-point model
# ----------------------------------------------------------------------------

.PHONY: reference

reference: | $(BUILD)
	python3 $(BENCH)/gen_reference_vectors.py $(BUILD)/reference.hex
	verilator --binary -j 4 -Wno-fatal --top-module srt_reference_check_tb -I$(ROOT) \
	  -Mdir $(BUILD)/obj_reference $(BENCH)/srt_reference_check_tb.sv
	$(BUILD)/obj_reference/Vsrt_reference_check_tb +vectors=$(BUILD)/reference.hex
