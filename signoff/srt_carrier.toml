# ============================================================================
# srt_carrier.toml : sign-off configuration of the carrier partition
# ============================================================================

include = "signoff/srt_carrier.limits.toml"
design  = "designs/srt_carrier.json"

# The flow variant follows make's CARRIER_VARIANT (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/srt_carrier/results/asap7/srt_carrier/$variant/1_2_yosys.v"
odb   = "build/flow/srt_carrier/results/asap7/srt_carrier/$variant/6_final.odb"
gds   = "build/flow/srt_carrier/results/asap7/srt_carrier/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srt_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srt_carrier_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the integration notes
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "meas_*"
modes    = ["func"]
input_ns = [-0.04, 0.87]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "tap_*"
modes     = ["func"]
output_ns = [0.0, 0.87]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "model_*"
modes    = ["func"]
input_ns = [0.0, 0.8]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.8]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.8]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "mom_*"
modes     = ["func"]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Static ties and test controls, held by case analysis or tied at the top
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_kf_ctrl"]
reason = "the reserved KF_CTRL field reaches every partition for the late change, and no logic reads it until then"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"


# ----------------------------------------------------------------------------
# More runs of the same testbench
# ----------------------------------------------------------------------------

# The design's bench takes twelve runs; the runs of the port-defect and
# reference-rotation cases follow here.
[[extra_bench]]
top      = "kangri_srt_tb"
files    = ["rtl/kangri_srt.sv", "rtl/srt_axi_regs.sv", "rtl/srt_clock_reset.sv", "rtl/srt_fill_in.sv", "rtl/srt_model_bcast.sv", "rtl/srt_model_fit.sv", "rtl/srt_moment_sum.sv", "rtl/srt_spine.sv", "tb/kangri_srt_tb.sv"]
plusargs = [
  "+test=overlap_response",
  "+test=overlap_p0",
  "+test=read_stream",
  "+test=read_poll",
  "+test=ready_core",
  "+test=ready_axi",
  "+test=init_axi_reset",
  "+test=both_overlap",
  "+test=response_reset",
  "+test=small_r",
  "+test=rotation_step",
  "+test=late_join",
  "+test=late_join_mask3",
  "+test=power_random +verilator+rand+reset+2 +verilator+seed+20"
]

[power]
workload = "test=workload"
