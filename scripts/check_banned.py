#!/usr/bin/env python3
# Banned cells in a netlist

import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ban-list", required=True)
    arguments = parser.parse_args()

    # Read the ban list
    with open(arguments.ban_list) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        sys.exit(f"FAIL {arguments.ban_list} names no cell")
    print(f"{len(banned)} banned cells in {arguments.ban_list}")

    # Count the instances of each cell of the kit
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(")
    masters = Counter()
    hits = {}
    with open(arguments.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            master, name = match.groups()
            masters[master] += 1
            if master in banned:
                hits.setdefault(master, []).append(name)
    total = sum(masters.values())
    if total == 0:
        sys.exit(f"FAIL no kit cell found in {arguments.netlist}")
    print(f"{total} kit cell instances of {len(masters)} cells in {arguments.netlist}")

    # Report each banned cell in use
    if hits:
        for master in sorted(hits, key=lambda name: -len(hits[name])):
            print(f"  {len(hits[master]):6d} {master}, first {hits[master][0]}")
        count = sum(len(names) for names in hits.values())
        print(f"FAIL {count} banned instances of {len(hits)} cells")
        sys.exit(1)
    print("PASS no banned instance")


if __name__ == "__main__":
    main()
