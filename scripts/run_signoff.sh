#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : sign-off runs and own checks of both levels
# ============================================================================

set -u
cd "$(dirname "$0")/.."

carrier=${CARRIER_VARIANT:-base}
top=${TOP_VARIANT:-base}
checks=build/checks
carrier_results=build/flow/srt_carrier/results/asap7/srt_carrier/$carrier
top_results=build/flow/kangri_srt/results/asap7/kangri_srt/$top
carrier_abstract=build/flow/srt_carrier/abstract/$carrier

rm -rf "$checks"
mkdir -p "$checks"
summary=()
failed=0

# Every step runs; a failure is recorded and the next step starts.
step() {
  local name=$1
  shift
  echo "==== $name: $*"
  "$@" > "$checks/$name.log" 2>&1
  local status=$?
  tail -3 "$checks/$name.log"
  if [ $status -eq 0 ]; then
    summary+=("PASS  $name")
  else
    summary+=("FAIL  $name (exit $status, $checks/$name.log)")
    failed=1
  fi
}

# ============================================================================
# Sign-off command
# ============================================================================

# The partition runs first, because the top's levels check reads its verdict.
step signoff_srt_carrier signoff run signoff/srt_carrier.toml -D variant="$carrier"
step signoff_kangri_srt signoff run signoff/kangri_srt.toml -D variant="$top" -D carrier="$carrier"

# ============================================================================
# Own checks
# ============================================================================

# The partition's starting utilization is read on its placed database,
# since hold buffers and repair raise it by about 3% on the final one.
step floorplan openroad -python -exit scripts/check_floorplan.py \
  --carrier-config flow/srt_carrier/config.mk --carrier-odb "$carrier_results/3_place.odb" \
  --top-config flow/kangri_srt/config.mk --top-odb "$top_results/6_final.odb"

step slvt openroad -python -exit scripts/check_slvt.py \
  --carrier-odb "$carrier_results/6_final.odb" --top-odb "$top_results/6_final.odb"

step clock_srt_carrier python3 scripts/check_clock.py --level carrier \
  --odb "$carrier_results/6_final.odb" --spef "$carrier_results/6_final.spef" \
  --out "$checks/clock_srt_carrier"
step clock_kangri_srt python3 scripts/check_clock.py --level top \
  --odb "$top_results/6_final.odb" --spef "$top_results/6_final.spef" \
  --carrier-abstract "$carrier_abstract" --out "$checks/clock_kangri_srt"

step scan_srt_carrier python3 scripts/scan_shift.py \
  --odb "$carrier_results/6_final.odb" --chains "$carrier_results/scan_chains.txt" \
  --work "$checks/scan_srt_carrier"
step scan_kangri_srt python3 scripts/scan_shift.py \
  --odb "$top_results/6_final.odb" --chains "$top_results/scan_chains.txt" \
  --partition-odb "$carrier_results/6_final.odb" --partition-chains "$carrier_results/scan_chains.txt" \
  --work "$checks/scan_kangri_srt"

step four_state bash scripts/four_state.sh --build "$checks/four_state"

# Flat timing reads the netlists and parasitics that the sign-off runs wrote.
step flat_timing bash scripts/flat_timing.sh --signoff \
  --top-netlist build/signoff/kangri_srt/layout/final.v \
  --carrier-netlist build/signoff/srt_carrier/layout/final.v \
  --top-spef build/signoff/kangri_srt/parasitics/SS.spef \
  --carrier-spef build/signoff/srt_carrier/parasitics/SS.spef \
  --out "$checks/flat_timing"

# ============================================================================
# Summary
# ============================================================================

echo
printf '%s\n' "${summary[@]}" | tee "$checks/summary.txt"
exit $failed
