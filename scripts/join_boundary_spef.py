#!/usr/bin/env python3
"""usage: join_boundary_spef.py TOP_SPEF LANE_SPEF OUT_SPEF

Every top net that reaches a lane pin is written as one net with the lane's port net joined at
that pin, under each lane it reaches. Read after both levels' own files, it replaces both halves.
"""
import re
import sys
import time

LANES = [f"u_lane{index}" for index in range(8)]
UNITS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class SpefError(Exception):
    pass


def read_spef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")

    header = []
    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        header.append(lines[index])
        index += 1
    if index == len(lines):
        raise SpefError(f"{path}: no name map")

    names = {}
    section = "*NAME_MAP"
    index += 1
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        line = lines[index]
        match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
        if line.startswith("*PORTS"):
            section = "*PORTS"
        elif section == "*NAME_MAP" and match:
            names[match.group(1)] = match.group(2)
        elif section == "*NAME_MAP" and line.strip() or section == "*PORTS" and len(line.split()) not in (0, 2):
            raise SpefError(f"{path}: unparsed line {index + 1}: {line}")
        index += 1

    blocks = []
    block = None
    for line in lines[index:]:
        if line.startswith("*D_NET"):
            if block is not None:
                raise SpefError(f"{path}: D_NET without END: {block[0]}")
            block = [line]
        elif block is not None:
            block.append(line)
            if line.startswith("*END"):
                blocks.append(block)
                block = None
    if block is not None:
        raise SpefError(f"{path}: last D_NET without END")
    return header, names, blocks


def parse_net(block):
    net = {"id": block[0].split()[1], "conn": [], "cap": [], "res": []}
    section = None
    for line in block[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0][1:].lower()
        elif words[0] == "*END":
            break
        elif section is None:
            raise SpefError(f"line outside a section in {block[0]}: {line}")
        else:
            net[section].append(words)
    return net


def units(header):
    return [line.split() for line in header if line.split()[:1] and line.split()[0] in UNITS]


def resolve(token, names):
    match = re.match(r"^(\*\d+)(:.*)?$", token)
    if not match:
        return token
    return names[match.group(1)] + (match.group(2) or "")


def own_node(entry, net):
    # a coupling capacitor is kept as a grounded one on this net's own node, as read_spef does
    if len(entry) == 3:
        return entry[1]
    pins = {conn[1] for conn in net["conn"]}
    for node in entry[1:3]:
        if node in pins or node.startswith(net["id"] + ":"):
            return node
    raise SpefError(f"capacitor {' '.join(entry)} has no node on {net['id']}")


def join_net(net, top_names, lane_names, lane_ids, lane_ports):
    name = top_names.get(net["id"], net["id"])
    junctions = {}
    crossings = []
    for conn in net["conn"]:
        owner, _, pin = conn[1].partition(":")
        if conn[0] == "*I" and owner in lane_ids:
            # a lane port with no net inside (an unused input) keeps its pin node
            if pin not in lane_ports:
                continue
            lane = lane_ids[owner]
            junctions[conn[1]] = f"{name}:{900000 + len(crossings)}"
            crossings.append((lane, pin, junctions[conn[1]]))

    def top_node(token):
        if token in junctions:
            return junctions[token]
        match = re.match(r"^(\*\d+):(\d+)$", token)
        if match and match.group(1) == net["id"]:
            if int(match.group(2)) >= 900000:
                raise SpefError(f"{name}: node {token} collides with the joined nodes")
            return f"{name}:{match.group(2)}"
        return resolve(token, top_names)

    conn = []
    ground = {}
    res = []
    for entry in net["conn"]:
        if entry[1] not in junctions:
            conn.append([entry[0], resolve(entry[1], top_names)] + entry[2:])
    for entry in net["cap"]:
        node = top_node(own_node(entry, net))
        ground[node] = ground.get(node, 0.0) + float(entry[-1])
    for entry in net["res"]:
        res.append((top_node(entry[1]), top_node(entry[2]), entry[3]))

    for number, (lane, pin, junction) in enumerate(crossings, 1):
        lane_net = lane_ports[pin]
        offset = 1000000 * number

        def lane_node(token):
            if token == pin:
                return junction
            match = re.match(r"^(\*\d+):(\d+)$", token)
            if match and match.group(1) == lane_net["id"]:
                if int(match.group(2)) >= 1000000:
                    raise SpefError(f"{lane}/{pin}: node {token} collides with another lane's nodes")
                return f"{name}:{offset + int(match.group(2))}"
            return f"{lane}/{resolve(token, lane_names)}"

        for entry in lane_net["conn"]:
            if entry[0] != "*P":
                conn.append([entry[0], lane_node(entry[1])] + entry[2:])
        for entry in lane_net["cap"]:
            node = lane_node(own_node(entry, lane_net))
            ground[node] = ground.get(node, 0.0) + float(entry[-1])
        for entry in lane_net["res"]:
            res.append((lane_node(entry[1]), lane_node(entry[2]), entry[3]))

    lines = [f"*D_NET {name} {sum(ground.values()):.6g}", "*CONN"]
    lines += [" ".join(entry) for entry in conn]
    lines.append("*CAP")
    lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(ground.items(), 1)]
    lines.append("*RES")
    lines += [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(res, 1)]
    lines += ["*END", ""]
    return lines, len(crossings)


if len(sys.argv) != 4:
    sys.exit(__doc__.strip().split("\n")[0])
top_file, lane_file, out_file = sys.argv[1:4]
start = time.time()
try:
    top_header, top_names, top_blocks = read_spef(top_file)
    lane_header, lane_names, lane_blocks = read_spef(lane_file)
    if units(top_header) != units(lane_header):
        raise SpefError(f"units or delimiters differ: {units(top_header)} against {units(lane_header)}")

    lane_ids = {key: value for key, value in top_names.items() if value in LANES}
    if sorted(lane_ids.values()) != LANES:
        raise SpefError(f"{top_file}: lane instances {sorted(lane_ids.values())}, expected {LANES}")

    lane_ports = {}
    for block in lane_blocks:
        if any(line.startswith("*P ") for line in block):
            net = parse_net(block)
            ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
            if len(ports) != 1:
                raise SpefError(f"{lane_file}: net {net['id']} has ports {ports}, expected one")
            lane_ports[ports[0]] = net

    lane_pin = re.compile(r"^\*I (" + "|".join(re.escape(key) for key in lane_ids) + "):")
    nets = 0
    pins = 0
    with open(out_file, "w") as out:
        for line in top_header:
            if line.startswith("*PROGRAM"):
                line = '*PROGRAM "scripts/join_boundary_spef.py"'
            elif line.startswith("*DATE"):
                line = time.strftime('*DATE "%H:%M:%S %A %B %d, %Y"', time.gmtime())
            out.write(line + "\n")
        out.write("\n")
        for block in top_blocks:
            if any(lane_pin.match(line) for line in block):
                lines, count = join_net(parse_net(block), top_names, lane_names, lane_ids,
                                       lane_ports)
                if count > 0:
                    out.write("\n".join(lines) + "\n")
                    nets += 1
                    pins += count
except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
    sys.exit(f"join_boundary_spef.py: {error}")
print(f"{nets} boundary nets joined at {pins} lane pins in {time.time() - start:.1f} s: {out_file}")
