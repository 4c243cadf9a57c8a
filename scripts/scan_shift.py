#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a gate netlist
# ============================================================================

import argparse
import gzip
import os
import random
import re
import resource
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("LVT", "SLVT", "RVT")
MODELS = (
    ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv",
    ROOT / "tb/models/ICGx4_ASAP7_75t_L.sv",
    ROOT / "tb/models/fakeregfile_128x64.sv",
)
RESETS = {"rst_n": "1'b1", "axi_rst_n": "1'b1"}
HEAD = [0, 0, 1, 1] * 4
LINK_DEPTH = 32


class SetupError(Exception):
    pass


def step(message, started, peak=None):
    if peak is None:
        peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 2**20
    print(f"{message:48s} {time.time() - started:8.1f} s  {peak:6.2f} GB peak", flush=True)


def run(command, log, cwd=None):
    """Run a tool and return the peak resident memory in GB of it and its children."""
    # The peak never reads below the memory of this script, because the
    # kernel counts the image that the tool was forked from.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
        _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise SetupError(f"{command[0]} failed (exit {process.returncode}), see {log}\n" + "\n".join(tail))
    return usage.ru_maxrss / 2**20


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None

    def kind(self):
        """Return ('buffer' | 'inverter', input, output), ('scan', inverts, output) or None."""
        if len(self.inputs) == 1 and len(self.outputs) == 1 and self.state is None:
            (output, function), = self.outputs.items()
            pin = self.inputs[0]
            values = (evaluate(function, {pin: 0}), evaluate(function, {pin: 1}))
            if values == (0, 1):
                return ("buffer", pin, output)
            if values == (1, 0):
                return ("inverter", pin, output)
            return None
        if self.state and "SI" in self.inputs and "SE" in self.inputs and len(self.outputs) == 1:
            (output, function), = self.outputs.items()
            values = []
            for scan_in in (0, 1):
                pins = {pin: 0 for pin in self.inputs}
                pins.update(SE=1, SI=scan_in)
                state = evaluate(self.next_state, pins)
                if state is None:
                    return None
                values.append(evaluate(function, {self.state[0]: state, self.state[1]: 1 - state}))
            if values == [0, 1]:
                return ("scan", 0, output)
            if values == [1, 0]:
                return ("scan", 1, output)
        return None


