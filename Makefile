# ============================================================================
# Makefile : Kangri-SRT build targets for each level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     := build
STAMPS    := $(BUILD)/stamps

.PHONY: all
all: carrier-place

# Every stage has a hash stamp that is rewritten only when the content of its
# inputs changes, and a done stamp that follows it, so file dates never
# start a stage.
# The routed, filled database and its extraction, kept as the ECO's start
define save_routed
	cp $(1)/6_1_fill.odb $(1)/6_routed.odb
	cp $(1)/6_1_fill.sdc $(1)/6_routed.sdc
	cp $(1)/6_final.spef $(1)/6_routed.spef
endef

define restore_routed
	cp $(1)/6_routed.odb $(1)/6_1_fill.odb
	cp $(1)/6_routed.sdc $(1)/6_1_fill.sdc
endef

# The routed ECO of a level, a repair session and a routing session:
# $(1) the level's flow command, $(2) its
# results folder, $(3) the setup repair's iterations, $(4) its threads (the
# router's result depends on their count: the partition's runs took 8, the
# top's from run 127 on 12)
define routed_eco
	$(call restore_routed,$(2))
	$(1) NUM_CORES=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco \
	  ECO_PARASITICS=spef \
	  ECO_SETUP_ITERATIONS=$(3) \
	  ECO_HOLD_MARGIN=10 \
	  ECO_SLEW_MARGIN=10
	$(1) NUM_CORES=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route
	$(1) do-6_report
	$(1) do-gds
endef

define hash_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# The build folder may be a link to a cache, so the link target is created.
$(BUILD):
	@mkdir -p "$$(readlink -m $@)"

# ============================================================================
# Carrier partition
# ============================================================================
CARRIER_VARIANT  ?= base
CARRIER_WORK     := $(BUILD)/flow/srt_carrier
CARRIER_RESULTS   = $(CARRIER_WORK)/results/asap7/srt_carrier/$(CARRIER_VARIANT)
CARRIER_ABSTRACT  = $(CARRIER_WORK)/abstract/$(CARRIER_VARIANT)
# Early views, from the placement or the tree stage, on which the top is
# synthesized, placed, clocked and routed while the partition routes. The
# top's final stage, its ECO and sign-off read the routed views.
CARRIER_EARLY_ABSTRACT = $(CARRIER_WORK)/abstract/$(CARRIER_VARIANT)_early
CARRIER_STAMPS    = $(STAMPS)/srt_carrier/$(CARRIER_VARIANT)

# DFFHQx4 has no scan twin, and the R cells serve only as the SDC's port
# driver. The platform assigns DONT_USE_CELLS itself, so it is set here.
CARRIER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R
# Synthesis maps to LVT alone. The SLVT cells serve timing repair after
# placement, within the 28% share.
CARRIER_SYNTH_DONT_USE := $(CARRIER_DONT_USE) *_ASAP7_75t_SL

CARRIER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/srt_carrier/config.mk \
               WORK_HOME=$(CURDIR)/$(CARRIER_WORK) \
               FLOW_VARIANT=$(CARRIER_VARIANT) \
               NUM_CORES=8 \
               DONT_USE_CELLS="$(CARRIER_DONT_USE)" \
               $(CARRIER_ARGS)

include flow/srt_carrier/sources.mk
CARRIER_RTL := $(CARRIER_SOURCES) flow/srt_carrier/sources.mk

# ---------------------------------------------------------------- stage inputs
CARRIER_SYNTH_INPUTS     = $(CARRIER_RTL) flow/srt_carrier/keep_names.tcl \
                           flow/srt_carrier/config.mk
CARRIER_FLOORPLAN_INPUTS = $(CARRIER_STAMPS)/synth.hash \
                           flow/srt_carrier/outline.mk \
                           constraints/srt_carrier_flow.sdc \
                           constraints/srt_carrier.sdc \
                           constraints/srt_carrier_common.tcl \
                           flow/srt_carrier/setup.tcl \
                           flow/srt_carrier/floorplan.tcl \
                           flow/srt_carrier/pdn.tcl \
                           flow/common/fold_constants.tcl \
                           flow/common/scan_swap.tcl
CARRIER_PLACE_INPUTS     = $(CARRIER_STAMPS)/floorplan.hash \
                           flow/srt_carrier/place.tcl \
                           flow/common/scan_stitch.tcl
CARRIER_ROUTE_INPUTS     = $(CARRIER_STAMPS)/place.hash \
                           flow/srt_carrier/clock.tcl \
                           flow/srt_carrier/sram_clock.tcl \
                           flow/srt_carrier/input_hold_eco.tcl \
                           flow/srt_carrier/global_route.tcl
CARRIER_DROUTE_INPUTS    = $(CARRIER_STAMPS)/route.hash
CARRIER_FINAL_INPUTS     = $(CARRIER_STAMPS)/droute.hash
CARRIER_VIEW_SOURCES     = flow/common/abstract.tcl \
                           flow/common/view_ports.tcl \
                           scripts/correct_view.py \
                           constraints/srt_carrier_func.sdc \
                           constraints/srt_carrier_common.tcl
