# ============================================================================
# srt_carrier.toml : sign-off configuration of the carrier partition
# ============================================================================

include = "signoff/srt_carrier.limits.toml"
design  = "designs/srt_carrier.json"

[files]
synth = "build/flow/srt_carrier/results/asap7/srt_carrier/base/1_synth.v"
odb   = "build/flow/srt_carrier/results/asap7/srt_carrier/base/6_final.odb"
gds   = "build/flow/srt_carrier/results/asap7/srt_carrier/base/6_final.gds"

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

[power]
workload = "test=workload"
