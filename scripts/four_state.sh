#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state X check of the top after reset
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/four_state
if [ "${1:-}" = "--build" ]; then
  build=$2
  shift 2
fi
mkdir -p "$build"

bench=tests/four_state/kangri_srt_xcheck_tb.sv
models=(tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv)
sources=(rtl/srt_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/srt_pkg.sv ] || sources+=("$file")
done

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

# ---------------------------------------------------------------- compile
start=$(date +%s)
if iverilog -g2012 -o "$build/xcheck.vvp" -s kangri_srt_xcheck_tb \
     "${sources[@]}" "${models[@]}" "$bench" > "$build/compile_rtl.log" 2>&1; then
  echo "Icarus compiled the RTL as written"
else
  # Icarus 13 rejects unpacked array parameters and a few other constructs
  # of the RTL, so the RTL is elaborated by Yosys and simulated as a plain
  # Verilog netlist. The models stay black boxes and are simulated as written.
  # The hierarchy is kept because Icarus takes over 20 minutes to compile
  # the flattened top.
  echo "Icarus cannot compile the RTL as written ($(grep -m1 -E 'sorry|error' "$build/compile_rtl.log"))"
  echo "converting the RTL to a Verilog netlist with Yosys read_slang"
  yosys -q -l "$build/convert.log" -p "read_slang --top kangri_srt --best-effort-hierarchy \
      --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeregfile_128x64 \
      ${sources[*]} ${models[*]}; proc; bwmuxmap; write_verilog -noattr $build/kangri_srt_rtl.v" \
      > /dev/null 2>&1 || fail "Yosys could not convert the RTL, see $build/convert.log"
  iverilog -g2012 -o "$build/xcheck.vvp" -s kangri_srt_xcheck_tb \
    "$build/kangri_srt_rtl.v" "${models[@]}" "$bench" > "$build/compile.log" 2>&1 ||
    { head -20 "$build/compile.log"; fail "Icarus could not compile the converted RTL, see $build/compile.log"; }
fi
echo "compiled in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------- simulate
start=$(date +%s)
vvp -n "$build/xcheck.vvp" "$@" > "$build/simulate.log" 2>&1
status=$?
grep -v -E '^(VCD|\$finish|.*: \$finish called)' "$build/simulate.log"
echo "simulated in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp exited with $status"
result=$(grep -E '^(PASS|FAIL)$' "$build/simulate.log" | tail -1)
[ -n "$result" ] || fail "the bench gave no result"
[ "$result" = PASS ]