CARRIER_ECO_INPUTS       = $(CARRIER_STAMPS)/final.hash \
                           flow/common/eco.tcl \
                           flow/common/eco_route.tcl \
                           flow/common/eco_wires.tcl \
                           flow/common/open_nets.tcl \
                           flow/srt_carrier/input_hold_eco.tcl
CARRIER_ABSTRACT_INPUTS  = $(CARRIER_STAMPS)/eco.hash $(CARRIER_VIEW_SOURCES)

.PHONY: FORCE
FORCE:

$(CARRIER_STAMPS)/synth.hash: FORCE | $(BUILD)
	$(call hash_stamp,$(CARRIER_SYNTH_INPUTS),$(CARRIER_SYNTH_DONT_USE))

$(CARRIER_STAMPS)/floorplan.hash: $(CARRIER_STAMPS)/synth.hash FORCE
	$(call hash_stamp,$(CARRIER_FLOORPLAN_INPUTS),$(CARRIER_ARGS))

$(CARRIER_STAMPS)/place.hash: $(CARRIER_STAMPS)/floorplan.hash FORCE
	$(call hash_stamp,$(CARRIER_PLACE_INPUTS))

$(CARRIER_STAMPS)/route.hash: $(CARRIER_STAMPS)/place.hash FORCE
	$(call hash_stamp,$(CARRIER_ROUTE_INPUTS))

$(CARRIER_STAMPS)/droute.hash: $(CARRIER_STAMPS)/route.hash FORCE
	$(call hash_stamp,$(CARRIER_DROUTE_INPUTS))

$(CARRIER_STAMPS)/final.hash: $(CARRIER_STAMPS)/droute.hash FORCE
	$(call hash_stamp,$(CARRIER_FINAL_INPUTS))

$(CARRIER_STAMPS)/eco.hash: $(CARRIER_STAMPS)/final.hash FORCE
	$(call hash_stamp,$(CARRIER_ECO_INPUTS))

$(CARRIER_STAMPS)/abstract.hash: $(CARRIER_STAMPS)/eco.hash FORCE
	$(call hash_stamp,$(CARRIER_ABSTRACT_INPUTS))

# ---------------------------------------------------------------- stages
$(CARRIER_STAMPS)/synth.done: $(CARRIER_STAMPS)/synth.hash
	$(CARRIER_ORFS) clean_synth
	$(CARRIER_ORFS) DONT_USE_CELLS="$(CARRIER_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Synthesis uses a fixed clock period, so a new SDC only needs the synthesis
# database rewritten, not a new netlist.
$(CARRIER_STAMPS)/floorplan.done: $(CARRIER_STAMPS)/floorplan.hash $(CARRIER_STAMPS)/synth.done
	cp constraints/srt_carrier_flow.sdc $(CARRIER_RESULTS)/1_2_yosys.sdc
	$(CARRIER_ORFS) do-1_synth do-floorplan
	touch $@

$(CARRIER_STAMPS)/place.done: $(CARRIER_STAMPS)/place.hash $(CARRIER_STAMPS)/floorplan.done
	$(CARRIER_ORFS) do-place
	touch $@

