#!/usr/bin/env python3
# Macro places of two layouts

import argparse
import re
import sys


# Masters of class BLOCK in the LEFs that a views list names
def block_masters(views):
    masters = set()
    with open(views) as listing:
        for line in listing:
            kind, _, path = line.strip().partition(" ")
            if kind != "lef":
                continue
            with open(path) as lef:
                name = None
                for lef_line in lef:
                    words = lef_line.split()
                    if words[:1] == ["MACRO"]:
                        name = words[1]
                    elif words[:2] == ["CLASS", "BLOCK"] and name:
                        masters.add(name)
    return masters


# Place and orientation of every component of those masters in a DEF
def macro_places(path, masters):
    places = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match or match.group(2) not in masters:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            sys.exit(f"FAIL macro {match.group(1)} is not placed in {path}")
        places[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--views", help="views list of the frozen layout, default views.txt beside it")
    arguments = parser.parse_args()
    views = arguments.views or arguments.frozen.rsplit("/", 1)[0] + "/views.txt"

    # Read the macros of both layouts
    masters = block_masters(views)
    if not masters:
        sys.exit(f"FAIL no macro master in the LEFs of {views}")
    frozen = macro_places(arguments.frozen, masters)
    layout = macro_places(arguments.layout, masters)
    print(f"{len(frozen)} macros of {' '.join(sorted(masters))} in {arguments.frozen}, {len(layout)} in {arguments.layout}")
    if not frozen:
        sys.exit("FAIL the frozen layout has no macro")

    # Compare master, place and orientation
    faults = 0
    for name in sorted(set(frozen) | set(layout)):
        if name not in layout:
            print(f"  {name} is missing")
        elif name not in frozen:
            print(f"  {name} is new")
        elif frozen[name] != layout[name]:
            print(f"  {name} frozen {frozen[name]}, now {layout[name]}")
        else:
            continue
        faults += 1
    if faults:
        print(f"FAIL {faults} macros differ")
        sys.exit(1)
    print(f"PASS {len(frozen)} macros in their frozen places and orientations")


if __name__ == "__main__":
    main()
