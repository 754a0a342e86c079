#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py : parasitics of the nets crossing tile boundaries
# ---------------------------------------------------------------------------

# OpenSTA keeps one parasitic network for each net across the hierarchy,
# and a later SPEF replaces an earlier one. Read per tile instance, the
# pieces of a net that crosses a tile boundary replace each other, and the
# last tile's piece is all that remains of it. This script joins the
# driving tile's, the engine's and the receiving tiles' pieces of each such
# net into one network under the top net's name, and the flat analysis
# reads it last.

import argparse
import re
import sys
import time

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
SPECIAL = re.compile(r"([^A-Za-z0-9_])")

# A joint the engine has no wire for, in ohms
JOINT_RESISTANCE = 0.001


class SpefNet:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.conn = []
        self.caps = []
        self.resistors = []


# ---------------------------------------------------------------------------
# SPEF reading
# ---------------------------------------------------------------------------

def read_spef(path, keep):
    """Name map, unit scales and the nets for which keep(net, names) holds."""
    names = {}
    nets = []
    scale = {"C": 1e-12, "R": 1.0}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale["C"] = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                scale["R"] = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                net = SpefNet(names.get(words[1], words[1]), words[1])
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net is not None and keep(net, names):
                    nets.append(net)
                net = None
                section = None
            elif section == "map" and head.startswith("*"):
                names[head] = words[1]
            elif net is not None and section == "*CONN":
                net.conn.append((head, words[1], words[2]))
            elif net is not None and section == "*CAP":
                net.caps.append(words[1:])
            elif net is not None and section == "*RES":
                net.resistors.append(words[1:])
    return names, scale, nets


def resolve(token, names):
    """A node token with its mapped name in place of any *index."""
    if token.startswith("*"):
        key, _, pin = token.partition(":")
        name = names.get(key, key)
        return f"{name}:{pin}" if pin else name
    return token


# ---------------------------------------------------------------------------
# Boundary nets from the timing session
# ---------------------------------------------------------------------------

def read_boundary(path):
    """Nets touching a tile, each with its pins and ports and their directions."""
    nets = []
    with open(path) as boundary:
        for line in boundary:
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                nets.append({"name": words[1], "pins": [], "ports": []})
            elif words[0] == "pin":
                nets[-1]["pins"].append((words[1], words[2]))
            elif words[0] == "port":
                nets[-1]["ports"].append((words[1], words[2]))
    return nets


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def unescape(name):
    return name.replace("\\", "")


def pin_node(full_name):
    """A top pin's session name, inst/pin, as a SPEF pin node, inst:pin."""
    instance, _, pin = full_name.rpartition("/")
    return f"{escape(instance)}:{pin}"


# ---------------------------------------------------------------------------
# Joining
# ---------------------------------------------------------------------------

