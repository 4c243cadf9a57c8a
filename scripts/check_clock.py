# ============================================================================
# check_clock.py : clock skew, insertion delay and slew after the tree
# ============================================================================

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBERTY = PLATFORM / "lib" / "NLDM"
THREADS = 4

# Sign-off holds the registers on port paths to 5% of the period or 30 ps
# from their mean arrival on ASAP7. The tighter of the two is used here.
PORT_SPREAD_PERCENT = 5.0
PORT_SPREAD_PS = 30.0

# The carrier budget allows 20 ps between the top's clock and the
# partition's, so the eight partition clock pins are held to that spread.
PARTITION_PIN_SPREAD_PS = 20.0

LEVELS = {
    "carrier": {"design": "srt_carrier", "setup": "flow/srt_carrier/setup.tcl"},
    "top": {"design": "kangri_srt", "setup": "flow/kangri_srt/setup.tcl"},
}

failures = []


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:40s} {figure}")
    if not passed:
        failures.append(name)


def note(name, figure):
    print(f"NOTE  {name:40s} {figure}")


# ============================================================================
# Timing session
# ============================================================================

SESSION = r"""
foreach liberty $liberty_files { read_liberty $liberty }
read_db $database
source $setup_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

proc emit {args} { puts "CLOCK [join $args \t]" }

# Arrivals exist only once the search has run
report_wns
report_worst_slack -min

# Clock network, walked from every clock source
set clock_sources {}
foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]
  lappend clock_sources {*}[get_property $clock sources]
}

set visited [dict create]
set frontier $clock_sources
set tree_cells 0
while {[llength $frontier]} {
  set next {}
  foreach driver $frontier {
    set loads {}
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} { lappend loads [$connected next] }
    $connected finish
    foreach load $loads {
      if {[$load is_top_level_port] || ![$load is_leaf] || [get_property $load direction] ne "input"} continue
      set name [get_full_name $load]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      set instance [$load instance]
      set outputs {}
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} { lappend outputs $output }
      }
      set cell [get_property $instance ref_name]
      if {[llength $outputs]} {
        set library_cell [get_lib_cells -quiet */$cell]
        if {[llength $library_cell] && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
          incr tree_cells
        }
        emit tree $name $cell [get_property $load slew_max]
        foreach output $outputs {
          dict set visited [get_full_name $output] 1
          emit tree [get_full_name $output] $cell [get_property $output slew_max]
          lappend next $output
        }
      } else {
        set block [[sta::sta_to_db_inst $instance] getMaster]
        set kind [expr {[$block isBlock] ? "macro" : "register"}]
        set times {}
        foreach vertex [$load vertices] {
          foreach side {min max} {
            foreach edge {rise fall} {
              set paths [$vertex path_iterator $edge $side]
              while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^]\S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} continue
                dict lappend times $clock,$side [expr {[$path arrival] * 1e12}]
              }
              $paths finish
            }
          }
        }
        dict for {key values} $times {
          lassign [split $key ,] clock side
          if {$side eq "min"} {
            emit sink $name $kind $cell $clock [tcl::mathfunc::min {*}$values] \
              [tcl::mathfunc::max {*}[dict get $times $clock,max]] [get_property $load slew_max]
          }
        }
        if {![dict size $times]} { emit sink $name $kind $cell none 0 0 [get_property $load slew_max] }
      }
    }
  }
  set frontier $next
}
emit tree_cells $tree_cells

# Liberty slew limits as the timer applies them
sta::redirect_string_begin
report_check_types -max_slew -violators
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]
      && [dict exists $visited $pin]} {
    emit slew_violation $pin $limit $slew
  }
}

# Registers on port paths
if {$port_registers} {
  set ports_in [all_inputs -no_clocks]
  foreach path_end [find_timing_paths -from $ports_in -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    emit port_end [get_full_name [[$path_end pin] instance]]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [[[$path_end path] start_path] pin]
    emit port_start [get_full_name [$start instance]]
  }
}
emit done
"""


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def liberty_files(corner, carrier_abstract):
    grade = corner.upper()
    files = []
    for flavor in ("LVT", "SLVT"):
        files += sorted(LIBERTY.glob(f"asap7sc7p5t_*_{flavor}_{grade}_nldm_2*.lib*"))
    files += sorted(LIBERTY.glob(f"asap7sc7p5t_INVBUF_RVT_{grade}_nldm_2*.lib*"))
    files.append(LIBERTY / "fakeregfile_128x64.lib")
    if carrier_abstract:
        files.append(Path(carrier_abstract) / f"srt_carrier_{corner}.lib")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise RuntimeError(f"missing Liberty {' '.join(missing)}")
    return files


