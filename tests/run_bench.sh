#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run every testbench run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Another RTL folder and build folder can be given, for example to run the
# bench on an earlier copy of the RTL
build=build/bench
rtl=rtl
while [ "${1:-}" = "--build" ] || [ "${1:-}" = "--rtl" ]; do
  case $1 in
    --build) build=$2 ;;
    --rtl)   rtl=$2 ;;
  esac
  shift 2
done

runs=(workload loop resets axi late masking gap pmd2 pmd2_mask3 burst errors p0
      overlap_response overlap_p0 power_random read_stream read_poll ready_core ready_axi
      small_r rotation_step late_join late_join_mask3 init_axi_reset both_overlap
      response_reset late_drop)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Runs that start from a random state of every flop
declare -A options=(
  [power_random]="+verilator+rand+reset+2 +verilator+seed+20"
)

mkdir -p "$build"

# Build
sources=("$rtl/srt_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/srt_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/kangri_srt_tb.sv)

verilator --binary --timing -Wno-fatal -j "${BENCH_JOBS:-4}" \
  --top-module kangri_srt_tb -Mdir "$build/obj" -o kangri_srt_tb \
  "${sources[@]}" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs, each from the project root
total=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/kangri_srt_tb" +test="$run" +period_ns=1.25 ${options[$run]:-} > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-16s %6.2f s  %s  %s\n' "$run" "$seconds" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total            %6.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
