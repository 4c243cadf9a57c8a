# ============================================================================
# rules.mk : top-level flow, floorplan check and CI targets
# ============================================================================

TOP_VARIANT ?= base
TOP_WORK    := $(BUILD)/flow/kangri_srt
TOP_RESULTS  = $(TOP_WORK)/results/asap7/kangri_srt/$(TOP_VARIANT)
TOP_STAMPS   = $(STAMPS)/kangri_srt/$(TOP_VARIANT)
TOP_STAGE   ?= 3_place
CARRIER_CHECK_STAGE ?= 3_place

# The platform file overwrites DONT_USE_CELLS, so it is set here. DFFHQx4
# has no scan twin, and the R cells are read only for the port drivers.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Synthesis to detailed route read the partition's early views
# (carrier-gpl-abstract or carrier-cts-abstract), the final stage and the
# ECO its routed ones, whose LEF is the same outline, pins and blockages.
TOP_ORFS_VIEWS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/kangri_srt/config.mk \
           WORK_HOME=$(CURDIR)/$(TOP_WORK) \
           FLOW_VARIANT=$(TOP_VARIANT) \
           NUM_CORES=4 \
           CARRIER_ABSTRACT=$(CURDIR)/$(1) \
           DONT_USE_CELLS="$(TOP_DONT_USE)" \
           $(TOP_ARGS)
TOP_ORFS_EARLY = $(call TOP_ORFS_VIEWS,$(CARRIER_EARLY_ABSTRACT))
TOP_ORFS       = $(call TOP_ORFS_VIEWS,$(CARRIER_ABSTRACT))

# ============================================================================
# Flow stages
# ============================================================================

include flow/kangri_srt/sources.mk

TOP_SYNTH_INPUTS     = $(TOP_SOURCES) flow/kangri_srt/sources.mk flow/kangri_srt/config.mk \
                       flow/common/keep_names.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash \
                       constraints/kangri_srt.sdc \
                       constraints/kangri_srt_common.tcl \
                       flow/kangri_srt/setup.tcl \
                       flow/kangri_srt/floorplan_size.tcl \
                       flow/kangri_srt/floorplan.tcl \
                       flow/kangri_srt/pdn.tcl \
                       flow/kangri_srt/bump_sites.tcl \
                       flow/common/scan_swap.tcl \
                       $(CARRIER_EARLY_ABSTRACT)/srt_carrier.lef
TOP_PLACE_INPUTS     = $(TOP_STAMPS)/floorplan.hash \
                       flow/kangri_srt/place.tcl \
                       flow/common/scan_stitch.tcl
TOP_CTS_INPUTS       = $(TOP_STAMPS)/place.hash \
                       flow/kangri_srt/clock.tcl \
                       flow/kangri_srt/clock_lib.tcl \
                       $(wildcard $(CARRIER_EARLY_ABSTRACT)/srt_carrier_*.lib)
TOP_ROUTE_INPUTS     = $(TOP_STAMPS)/cts.hash
TOP_FINAL_INPUTS     = $(TOP_STAMPS)/route.hash \
                       $(CARRIER_ABSTRACT)/srt_carrier.lef \
                       $(CARRIER_ABSTRACT)/6_final.gds \
                       $(wildcard $(CARRIER_ABSTRACT)/srt_carrier_*.lib)
TOP_ECO_INPUTS       = $(TOP_STAMPS)/final.hash \
                       flow/common/eco.tcl \
                       flow/common/eco_route.tcl \
                       flow/common/eco_wires.tcl \
                       flow/common/open_nets.tcl \
                       flow/kangri_srt/clock_eco.tcl \
                       flow/kangri_srt/clock_lib.tcl \
                       flow/kangri_srt/input_hold_eco.tcl

$(TOP_STAMPS)/synth.hash: FORCE | $(BUILD)
	$(call hash_stamp,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE) $(TOP_ARGS))

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call hash_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call hash_stamp,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call hash_stamp,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/cts.hash FORCE
	$(call hash_stamp,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/route.hash FORCE
	$(call hash_stamp,$(TOP_FINAL_INPUTS))

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/final.hash FORCE
	$(call hash_stamp,$(TOP_ECO_INPUTS),$(TOP_ECO_ARGS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS_EARLY) clean_synth
	$(TOP_ORFS_EARLY) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	cp constraints/kangri_srt.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS_EARLY) do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS_EARLY) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(TOP_ORFS_EARLY) do-cts
	touch $@