# Global placement alone, for CI and for the top's early abstract
$(CARRIER_STAMPS)/gpl.done: $(CARRIER_STAMPS)/place.hash $(CARRIER_STAMPS)/floorplan.done
	$(CARRIER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Early views, one OpenROAD session for each corner: $(1) the stage
define early_views
	rm -rf $(CARRIER_EARLY_ABSTRACT)
	for corner in ss ff tt; do \
	  $(CARRIER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$(1)_$$corner \
	    ABSTRACT_CORNER=$$corner \
	    ABSTRACT_STAGE=$(1) \
	    ABSTRACT_SDC=$(CURDIR)/constraints/srt_carrier_func.sdc \
	    ABSTRACT_DIR=$(CURDIR)/$(CARRIER_EARLY_ABSTRACT) || exit 1; \
	done
endef

# Views of the global placement, for CI's top floorplan. Before the tree the
# clock is one unbuffered net, so their clock insertion (min 0.2 ns, max
# 11 ns at SS) serves no clock tree at the top.
$(CARRIER_STAMPS)/gpl_abstract.done: $(CARRIER_STAMPS)/gpl.done $(CARRIER_VIEW_SOURCES)
	$(call early_views,3_3_place_gp)
	rm -f $(CARRIER_STAMPS)/cts_abstract.done
	touch $@

# Views of the clock tree stage, on which the top is laid out
$(CARRIER_STAMPS)/cts_abstract.done: $(CARRIER_STAMPS)/route.done $(CARRIER_VIEW_SOURCES)
	$(call early_views,4_cts)
	rm -f $(CARRIER_STAMPS)/gpl_abstract.done
	touch $@

$(CARRIER_STAMPS)/route.done: $(CARRIER_STAMPS)/route.hash $(CARRIER_STAMPS)/place.done
	$(CARRIER_ORFS) do-cts
	$(CARRIER_ORFS) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/srt_carrier/global_route.tcl do-5_1_grt
	touch $@

# Detailed routing is the longest stage and scales with threads, so it
# runs on twelve. Its peak memory is set by the die area, not the thread
# count (run 144).
$(CARRIER_STAMPS)/droute.done: $(CARRIER_STAMPS)/droute.hash $(CARRIER_STAMPS)/route.done
	$(CARRIER_ORFS) NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(CARRIER_STAMPS)/final.done: $(CARRIER_STAMPS)/final.hash $(CARRIER_STAMPS)/droute.done
	$(CARRIER_ORFS) do-finish
	$(CARRIER_ORFS) do-gds
	$(call save_routed,$(CARRIER_RESULTS))
	touch $@

# The last timing misses are repaired on the routed database, which is
# then reported and streamed again under the same names. Each ECO starts
# from the saved routed database, so that a changed ECO script gives the
# same result as one run from a clean build. The repair judges the routed
# SPEF: on the global-route estimate, run 022's ECO saw setup at -8.8 ps
# and no slew miss, and left -25.2 ps and 2 slew misses on the routes.
# The carrier inputs get their hold delay before the repair
# (flow/srt_carrier/input_hold_eco.tcl).
$(CARRIER_STAMPS)/eco.done: $(CARRIER_STAMPS)/eco.hash $(CARRIER_STAMPS)/final.done
	$(call routed_eco,$(CARRIER_ORFS) ECO_INPUT_HOLD_TCL=$(CURDIR)/flow/srt_carrier/input_hold_eco.tcl,$(CARRIER_RESULTS),50,8)
	touch $@

# Views of the routed partition: one OpenROAD session for each corner's
# Liberty, then the LEF, netlist, SPEF and SDC beside them
$(CARRIER_STAMPS)/abstract.done: $(CARRIER_STAMPS)/abstract.hash $(CARRIER_STAMPS)/eco.done
	for corner in ss ff tt; do \
	  $(CARRIER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner \
	    ABSTRACT_STAGE=6_final \
	    ABSTRACT_SPEF=$(CURDIR)/$(CARRIER_RESULTS)/6_final.spef \
	    ABSTRACT_SDC=$(CURDIR)/constraints/srt_carrier_func.sdc \
	    ABSTRACT_DIR=$(CURDIR)/$(CARRIER_ABSTRACT) || exit 1; \
	done
	cp $(CARRIER_RESULTS)/6_final.v $(CARRIER_RESULTS)/6_final.spef \
	  $(CARRIER_RESULTS)/6_final.sdc $(CARRIER_RESULTS)/6_final.gds $(CARRIER_ABSTRACT)/
	touch $@

# ---------------------------------------------------------------- targets
.PHONY: carrier-synth carrier-floorplan carrier-gpl carrier-gpl-abstract carrier-cts-abstract carrier-place carrier-route carrier-final carrier-eco carrier-abstract carrier-outline carrier-clean

carrier-gpl: $(CARRIER_STAMPS)/gpl.done

carrier-gpl-abstract: $(CARRIER_STAMPS)/gpl_abstract.done

carrier-cts-abstract: $(CARRIER_STAMPS)/cts_abstract.done

carrier-synth: $(CARRIER_STAMPS)/synth.done

carrier-floorplan: $(CARRIER_STAMPS)/floorplan.done

carrier-place: $(CARRIER_STAMPS)/route.done

carrier-route: $(CARRIER_STAMPS)/droute.done

carrier-final: $(CARRIER_STAMPS)/final.done

carrier-eco: $(CARRIER_STAMPS)/eco.done

carrier-abstract: $(CARRIER_STAMPS)/abstract.done

carrier-outline: $(CARRIER_STAMPS)/synth.done
	$(CARRIER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/outline.tcl \
	  RUN_LOG_NAME_STEM=outline \
	  OUTLINE_UTILIZATION=0.53 \
	  OUTLINE_ASPECT=1.3

carrier-clean:
	rm -rf $(CARRIER_WORK) $(STAMPS)/srt_carrier

# ============================================================================
# Top level
# ============================================================================
-include flow/kangri_srt/rules.mk

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS, then the sign-off command at each level and the own
# checks. The top is built in later makes, once the partition's views
# exist, so that its stages hash them: it is routed on the tree stage's
# views, and finished, repaired and signed off on the routed ones.
.PHONY: signoff

signoff:
	$(MAKE) carrier-cts-abstract
	$(MAKE) top-route
	$(MAKE) carrier-abstract
	$(MAKE) top-eco
	CARRIER_VARIANT=$(CARRIER_VARIANT) TOP_VARIANT=$(TOP_VARIANT) bash scripts/run_signoff.sh
