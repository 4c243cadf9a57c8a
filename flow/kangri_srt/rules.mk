# ============================================================================
# rules.mk : top-level flow, floorplan check and CI targets
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
TOP_WORK    ?= $(CURDIR)/build/flow/kangri_srt
TOP_RESULTS  = $(TOP_WORK)/results/asap7/kangri_srt/base
TOP_STAGE   ?= 3_place
CARRIER_CHECK_STAGE ?= 3_place

# The platform file overwrites DONT_USE_CELLS, so it is set here. DFFHQx4
# has no scan twin, and the R cells are read only for the port drivers.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/kangri_srt/config.mk \
           WORK_HOME=$(TOP_WORK) \
           NUM_CORES=4 \
           DONT_USE_CELLS="$(TOP_DONT_USE)"

# ============================================================================
# Flow stages
# ============================================================================

.PHONY: top-synth top-floorplan top-place top-clean

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-clean:
	rm -rf $(TOP_WORK)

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
	signoff run signoff/kangri_srt.toml --only lock,design,bench --out build/signoff-ci/kangri_srt
	python3 -m pytest -q tests
	$(MAKE) carrier-gpl
	$(MAKE) carrier-gpl-abstract
	signoff run signoff/srt_carrier.toml --early $(CARRIER_RESULTS)/3_3_place_gp.odb --out build/signoff-ci/srt_carrier.early
	$(MAKE) top-floorplan
	signoff run signoff/kangri_srt.toml --early $(TOP_RESULTS)/2_floorplan.odb --out build/signoff-ci/kangri_srt.early
	$(MAKE) top-check TOP_STAGE=2_floorplan CARRIER_CHECK_STAGE=3_3_place_gp
	$(MAKE) top-check-fault TOP_STAGE=2_floorplan
