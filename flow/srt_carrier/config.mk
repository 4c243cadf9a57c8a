# ============================================================================
# config.mk : ORFS configuration of the carrier partition
# ============================================================================

CARRIER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export CARRIER_FLOW := $(CARRIER_ROOT)/flow/srt_carrier
export COMMON_FLOW  := $(CARRIER_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = srt_carrier
export DESIGN_NICKNAME = srt_carrier

# ---------------------------------------------------------------- sources
include $(CARRIER_FLOW)/sources.mk
CARRIER_RTL ?= $(addprefix $(CARRIER_ROOT)/,$(CARRIER_SOURCES))

export VERILOG_FILES       = $(CARRIER_RTL)
export SDC_FILE            = $(CARRIER_ROOT)/constraints/srt_carrier_flow.sdc
export CARRIER_SDC         = $(SDC_FILE)
export SYNTH_HDL_FRONTEND  = slang

MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS  = $(MACRO_LEF)
export ADDITIONAL_LIBS  = $(MACRO_LIB)
export GDS_ALLOW_EMPTY  = fake.*

export LAYER_PARASITICS_FILE = $(CARRIER_FLOW)/setup.tcl

# ---------------------------------------------------------------- synthesis
export ASAP7_USE_VT            = LVT SLVT
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
# Run 011 was synthesized this way: ABC's speed script with Booth encoding
# of the remaining operators
export SYNTH_ARGS              = -booth
export SYNTH_CANONICALIZE_TCL  = $(CARRIER_FLOW)/keep_names.tcl

# ---------------------------------------------------------------- corners
# BUFx4_ASAP7_75t_R is the port driver of the SDC, so its library is read
# at both corners and the R cells are kept out of the netlist by dont_use.
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIB,SS) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIB,FF) $(MACRO_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call DRIVER_LIB,TT) $(MACRO_LIB)

# ---------------------------------------------------------------- floorplan
include $(CARRIER_FLOW)/outline.mk

export MACRO_CHANNEL      ?= 11.8
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08
export FOOTPRINT_TCL       = $(CARRIER_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL             = $(CARRIER_FLOW)/pdn.tcl
export PIN_ORDER_FILE      = $(RESULTS_DIR)/carrier_pin_order.txt

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         ?= 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(CARRIER_FLOW)/place.tcl
export SCAN_CHAINS            = 2

# ---------------------------------------------------------------- clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CARRIER_FLOW)/clock.tcl
# SRAM inputs need about 50 ps of hold, and sign-off read them up to 91 ps
# worse than the flow at FF (run 014).
export HOLD_SLACK_MARGIN      = 25
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 20
export CTS_SETUP_ITERATIONS  ?= 150
export SKIP_LAST_GASP         = 1

# ---------------------------------------------------------------- global route
# Slew, setup and hold are repaired again on the global routes. Without
# this, 19 nets by the SRAMs kept their slew misses and the SRAM inputs
# missed hold by up to 91 ps at FF in sign-off (run 014).
export SKIP_INCREMENTAL_REPAIR ?= 0