def run_session(args, corner, mode, log):
    level = LEVELS[args.level]
    sdc = Path(args.sdc_dir) / f"{level['design']}_{mode}.sdc"
    if not sdc.is_file():
        raise RuntimeError(f"cannot read {sdc}")
    settings = {
        "liberty_files": tcl_list(liberty_files(corner, args.carrier_abstract if args.level == "top" else None)),
        "database": "{" + str(Path(args.odb).resolve()) + "}",
        "setup_file": "{" + str(ROOT / level["setup"]) + "}",
        "sdc_file": "{" + str(sdc) + "}",
        "spef_file": "{" + (str(Path(args.spef).resolve()) if args.spef else "") + "}",
        "port_registers": "1" if mode == "func" else "0",
    }
    script = "".join(f"set {key} {value}\n" for key, value in settings.items()) + SESSION
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM))
    # Relative paths in the SDC are taken from the project root
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit"],
                            input=script, capture_output=True, text=True, cwd=ROOT, env=environment)
    log.write_text(result.stdout + result.stderr)
    records = [line.split("\t") for line in result.stdout.splitlines() if line.startswith("CLOCK ")]
    records = [[fields[0][len("CLOCK "):]] + fields[1:] for fields in records]
    if result.returncode != 0 or not records or records[-1] != ["done"]:
        raise RuntimeError(f"timing session failed, see {log}")
    return sdc, records


# ============================================================================
# Clock transition limit
# ============================================================================

def sdc_clock_slew_limit(sdc):
    limits = []
    pending = [sdc]
    while pending:
        path = pending.pop()
        for line in path.read_text().splitlines():
            line = line.split("#")[0]
            source = re.match(r"\s*source\s+(\S+)", line)
            if source and not source.group(1).startswith("/"):
                pending.append(ROOT / source.group(1))
            if "set_max_transition" in line and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                if value is None:
                    raise RuntimeError(f"unparsable clock transition limit in {path}: {line.strip()}")
                limits.append(float(value.group(1)))
    return min(limits) if limits else None


# ============================================================================
# Figures
# ============================================================================

def summary(values):
    return f"{len(values):7d} {min(values):8.1f} {statistics.fmean(values):8.1f} {max(values):8.1f} " \
           f"{max(values) - min(values):8.1f}"


def check_latency(args, corner, records):
    label = f"{args.level} {corner}"
    clocks = {fields[1]: (float(fields[2]), fields[3] == "1") for fields in records if fields[0] == "clock"}
    sinks = [fields for fields in records if fields[0] == "sink"]
    tree_cells = int(next(fields[1] for fields in records if fields[0] == "tree_cells"))

    report(f"{label} clock tree built", tree_cells > 0 and len(sinks) > 0,
           f"{tree_cells} buffers and inverters in the tree, {len(sinks)} sink pins")
    if tree_cells == 0 or not sinks:
        return
    unclocked = [fields[1] for fields in sinks if fields[4] == "none"]
    report(f"{label} sinks reached by a clock", not unclocked,
           f"{len(unclocked)} without a clock arrival {' '.join(unclocked[:3])}")

    port_instances = {fields[1] for fields in records if fields[0] in ("port_end", "port_start")}
    for clock, (period, propagated) in sorted(clocks.items()):
        mine = [fields for fields in sinks if fields[4] == clock]
        if not mine:
            continue
        if not propagated:
            report(f"{label} {clock} propagated", False, "ideal clock")
            continue

        # Latency as the middle of the early and late arrival, as the budgets count it
        latency = {fields[1]: (float(fields[5]) + float(fields[6])) / 2 for fields in mine}
        groups = {}
        for fields in mine:
            kind = "registers" if fields[2] == "register" else f"{fields[3]} pins"
            groups.setdefault(kind, []).append(latency[fields[1]])
        print(f"      {label} {clock}, func mode")
        print(f"      {'Sinks':28s} {'Count':>7s} {'Min ps':>8s} {'Mean ps':>8s} {'Max ps':>8s} {'Skew ps':>8s}")
        for kind, values in sorted(groups.items()):
            print(f"      {kind:28s} {summary(values)}")
        every = list(latency.values())
        print(f"      {'all sinks':28s} {summary(every)}")
        note(f"{label} {clock} insertion and skew",
             f"mean {statistics.fmean(every):.1f} ps, skew {max(every) - min(every):.1f} ps, "
             "no limit is written for either")

        registers = groups.get("registers", [])
        if not registers:
            continue
        mean = statistics.fmean(registers)
        limit = min(PORT_SPREAD_PERCENT / 100 * period, PORT_SPREAD_PS)
        on_ports = [(abs(latency[fields[1]] - mean), fields[1]) for fields in mine
                    if fields[2] == "register" and fields[1].rsplit("/", 1)[0] in port_instances]
        if not on_ports:
            report(f"{label} {clock} port registers", False, "no register found on a port path")
        else:
            worst, pin = max(on_ports)
            report(f"{label} {clock} port registers", worst <= limit,
                   f"{len(on_ports)} within {worst:.1f} ps of the mean {mean:.1f} ps "
                   f"(limit {limit:.1f} ps), worst {pin}")

        partitions = [latency[fields[1]] for fields in mine if fields[3] == "srt_carrier"]
        # The partitions run on core_clk alone, so the divided clock reaches none.
        if args.level == "top" and clock != "axi_clk":
            if len(partitions) != 8:
                report(f"{label} {clock} partition clock pins", False, f"{len(partitions)} of 8 found")
            else:
                spread = max(partitions) - min(partitions)
                report(f"{label} {clock} partition clock pins", spread <= PARTITION_PIN_SPREAD_PS,
                       f"spread {spread:.1f} ps (limit {PARTITION_PIN_SPREAD_PS:.0f} ps), "
                       f"{mean - statistics.fmean(partitions):.1f} ps ahead of the register mean")


