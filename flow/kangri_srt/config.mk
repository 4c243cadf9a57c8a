# ============================================================================
# config.mk : ORFS settings of the kangri_srt top level
# ============================================================================

export KANGRI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KANGRI_FLOW := $(KANGRI_ROOT)/flow/kangri_srt

# ============================================================================
# Design
# ============================================================================

export PLATFORM           = asap7
export DESIGN_NAME        = kangri_srt
export DESIGN_NICKNAME    = kangri_srt
# srt_carrier is a black box here, taken from the abstract's Liberty.
include $(KANGRI_FLOW)/sources.mk
export VERILOG_FILES     ?= $(addprefix $(KANGRI_ROOT)/,$(TOP_SOURCES))
export SDC_FILE           = $(KANGRI_ROOT)/constraints/kangri_srt.sdc
export KANGRI_SDC         = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Partition abstract from the srt_carrier flow. Until it has a fast view,
# the slow one stands in at the fast corner, which hides hold into it.
CARRIER_ABSTRACT         ?= $(KANGRI_ROOT)/build/flow/srt_carrier/abstract/base
export CARRIER_LEF       ?= $(CARRIER_ABSTRACT)/srt_carrier.lef
export CARRIER_SLOW_LIB  ?= $(CARRIER_ABSTRACT)/srt_carrier_ss.lib
export CARRIER_FAST_LIB  ?= $(firstword $(wildcard $(CARRIER_ABSTRACT)/srt_carrier_ff.lib) $(CARRIER_SLOW_LIB))
export ADDITIONAL_LEFS    = $(CARRIER_LEF)
export ADDITIONAL_LIBS    = $(CARRIER_SLOW_LIB)

# The SRAM macros inside the partitions have no layout. The partitions'
# own GDS is merged in from their views.
export GDS_ALLOW_EMPTY    = fake.*
export ADDITIONAL_GDS     = $(CARRIER_ABSTRACT)/6_final.gds

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                  = WC
export ASAP7_USE_VT            = LVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_CANONICALIZE_TCL  = $(KANGRI_ROOT)/flow/common/keep_names.tcl

# ============================================================================
# Corners
# ============================================================================

# BUFx4_ASAP7_75t_R drives the ports in the SDC, so its library is read at
# both corners. Its cells are kept out of the netlist by dont_use.
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIB,SS) $(CARRIER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIB,FF) $(CARRIER_FAST_LIB)

# ============================================================================
# Floorplan
# ============================================================================

# Sizes in um. The spine width comes from its vertical wiring, the rest are
# channels, all derived in the top floorplan document.
export SPINE_WIDTH        = 30.24
export EDGE_CHANNEL_X     = 10.8
export NORTH_CHANNEL      = 10.8
export SOUTH_CHANNEL      = 4.32
export ROW_CHANNEL        = 2.16
export CORE_MARGIN_TOP    = 1.08

export PRE_FLOORPLAN_TCL  = $(KANGRI_FLOW)/floorplan_size.tcl
export FOOTPRINT_TCL      = $(KANGRI_FLOW)/floorplan.tcl
export LAYER_PARASITICS_FILE = $(KANGRI_FLOW)/setup.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

# ============================================================================
# Power grid
# ============================================================================

export PDN_TCL            = $(KANGRI_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(KANGRI_FLOW)/bump_sites.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY      = 0.45
export POST_FLOORPLAN_TCL = $(KANGRI_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(KANGRI_FLOW)/place.tcl
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KANGRI_FLOW)/clock.tcl
export CTS_SETUP_ITERATIONS  ?= 100
export SKIP_LAST_GASP         = 1

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
# Slew and hold are repaired again on the global routes. Without this, run
# 113 kept 287 pins over the 320 ps slew limit at SS in sign-off (run 115),
# on long spine nets such as the row settings of the model broadcast.
export SKIP_INCREMENTAL_REPAIR ?= 0

# ============================================================================
# Final
# ============================================================================

# The final report reads the layer resistances again, M8 and M9 included.
export PRE_FINAL_REPORT_TCL   = $(KANGRI_FLOW)/setup.tcl
export SKIP_REPORT_METRICS    = 1