def evaluate(expression, values):
    """Evaluate a Liberty function: ! and ' invert, * & and adjacency AND, + | OR, ^ XOR.
    A pin missing from values is unknown, and the result is None when it matters."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            return None if value is None else 1 - value
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
            result = value
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = values.get(token)
        while peek() == "'":
            take()
            result = None if result is None else 1 - result
        return result

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            other = primary()
            value = 0 if 0 in (value, other) else None if None in (value, other) else 1
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            other = conjunction()
            value = None if value is None or other is None else value ^ other
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            value = 1 if 1 in (value, other) else None if None in (value, other) else 0
        return value

    try:
        result = disjunction()
    except (IndexError, ValueError):
        return None
    return result if position == len(tokens) else None


def liberty_files(corner):
    files = []
    for group in LIBERTY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if not found:
                raise SetupError(f"no {group} {flavor} Liberty at corner {corner} in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


def read_liberty(files):
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    ff_line = re.compile(r'^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
    attribute = re.compile(r'^\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;')
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = ff_depth = -1
        in_ff = False
        direction = function = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell and (match := pin_line.match(line)):
                    pin, pin_depth = match.group(1), depth
                    direction = function = None
                elif cell and (match := ff_line.match(line)):
                    cell.state = (match.group(1), match.group(2))
                    in_ff, ff_depth = True, depth
                elif cell and (match := attribute.match(line)):
                    name, value = match.groups()
                    if in_ff and name == "next_state":
                        cell.next_state = value
                    elif pin and name == "direction":
                        direction = value.strip()
                    elif pin and name == "function":
                        function = value.strip()
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output" and function:
                        cell.outputs[pin] = function
                    pin = None
                if in_ff and depth <= ff_depth:
                    in_ff = False
                if cell and depth <= cell_depth:
                    cell = None
    return cells


def cell_models(files, work, netlist_masters, modules):
    """Write Verilog models of every master: Liberty cells through Yosys, the rest from tb/models."""
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {work / 'liberty_cells.v'}"],
        work / "yosys_cells.log")

    text = (work / "liberty_cells.v").read_text()
    provided = set()
    for model in MODELS:
        provided |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    kept = []
    defined = set()
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        if match.group(1) not in provided:
            kept.append(match.group(0))
            defined.add(match.group(1))

    # Tap cells and other physical-only masters have no pins to model
    missing = []
    for master, connected in sorted(netlist_masters.items()):
        if master in defined or master in provided or master in modules:
            continue
        if connected:
            missing.append(master)
        else:
            kept.append(f"module {master} ();\nendmodule")
    if missing:
        raise SetupError("no simulation model for " + ", ".join(missing))

    path = work / "cells.v"
    path.write_text("\n\n".join(kept) + "\n")
    return path


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            stride = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + stride, stride)]
        return [name]


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(character * 4 if character in "xXzZ" else f"{int(character, 16):04b}"
                       for character in digits)
    elif base == "o":
        text = "".join(character * 3 if character in "xXzZ" else f"{int(character, 8):03b}"
                       for character in digits)
    else:
        text = f"{int(digits):b}"
    text = text.rjust(width, "0")[-width:]
    return ["'" + character.lower() for character in text]


class Parser:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise SetupError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise SetupError(f"{self.path}: expected '{expected}' but found '{token}' "
                             f"at token {self.position}")
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise SetupError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                stride = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + stride, stride)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name(self.take())
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += (token == "(") - (token == ")")
                if depth == 0:
                    break
        name = self.name(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise SetupError(f"{self.path}: positional connections on {name} are not supported")
            pin = self.name(self.take())
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, connections)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name(self.take()))
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(self.name(token))
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(module, token)
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise SetupError(f"{self.path}: assign of unequal widths in {module.name}")
                    module.assigns += zip(left, right)
                else:
                    self.instance(module, token)
            found[module.name] = module
        return found


# ============================================================================
# Chain structure
# ============================================================================

class Level:
    def __init__(self, module, modules, cells, kinds, held):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.kinds = kinds
        self.held = held
        self.children = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in module.instances.items():
            child = modules.get(master)
            for pin, bits in connections.items():
                pin_bits = child.bits(pin) if child else [pin] * len(bits)
                if child and len(pin_bits) != len(bits):
                    raise SetupError(f"{name}: pin {pin} has {len(bits)} bits, {master} has {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    self.loads[net].append((name, pin_bit))
        for left, right in module.assigns:
            self.loads[right].append((None, left))
        self.constants = self.propagate()

    def gate(self, instance):
        master = self.module.instances[instance][0]
        cell = self.cells.get(master)
        if cell is None or cell.state is not None or len(cell.outputs) != 1:
            return None
        return cell

    def propagate(self):
        """Values that the held ports and tie cells give to nets in shift."""
        constants = {}
        queue = []
        for port, value in self.held.items():
            for bit in self.module.bits(port) if port in self.module.directions else []:
                constants[bit] = int(value[-1])
                queue.append(bit)
        for name in self.module.instances:
            cell = self.gate(name)
            if cell and not cell.inputs:
                queue.append(self.settle(name, cell, constants))
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, []) if net else []:
                if instance is None:
                    if pin not in constants:
                        constants[pin] = constants[net]
                        queue.append(pin)
                elif (cell := self.gate(instance)):
                    queue.append(self.settle(instance, cell, constants))
        return constants

    def settle(self, instance, cell, constants):
        (output, function), = cell.outputs.items()
        net = self.net(instance, output)
        if net is None or net in constants:
            return None
        values = {pin: constants.get(self.net(instance, pin)) for pin in cell.inputs}
        value = evaluate(function, {pin: value for pin, value in values.items() if value is not None})
        if value is None:
            return None
        constants[net] = value
        return net

    def passes(self, instance, pin):
        """('buffer' | 'inverter', output) when the held inputs of a gate let pin through."""
        kind = self.kinds.get(self.module.instances[instance][0])
        if kind and kind[0] in ("buffer", "inverter"):
            return (kind[0], kind[2]) if pin == kind[1] else None
        cell = self.gate(instance)
        if cell is None or pin not in cell.inputs:
            return None
        (output, function), = cell.outputs.items()
        values = {other: self.constants.get(self.net(instance, other)) for other in cell.inputs if other != pin}
        values = {other: value for other, value in values.items() if value is not None}
        low = evaluate(function, {**values, pin: 0})
        high = evaluate(function, {**values, pin: 1})
        if (low, high) == (0, 1):
            return ("buffer", output)
        if (low, high) == (1, 0):
            return ("inverter", output)
        return None

    def child(self, master):
        if master not in self.children:
            self.children[master] = Level(self.modules[master], self.modules, self.cells, self.kinds,
                                          self.held)
        return self.children[master]

    def net(self, instance, pin_bit):
        master, connections = self.module.instances[instance]
        child = self.modules.get(master)
        if child:
            pin = pin_bit.split("[")[0]
            bits = connections.get(pin, [])
            names = child.bits(pin)
            return bits[names.index(pin_bit)] if pin_bit in names and len(bits) == len(names) else None
        bits = connections.get(pin_bit, [])
        return bits[0] if len(bits) == 1 else None

    def follow(self, start, stop):
        """Walk from a net through buffers, inverters, gates held open and assigns to the first
        load that stop() accepts. Returns (load, inversions) or (None, 0)."""
        frontier = [(start, 0)]
        seen = {start}
        for _ in range(LINK_DEPTH):
            following = []
            for net, parity in frontier:
                if stop(None, net):
                    return (None, net), parity
                for instance, pin in self.loads.get(net, []):
                    if instance is None:
                        onward = (pin, parity)
                    else:
                        if stop(instance, pin):
                            return (instance, pin), parity
                        through = self.passes(instance, pin)
                        if not through:
                            continue
                        onward = (self.net(instance, through[1]), parity ^ (through[0] == "inverter"))
                    if onward[0] and onward[0] not in seen:
                        seen.add(onward[0])
                        following.append(onward)
            frontier = following
            if not frontier:
                break
        return None, 0


class Segment:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.problems = []
        self.route = []

    def add(self, other):
        self.flops += other.flops
        self.inversions += other.inversions
        self.problems += other.problems


def chain_segment(level, chain, flops, chain_lists, prefix=""):
    """Length and inversions of one chain of a level, from scan_in[chain] to scan_out[chain]."""
    segment = Segment()
    net = f"scan_in[{chain}]"
    where = f"{prefix}scan_in[{chain}]"

    if flops:
        for flop in flops:
            entry = level.module.instances.get(flop)
            if entry is None:
                segment.problems.append(f"{prefix}{flop} is in the chain list but not in the netlist")
                return segment
            kind = level.kinds.get(entry[0])
            if not kind or kind[0] != "scan":
                segment.problems.append(f"{prefix}{flop} ({entry[0]}) is not a scan flop")
                return segment
            load, parity = level.follow(net, lambda instance, pin: instance == flop and pin == "SI")
            if load is None:
                segment.problems.append(f"{prefix}{flop}/SI is not reached from {where}")
            segment.inversions += parity + kind[1]
            segment.flops += 1
            net = level.net(flop, kind[2])
            where = f"{prefix}{flop}/{kind[2]}"
            if net is None:
                segment.problems.append(f"{where} is unconnected")
                return segment
    else:
        # A chain without list entries must run through a lower level
        def partition_pin(instance, pin):
            if instance is None:
                return False
            master = level.module.instances[instance][0]
            if master in chain_lists:
                return pin.startswith("scan_in[")
            kind = level.kinds.get(master)
            return bool(kind) and kind[0] == "scan" and pin == "SI"

        while True:
            load, parity = level.follow(net, partition_pin)
            if load is None:
                segment.problems.append(f"{where} reaches no scan flop or partition, "
                                        f"so chain {chain} is not stitched")
                return segment
            instance, pin = load
            master = level.module.instances[instance][0]
            if master not in chain_lists:
                segment.problems.append(f"{where} reaches {prefix}{instance}/SI, "
                                        f"but the chain list has no chain {chain}")
                return segment
            inner = int(pin[len("scan_in["):-1])
            child = level.child(master)
            part = chain_segment(child, inner, chain_lists[master].get(inner, []), chain_lists,
                                 f"{prefix}{instance}/")
            part.inversions += parity
            segment.add(part)
            segment.route.append(f"{instance} chain {inner}")
            net = level.net(instance, f"scan_out[{inner}]")
            where = f"{prefix}{instance}/scan_out[{inner}]"
            if net is None:
                segment.problems.append(f"{where} is unconnected")
                return segment
            load, _ = level.follow(net, partition_pin)
            if load is None:
                break

    target = f"scan_out[{chain}]"
    load, parity = level.follow(net, lambda instance, pin: instance is None and pin == target)
    if load is None:
        segment.problems.append(f"{prefix}{target} is not reached from {where}")
    segment.inversions += parity
    return segment


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                raise SetupError(f"{path}:{number}: expected 'chain instance', found '{line.strip()}'")
            chains[int(fields[0])].append(re.sub(r"\\(.)", r"\1", fields[1]))
    if not chains:
        raise SetupError(f"{path}: no chains")
    return chains


# ============================================================================
# Shift cone
# ============================================================================

# The enable of a clock gate is cut with the data pins of the scan flops,
# because the test enable must hold every gate open in shift.
CUT_PINS = {"ICGx1_ASAP7_75t_L": {"ENA"}, "ICGx4_ASAP7_75t_L": {"ENA"}}


def model_outputs():
    outputs = {}
    for model in MODELS:
        text = model.read_text()
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        outputs[name] = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text))
    return outputs


def identifier(module, net):
    if net.startswith("'"):
        return "1'b" + net[1:]
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) or (bus and bus.group(1) in module.ranges):
        return net
    return "\\" + net + " "


class Cone:
    """Keeps only the logic that drives the scan path, the clocks and the
    scan enables. Cut pins are tied to X, so a shift that still depends on
    them shows X at scan_out in Icarus."""

    def __init__(self, modules, cells, kinds):
        self.modules = modules
        self.cells = cells
        self.kinds = kinds
        self.outputs = model_outputs()
        self.needed_ports = {}

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin) == "output"
        if master in self.outputs:
            return pin in self.outputs[master]
        cell = self.cells.get(master)
        return cell is not None and pin in cell.outputs

    def cut(self, master, pin):
        if pin in CUT_PINS.get(master, ()):
            return True
        kind = self.kinds.get(master)
        if kind and kind[0] == "scan":
            return pin in set(re.findall(r"[A-Za-z_]\w*", self.cells[master].next_state)) - {"SI", "SE"}
        child = self.modules.get(master)
        return bool(child) and not self.is_output(master, pin) and pin not in self.needed_ports[master]

    def inputs(self, master, connections):
        return [net for pin, bits in connections.items()
                if not self.is_output(master, pin) and not self.cut(master, pin) for net in bits]

    def reduce(self, module):
        drivers = {}
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                if self.is_output(master, pin):
                    drivers.update((bit, name) for bit in bits)
        assigned = dict(module.assigns)

        kept = set()
        queue = module.bits("scan_out") if "scan_out" in module.directions else []
        for name, (master, connections) in module.instances.items():
            kind = self.kinds.get(master)
            if (kind and kind[0] == "scan") or master in CUT_PINS:
                kept.add(name)
                queue += self.inputs(master, connections)
        seen = set()
        ports = set()
        assigns = set()
        while queue:
            net = queue.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            if net in assigned:
                assigns.add(net)
                queue.append(assigned[net])
            elif net in drivers:
                if drivers[net] not in kept:
                    kept.add(drivers[net])
                    queue += self.inputs(*module.instances[drivers[net]])
            elif module.directions.get(net.split("[")[0]) == "input":
                ports.add(net.split("[")[0])
        self.needed_ports[module.name] = ports
        return kept, assigns

    def write(self, module, kept, assigns, handle):
        handle.write(f"module {module.name} (" + ", ".join(module.ports) + ");\n")
        for port in module.ports:
            span = module.ranges.get(port)
            width = f" [{span[0]}:{span[1]}]" if span else ""
            handle.write(f"  {module.directions[port]}{width} {port};\n")

        nets = set(assigns) | {assigned for left, assigned in module.assigns if left in assigns}
        for name in kept:
            for bits in module.instances[name][1].values():
                nets.update(bits)
        for net in sorted(nets):
            if not net.startswith("'") and net.split("[")[0] not in module.directions:
                handle.write(f"  wire {identifier(module, net)};\n")

        for left, right in module.assigns:
            if left in assigns:
                handle.write(f"  assign {identifier(module, left)} = {identifier(module, right)};\n")
        for name in sorted(kept):
            master, connections = module.instances[name]
            pins = []
            for pin, bits in connections.items():
                if not bits or self.cut(master, pin):
                    value = f"{len(bits)}'b{'x' * len(bits)}" if bits else ""
                elif len(bits) == 1:
                    value = identifier(module, bits[0])
                else:
                    value = "{" + ", ".join(identifier(module, bit) for bit in bits) + "}"
                pins.append(f".{pin}({value})")
            handle.write(f"  {master} {identifier(module, name)} (" + ", ".join(pins) + ");\n")
        handle.write("endmodule\n\n")

    def netlist(self, modules, order, path):
        total = kept_total = 0
        with open(path, "w") as handle:
            for name in order:
                module = modules[name]
                kept, assigns = self.reduce(module)
                self.write(module, kept, assigns, handle)
                total += len(module.instances)
                kept_total += len(kept)
        return kept_total, total


# ============================================================================
# Bench and simulation
# ============================================================================

def shift_mode(sdc):
    text = Path(sdc).read_text()
    clock = re.search(r"create_clock\s.*?-period\s+([\d.]+)\s.*?\[get_ports\s+\{?(\w+)\}?\]", text)
    if not clock:
        raise SetupError(f"{sdc}: no create_clock on a port")
    held = {}
    for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text):
        held[port] = f"1'b{value}"
    if not held:
        raise SetupError(f"{sdc}: no case analysis on ports")
    return clock.group(2), float(clock.group(1)), held


def patterns(chains, cycles):
    streams = []
    for chain in range(chains):
        generator = random.Random(7919 * (chain + 1))
        stream = HEAD + [generator.getrandbits(1) for _ in range(cycles - len(HEAD))]
        streams.append(stream[:cycles])
    return streams


def write_bench(path, module, clock, period_ps, held, chains, cycles, pattern_file, stream_file):
    lines = []
    for port in module.ports:
        width = len(module.bits(port))
        if port == clock:
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif module.directions.get(port) == "input":
            value = held.get(port, RESETS.get(port, f"{width}'b0"))
        else:
            value = ""
        lines.append(f"    .{port:14s} ({value})")
    connections = ",\n".join(lines)
    half = period_ps / 2000.0
    path.write_text(f"""// ============================================================================