def check_slew(args, corner, mode, sdc, records):
    label = f"{args.level} {corner} {mode}"
    slews = {fields[1]: float(fields[-1]) for fields in records if fields[0] in ("tree", "sink")}
    pins = [(value, name) for name, value in slews.items()]
    if not pins:
        report(f"{label} clock slew", False, "no clock pin found")
        return
    worst, pin = max(pins)
    sink_worst, sink = max((float(fields[-1]), fields[1]) for fields in records if fields[0] == "sink")
    print(f"      {label}: worst slew {worst:.1f} ps over {len(pins)} clock pins at {pin}")
    print(f"      {label}: worst sink slew {sink_worst:.1f} ps at {sink}")

    # The timer applies the Liberty limits but was seen to pass clock pins
    # over an SDC set_max_transition -clock_path, so that one is compared here.
    over = [fields for fields in records if fields[0] == "slew_violation"]
    worst_over = max(over, key=lambda fields: float(fields[3]) - float(fields[2]), default=None)
    detail = f", worst {worst_over[3]} ps against {worst_over[2]} ps at {worst_over[1]}" if worst_over else ""
    report(f"{label} clock slew, Liberty", not over, f"{len(over)} clock pins over their limit{detail}")

    limit = sdc_clock_slew_limit(sdc)
    if limit is None:
        note(f"{label} clock slew, SDC", f"no clock transition limit in {sdc.name}")
        return
    over = sorted((value, name) for value, name in pins if value > limit)
    detail = f", worst {over[-1][0]:.1f} ps at {over[-1][1]}" if over else ""
    report(f"{label} clock slew, SDC", not over, f"{len(over)} clock pins over {limit:g} ps{detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints"))
    parser.add_argument("--carrier-abstract", default=str(ROOT / "build/flow/srt_carrier/abstract/base"))
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", default=str(ROOT / "build/checks/clock"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.spef:
        note(f"{args.level} parasitics", args.spef)
    else:
        note(f"{args.level} parasitics", "placement estimate, not sign-off")

    for corner in args.corners:
        for mode in args.modes:
            try:
                if not Path(args.odb).is_file():
                    raise RuntimeError(f"cannot read {args.odb}")
                sdc, records = run_session(args, corner, mode, out / f"{args.level}_{corner}_{mode}.log")
                if mode == "func":
                    check_latency(args, corner, records)
                check_slew(args, corner, mode, sdc, records)
            except Exception as error:
                report(f"{args.level} {corner} {mode} inputs read", False, str(error))

    print(f"{'FAIL' if failures else 'PASS'}  {len(failures)} of the checks failed")
    sys.exit(1 if failures else 0)


main()
