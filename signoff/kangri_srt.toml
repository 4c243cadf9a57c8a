# ============================================================================
# kangri_srt.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/kangri_srt.limits.toml"
design  = "designs/kangri_srt.json"
patience = 4

# The flow variants follow make's TOP_VARIANT and CARRIER_VARIANT
[vars]
variant = "base"
carrier = "base"

[files]
synth = "build/flow/kangri_srt/results/asap7/kangri_srt/$variant/1_2_yosys.v"
odb   = "build/flow/kangri_srt/results/asap7/kangri_srt/$variant/6_final.odb"
gds   = "build/flow/kangri_srt/results/asap7/kangri_srt/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kangri_srt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kangri_srt_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# axi_phase is a core-clock register output that the AXI master samples
[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
output_ns = [0.0, 0.81]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan, test and reset pins; the carrier and AXI entries above bind first
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "srt_carrier"
lef  = "build/flow/srt_carrier/abstract/$carrier/srt_carrier.lef"
gds  = "build/flow/srt_carrier/abstract/$carrier/6_final.gds"
lib  = { slow = "build/flow/srt_carrier/abstract/$carrier/srt_carrier_ss.lib", fast = "build/flow/srt_carrier/abstract/$carrier/srt_carrier_ff.lib", typical = "build/flow/srt_carrier/abstract/$carrier/srt_carrier_tt.lib" }

# ----------------------------------------------------------------------------
# Crossings and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"
