#!/usr/bin/env python3
"""Zone table of a placed or routed layout.

Reads a DEF and the kit's cell LEFs, finds the macro columns, and splits the
core into zones: the gaps between columns (west to east), the column ranges
that the macros leave free, and the strips below and above the stacks. For
each zone it gives the standard cells (fill, decap, taps and end caps left
out), their area, the area of the rows in it (rows are cut around the macro
halos, so this is the budget net of halos), the share, and the units that
the zone's registers belong to. Pins are counted by edge.

  zone_table.py --def LAYOUT --lef-dir DIR [--budget SHARE] [--csv FILE] [--split X ...]

With --split, a gap between columns that holds X is cut there, so that a
channel that opens onto a wider zone is counted on its own.

With --budget, a zone whose share is over the budget is named, and the
script exits 1 if any is; zones with no rows are left out of that.
"""

import argparse
import collections
import glob
import os
import re
import sys

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        sys.exit(f"zone_table: no LEF in {lef_dir}")
    for path in files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    rows = []
    comps = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                section = "comp"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
                if pin:
                    pins.append(pin)
                pin = None
            elif section == "comp":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    comps.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    if pin:
                        pins.append(pin)
                    pin = {"name": match.group(1).replace("\\", ""), "signal": "USE SIGNAL" in line or "USE" not in line}
                    continue
                if pin is not None:
                    if "+ USE POWER" in line or "+ USE GROUND" in line:
                        pin["signal"] = False
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if place:
                        pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
    if die is None:
        sys.exit(f"zone_table: no DIEAREA in {path}")
    if not rows:
        sys.exit(f"zone_table: no ROW in {path}")
    return units, die, rows, comps, pins


