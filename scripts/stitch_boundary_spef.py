#!/usr/bin/env python3
"""stitch_boundary_spef.py : one parasitic network for each net that crosses a partition's edge

Flat timing reads the top's SPEF and, with -path, the partition's SPEF for
each copy. A net that crosses a partition's edge is one net once the
levels are linked, and sta keeps one parasitic network for it: the SPEF
read last. The other side's wire is then lost; on run 123 with run 023 an
output buffer in the partition drove 0.37 fF of top wire instead of that
plus its own 1.98 fF, and read 14 ps fast at SS.

This writes, for every top net that reaches a partition pin, one network:
the top's wire and the wire of the partition's port net behind each pin,
joined at the pin. Cells on both sides keep their connections; the
partition's are named through the instance. Coupling capacitance is kept
as capacitance to ground, as sta treats it by default. Read the output
after both levels' SPEF files.

It stops with an error when the units differ, a partition pin has no port
net in the partition's SPEF, a line is not understood, or a partition
instance is not found in the top's SPEF.

usage: stitch_boundary_spef.py TOP.spef CARRIER.spef MASTER OUT.spef
"""

import sys
from collections import defaultdict


class SpefError(Exception):
    pass


def read_spef(path, keep_net):
    """Header, name map, divider, delimiter, and the D_NETs chosen by keep_net(conns)."""
    header = {}
    names = {}
    nets = {}
    with open(path) as fh:
        lines = iter(fh)
        section = None
        for line in lines:
            s = line.strip()
            if not s or s.startswith("//"):
                continue
            if s.startswith("*NAME_MAP"):
                section = "map"
                continue
            if s.startswith("*PORTS"):
                section = "ports"
                continue
            if s.startswith("*D_NET"):
                section = "nets"
                parts = s.split()
                if len(parts) != 3:
                    raise SpefError(f"{path}: unparsed line: {s}")
                net = {"name": parts[1], "cap": float(parts[2]), "conn": [], "cap_lines": [], "res": []}
                part = None
                for body in lines:
                    b = body.strip()
                    if not b:
                        continue
                    if b == "*END":
                        break
                    if b in ("*CONN", "*CAP", "*RES"):
                        part = b
                        continue
                    if b.startswith("*INDUC"):
                        raise SpefError(f"{path}: inductance is not handled")
                    if part == "*CONN":
                        f = b.split()
                        if f[0] not in ("*P", "*I") or len(f) < 3:
                            raise SpefError(f"{path}: unparsed line: {b}")
                        net["conn"].append(f)
                    elif part == "*CAP":
                        f = b.split()
                        if len(f) not in (3, 4):
                            raise SpefError(f"{path}: unparsed line: {b}")
                        net["cap_lines"].append(f[1:])
                    elif part == "*RES":
                        f = b.split()
                        if len(f) != 4:
                            raise SpefError(f"{path}: unparsed line: {b}")
                        net["res"].append(f[1:])
                    else:
                        raise SpefError(f"{path}: unparsed line: {b}")
                else:
                    raise SpefError(f"{path}: file ends inside {parts[1]}")
                if keep_net(net, names):
                    nets[net["name"]] = net
                continue
            if section == "map" and s.startswith("*"):
                key, _, value = s.partition(" ")
                names[key] = value.strip()
                continue
            if section == "ports":
                continue
            if s.startswith("*"):
                key, _, value = s.partition(" ")
                header[key] = value.strip()
                continue
            raise SpefError(f"{path}: unparsed line: {s}")
    return header, names, nets


def unmap(name, names):
    if name.startswith("*"):
        if name not in names:
            raise SpefError(f"name {name} is not in the name map")
        return names[name]
    return name


def split_node(node, names, delimiter):
    """(object, suffix) of a node 'a:b', with the object unmapped; suffix None for a port."""
    if delimiter in node:
        obj, _, suffix = node.rpartition(delimiter)
        return unmap(obj, names), suffix
    return unmap(node, names), None


