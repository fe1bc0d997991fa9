#!/usr/bin/env python3
"""One SPEF for flat timing: the top's nets with each partition copy's nets inside.

sta reads a partition's SPEF under each copy's path, but a net that crosses the partition's edge
then has two parasitic networks, the top's up to the partition pin and the partition's from its
port on, and sta joins neither to the other: the top's driver sees only part of its loads. This
script writes each such net as one network, joined at the partition pin, under the top's net
name, and every other partition net under the copy's path (u_part0/_12345_).

Coupling capacitances are written as capacitance to ground on the net's own node, as sta reads
them by default. A partition net that joins two ports stops the merge. A partition pin whose
port has no net in the partition's SPEF (an input that nothing inside reads) ends the top's net.

Usage: merge_spef.py TOP.spef PART.spef PARTITION OUT.spef
"""

import re
import sys


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("name", "cap", "conns", "caps", "res")

    def __init__(self, name, cap):
        self.name = name
        self.cap = cap
        self.conns = []  # (kind, node, rest of the line)
        self.caps = []  # (node, other node or None, value)
        self.res = []  # (node, node, value)


def read_spef(path):
    """Header lines, ports, nets (in order), with every *N reference replaced by its name."""
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")
    names = {}
    header = []
    ports = []
    nets = []
    section = "header"
    net = None
    reference = re.compile(r"\*(\d+)")

    def resolve(token):
        def name(match):
            key = match.group(1)
            if key not in names:
                raise SpefError(f"{path}: *{key} is not in the name map")
            return names[key]
        return reference.sub(name, token) if token.startswith("*") else token

    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    net = Net(resolve(words[1]), float(words[2]))
                    nets.append(net)
                    section = "net"
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    net = None
                    section = "between"
                elif section == "header":
                    header.append(line.rstrip("\n"))
                elif section == "names":
                    names[head[1:]] = words[1]
                elif section == "ports":
                    ports.append((resolve(head), " ".join(words[1:])))
                elif section == "conn":
                    if head not in ("*P", "*I"):
                        raise SpefError(f"{path}:{number}: unexpected connection '{line.strip()}'")
                    rest = " ".join(resolve(word) if word.startswith("*") and word[1:2].isdigit()
                                    else word for word in words[2:])
                    net.conns.append((head, resolve(words[1]), rest))
                elif section == "cap":
                    if len(words) == 3:
                        net.caps.append((resolve(words[1]), None, float(words[2])))
                    elif len(words) == 4:
                        net.caps.append((resolve(words[1]), resolve(words[2]), float(words[3])))
                    else:
                        raise SpefError(f"{path}:{number}: unparsed capacitance '{line.strip()}'")
                elif section == "res":
                    if len(words) != 4:
                        raise SpefError(f"{path}:{number}: unparsed resistance '{line.strip()}'")
                    net.res.append((resolve(words[1]), resolve(words[2]), float(words[3])))
                elif section == "between" and head.startswith("*"):
                    raise SpefError(f"{path}:{number}: unexpected '{head}' between nets")
                else:
                    raise SpefError(f"{path}:{number}: unparsed line '{line.strip()}'")
            except (IndexError, ValueError):
                raise SpefError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not nets:
        raise SpefError(f"{path}: no net")
    return header, ports, nets


def own_nodes(net):
    """The nodes that belong to a net: its pins and ports, and its internal nodes."""
    pins = {node for _, node, _ in net.conns}
    prefix = net.name + ":"
    return lambda node: node in pins or node.startswith(prefix)


def ground_caps(net):
    """Capacitances to ground, a coupling capacitance given to the net's own node."""
    own = own_nodes(net)
    for node, other, value in net.caps:
        if other is None:
            yield node, value
        elif own(node):
            yield node, value
        elif own(other):
            yield other, value
        else:
            raise SpefError(f"net {net.name}: capacitance between {node} and {other}, neither its own")


