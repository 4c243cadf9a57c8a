#!/usr/bin/env python3
"""correct_view.py : set a partition view's port arcs to the partition's own figures

The timing model that OpenROAD writes for a partition (write_timing_model)
gives each output arc the port's latest path at nominal delay, and each
check arc nominal delays. The top derates delay arcs but not checks, so
hold on the partition's outputs reads late there, and hold and setup at
its inputs read without the partition's own derate. flow/common/
view_ports.tcl measures, in the session that wrote the view, each port's
earliest clock-to-output at nominal delay and each input's derated checks.
This script writes the view again with

  * every output arc (rising_edge) shifted so that, at the load of the
    measurement, it gives the port's earliest arrival; the table's shape
    over the load is kept, and so are the transition tables;
  * every hold_rising and setup_rising value replaced by the measured one.

The top's setup through the partition's outputs then reads the earliest
path, which is early by the spread between a port's paths; the report
gives that spread, and flat timing judges those paths with the netlist.

It stops with an error when an arc has no measurement, a measurement has
no arc, a table is not of the form that write_timing_model writes, or a
value moves the wrong way: an output arc later than the model's, or a
check less strict than the model's nominal one.

usage: correct_view.py MODEL.lib PORTS.tsv OUT.lib
"""

import re
import sys

TOLERANCE_PS = 2.0


class ViewError(Exception):
    pass


def read_ports(path):
    load = None
    values = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                match = re.match(r"#\s*load\s+(\S+)$", line)
                if match:
                    load = float(match.group(1))
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                raise ViewError(f"{path}:{number}: unparsed line: {line}")
            port, rf, kind, value = fields
            if kind not in ("out_min", "out_max", "hold", "setup"):
                raise ViewError(f"{path}:{number}: unknown kind {kind}")
            values[(port, rf, kind)] = float(value)
    if load is None:
        raise ViewError(f"{path}: no load line")
    if not values:
        raise ViewError(f"{path}: no measurement")
    return load, values


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        c = text[i]
        if c == "{":
            depth += 1
        elif c == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise ViewError("unbalanced braces")


def numbers(s):
    return [float(x) for x in s.replace(" ", "").split(",") if x]


def interp(index, vals, x):
    if len(index) != len(vals) or len(index) < 2:
        raise ViewError("table of unexpected size")
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            return vals[i] + (vals[i + 1] - vals[i]) * (x - index[i]) / (index[i + 1] - index[i])


def fix_table(body, name, new_value_at, pin):
    """Rewrite one table group named name inside a timing body."""
    match = re.search(name + r"\s*\(([^)]*)\)\s*\{", body)
    if not match:
        raise ViewError(f"{pin}: no {name} table")
    end = block_end(body, match.start())
    table = body[match.start():end]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table)
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', table)
    if not values or re.search(r"index_2", table):
        raise ViewError(f"{pin}: {name} is not a one-dimensional table or a scalar")
    vals = numbers(values.group(1))
    new_vals = new_value_at(numbers(index.group(1)) if index else None, vals)
    text = ",".join(f"{v:.5f}" for v in new_vals)
    table = table[:values.start(1)] + text + table[values.end(1):]
    return body[:match.start()] + table + body[end:]


def correct(lib_text, load, ports):
    used = set()
    shifts = {"out": [], "hold": [], "setup": []}
    spread = []
    out = []
    pos = 0
    for match in re.finditer(r'\n(\s*)pin\s*\(\s*"([^"]+)"\s*\)\s*\{', lib_text):
        if match.start() < pos:
            continue
        pin = match.group(2)
        end = block_end(lib_text, match.start())
        block = lib_text[match.start():end]
        new_block = []
        bpos = 0
        for tmatch in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
            tend = block_end(block, tmatch.start())
            body = block[tmatch.start():tend]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            kind = kind.group(1) if kind else "combinational"
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
            if kind == "rising_edge":
                for rf, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    key = (pin, rf, "out_min")
                    if key not in ports:
                        raise ViewError(f"{pin}: output arc without a measured {rf} arrival")
                    used.add(key)
                    target = ports[key]
                    late = ports.get((pin, rf, "out_max"))
                    if late is not None:
                        used.add((pin, rf, "out_max"))
                        spread.append((late - target, pin, rf))

                    def shifted(index, vals, target=target, rf=rf):
                        if index is None:
                            raise ViewError(f"{pin}: {rf} output arc has no load index")
                        shift = interp(index, vals, load) - target
                        if shift < -TOLERANCE_PS:
                            raise ViewError(f"{pin}: {rf} model arc {-shift:.2f} ps earlier than the measured earliest path")
                        shifts["out"].append((shift, pin, rf))
                        return [v - shift for v in vals]
                    body = fix_table(body, table, shifted, pin)
            elif kind in ("hold_rising", "setup_rising"):
                check = kind.split("_")[0]
                for rf, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    key = (pin, rf, check)
                    if key not in ports:
                        raise ViewError(f"{pin}: {check} arc without a measured {rf} value")
                    used.add(key)
                    target = ports[key]

                    def replaced(index, vals, target=target, rf=rf, check=check):
                        if index is not None or len(vals) != 1:
                            raise ViewError(f"{pin}: {check} {rf} is not a scalar")
                        change = target - vals[0]
                        if change < -TOLERANCE_PS:
                            raise ViewError(f"{pin}: measured {check} {rf} {-change:.2f} ps less strict than the model's")
                        shifts[check].append((change, pin, rf))
                        return [target]
                    body = fix_table(body, table, replaced, pin)
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ViewError(f"{pin}: timing type {kind} is not handled")
            new_block.append(block[bpos:tmatch.start()])
            new_block.append(body)
            bpos = tend
        new_block.append(block[bpos:])
        out.append(lib_text[pos:match.start()])
        out.append("".join(new_block))
        pos = end
    out.append(lib_text[pos:])
    unused = sorted(set(k for k in ports if k[2] in ("out_min", "hold", "setup")) - used)
    if unused:
        raise ViewError(f"{len(unused)} measurements have no arc in the view, first {unused[0]}")
    return "".join(out), shifts, spread


def summary(label, rows):
    if not rows:
        return f"{label}: none"
    rows = sorted(rows)
    mid = rows[len(rows) // 2][0]
    return (f"{label}: {len(rows)} values, change {rows[0][0]:+.2f} ({rows[0][1]} {rows[0][2]}) "
            f"median {mid:+.2f} largest {rows[-1][0]:+.2f} ({rows[-1][1]} {rows[-1][2]}) ps")


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    model, table, out = argv[1:]
    try:
        load, ports = read_ports(table)
        with open(model) as fh:
            text = fh.read()
        fixed, shifts, spread = correct(text, load, ports)
    except (OSError, ViewError) as err:
        print(f"correct_view: {err}", file=sys.stderr)
        return 1
    with open(out, "w") as fh:
        fh.write(fixed)
    print(f"correct_view: {out} at a load of {load} fF")
    print("  " + summary("output arcs moved earlier by", [(s, p, r) for s, p, r in shifts["out"]]))
    print("  " + summary("hold checks stricter by", shifts["hold"]))
    print("  " + summary("setup checks stricter by", shifts["setup"]))
    print("  " + summary("spread of a port's paths (latest - earliest)", spread))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