class Joined:
    def __init__(self, name):
        self.name = name
        self.conn = {}
        self.caps = {}
        self.resistors = []
        self.count = 0

    def internal(self):
        self.count += 1
        return f"{self.name}:{self.count}"

    def add_cap(self, node, farads):
        self.caps[node] = self.caps.get(node, 0.0) + farads

    def add_piece(self, piece, names, scale, prefix, joints):
        """One net of a SPEF, with the pins and ports named in joints replaced by them."""
        own = {}
        pins = {}
        for kind, token, direction in piece.conn:
            node = token if kind == "*P" else prefix + resolve(token, names)
            pins[token] = joints.get(unescape(node), node)
            if pins[token] == node:
                self.conn[node] = (kind, direction)

        def node_of(token):
            if token in pins:
                return pins[token]
            if token.split(":")[0] == piece.index or resolve(token, names).split(":")[0] == piece.name:
                if token not in own:
                    own[token] = self.internal()
                return own[token]
            return None

        for words in piece.caps:
            value = float(words[-1]) * scale["C"]
            nodes = [node_of(token) for token in words[:-1]]
            nodes = [node for node in nodes if node is not None]
            if nodes:
                self.add_cap(nodes[0], value)
        for words in piece.resistors:
            first, second = node_of(words[0]), node_of(words[1])
            if first is not None and second is not None:
                self.resistors.append((first, second, float(words[2]) * scale["R"]))

    def write(self, out):
        total = sum(self.caps.values())
        out.write(f"*D_NET {self.name} {total * 1e12:.6g}\n*CONN\n")
        for node, (kind, direction) in self.conn.items():
            out.write(f"{kind} {node} {direction}\n")
        out.write("*CAP\n")
        for number, (node, farads) in enumerate(self.caps.items(), 1):
            out.write(f"{number} {node} {farads * 1e12:.6g}\n")
        out.write("*RES\n")
        for number, (first, second, ohms) in enumerate(self.resistors, 1):
            out.write(f"{number} {first} {second} {ohms:.6g}\n")
        out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description="Join the tile and engine parasitics of tile boundary nets.")
    parser.add_argument("--boundary", required=True, help="boundary nets written by flat_timing.tcl")
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--engine-spef")
    parser.add_argument("--tiles", required=True, help="tile instance names, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tiles = set(args.tiles.split(","))
    boundary = read_boundary(args.boundary)

    # Tile port nets
    def has_port(net, names):
        return any(kind == "*P" for kind, _, _ in net.conn)
    tile_names, tile_scale, tile_nets = read_spef(args.tile_spef, has_port)
    tile_port_net = {}
    for net in tile_nets:
        for kind, token, _ in net.conn:
            if kind == "*P":
                tile_port_net[token] = net

    # Engine nets with a tile pin
    engine_names, engine_scale, engine_nets = {}, None, []
    if args.engine_spef:
        def touches_tile(net, names):
            return any(resolve(token, names).split(":")[0] in tiles for kind, token, _ in net.conn if kind == "*I")
        engine_names, engine_scale, engine_nets = read_spef(args.engine_spef, touches_tile)
    engine_by_name = {unescape(net.name): net for net in engine_nets}

    joined_count = 0
    skipped = 0
    missing_engine = 0
    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "gemm_engine"\n')
        out.write(f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n*VENDOR ""\n*PROGRAM "flat_timing.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        out.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")

        for net in boundary:
            tile_pins = [(name, direction) for name, direction in net["pins"] if name.split("/")[0] in tiles]
            top_pins = [(name, direction) for name, direction in net["pins"] if name.split("/")[0] not in tiles]
            drivers = [name for name, direction in tile_pins if direction == "output"]
            drivers += [name for name, direction in top_pins if direction == "output"]
            drivers += [name for name, direction in net["ports"] if direction == "input"]
            loads = [name for name, direction in net["pins"] if direction == "input"]
            loads += [name for name, direction in net["ports"] if direction == "output"]
            if len(drivers) != 1 or not loads:
                skipped += 1
                continue

            if net["name"] in engine_by_name:
                name = engine_by_name[net["name"]].name
            else:
                name = escape(net["name"])
            joined = Joined(name)

            # Tile pieces, each port a joint inside the net
            joints = {}
            for pin, _ in tile_pins:
                instance, _, port = pin.rpartition("/")
                joints[unescape(f"{instance}:{port}")] = joined.internal()
            for pin, _ in tile_pins:
                instance, _, port = pin.rpartition("/")
                piece = tile_port_net.get(port)
                if piece is not None:
                    joint = joints[unescape(f"{instance}:{port}")]
                    joined.add_piece(piece, tile_names, tile_scale, f"{instance}/", {unescape(port): joint})

            # Engine piece, or joints without wire before the engine is extracted
            piece = engine_by_name.get(net["name"])
            if piece is not None:
                joined.add_piece(piece, engine_names, engine_scale, "", joints)
            else:
                if args.engine_spef:
                    missing_engine += 1
                centre = joined.internal()
                for pin, direction in top_pins:
                    node = pin_node(pin)
                    joined.conn[node] = ("*I", "O" if direction == "output" else "I")
                    joined.resistors.append((centre, node, JOINT_RESISTANCE))
                for port, direction in net["ports"]:
                    joined.conn[port] = ("*P", "I" if direction == "input" else "O")
                    joined.resistors.append((centre, port, JOINT_RESISTANCE))
                for joint in joints.values():
                    joined.resistors.append((centre, joint, JOINT_RESISTANCE))
                joined.add_cap(centre, 0.0)

            joined.write(out)
            joined_count += 1

    print(f"flat_timing.py: {joined_count} boundary nets joined, {skipped} without one driver and a load skipped, "
          f"{len(tile_port_net)} tile port nets, {len(engine_nets)} engine nets at tiles, "
          f"{missing_engine} boundary nets without engine parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