// scan_shift_tb.sv : scan shift bench of {module.name}
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic [{chains - 1}:0] pattern [CYCLES];
  logic        clk = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire  [{chains - 1}:0] scan_out;
  int          stream;

  {module.name} dut (
{connections}
  );

  always #{half:.3f} clk = ~clk;

  // Inputs change and outputs are sampled on the falling edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    stream = $fopen("{stream_file}", "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(stream, "%b", scan_out);
      if (cycle + 1 < CYCLES)
        scan_in = pattern[cycle + 1];
    end
    $fclose(stream);
    $finish;
  end

endmodule
""")


def simulate(simulator, work, sources, blocks, jobs, started):
    if simulator == "icarus":
        peak = run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"]
                   + [str(source) for source in sources], work / "compile.log")
        step("compiled with Icarus", started, peak)
        peak = run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulate.log", cwd=work)
    else:
        # Unoptimized C++ builds in a quarter of the time and still shifts a
        # partition in a few seconds.
        optimization = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
        verilate = ["verilator", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", str(jobs), "--top-module", "scan_shift_tb",
                    "-MAKEFLAGS", " ".join(optimization),
                    "-Mdir", str(work / "obj"), "-o", "scan_shift"]
        sources = [str(source) for source in sources]
        if not blocks:
            peak = run(verilate + ["--binary"] + sources, work / "compile.log")
        else:
            # A partition is verilated and compiled once as a block of its
            # own, which every copy calls. Flattened into the top, the eight
            # copies did not finish building.
            config = work / "blocks.vlt"
            config.write_text("`verilator_config\n"
                              + "".join(f'hier_block -module "{block}"\n' for block in blocks))

            # The build that --binary starts names the two outputs of a
            # block's verilation as separate targets, so a parallel make
            # verilates the block twice into the same folder at once. The
            # blocks are verilated without the build, which is then made from
            # the generated makefile.
            peak = run(verilate + ["--main", "--exe", "--hierarchical", str(config)] + sources,
                       work / "compile.log")
            step("verilated", started, peak)
            peak = run(["make", "-C", str(work / "obj"), "-f", "Vscan_shift_tb_hier.mk", "-j", str(jobs)]
                       + optimization + ["hier_build"], work / "build.log")
        step("compiled with Verilator", started, peak)
        peak = run([str(work / "obj" / "scan_shift")], work / "simulate.log", cwd=work)
    step("simulated", started, peak)


def judge(stream, observed, length, inversion):
    """Compare the output bits from the first full shift on. Returns (compared, mismatches, first)."""
    compared = mismatches = 0
    first = None
    for line in range(length - 1, len(observed)):
        expected = str(stream[line + 1 - length] ^ inversion)
        compared += 1
        if observed[line] != expected:
            mismatches += 1
            if first is None:
                first = line
    return compared, mismatches, first


def diagnose(stream, observed, shortest):
    """Latency and inversion that the observed bits fit, if any."""
    for length in range(1, len(observed) - shortest + 2):
        for inversion in (0, 1):
            compared, mismatches, _ = judge(stream, observed, length, inversion)
            if compared >= shortest and mismatches == 0:
                return f"output fits a chain of {length} flops, {'inverting' if inversion else 'not inverting'}"
    levels = set(observed)
    if levels <= {"x", "z"}:
        return "output is X"
    if len(levels) == 1:
        return f"output is stuck at {observed[0]}"
    return "output fits no chain length"


# ============================================================================
# Main
# ============================================================================

def write_netlist(odb, path, work, jobs):
    script = work / f"write_{path.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {path}\n")
    peak = run(["openroad", "-no_init", "-threads", str(jobs), "-exit", str(script)], work / f"{path.stem}.log")
    if not path.exists():
        raise SetupError(f"openroad wrote no {path}")
    return peak


# Fillers, decaps and taps connect no pin. They are more than half of the
# instances of a routed level, so they are left out of the simulated copy.
UNCONNECTED = re.compile(r"^\s*(?!module\b)\S+\s+\S+\s*\(\s*\)\s*;\s*$")


def strip_unconnected(path, copy):
    dropped = 0
    with open(path) as source, open(copy, "w") as handle:
        for line in source:
            if UNCONNECTED.match(line):
                dropped += 1
            else:
                handle.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gate netlist of the level")
    source.add_argument("--odb", type=Path, help="database to write the gate netlist from")
    parser.add_argument("--chains", type=Path, help="chain list of the level")
    partition = parser.add_mutually_exclusive_group()
    partition.add_argument("--partition-netlist", type=Path)
    partition.add_argument("--partition-odb", type=Path)
    parser.add_argument("--partition-chains", type=Path)
    parser.add_argument("--sdc", type=Path, help="shift mode SDC (default constraints/<top>_shift.sdc)")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--simulator", default="verilator", choices=("verilator", "icarus"))
    parser.add_argument("--margin", type=int, default=64, help="bits shifted beyond the longest chain")
    parser.add_argument("--cone", action="store_true",
                        help="simulate only the scan path, clocks and scan enables, with cut pins at X")
    parser.add_argument("--jobs", type=int, default=4, help="threads for OpenROAD and the Verilator build")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    started = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    hierarchical = arguments.partition_netlist or arguments.partition_odb
    if hierarchical and not arguments.partition_chains:
        raise SetupError("a top needs --partition-chains")
    if not hierarchical and not arguments.chains:
        raise SetupError("a partition needs --chains")

    # ---------------------------------------------------------------- netlists
    netlist = arguments.netlist
    if arguments.odb:
        netlist = work / "level.v"
        peak = write_netlist(arguments.odb.resolve(), netlist, work, arguments.jobs)
        step(f"netlist written from {arguments.odb.name}", started, peak)
    partition_netlist = arguments.partition_netlist
    if arguments.partition_odb:
        partition_netlist = work / "partition.v"
        peak = write_netlist(arguments.partition_odb.resolve(), partition_netlist, work, arguments.jobs)
        step(f"partition netlist written from {arguments.partition_odb.name}", started, peak)

    modules = {}
    netlists = [Path(netlist).resolve()] + ([Path(partition_netlist).resolve()] if partition_netlist else [])
    for path in netlists:
        if not Path(path).is_file():
            raise SetupError(f"cannot read netlist {path}")
    level_modules = Parser(netlist).modules()
    if partition_netlist:
        modules.update(Parser(partition_netlist).modules())
    modules.update(level_modules)
    instantiated = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in level_modules if name not in instantiated]
    if len(tops) != 1:
        raise SetupError(f"{netlist}: expected one top module, found {tops}")
    top = modules[tops[0]]
    step(f"parsed {top.name}, {sum(len(m.instances) for m in modules.values())} instances", started)

    # ---------------------------------------------------------------- cells
    files = liberty_files(arguments.corner)
    cells = read_liberty(files)
    kinds = {name: kind for name, cell in cells.items() if (kind := cell.kind())}
    masters = defaultdict(bool)
    for module in modules.values():
        for master, connections in module.instances.values():
            masters[master] |= any(connections.values())
    models = cell_models(files, work, masters, modules)
    step(f"cell models from {len(files)} Liberty files at {arguments.corner}", started)

    # ---------------------------------------------------------------- chains
    chain_lists = {}
    if hierarchical:
        partitions = [name for name in modules if name not in level_modules]
        if len(partitions) != 1:
            raise SetupError(f"{partition_netlist}: expected one partition module, found {partitions}")
        chain_lists[partitions[0]] = read_chains(arguments.partition_chains)
    level_chains = read_chains(arguments.chains) if arguments.chains else {}
    if arguments.chains is None:
        print(f"no chain list for {top.name}: chains of its own flops cannot be traced")

    if "scan_in" not in top.directions or "scan_out" not in top.directions:
        raise SetupError(f"{top.name} has no scan_in and scan_out ports")
    chains = len(top.bits("scan_in"))

    sdc = arguments.sdc or ROOT / "constraints" / f"{top.name}_shift.sdc"
    clock, period_ps, held = shift_mode(sdc)
    level = Level(top, modules, cells, kinds, {**held, **RESETS})
    segments = [chain_segment(level, chain, level_chains.get(chain, []), chain_lists)
                for chain in range(chains)]
    extra = sorted(set(level_chains) - set(range(chains)))
    if extra:
        raise SetupError(f"chain list names chains {extra}, but {top.name} has {chains}")
    step(f"traced {chains} chains", started)

    # ---------------------------------------------------------------- simulation
    longest = max([segment.flops for segment in segments] + [1])
    cycles = longest + arguments.margin
    streams = patterns(chains, cycles)
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n"
        for cycle in range(cycles)))
    stream_file = work / "scan_out.txt"
    stream_file.unlink(missing_ok=True)
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, top, clock, period_ps, held, chains, cycles, pattern_file, stream_file)
    print(f"shift mode: {clock} at {period_ps:.0f} ps, "
          + ", ".join(f"{port}={value[-1]}" for port, value in sorted(held.items()))
          + ", " + ", ".join(f"{port}={value[-1]}" for port, value in RESETS.items() if port in top.directions)
          + f", {cycles} cycles")
    blocks = []
    if arguments.cone:
        order = [name for name in modules if name in instantiated] + [top.name]
        simulated = [work / "cone.v"]
        kept, total = Cone(modules, cells, kinds).netlist(modules, order, simulated[0])
        step(f"shift cone of {kept} of {total} instances", started)
    else:
        simulated = [work / f"simulated_{index}.v" for index in range(len(netlists))]
        dropped = sum(strip_unconnected(path, copy) for path, copy in zip(netlists, simulated))
        step(f"left out {dropped} unconnected instances", started)
        if hierarchical:
            blocks = [name for name in modules if name not in level_modules]
    simulate(arguments.simulator, work, [models, *MODELS, *simulated, bench], blocks, arguments.jobs, started)

    lines = stream_file.read_text().split() if stream_file.exists() else []
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise SetupError(f"{stream_file}: expected {cycles} lines of {chains} bits, found {len(lines)}")

    # ---------------------------------------------------------------- results
    failed = 0
    for chain, segment in enumerate(segments):
        observed = [line[chains - 1 - chain] for line in lines]
        inversion = segment.inversions % 2
        label = f"chain {chain:2d}  {segment.flops:6d} flops  {segment.inversions:6d} inversions " \
                f"({'inverting' if inversion else 'not inverting'})"
        if segment.route:
            label += f"  through {', '.join(segment.route)}"
        if segment.flops == 0:
            failed += 1
            print(f"{label}  FAIL  {'; '.join(segment.problems) or 'no flops'}; {diagnose(streams[chain], observed, arguments.margin)}")
            continue
        compared, mismatches, first = judge(streams[chain], observed, segment.flops, inversion)
        if mismatches == 0 and not segment.problems:
            print(f"{label}  PASS  {compared} bits matched")
            continue
        failed += 1
        detail = list(segment.problems[:3])
        if len(segment.problems) > 3:
            detail.append(f"{len(segment.problems) - 3} more structural problems")
        if mismatches:
            detail.append(f"{mismatches} of {compared} bits differ from cycle {first + 1}")
            detail.append(diagnose(streams[chain], observed, arguments.margin))
        else:
            detail.append(f"{compared} bits matched")
        print(f"{label}  FAIL  {'; '.join(detail)}")

    print(f"scan shift {top.name}: {chains - failed} passed, {failed} failed, "
          f"{time.time() - started:.0f} s")
    print("PASS" if failed == 0 else "FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SetupError, OSError) as error:
        print(f"error: {error}")
        print("FAIL")
        sys.exit(2)