# Global route is a stage of its own, so that it can be judged before the
# detailed route, which holds 25 to 28 GB and waits for the partition's.
# Its slew repair keeps 20% of the limit free, so that the routed ECO finds
# few slew misses, because the ECO cannot time the nets that its buffers
# split.
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/cts.done
	$(TOP_ORFS_EARLY) SLEW_MARGIN=20 do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	$(TOP_ORFS_EARLY) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash $(TOP_STAMPS)/route.done
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call save_routed,$(TOP_RESULTS))
	touch $@

# The last misses are repaired on the routed database, judged on its own
# extracted SPEF: run 119's global routes read +2.1 ps of setup where
# sign-off read -67.6 ps, and +10 ps of hold on the carrier input ports
# where sign-off read -13.3 ps at FF. The database is then reported and
# streamed again under the same names.
# The ECO routes every signal net again and pads scan inputs on split nets
# (flow/common/eco.tcl). Its repair runs on 4 threads and its router on 8.
TOP_ECO_ARGS = ECO_CLOCK_TCL=$(CURDIR)/flow/kangri_srt/clock_eco.tcl \
               ECO_INPUT_HOLD_TCL=$(CURDIR)/flow/kangri_srt/input_hold_eco.tcl \
               ECO_PADDING=1 ECO_REROUTE=all ECO_SCAN_HOLD_STEPS=2

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/final.done
	$(call restore_routed,$(TOP_RESULTS))
	$(TOP_ORFS) NUM_CORES=4 $(TOP_ECO_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_PARASITICS=spef ECO_SETUP_ITERATIONS=200 \
	  ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=10
	$(TOP_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route
	$(TOP_ORFS) do-6_report
	$(TOP_ORFS) do-gds
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-clean

top-synth: $(TOP_STAMPS)/synth.done

top-floorplan: $(TOP_STAMPS)/floorplan.done

top-place: $(TOP_STAMPS)/place.done

top-cts: $(TOP_STAMPS)/cts.done

top-grt: $(TOP_STAMPS)/grt.done

top-route: $(TOP_STAMPS)/route.done

top-final: $(TOP_STAMPS)/final.done

top-eco: $(TOP_STAMPS)/eco.done

top-clean:
	rm -rf $(TOP_WORK) $(STAMPS)/kangri_srt

# ============================================================================
# Floorplan check
# ============================================================================

CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py

.PHONY: top-check top-check-fault

top-check:
	$(CHECK_FLOORPLAN) \
	  --carrier-config flow/srt_carrier/config.mk \
	  --carrier-odb $(CARRIER_RESULTS)/$(CARRIER_CHECK_STAGE).odb \
	  --top-config flow/kangri_srt/config.mk \
	  --top-odb $(TOP_RESULTS)/$(TOP_STAGE).odb

# The fault configuration routes signals on M8 and narrows the spine, so the
# check must fail on it.
top-check-fault:
	@if $(CHECK_FLOORPLAN) --top-config tests/faults/kangri_srt_config.mk \
	  --top-odb $(TOP_RESULTS)/$(TOP_STAGE).odb; then \
	  echo "check_floorplan accepted tests/faults/kangri_srt_config.mk"; exit 1; \
	else \
	  echo "check_floorplan rejected tests/faults/kangri_srt_config.mk as it must"; \
	fi

# ============================================================================
# CI
# ============================================================================

.PHONY: ci

ci:
	signoff run signoff/srt_carrier.toml --only lock,design,bench --out build/signoff-ci/srt_carrier
	signoff run signoff/kangri_srt.toml --only lock,design,bench,coverage --out build/signoff-ci/kangri_srt
	python3 -m pytest -q tests
	$(MAKE) carrier-gpl
	$(MAKE) carrier-gpl-abstract
	signoff run signoff/srt_carrier.toml --early $(CARRIER_RESULTS)/3_3_place_gp.odb --out build/signoff-ci/srt_carrier.early
	$(MAKE) top-floorplan
	signoff run signoff/kangri_srt.toml -D carrier=$(CARRIER_VARIANT)_early --early $(TOP_RESULTS)/2_floorplan.odb --out build/signoff-ci/kangri_srt.early
	$(MAKE) top-check TOP_STAGE=2_floorplan CARRIER_CHECK_STAGE=3_3_place_gp
	$(MAKE) top-check-fault TOP_STAGE=2_floorplan
