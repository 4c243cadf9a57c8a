#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state check of the top through reset
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/four_state
rtl=rtl
while [ "${1:-}" = "--build" ] || [ "${1:-}" = "--rtl" ]; do
  case $1 in
    --build) build=$2 ;;
    --rtl)   rtl=$2 ;;
  esac
  shift 2
done
mkdir -p "$build"

bench=tests/four_state/kangri_srt_xcheck_tb.sv
models=(tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv)
sources=("$rtl/srt_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/srt_pkg.sv" ] || sources+=("$file")
done

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

# ---------------------------------------------------------------- convert
# Icarus 13 rejects unpacked array parameters and a few other constructs of
# the RTL, and the power-up starts need every register by name, so the RTL
# is elaborated by Yosys and simulated as a plain Verilog netlist. The models
# stay black boxes and are simulated as written. The hierarchy is kept
# because Icarus takes over 20 minutes to compile the flattened top.
start=$(date +%s)
netlist=$build/kangri_srt_rtl.v
yosys -q -l "$build/convert.log" -p "read_slang --top kangri_srt --best-effort-hierarchy \
    --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeregfile_128x64 \
    ${sources[*]} ${models[*]}; proc; bwmuxmap; write_verilog -noattr $netlist" \
    > /dev/null 2>&1 || fail "Yosys could not convert the RTL, see $build/convert.log"
echo "converted in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------- starts
# unknown   every register X, as a four-state simulator powers up
# power_up  core reset and divider enable low, both AXI responses high,
#           every other register random
# random_N  every register random from seed N
starts=(unknown power_up random_2 random_3)
power_up=(--set srt_clock_reset:core_rst_n=0 --set srt_clock_reset:divider_enable=0
          --set srt_axi_regs:s_axi_bvalid=1 --set srt_axi_regs:s_axi_rvalid=1)

run_start() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p "$folder"
  case $name in
    unknown)  cp "$netlist" "$folder/netlist.v" ;;
    power_up) python3 tests/four_state/seed_state.py "$netlist" "$folder/netlist.v" --seed 1 \
                "${power_up[@]}" ;;
    random_*) python3 tests/four_state/seed_state.py "$netlist" "$folder/netlist.v" \
                --seed "${name#random_}" ;;
  esac > "$folder/seed.log" 2>&1 || { echo "start not formed"; return 1; }
  iverilog -g2012 -o "$folder/xcheck.vvp" -s kangri_srt_xcheck_tb \
    "$folder/netlist.v" "${models[@]}" "$bench" > "$folder/compile.log" 2>&1 ||
    { echo "Icarus could not compile, see $folder/compile.log"; return 1; }
  # A start takes about two minutes. A logic loop that oscillates in zero
  # time holds the simulation at one instant, so a start is stopped and
  # failed after 15 minutes.
  timeout 900 vvp -n "$folder/xcheck.vvp" +start="$name" "$@" > "$folder/simulate.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "vvp stopped after 900 s, see $folder/simulate.log"
    return 1
  fi
  [ $status -eq 0 ] || { echo "vvp exited with an error, see $folder/simulate.log"; return 1; }
  grep -v -E '^(VCD|\$finish|.*: \$finish called)' "$folder/simulate.log"
}

# Four starts in parallel, one thread each
start=$(date +%s)
for name in "${starts[@]}"; do
  run_start "$name" "$@" > "$build/$name.log" 2>&1 &
done
wait

failed=0
for name in "${starts[@]}"; do
  echo "---------------- start $name"
  cat "$build/$name.log"
  result=$(grep -E '^(PASS|FAIL)$' "$build/$name.log" | tail -1)
  [ "$result" = PASS ] || failed=$((failed + 1))
done
echo "simulated in $(( $(date +%s) - start )) s, $failed of ${#starts[@]} starts failed"
if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
