#!/usr/bin/env bash
# ============================================================================
# srt_spine_run.sh : build and run the spine unit benches
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=build/spine/unit
benches=(srt_fill_in_tb srt_model_fit_tb srt_spine_tb srt_axi_regs_tb)
if [ $# -gt 0 ]; then
  benches=("$@")
fi

mkdir -p "$build"
python3 tests/unit/srt_spine_vectors.py "$build" --models 64 --rounds 96 || exit 1

sources=(
  rtl/srt_pkg.sv
  rtl/srt_sync.sv
  rtl/srt_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_L.sv
  rtl/srt_clock_reset.sv
  rtl/srt_moment_sum.sv
  rtl/srt_fill_in.sv
  rtl/srt_model_fit.sv
  rtl/srt_model_bcast.sv
  rtl/srt_axi_regs.sv
  rtl/srt_spine.sv
  rtl/srt_sram_128x64.sv
  tb/models/fakeregfile_128x64.sv
  rtl/srt_state_bank.sv
)

passed=0
failed=0
for bench in "${benches[@]}"; do
  case $bench in
    srt_fill_in_tb)   vectors=+vectors=$build/fill_in.hex ;;
    srt_model_fit_tb) vectors=+vectors=$build/rounds.hex ;;
    *)                vectors= ;;
  esac

  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$bench" \
       -Mdir "$build/obj_$bench" "${sources[@]}" "tests/unit/$bench.sv" \
       > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  timeout 60 "$build/obj_$bench/V$bench" $vectors > "$build/$bench.log" 2>&1
  if grep -q "^PASS $bench" "$build/$bench.log" && ! grep -q "^FAIL" "$build/$bench.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    grep "^FAIL" "$build/$bench.log" | head -5
    echo "FAIL $bench, see $build/$bench.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
