#!/usr/bin/env python3
# Spare cluster check

import argparse
import collections
import glob
import math
import os
import re
import sys
import time

import numpy

START = time.time()
KINDS = {
    "inv1": r"INVx1", "inv2": r"INVx2", "buf1": r"HB1xp67", "buf2": r"BUFx2",
    "nand2": r"NAND2(xp5|x1)", "nor2": r"NOR2(xp67|x1)", "and2": r"AND2x2", "or2": r"OR2x2",
    "aoi22": r"AOI22(xp5|x1)", "oai22": r"OAI22(xp5|x1)", "xor2": r"XOR2(xp5|x1)", "xnor2": r"XNOR2(xp5|x1)",
    "flop0": r"SDFHx1", "flop1": r"SDFHx1", "tielo": r"TIELOx1", "tiehi": r"TIEHIx1",
}
FLOPS = ("flop0", "flop1")
TIES = ("tielo", "tiehi")
SPARE = re.compile(r"spare_c(\d\d)_(\w+)$")
CLOCK_BUFFER = re.compile(r"spare_clkbuf_(\d+)$")
CLOCK_KINDS = re.compile(r"BUFx(4|6f|8|12f|16f)_ASAP7_75t_\w+$")
failures = 0


def progress(text):
    print(f"[{time.time() - START:.0f} s] {text}", flush=True)


