# ============================================================================
# sources.mk : RTL of the top level without the partitions
# ============================================================================

# srt_carrier is a black box here, taken from the partition's views.
TOP_SOURCES := rtl/srt_pkg.sv \
               rtl/kangri_srt.sv \
               rtl/srt_axi_regs.sv \
               rtl/srt_clock_gate.sv \
               rtl/srt_clock_reset.sv \
               rtl/srt_fill_in.sv \
               rtl/srt_model_bcast.sv \
               rtl/srt_model_fit.sv \
               rtl/srt_moment_sum.sv \
               rtl/srt_spine.sv \
               rtl/srt_sync.sv
