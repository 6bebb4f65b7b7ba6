#!/usr/bin/env python3
# Clock leaves of the spare base against the released ECO

import argparse
import csv
import os
import sys

failures = 0


def verdict(passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
    failures += not passed


def read_table(path, columns):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} lacks the columns {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            if any(row.get(column) in (None, "") for column in columns if column not in ("driver", "parent")):
                raise ValueError(f"{path}:{number}: cannot read the row")
            rows[row[columns[0]]] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="leaf table of the released layout")
    parser.add_argument("--after", required=True, help="leaf table of the spare base, same corner")
    parser.add_argument("--buffers", required=True, help="clock_buffers.tsv of the spare base")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--shift", type=float, default=2.0, help="largest move of a leaf below a tapped parent, ps")
    parser.add_argument("--slew", type=float, help="largest clock slew at a spare flop, ps")
    arguments = parser.parse_args()

    leaf_columns = ["leaf", "clock", "driver", "parent", "sinks", "earliest_ps", "latest_ps", "worst_slew_ps"]
    try:
        for path in (arguments.before, arguments.after, arguments.buffers):
            if not os.path.exists(path):
                raise ValueError(f"{path} is missing")
        before = read_table(arguments.before, leaf_columns)
        after = read_table(arguments.after, leaf_columns)
        buffers = read_table(arguments.buffers, ["instance", "master", "parent_net", "leaf_driver", "clusters"])
    except ValueError as error:
        verdict(False, f"clock leaves at {arguments.corner}: {error}")
        return 1
    if not buffers:
        verdict(False, f"clock leaves at {arguments.corner}: no spare-flop clock buffer listed in {arguments.buffers}")
        return 1

    # Released spread of the clock over every leaf
    released = [row for row in before.values() if row["clock"] == arguments.clock]
    earliest = min(float(row["earliest_ps"]) for row in released)
    latest = max(float(row["latest_ps"]) for row in released)
    print(f"released {arguments.clock} at {arguments.corner}: {len(released)} leaves, {earliest:.1f} to {latest:.1f} ps")

    # Every released leaf below a tapped parent
    tapped = {row["parent_net"]: name for name, row in buffers.items()}
    print(f"{'leaf':32} {'parent':26} {'sinks':>5} {'before ps':>10} {'after ps':>10} {'move ps':>8}")
    moves = []
    for name, row in sorted(before.items()):
        if row["parent"] not in tapped:
            continue
        if name not in after:
            verdict(False, f"{name} below {row['parent']} is missing from {arguments.after}")
            continue
        move = float(after[name]["latest_ps"]) - float(row["latest_ps"])
        early_move = float(after[name]["earliest_ps"]) - float(row["earliest_ps"])
        worst = max(abs(move), abs(early_move))
        moves.append((worst, name))
        print(f"{name:32} {row['parent']:26} {row['sinks']:>5} {float(row['latest_ps']):10.2f} "
              f"{float(after[name]['latest_ps']):10.2f} {move:8.2f}")
    largest = max(moves, default=(0.0, ""))
    verdict(bool(moves) and largest[0] <= arguments.shift,
            f"released leaves at {arguments.corner}: {len(moves)} leaves below {len(tapped)} tapped parents, "
            f"largest move {largest[0]:.2f} ps at {largest[1]}, within {arguments.shift:.1f} ps")

    # The spare flops of every buffer inside the released spread
    print(f"{'spare leaf':22} {'master':22} {'sinks':>5} {'earliest ps':>11} {'latest ps':>10} {'slew ps':>8}")
    outside = []
    slews = []
    for name, row in sorted(buffers.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        leaf = after.get(f"{name}_clk")
        if leaf is None:
            outside.append(f"{name}_clk has no clocked sink")
            continue
        first, last, slew = float(leaf["earliest_ps"]), float(leaf["latest_ps"]), float(leaf["worst_slew_ps"])
        slews.append(slew)
        print(f"{name + '_clk':22} {row['master']:22} {leaf['sinks']:>5} {first:11.2f} {last:10.2f} {slew:8.2f}")
        if first < earliest or last > latest:
            outside.append(f"{name}_clk {first:.1f} to {last:.1f} ps")
    for line in outside[:10]:
        print(f"     {line}")
    verdict(not outside, f"spare leaves at {arguments.corner}: {len(buffers)} inside {earliest:.1f} to {latest:.1f} ps, "
            f"{len(outside)} outside")
    if arguments.slew is not None:
        verdict(bool(slews) and max(slews) <= arguments.slew,
                f"spare leaf slew at {arguments.corner}: {max(slews, default=0.0):.1f} ps at most, "
                f"within {arguments.slew:.1f} ps")

    if failures:
        print(f"FAIL clock leaves at {arguments.corner}, {failures} failed", flush=True)
        return 1
    print(f"PASS clock leaves at {arguments.corner}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
