#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, every corner and mode
# ============================================================================

set -u
cd "$(dirname "$0")/.."

RESULTS=build/flow
TOP_DIR=$RESULTS/kangri_srt/results/asap7/kangri_srt/base
CARRIER_DIR=$RESULTS/srt_carrier/results/asap7/srt_carrier/r4

top_netlist=$TOP_DIR/6_final.v
carrier_netlist=$CARRIER_DIR/6_final.v
top_spef=$TOP_DIR/6_final.spef
carrier_spef=$CARRIER_DIR/6_final.spef
top_odb=
carrier_odb=
corners="ss ff"
modes="func shift"
out=build/checks/flat_timing
estimate=0
signoff=0
clocks=propagated

usage() {
  cat <<EOF
usage: $0 [options]
  --top-netlist FILE     top final netlist ($top_netlist)
  --carrier-netlist FILE partition final netlist ($carrier_netlist)
  --top-odb FILE         write the top netlist from this database instead
  --carrier-odb FILE     write the partition netlist from this database instead
  --top-spef FILE        top parasitics ($top_spef), or none
  --carrier-spef FILE    partition parasitics ($carrier_spef), or none
  --estimate             estimate both SPEF files from the databases' placement
  --corners "ss ff"      corners, one sta session each
  --modes "func shift"   modes
  --ideal-clocks         time with ideal clocks, as before the tree
  --signoff              fail unless both SPEF files are read and clocks propagated
  --out DIR              reports ($out)
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)     top_netlist=$2; shift ;;
    --carrier-netlist) carrier_netlist=$2; shift ;;
    --top-odb)         top_odb=$2; shift ;;
    --carrier-odb)     carrier_odb=$2; shift ;;
    --top-spef)        top_spef=$2; shift ;;
    --carrier-spef)    carrier_spef=$2; shift ;;
    --estimate)        estimate=1 ;;
    --corners)         corners=$2; shift ;;
    --modes)           modes=$2; shift ;;
    --ideal-clocks)    clocks=ideal ;;
    --signoff)         signoff=1 ;;
    --out)             out=$2; shift ;;
    *)                 usage ;;
  esac
  shift
done

if [ "$estimate" = 1 ] && [ -z "$top_odb$carrier_odb" ]; then
  echo "FAIL  inputs read                             --estimate needs --top-odb or --carrier-odb"
  exit 1
fi
mkdir -p "$out"
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# ============================================================================
# Netlists and estimated parasitics from databases
# ============================================================================

# The layer RC of each level's flow is set before the estimate.
from_database() {
  local level=$1 odb=$2 setup=$3
  if [ ! -f "$odb" ]; then
    echo "FAIL  inputs read                             cannot read $odb"
    exit 1
  fi
  # A database from before the clock tree is timed with ideal clocks
  case $(basename "$odb") in
    [123]_*) clocks=ideal ;;
  esac
  local commands="read_db $odb
write_verilog $out/$level.v"
  # The estimate needs the units of a Liberty file, and one corner's RC
  # serves both because the kit has a single extraction corner.
  if [ "$estimate" = 1 ]; then
    commands="foreach file [glob \$::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*LVT_SS_nldm_2*.lib*] { read_liberty \$file }
$commands
source $setup
estimate_parasitics -placement -spef_file $out/$level.spef"
  fi
  # openroad keeps going after an error on its input, so the files are checked
  rm -f "$out/$level.v" "$out/$level.spef"
  echo "$commands" | openroad -no_init -no_splash -threads 4 > "$out/$level.write.log" 2>&1
  if [ ! -s "$out/$level.v" ] || { [ "$estimate" = 1 ] && [ ! -s "$out/$level.spef" ]; }; then
    echo "FAIL  inputs read                             $odb not written, see $out/$level.write.log"
    exit 1
  fi
}

if [ -n "$top_odb" ]; then
  from_database kangri_srt "$top_odb" flow/kangri_srt/setup.tcl
  top_netlist=$out/kangri_srt.v
  top_spef=none
  [ "$estimate" = 1 ] && top_spef=$out/kangri_srt.spef
fi
if [ -n "$carrier_odb" ]; then
  from_database srt_carrier "$carrier_odb" flow/srt_carrier/setup.tcl
  carrier_netlist=$out/srt_carrier.v
  carrier_spef=none
  [ "$estimate" = 1 ] && carrier_spef=$out/srt_carrier.spef
fi

# ============================================================================
# Nets across the partitions' edges
# ============================================================================

# sta keeps one parasitic network for a net that crosses a partition's edge,
# the SPEF read last, so each such net gets the wire of both levels joined
# at the pin (scripts/stitch_boundary_spef.py), read after both levels.
boundary_spef=none
if [ "$top_spef" != none ] && [ "$carrier_spef" != none ]; then
  boundary_spef=$out/boundary.spef
  rm -f "$boundary_spef"
  if ! python3 scripts/stitch_boundary_spef.py "$top_spef" "$carrier_spef" srt_carrier "$boundary_spef" \
       > "$out/boundary.log" 2>&1; then
    echo "FAIL  inputs read                             boundary nets not joined, see $out/boundary.log"
    exit 1
  fi
  echo "NOTE  boundary nets                           $(head -1 "$out/boundary.log")"
fi

# ============================================================================
# One sta session per corner and mode
# ============================================================================

status=0
for corner in $corners; do
  for mode in $modes; do
    log=$out/flat_${corner}_${mode}.log
    echo "---- $corner $mode ($log)"
    FLAT_CORNER=$corner FLAT_MODE=$mode \
    FLAT_TOP_NETLIST=$top_netlist FLAT_CARRIER_NETLIST=$carrier_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_CARRIER_SPEF=$carrier_spef FLAT_BOUNDARY_SPEF=$boundary_spef \
    FLAT_CLOCKS=$clocks FLAT_SIGNOFF=$signoff FLAT_REPORTS=$out FLAT_PLATFORM=$PLATFORM_DIR \
      sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    result=$?
    grep -E '^(PASS|FAIL|NOTE) ' "$log"
    # Any warning on the joined networks (a name sta does not find, a pin
    # not on the net it names) leaves that net with a part of its wire. A
    # top SPEF from before run 123's ECO gave 584 warnings 'not connected to
    # net', which a check for 'not found' alone had passed.
    if [ "$boundary_spef" != none ]; then
      unknown=$(grep -c "boundary.spef line [0-9]*," "$log")
      if [ "$unknown" -gt 0 ]; then
        echo "FAIL  boundary nets                           $unknown warnings on $boundary_spef, see $log"
        status=1
      fi
    fi
    sed -n '/^Partition /,/^$/p; /^Level /,/^$/p' "$log"
    if [ $result -ne 0 ]; then
      status=1
      grep -q -E '^(PASS|FAIL)  [0-9]+ of the checks' "$log" || echo "FAIL  $corner $mode session stopped, see $log"
    fi
  done
done

echo "$([ $status = 0 ] && echo PASS || echo FAIL)  flat timing over corners $corners and modes $modes"
exit $status
