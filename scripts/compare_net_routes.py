#!/usr/bin/env python3
# Routed length and layers of named nets in two layouts

import argparse
import collections
import csv
import os
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+)?(?:TAPERRULE\s+\S+\s+)?(?:STYLE\s+\d+\s+)?"
                     r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(.*)")
POINT = re.compile(r"^\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


# Sum each net's wire by layer, in um
def read_routes(path, names):
    lengths = {name: collections.Counter() for name in names}
    units = 1000.0
    current = None
    in_nets = False
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in lengths else None
            if current is None:
                continue
            for part in re.split(r"(?=\bNEW\b)|(?=\+ ROUTED\b)", stripped):
                match = SEGMENT.search(part)
                if not match:
                    continue
                layer, x, y, rest = match.groups()
                end = POINT.match(rest.strip())
                if end:
                    x2 = x if end.group(1) == "*" else end.group(1)
                    y2 = y if end.group(2) == "*" else end.group(2)
                    lengths[current][layer] += (abs(int(x2) - int(x)) + abs(int(y2) - int(y))) / units
                else:
                    lengths[current][layer] += 0.0
            if stripped.endswith(";"):
                current = None
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the released layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--buffers", required=True, help="clock_buffers.tsv naming the tapped parent nets")
    parser.add_argument("--stub", type=float, default=10.0, help="largest growth of a net's wire, um")
    parser.add_argument("--lower", type=float, default=2.0, help="largest growth on the layers below M6, um")
    arguments = parser.parse_args()

    for path in (arguments.before, arguments.after, arguments.buffers):
        if not os.path.exists(path):
            print(f"FAIL parent routes: {path} is missing")
            return 1
    with open(arguments.buffers) as handle:
        nets = [row["parent_net"] for row in csv.DictReader(handle, delimiter="\t")]
    if not nets:
        print(f"FAIL parent routes: no parent net in {arguments.buffers}")
        return 1
    before = read_routes(arguments.before, nets)
    after = read_routes(arguments.after, nets)

    failed = 0
    print(f"{'net':26} {'before um':>10} {'after um':>10} {'growth':>7}  layers before -> after (um on M6, M7 and below)")
    for net in nets:
        old, new = before[net], after[net]
        if not old or not new:
            print(f"FAIL {net} has no route in {'the released' if not old else 'the changed'} layout")
            failed += 1
            continue
        growth = sum(new.values()) - sum(old.values())
        lower_growth = sum(v for k, v in new.items() if k not in ("M6", "M7")) - \
            sum(v for k, v in old.items() if k not in ("M6", "M7"))
        summary = " -> ".join(f"{layers.get('M6', 0):.1f}, {layers.get('M7', 0):.1f}, "
                              f"{sum(v for k, v in layers.items() if k not in ('M6', 'M7')):.1f}"
                              for layers in (old, new))
        ok = growth <= arguments.stub and lower_growth <= arguments.lower
        print(f"{'' if ok else 'FAIL '}{net:26} {sum(old.values()):10.1f} {sum(new.values()):10.1f} {growth:7.1f}  {summary}")
        failed += not ok
    status = "FAIL" if failed else "PASS"
    print(f"{status} parent routes: {len(nets)} tapped parents, {failed} grew by more than {arguments.stub:.1f} um "
          f"or by more than {arguments.lower:.1f} um below M6")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