def verdict(passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
    failures += not passed


# Views: size, class and pin directions of every master

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
                masters[name]["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# Layout: placed components and the connections of every net

def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    pin_of = collections.defaultdict(dict)
    section = None
    net = None
    collecting = False
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith(("COMPONENTS ", "NETS ", "PINS ", "SPECIALNETS ")):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    collecting = True
                    stripped = stripped[2 + len(net) + 1:]
                if collecting and net is not None:
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[net].append((instance, pin))
                        if instance != "PIN":
                            pin_of[instance][pin] = net
                    if "+" in stripped or ";" in stripped:
                        collecting = False
    return components, nets, pin_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the design")
    parser.add_argument("--chains", required=True, help="scan chain list of the design")
    parser.add_argument("--ban-list", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--clusters-min", type=int, default=60)
    parser.add_argument("--clusters-max", type=int, default=80)
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance in um from a cell to a free spare of each kind")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--allow-used", action="store_true", help="spares wired into logic are counted, not failed")
    parser.add_argument("--pending", help="list of known misses: a row spare_reach_KIND reports that kind's reach as pending")
    parser.add_argument("--cluster-spread", type=float,
                        help="largest distance in um from a spare's centre to its cluster's centre, for clusters kept whole")
    parser.add_argument("--macro-halo", type=float, help="least gap in um between a spare and a macro")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF file of a macro that the platform's fakeram_* views leave out")
    parser.add_argument("--scan-enable-port",
                        help="a spare flop's SE may also reach this port through buffers, as on a repaired enable tree")
    arguments = parser.parse_args()

    # Read the list of known misses
    pending = set()
    if arguments.pending:
        with open(arguments.pending) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    pending.add(line.split()[0])

    # Read the views and the layout
    for path in (arguments.layout, arguments.chains, arguments.ban_list):
        if not os.path.exists(path):
            verdict(False, f"{path} is missing")
            return 1
    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef/asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(arguments.platform, "lef/fakeram_*.lef")))
    lefs += arguments.macro_lef
    masters = read_lefs(lefs)
    banned = set(open(arguments.ban_list).read().split())
    components, nets, pin_of = read_def(arguments.layout)
    progress(f"read {len(masters)} masters, {len(components)} components and {len(nets)} nets from {arguments.layout}")

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            if pin in masters[components[instance][0]]["outputs"]:
                return instance, pin
        return None

    def centre(instance):
        master, x, y, _ = components[instance]
        width, height = masters[master]["size"]
        return x + width / 2, y + height / 2

    # Group the spares by cluster
    clusters = collections.defaultdict(dict)
    for name, (master, *_) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = name
    count = len(clusters)
    verdict(arguments.clusters_min <= count <= arguments.clusters_max and sorted(clusters) == list(range(count)),
            f"count: {count} clusters numbered {min(clusters, default=0):02d} to {max(clusters, default=0):02d}, "
            f"{arguments.clusters_min} to {arguments.clusters_max} wanted, numbered from 00 without a gap")

    # Every kind in every cluster
    missing = [f"spare_c{index:02d}_{kind}" for index in sorted(clusters) for kind in KINDS if kind not in clusters[index]]
    unknown = [name for index in clusters for kind, name in clusters[index].items() if kind not in KINDS]
    for name in (missing + unknown)[:10]:
        print(f"     {'missing' if name in missing else 'unknown kind'} {name}")
    verdict(not missing and not unknown,
            f"content: {len(KINDS)} kinds in each cluster, {len(missing)} missing, {len(unknown)} of unknown kind")

    # Flavour: LVT gates, flops of the design's own kind, nothing banned
    flop_flavours = collections.Counter(re.sub(r"^SDFHx1_ASAP7_75t_", "", master) for name, (master, *_) in components.items()
                                        if master.startswith("SDFHx1_") and not SPARE.match(name))
    flop_flavour = flop_flavours.most_common(1)[0][0] if flop_flavours else "L"
    wrong = []
    for index in sorted(clusters):
        for kind, name in clusters[index].items():
            master = components[name][0]
            flavour = flop_flavour if kind in FLOPS else "L"
            if kind in KINDS and not re.fullmatch(rf"({KINDS[kind]})_ASAP7_75t_{flavour}", master) or master in banned:
                wrong.append(f"{name} {master}")
    for line in wrong[:10]:
        print(f"     {line}")
    verdict(not wrong, f"flavour: gates LVT, flops SDFHx1_ASAP7_75t_{flop_flavour} as the design's, none banned, "
            f"{len(wrong)} wrong")

    # Ties: every input on the cluster's own tie net, each flop's D low
    free = {}
    tie_faults = []
    used = []
    for index in sorted(clusters):
        low, high = f"spare_c{index:02d}_lo", f"spare_c{index:02d}_hi"
        for kind, pin, net in (("tielo", "L", low), ("tiehi", "H", high)):
            name = clusters[index].get(kind)
            if name and pin_of[name].get(pin) != net:
                tie_faults.append(f"{name}/{pin} drives {pin_of[name].get(pin)}, not {net}")
        for kind, name in clusters[index].items():
            if kind in TIES or kind not in KINDS:
                continue
            pins = ["D"] if kind in FLOPS else sorted(masters[components[name][0]]["inputs"])
            nets_on = [pin_of[name].get(pin) for pin in pins]
            floating = [pin for pin, net in zip(pins, nets_on) if net is None]
            tied = [net in ((low,) if kind in FLOPS else (low, high)) for net in nets_on]
            if floating:
                tie_faults.append(f"{name} has no net on {' '.join(floating)}")
            elif all(tied):
                free[name] = kind
            elif arguments.allow_used:
                used.append(name)
            else:
                tie_faults.append(f"{name} input {pins[tied.index(False)]} on {nets_on[tied.index(False)]}, not on its own tie net")
    for line in tie_faults[:10]:
        print(f"     {line}")
    verdict(not tie_faults, f"ties: {len(free)} spares free, {len(used)} in use, {len(tie_faults)} faults")

    # Tell whether a net reaches a port through buffers and inverter pairs alone
    def reaches_port(net, port):
        inversions = 0
        while port and net is not None:
            if any(instance == "PIN" and pin == port for instance, pin in nets.get(net, [])):
                return inversions % 2 == 0
            source = driver(net)
            if source is None or not re.match(r"(BUF|HB|INV|CKINVDC)", components[source[0]][0]):
                return False
            inversions += bool(re.match(r"(INV|CKINVDC)", components[source[0]][0]))
            net = pin_of[source[0]].get("A")
        return False

    # Clock: each spare flop on an ungated core_clk leaf, through buffers alone
    flops = [clusters[index][kind] for index in sorted(clusters) for kind in FLOPS if kind in clusters[index]]
    scan_enables = {pin_of[name].get("SE") for name, (master, *_) in components.items()
                    if master.startswith("SDF") and not SPARE.match(name)}
    clock_faults = []
    leaves = collections.Counter()
    for name in flops:
        leaf = net = pin_of[name].get("CLK")
        inversions = 0
        reason = None
        while net is not None and reason is None:
            if any(instance == "PIN" and pin == "core_clk" for instance, pin in nets.get(net, [])):
                break
            source = driver(net)
            if source is None:
                reason = f"{net} has no driver"
                break
            master = components[source[0]][0]
            if re.match(r"(BUF|HB)", master):
                net = pin_of[source[0]].get("A")
            elif re.match(r"INV", master):
                net = pin_of[source[0]].get("A")
                inversions += 1
            else:
                reason = f"{source[0]} ({master}) stands between {leaf} and core_clk"
        if net is None and reason is None:
            reason = "no net on CLK" if leaf is None else f"{leaf} does not reach core_clk"
        if reason is None and inversions % 2:
            reason = f"{leaf} reaches core_clk inverted"
        if pin_of[name].get("SE") not in scan_enables and not reaches_port(pin_of[name].get("SE"), arguments.scan_enable_port):
            reason = (reason + ", " if reason else "") + "SE not on a scan enable net of the design's flops"
        if reason:
            clock_faults.append(f"{name}: {reason}")
        else:
            leaves[leaf] += 1
    for line in clock_faults[:10]:
        print(f"     {line}")
    verdict(not clock_faults and flops, f"leaves: {len(flops)} spare flops on {len(leaves)} ungated core_clk leaves "
            f"(at most {max(leaves.values(), default=0)} on one), SE on the design's scan enable nets"
            f"{' or the ' + arguments.scan_enable_port + ' tree' if arguments.scan_enable_port else ''}, "
            f"{len(clock_faults)} faults")

    # Spare-flop clock buffers: tree kinds, on ungated core_clk, spare flops alone
    def trace_clock(net):
        inversions = 0
        while net is not None:
            if any(instance == "PIN" and pin == "core_clk" for instance, pin in nets.get(net, [])):
                return None if inversions % 2 == 0 else f"{net} reaches core_clk inverted"
            source = driver(net)
            if source is None:
                return f"{net} has no driver"
            master = components[source[0]][0]
            if re.match(r"(BUF|HB)", master):
                net = pin_of[source[0]].get("A")
            elif re.match(r"INV", master):
                net = pin_of[source[0]].get("A")
                inversions += 1
            else:
                return f"{source[0]} ({master}) stands between it and core_clk"
        return "no net on its input"

    buffers = sorted((int(CLOCK_BUFFER.match(name).group(1)), name) for name in components if CLOCK_BUFFER.match(name))
    buffer_faults = []
    parents = collections.Counter()
    served = 0
    for number, name in buffers:
        master = components[name][0]
        if not CLOCK_KINDS.match(master) or master in banned:
            buffer_faults.append(f"{name} is a {master}, not a clock tree kind free of the ban")
        parent = pin_of[name].get("A")
        reason = trace_clock(parent)
        if reason:
            buffer_faults.append(f"{name}/A on {parent}: {reason}")
        parents[parent] += 1
        output = pin_of[name].get("Y")
        loads = [(instance, pin) for instance, pin in nets.get(output, []) if (instance, pin) != (name, "Y")]
        others = [f"{instance}/{pin}" for instance, pin in loads
                  if instance == "PIN" or pin != "CLK" or not (SPARE.match(instance) and SPARE.match(instance).group(2) in FLOPS)]
        if others or not loads:
            buffer_faults.append(f"{name}/Y drives {', '.join(others[:3]) if others else 'nothing'} beside spare flop clocks")
        served += len(loads) - len(others)
    for parent, count in parents.items():
        if count > 1:
            buffer_faults.append(f"{parent} feeds {count} spare-flop clock buffers")
    gaps = [number for index, (number, _) in enumerate(buffers) if number != index]
    if gaps:
        buffer_faults.append(f"numbered with a gap at spare_clkbuf_{gaps[0]}")
    for line in buffer_faults[:10]:
        print(f"     {line}")
    verdict(not buffer_faults, f"clock buffers: {len(buffers)} spare-flop clock buffers on {len(parents)} ungated core_clk "
            f"parent nets, clocking {served} spare flops, {len(buffer_faults)} faults")

    # Chains: every spare flop in the list once, linked in the netlist as listed
    chains = collections.defaultdict(list)
    scan_inputs = {}
    for line in open(arguments.chains):
        if line.startswith("chain "):
            scan_inputs[int(line.split()[1])] = line.split()[2]
        if line.startswith("#") or line.startswith("chain ") or not line.strip():
            continue
        chain, position, instance, kind, clock, edge, parity = line.rstrip("\n").split("\t")
        chains[int(chain)].append((instance, kind, int(parity)))

    def scan_source(net):
        inversions = 0
        while net is not None:
            source = driver(net)
            if source is None:
                return None
            master = components[source[0]][0]
            if re.match(r"(BUF|HB)", master):
                net = pin_of[source[0]].get("A")
            elif re.match(r"INV", master):
                net = pin_of[source[0]].get("A")
                inversions += 1
            else:
                return None if inversions % 2 else source[0]
        return None

    chain_faults = []
    placed = {}
    for chain, elements in chains.items():
        for position, (instance, kind, parity) in enumerate(elements):
            if SPARE.match(instance):
                placed.setdefault(instance, []).append(chain)
                previous = elements[position - 1] if position > 0 else None
                following = elements[position + 1] if position + 1 < len(elements) else None
                if previous is None:
                    if not reaches_port(pin_of[instance].get("SI"), scan_inputs.get(chain)):
                        chain_faults.append(f"{instance}/SI is not driven by {scan_inputs.get(chain, 'its scan input')}")
                    elif parity != 1:
                        chain_faults.append(f"{instance} parity {parity} first in its chain")
                elif scan_source(pin_of[instance].get("SI")) != previous[0]:
                    chain_faults.append(f"{instance}/SI is not driven by {previous[0]}")
                elif parity != 1 - previous[2]:
                    chain_faults.append(f"{instance} parity {parity} after {previous[2]}")
                # A lockup latch that follows takes the chain at its D
                if following is not None:
                    data_pin = "D" if re.match(r"DLL", components[following[0]][0]) else "SI"
                    if scan_source(pin_of[following[0]].get(data_pin)) != instance:
                        chain_faults.append(f"{following[0]}/{data_pin} is not driven by {instance}")
    for name in flops:
        if len(placed.get(name, [])) != 1:
            chain_faults.append(f"{name} stands {len(placed.get(name, []))} times in the chain list")
    for line in chain_faults[:10]:
        print(f"     {line}")
    verdict(not chain_faults and len(chains) == arguments.chain_count,
            f"chains: {len(chains)} chains, {len(placed)} of {len(flops)} spare flops stitched as listed, "
            f"{len(chain_faults)} faults")

    # Whole clusters: every spare near its cluster's centre, on request
    if arguments.cluster_spread is not None:
        spread_faults = []
        widest = 0.0
        for index in sorted(clusters):
            places = [centre(name) for name in clusters[index].values()]
            middle_x = sum(x for x, _ in places) / len(places)
            middle_y = sum(y for _, y in places) / len(places)
            for name in clusters[index].values():
                x, y = centre(name)
                distance = math.hypot(x - middle_x, y - middle_y)
                widest = max(widest, distance)
                if distance > arguments.cluster_spread:
                    spread_faults.append(f"{name} stands {distance:.1f} um from its cluster's centre")
        for line in spread_faults[:10]:
            print(f"     {line}")
        verdict(not spread_faults, f"whole clusters: every spare within {widest:.1f} um of its cluster's centre, "
                f"within {arguments.cluster_spread:.1f} um, {len(spread_faults)} faults")

    # Macro halos: no spare within the gap of a macro, on request
    if arguments.macro_halo is not None:
        macros = []
        for name, (master, x, y, orient) in components.items():
            if masters.get(master, {}).get("class", "").startswith("BLOCK"):
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, x, y, x + width, y + height))
        halo_faults = []
        for index in sorted(clusters):
            for name in clusters[index].values():
                master, x, y, _ = components[name]
                width, height = masters[master]["size"]
                for macro, mx0, my0, mx1, my1 in macros:
                    gap = arguments.macro_halo
                    if x < mx1 + gap and x + width > mx0 - gap and y < my1 + gap and y + height > my0 - gap:
                        halo_faults.append(f"{name} lies within {gap:.2f} um of {macro}")
        for line in halo_faults[:10]:
            print(f"     {line}")
        verdict(macros and not halo_faults, f"halos: no spare within {arguments.macro_halo:.2f} um of {len(macros)} macros, "
                f"{len(halo_faults)} faults")

    # Reach: the largest distance from a placed standard cell to a free spare of each kind
    # Tie cells have no input, so every one of them counts as free.
    for index in clusters:
        for kind in TIES:
            if kind in clusters[index]:
                free[clusters[index][kind]] = kind
    cells = [name for name, (master, *_) in components.items()
             if masters.get(master, {}).get("class", "").startswith("CORE")
             and masters[master]["class"] not in ("CORE SPACER", "CORE WELLTAP")
             and not name.startswith("spare_")]
    points = numpy.array([centre(name) for name in cells])
    progress(f"measuring the reach of {len(free)} free spares from {len(cells)} placed cells")
    for kind in KINDS:
        spares = numpy.array([centre(name) for name, free_kind in free.items() if free_kind == kind])
        if len(spares) == 0:
            verdict(False, f"reach {kind}: no free spare")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for spare in spares:
            numpy.minimum(nearest, numpy.hypot(points[:, 0] - spare[0], points[:, 1] - spare[1]), out=nearest)
        worst = int(numpy.argmax(nearest))
        text = (f"reach {kind}: {nearest[worst]:.1f} um at most, within {arguments.reach:.1f} um, from {cells[worst]} "
                f"at ({points[worst][0]:.1f}, {points[worst][1]:.1f}), {len(spares)} free")
        if nearest[worst] > arguments.reach and f"spare_reach_{kind}" in pending:
            print(f"PENDING {text}, listed as spare_reach_{kind} in {arguments.pending}", flush=True)
        else:
            verdict(nearest[worst] <= arguments.reach, text)

    if failures:
        print(f"FAIL spare check, {failures} failed", flush=True)
        return 1
    print("PASS spare check", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
