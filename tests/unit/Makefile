# ============================================================================
# Makefile : arithmetic unit benches under Verilator
# ============================================================================

# Usage from the repository root, for example:
#   make -C tests/unit gain
#   make -C tests/unit all

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/units
RTL     := $(ROOT)/rtl
BENCH   := $(ROOT)/tests/unit
VECTORS := python3 $(BENCH)/gen_unit_vectors.py
VERILATE = verilator --binary -j 4 -Wno-fatal --top-module $(1)_tb -Mdir $(BUILD)/obj_$(1)_$(2) \
           -GENGINES=$(2) $(BENCH)/$(1)_tb.sv

.PHONY: all stokes model tap moment cov

all: stokes model tap moment cov reference

$(BUILD):
	mkdir -p $(BUILD)

stokes: | $(BUILD)
	$(VECTORS) stokes 4000 $(BUILD)/stokes.hex
	$(call VERILATE,srt_stokes_map,1) $(RTL)/srt_pkg.sv $(RTL)/srt_stokes_map.sv
	$(BUILD)/obj_srt_stokes_map_1/Vsrt_stokes_map_tb +vectors=$(BUILD)/stokes.hex
	$(call VERILATE,srt_stokes_map,2) $(RTL)/srt_pkg.sv $(RTL)/srt_stokes_map.sv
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
# Kalman gain unit
# ----------------------------------------------------------------------------

GAIN_RTL := $(RTL)/srt_pkg.sv $(RTL)/srt_kalman_gain.sv $(RTL)/srt_kalman_gain_csa.sv \
            $(RTL)/srt_kalman_gain_tree.sv \
            $(RTL)/srt_kalman_gain_rom.sv

.PHONY: gain
all: gain

gain: | $(BUILD)
	python3 $(BENCH)/gen_gain_vectors.py 4000 16200 $(BUILD)/gain.hex
	verilator --binary -j 4 -Wno-fatal --top-module srt_kalman_gain_tb \
	  -Mdir $(BUILD)/obj_gain $(BENCH)/srt_kalman_gain_tb.sv $(GAIN_RTL)
	$(BUILD)/obj_gain/Vsrt_kalman_gain_tb +vectors=$(BUILD)/gain.hex

# Covariance unit, random inputs, inputs traced from closed-loop runs and the
# gains of the gain unit's large-gain inputs
COV_VECTORS := python3 $(BENCH)/gen_cov_vectors.py
COV_RTL     := $(RTL)/srt_pkg.sv $(RTL)/srt_kalman_cov.sv $(RTL)/srt_kalman_cov_root.sv \
               $(RTL)/srt_kalman_cov_mac.sv $(RTL)/srt_kalman_cov_booth.sv \
               $(RTL)/srt_kalman_cov_add.sv $(RTL)/srt_kalman_cov_delay.sv \
               $(RTL)/srt_kalman_cov_norm.sv $(RTL)/srt_rsqrt_rom.sv

cov: | $(BUILD)
	$(COV_VECTORS) random 4000 $(BUILD)/cov_random.hex
	$(COV_VECTORS) loop 16800 $(BUILD)/cov_loop.hex
	$(COV_VECTORS) root 4000 $(BUILD)/cov_root.hex
	$(COV_VECTORS) large 20 $(BUILD)/cov_large.hex
	verilator --binary -j 4 -Wno-fatal --top-module srt_kalman_cov_tb \
	  -Mdir $(BUILD)/obj_cov $(BENCH)/srt_kalman_cov_tb.sv $(COV_RTL)
	$(BUILD)/obj_cov/Vsrt_kalman_cov_tb +vectors=$(BUILD)/cov_random.hex
	$(BUILD)/obj_cov/Vsrt_kalman_cov_tb +vectors=$(BUILD)/cov_loop.hex
	$(BUILD)/obj_cov/Vsrt_kalman_cov_tb +vectors=$(BUILD)/cov_root.hex +root
	$(BUILD)/obj_cov/Vsrt_kalman_cov_tb +vectors=$(BUILD)/cov_large.hex

# Testbench reference against the fixed-point model
# ----------------------------------------------------------------------------

.PHONY: reference

reference: | $(BUILD)
	python3 $(BENCH)/gen_reference_vectors.py $(BUILD)/reference.hex
	verilator --binary -j 4 -Wno-fatal --top-module srt_reference_check_tb -I$(ROOT) \
	  -Mdir $(BUILD)/obj_reference $(BENCH)/srt_reference_check_tb.sv
	$(BUILD)/obj_reference/Vsrt_reference_check_tb +vectors=$(BUILD)/reference.hex
