#!/usr/bin/env python3
# ============================================================================
# spef_join.py    Nets across the partition edges as one SPEF network
# ============================================================================

import argparse
import sys
import time

HEADER_KEYS = ["*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"]
SECTIONS = {"*CONN", "*CAP", "*RES"}


class JoinError(Exception):
    pass


def split_node(name, delimiter):
    """Splits a node at its last unescaped delimiter, or returns (name, None)."""
    position = len(name) - 1
    while position > 0:
        if name[position] == delimiter:
            backslashes = 0
            while position - backslashes - 1 >= 0 and name[position - backslashes - 1] == "\\":
                backslashes += 1
            if backslashes % 2 == 0:
                return name[:position], name[position + 1:]
        position -= 1
    return name, None


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []

    def nodes(self, delimiter):
        """Names that lie on this net: its pins and ports, and its own inner nodes."""
        own = {entry[1] for entry in self.conn}
        for line in self.caps + self.resistors:
            for node in line[:-1]:
                base, suffix = split_node(node, delimiter)
                if base == self.name and suffix is not None and suffix.isdigit():
                    own.add(node)
        return own


class Spef:
    """One level's SPEF, holding only the nets that the caller keeps."""

    def __init__(self, path, keep):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.name_map = {}
        self.ports = {}
        self.nets = []
        self.read(keep)

    def fail(self, number, text):
        raise JoinError(f"{self.path} line {number}: {text}")

    def expand(self, token):
        if not token.startswith("*"):
            return token
        index, separator, rest = token.partition(self.header["*DELIMITER"])
        if index not in self.name_map:
            raise JoinError(f"{self.path}: {index} is not in the name map")
        return self.name_map[index] + separator + rest

    def read(self, keep):
        section = "header"
        net = None
        skip = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                word = fields[0]

                # Header, name map and ports
                if section == "header" and word not in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    if not word.startswith("*"):
                        self.fail(number, f"unparsed header line: {line.strip()}")
                    self.header[word] = " ".join(fields[1:])
                    self.header_lines.append(line.rstrip("\n"))
                    continue
                if word == "*NAME_MAP":
                    self.check_header(number)
                    section = "map"
                    continue
                if word == "*PORTS":
                    if section == "header":
                        self.check_header(number)
                    section = "ports"
                    continue
                if section == "map" and word != "*D_NET":
                    if len(fields) != 2 or not word[1:].isdigit():
                        self.fail(number, f"unparsed name map line: {line.strip()}")
                    self.name_map[word] = fields[1]
                    continue
                if section == "ports" and word != "*D_NET":
                    if word.startswith("*") and word not in self.name_map or len(fields) < 2:
                        self.fail(number, f"unparsed port line: {line.strip()}")
                    self.ports[self.expand(word)] = fields[1]
                    continue

                # Nets
                if word == "*D_NET":
                    if section == "header":
                        self.check_header(number)
                    if net is not None:
                        self.fail(number, f"net {net.name} has no *END")
                    if len(fields) != 3:
                        self.fail(number, f"unparsed net line: {line.strip()}")
                    net = Net(self.expand(fields[1]), float(fields[2]))
                    section = "net"
                    skip = False
                    continue
                if net is None:
                    self.fail(number, f"unparsed line: {line.strip()}")
                if word == "*END":
                    if not skip:
                        self.nets.append(net)
                    net = None
                    section = "between"
                    continue
                if skip:
                    continue
                if word in SECTIONS:
                    if word == "*CAP" and not keep(self, net):
                        skip = True
                    section = word
                    continue
                if word.startswith("*") and section != "*CONN":
                    self.fail(number, f"{word} in net {net.name} can't be joined")
                if section == "*CONN":
                    if word not in ("*P", "*I") or len(fields) < 3:
                        self.fail(number, f"unparsed connection: {line.strip()}")
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    net.conn.append((word, self.expand(fields[1]), fields[2], fields[3:], cell))
                elif section == "*CAP" and len(fields) in (3, 4):
                    net.caps.append([self.expand(name) for name in fields[1:-1]] + [float(fields[-1])])
                elif section == "*RES" and len(fields) == 4:
                    net.resistors.append([self.expand(fields[1]), self.expand(fields[2]), fields[3]])
                else:
                    self.fail(number, f"unparsed line in net {net.name}: {line.strip()}")
        if net is not None:
            raise JoinError(f"{self.path}: net {net.name} has no *END")
        if section == "header":
            raise JoinError(f"{self.path}: no nets")

    def check_header(self, number):
        for key in HEADER_KEYS:
            if key not in self.header:
                self.fail(number, f"no {key} in the header")