def own_node(net, fields, delimiter):
    """The node of a *CAP entry that lies on this net: a coupling entry
    names a node of another net too, on either side."""
    if len(fields) == 2:
        return fields[0]
    mine = {f[1] for f in net["conn"]}
    prefix = net["name"] + delimiter
    for node in fields[:2]:
        if node in mine or node.startswith(prefix):
            return node
    raise SpefError(f"coupling entry {' '.join(fields)} names no node of {net['name']}")


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    top_path, carrier_path, master, out_path = argv[1:]
    try:
        # The partition's port nets: those with a *P connection
        c_header, c_names, c_nets = read_spef(
            carrier_path, lambda net, names: any(f[0] == "*P" for f in net["conn"]))
        # The top's nets that reach a pin of the partition master
        t_header, t_names, t_nets = read_spef(
            top_path, lambda net, names: any(f[0] == "*I" and f[-1] == master for f in net["conn"]))
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if c_header.get(key) != t_header.get(key):
                raise SpefError(f"{key} differs: {t_header.get(key)} at the top, {c_header.get(key)} in the partition")
        t_div, t_del = t_header.get("*DIVIDER"), t_header.get("*DELIMITER")
        c_del = c_header.get("*DELIMITER")
        if not t_div or not t_del or not c_del:
            raise SpefError("a SPEF header has no divider or delimiter")

        # Port name -> the partition's port net. A net on two ports (a
        # feedthrough) would join two top nets into one: its top nets keep
        # their own network, and the ports are listed.
        port_net = {}
        through = []
        for net in c_nets.values():
            ports = [unmap(f[1], c_names) for f in net["conn"] if f[0] == "*P"]
            if len(ports) > 1:
                through.extend(ports)
                continue
            for port in ports:
                if port in port_net:
                    raise SpefError(f"partition port {port} is on two nets")
                port_net[port] = net
        if not t_nets:
            raise SpefError(f"no top net reaches a pin of {master}")

        written = 0
        pins = 0
        skipped = set()
        unwired = set()
        with open(out_path, "w") as out:
            # sta reads the header fields in the standard's order, all of them
            out.write('*SPEF "ieee 1481-1999"\n')
            out.write(f'*DESIGN {t_header.get("*DESIGN", chr(34) + "top" + chr(34))}\n')
            out.write(f'*DATE {t_header.get("*DATE", chr(34) + chr(34))}\n')
            out.write('*VENDOR "Kangri-SRT"\n')
            out.write('*PROGRAM "scripts/stitch_boundary_spef.py"\n')
            out.write('*VERSION "1"\n')
            out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
            out.write(f"*DIVIDER {t_div}\n*DELIMITER {t_del}\n*BUS_DELIMITER []\n")
            for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                if key in t_header:
                    out.write(f"{key} {t_header[key]}\n")
            out.write("\n")
            for t_net in t_nets.values():
                t_name = unmap(t_net["name"], t_names)
                ground = defaultdict(float)
                res = []
                conns = []
                joins = {}  # (instance, port) -> internal node of the join
                serial = [0]

                def new_node():
                    serial[0] += 1
                    return f"{t_name}{t_del}{1000000 + serial[0]}"

                # The top's side
                for f in t_net["conn"]:
                    if f[0] == "*I" and f[-1] == master:
                        inst, pin = split_node(f[1], t_names, t_del)
                        if pin in through:
                            conns.append(f)
                            skipped.add(f"{inst}{t_div}{pin}")
                        elif pin not in port_net:
                            # No wire behind the pin in the partition: the
                            # port reaches no cell there
                            conns.append(f)
                            unwired.add(pin)
                        else:
                            joins[(inst, pin)] = new_node()
                    else:
                        conns.append(f)
                if not joins:
                    continue

                def top_node(node):
                    obj, suffix = split_node(node, t_names, t_del)
                    if suffix is not None and (obj, suffix) in joins:
                        return joins[(obj, suffix)]
                    return obj if suffix is None else f"{obj}{t_del}{suffix}"

                for f in t_net["cap_lines"]:
                    ground[top_node(own_node(t_net, f, t_del))] += float(f[-1])
                for a, b, r in t_net["res"]:
                    res.append((top_node(a), top_node(b), r))
                conns = [[f[0], top_node(f[1])] + f[2:] for f in conns]
                total = t_net["cap"]

                # Each partition's side
                for (inst, pin), join in joins.items():
                    net = port_net.get(pin)
                    if net is None:
                        raise SpefError(f"{inst}{t_div}{pin}: no port net {pin} in the partition's SPEF")
                    pins += 1
                    c_net_name = unmap(net["name"], c_names)
                    local = {}

                    def c_node(node, net=net, inst=inst, pin=pin, join=join, local=local, c_net_name=c_net_name):
                        obj, suffix = split_node(node, c_names, c_del)
                        if suffix is None:
                            if obj != pin:
                                raise SpefError(f"{inst}: port node {obj} on the net of {pin}")
                            return join
                        if obj == c_net_name:
                            if node not in local:
                                local[node] = new_node()
                            return local[node]
                        return f"{inst}{t_div}{obj}{t_del}{suffix}"

                    for f in net["conn"]:
                        if f[0] == "*P":
                            continue
                        conns.append(["*I", c_node(f[1])] + f[2:])
                    for f in net["cap_lines"]:
                        ground[c_node(own_node(net, f, c_del))] += float(f[-1])
                    for a, b, r in net["res"]:
                        res.append((c_node(a), c_node(b), r))
                    total += net["cap"]

                out.write(f"*D_NET {t_name} {total:.6g}\n*CONN\n")
                for f in conns:
                    out.write(" ".join(f) + "\n")
                out.write("*CAP\n")
                for i, (node, cap) in enumerate(ground.items(), 1):
                    out.write(f"{i} {node} {cap:.6g}\n")
                out.write("*RES\n")
                for i, (a, b, r) in enumerate(res, 1):
                    out.write(f"{i} {a} {b} {r}\n")
                out.write("*END\n\n")
                written += 1
    except (OSError, SpefError) as err:
        print(f"stitch_boundary_spef: {err}", file=sys.stderr)
        return 1
    print(f"stitch_boundary_spef: {written} top nets joined to {pins} partition port nets in {out_path}")
    if unwired:
        print(f"stitch_boundary_spef: {len(unwired)} partition ports have no net in the partition's SPEF and keep the top's network: "
              + " ".join(sorted(unwired)))
    if skipped:
        print(f"stitch_boundary_spef: {len(skipped)} pins on a partition net that joins two ports keep the top's network alone: "
              + " ".join(sorted(skipped)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
