# ============================================================================
# sources.mk : RTL of the carrier partition
# ============================================================================

# Only the partition's own modules, so that a spine change leaves the
# partition's stages untouched.
CARRIER_SOURCES := rtl/srt_pkg.sv \
                   rtl/srt_booth_mult.sv \
                   rtl/srt_carrier.sv \
                   rtl/srt_clock_gate.sv \
                   rtl/srt_dispatch.sv \
                   rtl/srt_kalman_cov.sv \
                   rtl/srt_kalman_cov_add.sv \
                   rtl/srt_kalman_cov_booth.sv \
                   rtl/srt_kalman_cov_delay.sv \
                   rtl/srt_kalman_cov_mac.sv \
                   rtl/srt_kalman_cov_norm.sv \
                   rtl/srt_kalman_cov_root.sv \
                   rtl/srt_kalman_engine.sv \
                   rtl/srt_kalman_gain.sv \
                   rtl/srt_kalman_gain_csa.sv \
                   rtl/srt_kalman_gain_rom.sv \
                   rtl/srt_kalman_gain_tree.sv \
                   rtl/srt_mac.sv \
                   rtl/srt_meas_in.sv \
                   rtl/srt_model_eval.sv \
                   rtl/srt_moment_acc.sv \
                   rtl/srt_rsqrt_rom.sv \
                   rtl/srt_sram_128x64.sv \
                   rtl/srt_state_bank.sv \
                   rtl/srt_stokes_map.sv \
                   rtl/srt_tap_gen.sv \
                   rtl/srt_tap_out.sv