def unit_of(name):
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]$", "", first)
    if first.startswith("u_") or first.startswith("g_"):
        return first
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--budget", type=float)
    parser.add_argument("--csv")
    parser.add_argument("--split", type=float, action="append", default=[],
                        help="x in um at which a gap between columns is cut in two, west part first")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_dir)
    units, die, rows, comps, pins = read_def(args.layout)
    um = lambda v: v / units
    row_h = args.row_height

    macros = []
    cells = []
    for name, master, x, y, orient in comps:
        if master not in sizes:
            sys.exit(f"zone_table: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((um(x), um(y), um(x) + width, um(y) + height, name))
        elif not SKIPPED.match(name) and not SKIPPED.match(master):
            cells.append((name, master, um(x) + width / 2, um(y) + height / 2, width * height))
    if not macros:
        sys.exit("zone_table: no macro found")

    # Columns of macros that share an x range
    columns = []
    for box in sorted(macros):
        if columns and box[0] < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], box[2])
            columns[-1][2].append(box)
        else:
            columns.append([box[0], box[2], [box]])
    stack_y0 = min(box[1] for box in macros)
    stack_y1 = max(box[3] for box in macros)
    row_x0 = min(um(r[0]) for r in rows)
    row_x1 = max(um(r[2]) for r in rows)
    row_y0 = min(um(r[1]) for r in rows)
    row_y1 = max(um(r[1]) for r in rows) + row_h

    def column_name(column):
        names = sorted(re.sub(r"\W*\d+\W*", "*", b[4].split(".u_sram")[0]) for b in column[2])
        return names[0]

    # Zones: (name, x0, y0, x1, y1)
    zones = []
    edges = [row_x0] + [v for c in columns for v in (c[0], c[1])] + [row_x1]
    for index in range(len(columns) + 1):
        x0, x1 = edges[2 * index], edges[2 * index + 1]
        west = column_name(columns[index - 1]) if index > 0 else "core edge"
        east = column_name(columns[index]) if index < len(columns) else "core edge"
        cuts = [x for x in sorted(args.split) if x0 < x < x1]
        if not cuts:
            zones.append((f"gap {index}: {west} | {east}", x0, stack_y0, x1, stack_y1))
            continue
        bounds = [x0] + cuts + [x1]
        for part in range(len(bounds) - 1):
            zones.append((f"gap {index}{'abcdefgh'[part]}: {west} | {east}", bounds[part], stack_y0, bounds[part + 1], stack_y1))
    for index, column in enumerate(columns):
        y = stack_y0
        for box in sorted(column[2], key=lambda b: b[1]):
            if box[1] > y:
                zones.append((f"column {index + 1} free: {column_name(column)}", column[0], y, column[1], box[1]))
            y = max(y, box[3])
        if stack_y1 > y:
            zones.append((f"column {index + 1} free: {column_name(column)}", column[0], y, column[1], stack_y1))
    zones.append(("south strip", row_x0, row_y0, row_x1, stack_y0))
    zones.append(("north strip", row_x0, stack_y1, row_x1, row_y1))

    def zone_of(x, y):
        for number, (name, x0, y0, x1, y1) in enumerate(zones):
            if x0 <= x < x1 and y0 <= y < y1:
                return number
        return None

    # Row area in each zone, cut at zone edges
    row_area = collections.Counter()
    for rx0, ry, rx1 in rows:
        y = um(ry) + row_h / 2
        for number, (name, x0, y0, x1, y1) in enumerate(zones):
            if y0 <= y < y1:
                overlap = min(um(rx1), x1) - max(um(rx0), x0)
                if overlap > 0:
                    row_area[number] += overlap * row_h

    cell_count = collections.Counter()
    cell_area = collections.Counter()
    flops = collections.defaultdict(collections.Counter)
    outside = 0
    for name, master, x, y, area in cells:
        number = zone_of(x, y)
        if number is None:
            outside += 1
            continue
        cell_count[number] += 1
        cell_area[number] += area
        if re.match(r"^(SDF|DFF|DHL|DLL)", master):
            unit = unit_of(name)
            flops[number][unit or ("spare" if name.startswith("spare_") else "other")] += 1

    print(f"zone table of {args.layout}")
    print(f"die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, rows x {row_x0:.3f} to {row_x1:.3f}, "
          f"y {row_y0:.3f} to {row_y1:.3f}, stacks y {stack_y0:.3f} to {stack_y1:.3f}, {len(columns)} macro columns")
    header = f"{'zone':58} {'x0':>7} {'x1':>7} {'y0':>7} {'y1':>7} {'cells':>6} {'cell um2':>9} {'row um2':>9} {'share':>6}  registers by unit"
    print(header)
    over = []
    lines = []
    total_cells = total_area = total_rows = 0
    for number, (name, x0, y0, x1, y1) in enumerate(zones):
        share = cell_area[number] / row_area[number] if row_area[number] else 0.0
        units_text = ", ".join(f"{u} {c}" for u, c in flops[number].most_common(6))
        print(f"{name[:58]:58} {x0:7.2f} {x1:7.2f} {y0:7.2f} {y1:7.2f} {cell_count[number]:6d} {cell_area[number]:9.1f} "
              f"{row_area[number]:9.1f} {100 * share:5.1f}%  {units_text}")
        lines.append([name, f"{x0:.3f}", f"{x1:.3f}", f"{y0:.3f}", f"{y1:.3f}", str(cell_count[number]),
                      f"{cell_area[number]:.1f}", f"{row_area[number]:.1f}", f"{share:.4f}", units_text])
        total_cells += cell_count[number]
        total_area += cell_area[number]
        total_rows += row_area[number]
        if args.budget is not None and row_area[number] > 0 and share > args.budget:
            over.append(f"{name} at {100 * share:.1f}%")
    print(f"{'all zones':58} {'':31} {total_cells:6d} {total_area:9.1f} {total_rows:9.1f} "
          f"{100 * total_area / total_rows:5.1f}%")
    if outside:
        print(f"{outside} cells outside every zone")

    # Pins by edge
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    edges_count = collections.defaultdict(list)
    for pin in pins:
        if not pin.get("signal") or "x" not in pin:
            continue
        x, y = um(pin["x"]), um(pin["y"])
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        edges_count[edge].append((x if edge in ("south", "north") else y, pin["name"]))
    for edge in ("west", "east", "south", "north"):
        placed = sorted(edges_count.get(edge, []))
        if placed:
            span = f"{placed[0][0]:.2f} to {placed[-1][0]:.2f} um"
            pitch = (placed[-1][0] - placed[0][0]) / (len(placed) - 1) if len(placed) > 1 else 0.0
            print(f"pins {edge}: {len(placed)}, {span}, mean pitch {pitch:.2f} um")
        else:
            print(f"pins {edge}: 0")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("zone,x0,x1,y0,y1,cells,cell_um2,row_um2,share,registers\n")
            for line in lines:
                handle.write(",".join(f'"{v}"' if "," in v or " " in v else v for v in line) + "\n")
    if over:
        print(f"FAIL zone share over {100 * args.budget:.0f}%: " + "; ".join(over))
        return 1
    if args.budget is not None:
        print(f"PASS every zone at most {100 * args.budget:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
