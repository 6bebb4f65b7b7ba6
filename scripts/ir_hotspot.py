#!/usr/bin/env python3
# IR drop hotspot report

import argparse
import bisect
import collections
import csv
import os
import re
import statistics
import sys
import time

START = time.time()
GROUPS = (
    ("spare cells", re.compile(r"spare_c\d+_")),
    ("spare hold buffers", re.compile(r"spare_hold_")),
    ("spare clock buffers", re.compile(r"spare_clkbuf_")),
    ("spare fill", re.compile(r"SPARE_FILL_")),
)
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
SPECIAL_NET = re.compile(r"- (\S+) .*\+ USE (POWER|GROUND)")
SPECIAL_WIRE = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                          r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\w+))( ;)?")
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]\s*')
PAIR = re.compile(r'"([^"]*)" "([^"]*)"\s*')


class Failure(Exception):
    pass


def progress(text):
    print(f"[{time.time() - START:.0f} s] {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def unparsed(path, number, line):
    raise Failure(f"{path}:{number}: cannot parse: {line.strip()[:160]}")


def plain(name):
    return name.replace("\\", "")


# Layout: components and the supply wires

def read_def(path):
    units = None
    components = {}
    wires = collections.defaultdict(list)
    uses = {}
    section = None
    net = None
    with open(need(path)) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith(("COMPONENTS ", "SPECIALNETS ")):
                section = text.split()[0]
            elif text in ("END COMPONENTS", "END SPECIALNETS"):
                section = None
                if text == "END SPECIALNETS":
                    break
            elif section == "COMPONENTS":
                match = COMPONENT.fullmatch(text)
                if not match:
                    unparsed(path, number, line)
                name, master, x, y, orient = match.groups()
                components[plain(name)] = (master, int(x) / units, int(y) / units, orient)
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    match = SPECIAL_NET.match(text)
                    if not match:
                        unparsed(path, number, line)
                    net = match.group(1)
                    uses[net] = match.group(2)
                elif text == ";":
                    net = None
                else:
                    match = SPECIAL_WIRE.fullmatch(text)
                    if not match or net is None:
                        unparsed(path, number, line)
                    layer, width, shape, x0, y0, x1, y1, via, _ = match.groups()
                    if via is None and shape in ("STRIPE", "FOLLOWPIN"):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires[net].append((layer, shape, int(x0) / units, int(y0) / units,
                                           int(x1) / units, int(y1) / units))
    if units is None or not components or not uses:
        raise Failure(f"{path}: no units, components or supply nets found")
    return components, wires, uses, units


# Sign-off inputs: supply, feed points and instance power

def read_script(path, units):
    volts = None
    sources = []
    watts = {}
    with open(need(path)) as script:
        for number, line in enumerate(script, 1):
            if line.startswith("set ::so::volts "):
                match = re.fullmatch(r'set ::so::volts "([-+.\deE]+)"\s*', line)
                if not match:
                    unparsed(path, number, line)
                volts = float(match.group(1))
            elif line.startswith("set ::so::sources [list "):
                body = line[len("set ::so::sources [list "):].rstrip()
                if not body.endswith("]"):
                    unparsed(path, number, line)
                body = body[:-1]
                if not re.fullmatch(f"(?:{SOURCE.pattern})*", body):
                    unparsed(path, number, line)
                for layer, *box in SOURCE.findall(body):
                    x0, y0, x1, y1 = (int(value) / units for value in box)
                    sources.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
            elif line.startswith("set ::so::watts [list "):
                body = line[len("set ::so::watts [list "):].rstrip()
                if not body.endswith("]"):
                    unparsed(path, number, line)
                body = body[:-1]
                if not re.fullmatch(f"(?:{PAIR.pattern})*", body):
                    unparsed(path, number, line)
                try:
                    watts = {plain(name): float(value) for name, value in PAIR.findall(body)}
                except ValueError:
                    unparsed(path, number, line[:160])
    if volts is None or not sources or not watts:
        raise Failure(f"{path}: supply, sources or instance power not found")
    return volts, sources, watts


# Solver outputs: pin node voltages and segment currents

def read_voltages(path):
    nodes = []
    with open(need(path), newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                unparsed(path, number, ",".join(row))
            try:
                nodes.append((plain(row[0]), row[2], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                unparsed(path, number, ",".join(row))
    if not nodes:
        raise Failure(f"{path}: no nodes")
    return nodes


def read_currents(path, box):
    segments = []
    count = 0
    with open(need(path), newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != CURRENT_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                unparsed(path, number, ",".join(row))
            try:
                x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                unparsed(path, number, ",".join(row))
            count += 1
            if inside(box, x0, y0) or inside(box, x1, y1):
                segments.append((row[0], x0, y0, row[3], x1, y1, amps))
    if not count:
        raise Failure(f"{path}: no segments")
    return segments


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0


# One rail of one run

class Rail:
    def __init__(self, folder, net, layout):
        components, wires, uses, units = layout
        self.net = net
        self.power = uses.get(net) == "POWER"
        progress(f"reading {net} of {folder}")
        self.volts, self.sources, watts = read_script(os.path.join(folder, f"{net}.tcl"), units)
        self.nodes = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
        missing = [node[0] for node in self.nodes if node[0] not in components]
        if missing:
            raise Failure(f"{net}.voltage.csv names {len(missing)} instances that the DEF lacks, first {missing[0]}")
        self.components = components
        self.wires = wires.get(net, [])
        # Take each pin's current from the power that sign-off gave the solver, since the
        # current table holds wire segments only, without a direction.
        self.amps = {name: power / self.volts for name, power in watts.items()}
        self.by_name = {node[0]: node for node in self.nodes}
        self.folder = folder

    def drop(self, voltage):
        return (self.volts - voltage if self.power else voltage) * 1000.0

    def worst(self):
        return max(self.nodes, key=lambda node: self.drop(node[4]))

    def window(self, x, y, half):
        return [node for node in self.nodes if abs(node[2] - x) <= half and abs(node[3] - y) <= half]

    def current(self, name):
        return self.amps.get(name, 0.0)

    def nearest_node(self, x, y):
        return min(self.nodes, key=lambda node: abs(node[2] - x) + abs(node[3] - y))


def strap_report(rail, x, y):
    lines = []
    by_layer = collections.defaultdict(list)
    for wire in rail.wires:
        by_layer[wire[0]].append(wire)
    for layer in sorted(by_layer, key=layer_number):
        vertical = [wire for wire in by_layer[layer] if wire[2] == wire[4]]
        horizontal = [wire for wire in by_layer[layer] if wire[3] == wire[5]]
        wires, across, along = (vertical, x, y) if len(vertical) >= len(horizontal) else (horizontal, y, x)
        axis = "x" if wires is vertical else "y"

        # Find the straps of this layer that pass the node
        if wires is vertical:
            spans = [(wire[2], min(wire[3], wire[5]), max(wire[3], wire[5])) for wire in wires]
        else:
            spans = [(wire[3], min(wire[2], wire[4]), max(wire[2], wire[4])) for wire in wires]
        centres = sorted({round(span[0], 4) for span in spans})
        passing = sorted({round(span[0], 4) for span in spans if span[1] <= along <= span[2]})
        pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
        position = bisect.bisect_left(passing, across)
        below = passing[position - 1] if position > 0 else None
        above = passing[position] if position < len(passing) else None
        gap = above - below if below is not None and above is not None else None
        kind = "rail" if wires and wires[0][1] == "FOLLOWPIN" else "strap"
        text = f"{layer:3s} {kind:5s} at {axis} "
        text += f"{below:.3f}" if below is not None else "none"
        text += " / "
        text += f"{above:.3f}" if above is not None else "none"
        text += f" (node at {axis} {across:.3f}"
        text += f", gap {gap:.2f} um" if gap is not None else ", open on one side"
        text += f", usual pitch {pitch:.2f} um)"
        if kind == "rail":
            ends = [span for span in spans if abs(span[0] - across) < 1e-3 and span[1] <= along <= span[2]]
            if ends:
                start = min(span[1] for span in ends)
                stop = max(span[2] for span in ends)
                side = ("west", "east") if axis == "y" else ("south", "north")
                nearer = side[0] if along - start < stop - along else side[1]
                text = (f"{layer:3s} rail  at {axis} {across:.3f} from {start:.3f} to {stop:.3f}, "
                        f"node {min(along - start, stop - along):.2f} um from its {nearer} end")
        lines.append(text)
    return lines


def feed_report(segments, x, y):
    # Find the stacks that lift the node's rail to the straps
    stacks = [segment for segment in segments
              if {segment[0], segment[3]} == {"M2", "M3"} and abs(segment[2] - y) < 1e-3]
    west = [segment for segment in stacks if segment[1] <= x]
    east = [segment for segment in stacks if segment[1] > x]
    lines = []
    for side, group in (("west", west), ("east", east)):
        if not group:
            lines.append(f"rail feed {side}: none in the window")
            continue
        stack = min(group, key=lambda segment: abs(segment[1] - x))
        lines.append(f"rail feed {side}: M2-M3 stack at x {stack[1]:.3f}, {abs(stack[1] - x):.2f} um away, "
                     f"{stack[6] * 1e6:.2f} uA")

    # Name the via that carries most current in the window
    vias = [segment for segment in segments if segment[0] != segment[3]]
    if vias:
        via = max(vias, key=lambda segment: segment[6])
        lines.append(f"largest via current in the window: {via[0]}-{via[3]} at ({via[1]:.3f}, {via[2]:.3f}), "
                     f"{via[6] * 1e6:.2f} uA")
    return lines, stacks


def report(rail, segments, half, top, other=None, other_segments=None):
    worst = rail.worst()
    name, layer, x, y, voltage = worst
    drop = rail.drop(voltage)
    at_node = [node[0] for node in rail.nodes if node[2] == x and node[3] == y]
    average = sum(rail.drop(node[4]) for node in rail.nodes) / len(rail.nodes)
    print(f"\n== {rail.net} ({'power' if rail.power else 'ground'}, {rail.volts} V, "
          f"{len(rail.sources)} feed points) in {rail.folder}")
    print(f"worst drop {drop:.3f} mV ({drop / (rail.volts * 10):.4f} %) at ({x:.3f}, {y:.3f}) on {layer}, "
          f"{name} ({rail.components[name][0]}) and {len(at_node) - 1} more at the node")
    print(f"mean pin drop {average:.3f} mV over {len(rail.nodes)} pins")

    # Describe the grid around the worst node
    for line in strap_report(rail, x, y):
        print(f"grid {line}")
    lines, stacks = feed_report(segments, x, y)
    for line in lines:
        print(line)
    source = min(rail.sources, key=lambda point: abs(point[1] - x) + abs(point[2] - y))
    print(f"nearest feed point {source[0]} ({source[1]:.2f}, {source[2]:.2f}), "
          f"{abs(source[1] - x):.2f} um in x and {abs(source[2] - y):.2f} um in y")

    # Sum the current drawn in the window
    nodes = rail.window(x, y, half)
    total = sum(rail.current(node[0]) for node in nodes)
    print(f"window +/-{half:g} um: {len(nodes)} instances, {total * 1e6:.2f} uA")
    ranked = sorted(nodes, key=lambda node: -rail.current(node[0]))
    for node in ranked[:top]:
        print(f"  {node[0]:48s} {rail.components[node[0]][0]:24s} ({node[2]:8.3f}, {node[3]:8.3f}) "
              f"{rail.current(node[0]) * 1e6:8.3f} uA  drop {rail.drop(node[4]):.3f} mV")
    if len(ranked) > top:
        rest = sum(rail.current(node[0]) for node in ranked[top:])
        print(f"  and {len(ranked) - top} more, {rest * 1e6:.2f} uA")
    decaps = [node for node in nodes if rail.components[node[0]][0].startswith("DECAP")]
    print(f"  decaps in the window: {len(decaps)} (no static current)")

    # Sum the named groups
    for label, pattern in GROUPS:
        members = [node for node in rail.nodes if pattern.match(node[0])]
        near = [node for node in members if abs(node[2] - x) <= half and abs(node[3] - y) <= half]
        amps = sum(rail.current(node[0]) for node in members)
        near_amps = sum(rail.current(node[0]) for node in near)
        text = f"group {label}: {len(members)} instances, {amps * 1e6:.2f} uA; in the window {len(near)}, " \
               f"{near_amps * 1e6:.2f} uA"
        if members:
            closest = min(members, key=lambda node: max(abs(node[2] - x), abs(node[3] - y)))
            text += f"; nearest {closest[0]} at {max(abs(closest[2] - x), abs(closest[3] - y)):.2f} um"
        print(text)

    if other is not None:
        compare(rail, other, worst, half, top, stacks, other_segments)


def compare(rail, other, worst, half, top, stacks, other_segments):
    name, _, x, y, voltage = worst
    print(f"-- against {other.folder}")
    same = other.by_name.get(name)
    if same is None or (same[2], same[3]) != (x, y):
        same = other.nearest_node(x, y)
    there = other.worst()
    print(f"drop at this node there {other.drop(same[4]):.3f} mV ({same[0]}), here {rail.drop(voltage):.3f} mV, "
          f"change {rail.drop(voltage) - other.drop(same[4]):+.3f} mV")
    print(f"worst drop there {other.drop(there[4]):.3f} mV at ({there[2]:.3f}, {there[3]:.3f}), {there[0]}")

    # Compare the current drawn in the window
    here_nodes = {node[0]: node for node in rail.window(x, y, half)}
    there_nodes = {node[0]: node for node in other.window(x, y, half)}
    here_total = sum(rail.current(item) for item in here_nodes)
    there_total = sum(other.current(item) for item in there_nodes)
    print(f"window current here {here_total * 1e6:.2f} uA, there {there_total * 1e6:.2f} uA, "
          f"change {(here_total - there_total) * 1e6:+.2f} uA")
    added = set(here_nodes) - set(there_nodes)
    removed = set(there_nodes) - set(here_nodes)
    print(f"instances only here {len(added)} ({sum(rail.current(item) for item in added) * 1e6:.2f} uA), "
          f"only there {len(removed)} ({sum(other.current(item) for item in removed) * 1e6:.2f} uA)")
    print("largest changes, there -> here:")
    changes = {item: rail.current(item) - other.current(item) for item in set(here_nodes) | set(there_nodes)}
    for item in sorted(changes, key=lambda key: -abs(changes[key]))[:top]:
        if abs(changes[item]) < 1e-8:
            break
        node = here_nodes.get(item) or there_nodes.get(item)
        master = (rail.components.get(item) or other.components.get(item))[0]
        print(f"  {item:48s} {master:24s} ({node[2]:8.3f}, {node[3]:8.3f}) "
              f"{other.current(item) * 1e6:8.3f} -> {rail.current(item) * 1e6:8.3f} uA ({changes[item] * 1e6:+.3f})")

    # Compare the stacks that feed the node's rail
    before = {(segment[1], segment[2]): segment[6] for segment in other_segments
              if {segment[0], segment[3]} == {"M2", "M3"}}
    for stack in sorted(stacks, key=lambda segment: abs(segment[1] - x))[:4]:
        old = before.get((stack[1], stack[2]))
        old_text = f"{old * 1e6:.2f}" if old is not None else "absent"
        print(f"rail feed at x {stack[1]:.3f}, there -> here: {old_text} -> {stack[6] * 1e6:.2f} uA")


def main():
    parser = argparse.ArgumentParser(description="Worst IR drop, what lies around it and what feeds it")
    parser.add_argument("folder", help="sign-off IR folder with NET.voltage.csv, NET.current.csv and NET.tcl")
    parser.add_argument("layout", help="DEF that the folder was solved on")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--window", type=float, default=10.0, help="half side in um of the box around the worst node")
    parser.add_argument("--top", type=int, default=12, help="instances listed in the window")
    parser.add_argument("--against", nargs=2, metavar=("FOLDER", "LAYOUT"), help="an earlier run to compare with")
    arguments = parser.parse_args()

    try:
        # Check every input before the long reads
        folders = [arguments.folder] + ([arguments.against[0]] if arguments.against else [])
        for folder in folders:
            for net in arguments.nets:
                for suffix in ("tcl", "voltage.csv", "current.csv"):
                    need(os.path.join(folder, f"{net}.{suffix}"))
        need(arguments.layout)
        if arguments.against:
            need(arguments.against[1])

        # Read the layouts
        progress(f"reading {arguments.layout}")
        layout = read_def(arguments.layout)
        progress(f"read {len(layout[0])} components and supply nets {', '.join(layout[2])}")
        earlier = None
        if arguments.against:
            progress(f"reading {arguments.against[1]}")
            earlier = read_def(arguments.against[1])

        # Report each rail
        for net in arguments.nets:
            rail = Rail(arguments.folder, net, layout)
            worst = rail.worst()
            box = (worst[2] - arguments.window, worst[3] - arguments.window,
                   worst[2] + arguments.window, worst[3] + arguments.window)
            segments = read_currents(os.path.join(arguments.folder, f"{net}.current.csv"), box)
            other = other_segments = None
            if earlier is not None:
                other = Rail(arguments.against[0], net, earlier)
                other_segments = read_currents(os.path.join(arguments.against[0], f"{net}.current.csv"), box)
            progress(f"read {len(rail.nodes)} pins and {len(segments)} segments near the worst node of {net}")
            report(rail, segments, arguments.window, arguments.top, other, other_segments)
    except (Failure, OSError) as error:
        print(f"FAIL ir hotspot: {error}", flush=True)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