def write_net(out, name, cap, conns, caps, res):
    out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    for kind, node, rest in conns:
        out.write(f"{kind} {node} {rest}\n".replace(" \n", "\n"))
    out.write("*CAP\n")
    for index, (node, value) in enumerate(caps, 1):
        out.write(f"{index} {node} {value:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, value) in enumerate(res, 1):
        out.write(f"{index} {first} {second} {value:.6g}\n")
    out.write("*END\n\n")


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1])
        return 2
    top_path, part_path, partition, out_path = argv[1:]
    top_header, top_ports, top_nets = read_spef(top_path)
    _, part_ports, part_nets = read_spef(part_path)

    # The partition's port nets: port -> net
    port_net = {}
    for net in part_nets:
        ports = [node for kind, node, _ in net.conns if kind == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{part_path}: net {net.name} joins the ports {' '.join(ports)}")
        for port in ports:
            port_net[port] = net

    # The partition pins in the top: copy -> pins, from the connections that name the partition
    copies = {}
    for net in top_nets:
        for kind, node, rest in net.conns:
            if kind == "*I" and rest.split()[-2:] == ["*D", partition]:
                copy, _, pin = node.rpartition(":")
                copies.setdefault(copy, set()).add(pin)
    if not copies:
        raise SpefError(f"{top_path}: no pin of {partition}")

    merged = 0
    unread = set()
    with open(out_path, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port, rest in top_ports:
            out.write(f"{port} {rest}\n")
        out.write("\n")

        joined = {copy: set() for copy in copies}
        for net in top_nets:
            conns = []
            caps = list(ground_caps(net))
            res = list(net.res)
            cap = net.cap
            junctions = {}
            for kind, node, rest in net.conns:
                copy, _, pin = node.rpartition(":")
                if kind == "*I" and copy in copies and rest.split()[-2:] == ["*D", partition]:
                    junctions[node] = (copy, pin)
                else:
                    conns.append((kind, node, rest))
            if junctions:
                rename = {}
                count = [0]

                def internal(node):
                    if node not in rename:
                        count[0] += 1
                        rename[node] = f"{net.name}:{900000 + count[0]}"
                    return rename[node]

                for node in junctions:
                    internal(node)
                for node, (copy, pin) in junctions.items():
                    if pin not in port_net:
                        # a port that nothing inside reads: the top's net ends at the pin
                        unread.add(f"{copy}:{pin}")
                        continue
                    inner = port_net[pin]
                    joined[copy].add(inner.name)
                    local = {pin: rename[node]}

                    def place(inner_node, copy=copy, inner=inner, local=local):
                        if inner_node in local:
                            return local[inner_node]
                        if inner_node.startswith(inner.name + ":"):
                            local[inner_node] = internal(f"{copy}/{inner_node}")
                            return local[inner_node]
                        return f"{copy}/{inner_node}"

                    for kind, inner_node, rest in inner.conns:
                        if kind == "*P":
                            continue
                        conns.append((kind, place(inner_node), rest))
                    for inner_node, value in ground_caps(inner):
                        caps.append((place(inner_node), value))
                    for first, second, value in inner.res:
                        res.append((place(first), place(second), value))
                    cap += inner.cap
                # the top's own nodes at the partition pins become internal nodes of the net
                caps = [(rename.get(node, node), value) for node, value in caps]
                res = [(rename.get(a, a), rename.get(b, b), value) for a, b, value in res]
                merged += 1
            write_net(out, net.name, cap, conns, caps, res)

        written = 0
        for copy in sorted(copies):
            for inner in part_nets:
                if inner.name in joined[copy]:
                    continue
                ports = {node for kind, node, _ in inner.conns if kind == "*P"}

                def place(inner_node, copy=copy, ports=ports, inner=inner):
                    if inner_node in ports:
                        return f"{copy}/{inner.name}:{900001}"
                    return f"{copy}/{inner_node}"

                conns = [(kind, place(node), rest) for kind, node, rest in inner.conns if kind == "*I"]
                caps = [(place(node), value) for node, value in ground_caps(inner)]
                res = [(place(a), place(b), value) for a, b, value in inner.res]
                write_net(out, f"{copy}/{inner.name}", inner.cap, conns, caps, res)
                written += 1
    print(f"merge_spef: {len(top_nets)} top nets, {merged} of them joined with partition nets; "
          f"{written} partition nets in {len(copies)} copies ({' '.join(sorted(copies))}); "
          f"{len(unread)} partition pins with no net inside")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except SpefError as error:
        print(f"merge_spef: {error}")
        sys.exit(1)
