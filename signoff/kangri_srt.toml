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
# AXI4-Lite ports the register map leaves unused
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave ignores the protection type, as the interface table states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 19, so those data bits and the top byte strobe are ignored like any reserved bit"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface table states"

# ----------------------------------------------------------------------------
# Crossings and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by its own two-stage synchronizer"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"


# ----------------------------------------------------------------------------
# More runs of the same testbench
# ----------------------------------------------------------------------------

# The design's bench takes twelve runs; the runs of the port-defect,
# reference-rotation and restart cases follow here.
[[extra_bench]]
top      = "kangri_srt_tb"
files    = ["tb/kangri_srt_tb.sv"]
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
  "+test=late_drop",
  "+test=power_random +verilator+rand+reset+2 +verilator+seed+20"
]

[power]
workload = "test=workload"