def check_units(top, part):
    for key in HEADER_KEYS:
        if top.header[key].split() != part.header[key].split():
            raise JoinError(f"{key} differs, {top.header[key]} in {top.path} "
                            f"and {part.header[key]} in {part.path}")


class Segments:
    """Union of net segments, keyed (level, net name)."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def join(top, part, instances):
    delimiter = top.header["*DELIMITER"]
    divider = top.header["*DIVIDER"]
    design = part.header.get("*DESIGN", "").strip('"')
    part_ports = {plain(name) for name in part.ports}
    port_nets = {}
    for net in part.nets:
        for kind, name, *_ in net.conn:
            if kind == "*P":
                port_nets.setdefault(plain(name), []).append(net)
    for port, nets in port_nets.items():
        if len(nets) > 1:
            raise JoinError(f"port {port} of {part.path} is on several nets")

    # Partition pins on the top's nets
    segments = Segments()
    top_nets = {}
    part_nets = {}
    junctions = {}
    unconnected = []
    errors = []
    seen = set()
    for net in top.nets:
        top_nets[net.name] = net
        for kind, name, direction, rest, cell in net.conn:
            instance, pin = split_node(name, delimiter)
            if kind != "*I" or instance not in instances:
                if kind == "*I" and cell == design:
                    errors.append(f"{instance} is an instance of {design} but not among {' '.join(sorted(instances))}")
                continue
            seen.add(instance)
            port = plain(pin)
            if port not in part_ports:
                errors.append(f"pin {name} of net {net.name} is not a port of {design} in {part.path}")
                continue
            if port not in port_nets:
                unconnected.append(name)
                continue
            inside = port_nets[port][0]
            part_nets[(instance, inside.name)] = inside
            junctions[(instance, port)] = name
            segments.union(("", net.name), (instance, inside.name))
    for instance in instances:
        if instance not in seen:
            errors.append(f"{instance} has no pin on any net of {top.path}")
    if errors:
        raise JoinError("; ".join(errors[:5]) + (f"; {len(errors) - 5} more" if len(errors) > 5 else ""))

    # One group per top net
    groups = {}
    for key in segments.parent:
        groups.setdefault(segments.find(key), []).append(key)
    joined = []
    for members in groups.values():
        tops = [name for level, name in members if level == ""]
        if len(tops) != 1:
            raise JoinError(f"top nets {' '.join(sorted(tops))} meet inside a partition")
        parts = sorted(key for key in members if key[0] != "")
        joined.append((top_nets[tops[0]], [(instance, part_nets[(instance, name)]) for instance, name in parts]))
    order = {net.name: index for index, net in enumerate(top.nets)}
    joined.sort(key=lambda entry: order[entry[0].name])

    def outer(instance):
        def rename(node):
            if split_node(node, delimiter)[1] is not None:
                return instance + divider + node
            if (instance, plain(node)) not in junctions:
                raise JoinError(f"port {node} of {instance} meets no top net")
            return junctions[(instance, plain(node))]
        return rename

    return [merge(net, pieces, instances, delimiter, outer) for net, pieces in joined], unconnected


def merge(net, pieces, instances, delimiter, outer):
    # The timer looks a driver's parasitics up on the highest net that the
    # driver connects to, so a joined D_NET carries the top net's name even
    # where its driver lies inside a partition.
    conn = []
    caps = {}
    resistors = []
    drivers = []

    # Coupling caps are written grounded on the net's own node. The timer
    # grounds them too when it keeps no coupling, but only where that node
    # lies on the D_NET's own net, which a partition's nodes never do.
    def take(segment, rename, own_pin):
        own = segment.nodes(delimiter)
        for kind, name, direction, rest, cell in segment.conn:
            if not own_pin(kind, name):
                continue
            conn.append(" ".join([kind, rename(name), direction] + rest))
            if (kind, direction) in (("*I", "O"), ("*P", "I")) or direction == "B":
                drivers.append(rename(name))
        for line in segment.caps:
            nodes = [node for node in line[:-1] if node in own]
            if not nodes:
                raise JoinError(f"a cap of net {segment.name} has no node on it")
            name = rename(nodes[0])
            caps[name] = caps.get(name, 0.0) + line[-1]
        for first, second, value in segment.resistors:
            if first not in own or second not in own:
                raise JoinError(f"a resistor of net {segment.name} leaves the net")
            resistors.append((rename(first), rename(second), value))

    take(net, lambda name: name,
         lambda kind, name: kind == "*P" or split_node(name, delimiter)[0] not in instances)
    for instance, segment in pieces:
        take(segment, outer(instance), lambda kind, name: kind == "*I")

    lines = [f"*D_NET {net.name} {net.total + sum(segment.total for _, segment in pieces):.6g}", "*CONN"]
    lines += conn
    lines.append("*CAP")
    lines += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps.items(), 1)]
    lines.append("*RES")
    lines += [f"{index} {first} {second} {value}" for index, (first, second, value) in enumerate(resistors, 1)]
    lines.append("*END")
    instances_reached = {instance for instance, _ in pieces}
    inside = any(name.startswith(tuple(instance + "/" for instance in instances_reached)) for name in drivers)
    return {"name": net.name, "text": "\n".join(lines), "partitions": len(instances_reached),
            "inside": inside, "drivers": len(drivers)}


def crosses(instances):
    def keep(spef, net):
        delimiter = spef.header["*DELIMITER"]
        return any(kind == "*I" and split_node(name, delimiter)[0] in instances for kind, name, *_ in net.conn)
    return keep


def has_port(spef, net):
    return any(kind == "*P" for kind, *_ in net.conn)


def main():
    parser = argparse.ArgumentParser(description="Joins the nets that cross the partition edges")
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--part", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="the partition's instances in the top")
    parser.add_argument("--out", required=True, help="the joined SPEF")
    arguments = parser.parse_args()
    start = time.time()
    instances = set(arguments.instances)

    try:
        top = Spef(arguments.top, crosses(instances))
        part = Spef(arguments.part, has_port)
        check_units(top, part)
        nets, unconnected = join(top, part, instances)
    except (JoinError, OSError, ValueError) as error:
        print(f"spef_join: FAIL, {error}")
        return 1

    # Joined file
    with open(arguments.out, "w") as handle:
        for line in top.header_lines:
            if line.startswith("*PROGRAM"):
                line = '*PROGRAM "spef_join.py"'
            handle.write(line + "\n")
        ports = sorted({entry.split()[1] for net in nets for entry in net["text"].split("\n")
                        if entry.startswith("*P ")})
        if ports:
            handle.write("\n*PORTS\n")
            for port in ports:
                handle.write(f"{port} {top.ports.get(port, 'B')}\n")
        for net in nets:
            handle.write("\n" + net["text"] + "\n")

    broadcast = sum(1 for net in nets if net["partitions"] > 1)
    inside = sum(1 for net in nets if net["inside"])
    undriven = [net["name"] for net in nets if net["drivers"] != 1]
    print(f"spef_join: {len(nets)} nets joined ({inside} driven inside a partition, "
          f"{broadcast} reaching several partitions) in {time.time() - start:.1f} s, written to {arguments.out}")
    if unconnected:
        print(f"spef_join: {len(unconnected)} partition pins have no net inside: {' '.join(sorted(unconnected))}")
    if undriven:
        print(f"spef_join: {len(undriven)} joined nets without exactly one driver: {' '.join(undriven[:10])}")
    print("spef_join: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
