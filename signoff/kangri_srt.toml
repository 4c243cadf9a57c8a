# ============================================================================
# kangri_srt.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/kangri_srt.limits.toml"
design  = "designs/kangri_srt.json"
patience = 4

[files]
synth = "build/flow/kangri_srt/results/asap7/kangri_srt/base/1_synth.v"
odb   = "build/flow/kangri_srt/results/asap7/kangri_srt/base/6_final.odb"
gds   = "build/flow/kangri_srt/results/asap7/kangri_srt/base/6_final.gds"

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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "srt_carrier"
lef  = "build/flow/srt_carrier/results/asap7/srt_carrier/base/srt_carrier.lef"
gds  = "build/flow/srt_carrier/results/asap7/srt_carrier/base/6_final.gds"
lib  = { slow = "build/flow/srt_carrier/views/srt_carrier_ss.lib", fast = "build/flow/srt_carrier/views/srt_carrier_ff.lib", typical = "build/flow/srt_carrier/views/srt_carrier_tt.lib" }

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
