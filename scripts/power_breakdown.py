#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import os
import re
import sys

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLOCK_KINDS = ("buffers", "macro clock buffers", "inverters", "clock gates", "memory gates", "register gates",
               "divider gate", "other")
OPTIONAL_KINDS = ("memory gates", "register gates", "other")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

parser = argparse.ArgumentParser(description="Break down the power of a sign-off output folder (report.json, "
                                 "power/ and activity/), or compare two such folders.")
parser.add_argument("folder", help="sign-off output folder, for example build/signoff/NAME")
parser.add_argument("--before", help="an earlier folder to compare against, by group and by macro")
parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                    help="stated power of a macro cell (default fakeram_256x128=8 and fakeram_256x64=5)")
parser.add_argument("--top", type=int, default=15, help="register groups listed (default %(default)s)")
parser.add_argument("--tolerance-mw", type=float, default=0.01,
                    help="largest difference from sign-off's own figures (default %(default)s)")
args = parser.parse_args()


class BadInput(Exception):
    pass


def stated_power():
    stated = {"fakeram_256x128": 8.0, "fakeram_256x64": 5.0}
    for entry in args.macro_mw:
        cell, _, value = entry.partition("=")
        try:
            stated[cell] = float(value)
        except ValueError:
            raise BadInput(f"--macro-mw {entry}: give CELL=MW")
    return stated


def read_text(path):
    if not os.path.isfile(path):
        raise BadInput(f"no file at {path}")
    with open(path) as handle:
        return handle.read()


def load(folder, stated):
    print(f"reading {folder}", file=sys.stderr, flush=True)
    run = {"folder": folder}

    # Sign-off figures
    try:
        report = json.loads(read_text(os.path.join(folder, "report.json")))
    except json.JSONDecodeError as error:
        raise BadInput(f"{folder}/report.json: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise BadInput(f"{folder}/report.json has no {', '.join(missing)}: was power run?")
    run["figures"] = {name: float(figures[name]) for name in FIGURES}

    # Check that the timer finished
    power_log = read_text(os.path.join(folder, "power", "power.log"))
    if not re.search(r"^SCRIPT FINISHED$", power_log, re.M) or not re.search(r"^PINS \d+$", power_log, re.M):
        raise BadInput(f"{folder}/power/power.log has no PINS or SCRIPT FINISHED line")

    # Instance table
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BadInput(f"{path}: the header is not {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            raise BadInput(f"{path}:{number}: unparsed line: {line[:120]}")
        instances[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                "leakage": values[2], "total": values[3]}
    if not instances:
        raise BadInput(f"{path} lists no instance")
    run["instances"] = instances

    # Take the groups as the timer named them
    # A later line overrides an earlier one, as it does in sign-off.
    path = os.path.join(folder, "power", "clocks.log")
    group_of = {}
    clocks = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("GROUP "):
            match = re.match(r"^GROUP (\w+) (\S+)$", line)
            if not match or match[1] not in GROUPS:
                raise BadInput(f"{path}:{number}: unparsed line: {line[:120]}")
            group_of[match[2]] = match[1]
        elif line.startswith("CLOCK "):
            match = re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line)
            if not match:
                raise BadInput(f"{path}:{number}: unparsed line: {line[:120]}")
            clocks.append((match[1], float(match[2]) * 1e9, int(match[3])))
    for group in ("clock", "sequential"):
        if group not in group_of.values():
            raise BadInput(f"{path} has no GROUP {group} line")
    if not clocks:
        raise BadInput(f"{path} has no CLOCK line")
    for name, row in instances.items():
        if row["cell"] in stated:
            row["group"] = "macro"
            row["stated"] = stated[row["cell"]]
        else:
            row["group"] = group_of.get(name, "combinational")
            row["stated"] = 0.0
    run["clocks"] = clocks

    # Pin activity, kept for the register pins alone
    path = os.path.join(folder, "activity", "activity.tcl")
    registers = {name for name, row in instances.items() if row["group"] == "sequential"}
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise BadInput(f"{path}:{number}: unparsed line: {line[:120]}")
        pin = match[1].replace("\\", "")
        owner, _, pin_name = pin.rpartition(".")
        if owner in registers or pin == "core_clk":
            try:
                activity[pin] = float(match[2])
            except ValueError:
                raise BadInput(f"{path}:{number}: unparsed line: {line[:120]}")
    if "core_clk" not in activity or activity["core_clk"] <= 0:
        raise BadInput(f"{path} has no activity on core_clk")
    run["activity"] = activity
    return run


def total(rows, key="total"):
    return sum(row[key] for row in rows)


def print_table(title, header, rows, note=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print(" ".join(text.ljust(width) if column == 0 else text.rjust(width)
                       for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)
    if note:
        print(f"\n{note}")


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{value:.1f}"


def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top level)"


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def clock_kind(name, cell):
    if cell.startswith("ICG"):
        if "divider" in name:
            return "divider gate"
        if ".u_sram.u_gate." in name:
            return "memory gates"
        return "clock gates" if ".u_clock_gate." in name else "register gates"
    if name.startswith("memory_clock_buffer"):
        return "macro clock buffers"
    if cell.startswith("BUF") or cell.startswith("HB"):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    return "other"


def clock_tree(run):
    kinds = {}
    for name, row in run["instances"].items():
        if row["group"] == "clock":
            kinds.setdefault(clock_kind(name, row["cell"]), []).append(row)
    return kinds


def check_sums(run):
    rows = run["instances"].values()
    figures = run["figures"]
    ours = {
        "power_mw": total(rows) + total(rows, "stated"),
        "internal_power_mw": total(rows, "internal"),
        "switching_power_mw": total(rows, "switching"),
        "leakage_power_mw": total(rows, "leakage"),
    }
    for group in GROUPS:
        members = [row for row in rows if row["group"] == group]
        ours[f"{group}_power_mw"] = total(members) + total(members, "stated")
    for name, value in ours.items():
        if abs(value - figures[name]) > args.tolerance_mw:
            raise BadInput(f"{run['folder']}: {name} adds up to {value:.4f} mW against sign-off's "
                           f"{figures[name]:.4f} mW, so the groups are not sign-off's")
    return ours


def breakdown(run):
    rows = run["instances"]
    figures = run["figures"]
    ours = check_sums(run)
    core_rate = run["activity"]["core_clk"] / 2.0

    print(f"Power of {run['folder']}: {figures['power_mw']:.3f} mW over {figures['workload_ns']:.1f} ns, "
          f"core_clk {core_rate / 1e6:.1f} MHz in the workload")

    # Kinds of power
    stated = total(rows.values(), "stated")
    print_table("By kind", ["kind", "mW", "%"], [
        [kind, mw(figures[f"{kind}_power_mw"]), percent(100 * figures[f"{kind}_power_mw"] / figures["power_mw"])]
        for kind in ("internal", "switching", "leakage")
    ] + [["stated macro power", mw(stated), percent(100 * stated / figures["power_mw"])],
         ["total", mw(figures["power_mw"]), "100.0"]])

    # Groups
    table = []
    for group in GROUPS:
        members = [row for row in rows.values() if row["group"] == group]
        table.append([group, len(members), mw(total(members, "internal")), mw(total(members, "switching")),
                      mw(total(members, "leakage")), mw(total(members, "stated")), mw(ours[f"{group}_power_mw"])])
    table.append(["total", len(rows), mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                  mw(figures["leakage_power_mw"]), mw(stated), mw(figures["power_mw"])])
    print_table("By group", ["group", "cells", "internal", "switching", "leakage", "stated", "total mW"], table,
                "Fill, decap and tap cells count as combinational, with no power.")

    # Macros against their stated power
    macros = sorted((name for name, row in rows.items() if row["group"] == "macro"))
    macro_rows = [rows[name] for name in macros]
    own = total(macro_rows)
    print_table("Macros, own part and stated part", ["part", "mW"], [
        ["internal (clock pin and access energy)", mw(total(macro_rows, "internal"))],
        ["switching (nets that the macros drive)", mw(total(macro_rows, "switching"))],
        ["leakage", mw(total(macro_rows, "leakage"))],
        ["own part", mw(own)],
        ["stated part", mw(total(macro_rows, "stated"))],
        ["macro group", mw(own + total(macro_rows, "stated"))],
    ])

    # Clock tree
    kinds = clock_tree(run)
    print_table("Clock tree", ["cells", "count", "internal", "switching", "leakage", "total mW"], [
        [kind, len(kinds.get(kind, [])), mw(total(kinds.get(kind, []), "internal")),
         mw(total(kinds.get(kind, []), "switching")), mw(total(kinds.get(kind, []), "leakage")),
         mw(total(kinds.get(kind, [])))] for kind in CLOCK_KINDS if kind not in OPTIONAL_KINDS or kind in kinds
    ] + [["clock group", sum(len(members) for members in kinds.values()),
          mw(sum(total(members, "internal") for members in kinds.values())),
          mw(sum(total(members, "switching") for members in kinds.values())),
          mw(sum(total(members, "leakage") for members in kinds.values())), mw(ours["clock_power_mw"])]],
        "Switching power of a clock cell is that of the net it drives, register and macro clock pins included.")

    # Registers by unit, with clock and change rates from the workload
    activity = run["activity"]
    registers = {name: row for name, row in rows.items() if row["group"] == "sequential"}
    for name, row in registers.items():
        row["clock_share"] = activity.get(f"{name}.CLK", 0.0) / 2.0 / core_rate
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q", 0.0))
        row["change_share"] = output / core_rate
    units = {}
    for name, row in registers.items():
        units.setdefault(unit_of(name), []).append(row)

    def rates(members):
        return (percent(100 * sum(row["clock_share"] for row in members) / len(members)),
                percent(100 * sum(row["change_share"] for row in members) / len(members)))

    table = []
    for unit, members in sorted(units.items(), key=lambda item: -total(item[1])):
        table.append([unit, len(members), mw(total(members, "internal")), mw(total(members, "switching")),
                      mw(total(members, "leakage")), mw(total(members)), *rates(members)])
    table.append(["all registers", len(registers), mw(total(registers.values(), "internal")),
                  mw(total(registers.values(), "switching")), mw(total(registers.values(), "leakage")),
                  mw(total(registers.values())), *rates(list(registers.values()))])
    print_table("Registers by unit", ["unit", "bits", "internal", "switching", "leakage", "total mW", "clock %",
                                      "change %"], table,
                "Clock % is the mean share of core_clk cycles with an edge at the register, change % the mean "
                "share of cycles in which its output changes.")

    # Largest register groups
    groups = {}
    for name, row in registers.items():
        groups.setdefault(register_group(name), []).append(row)
    table = []
    for group, members in sorted(groups.items(), key=lambda item: -total(item[1], "internal"))[:args.top]:
        clock, change = rates(members)
        behind = any(row["clock_share"] < 0.9999 for row in members)
        table.append([group, len(members), mw(total(members, "internal")), mw(total(members)), clock, change,
                      "yes" if behind else "no"])
    print_table(f"Largest register groups by internal power (top {args.top})",
                ["register group", "bits", "internal", "total mW", "clock %", "change %", "gated"], table,
                "A register that keeps its value spends its internal power on its clock pin. Gated means that "
                "its clock pin misses some core_clk edges, so it stands behind a clock gate.")

    # Leakage by flavour
    flavours = {}
    for name, row in rows.items():
        if row["group"] == "macro":
            flavour = "macros"
        elif PHYSICAL.match(row["cell"]):
            flavour = "fill, decap and tap"
        else:
            match = FLAVOUR.search(row["cell"])
            flavour = {"L": "_L (LVT)", "R": "_R (RVT)", "SL": "_SL (SLVT)"}[match[1]] if match else "other"
        flavours.setdefault(flavour, []).append(row)
    leakage = figures["leakage_power_mw"]
    print_table("Leakage by flavour", ["flavour", "cells", "leakage mW", "% of leakage", "mean nW"], [
        [flavour, len(members), mw(total(members, "leakage")), percent(100 * total(members, "leakage") / leakage),
         f"{1e6 * total(members, 'leakage') / len(members):.2f}"]
        for flavour, members in sorted(flavours.items())
    ] + [["all", len(rows), mw(leakage), "100.0", f"{1e6 * leakage / len(rows):.2f}"]])

    # Each macro
    print_table("Each macro", ["macro", "cell", "internal", "switching", "leakage", "own", "stated", "total mW"], [
        [name.removesuffix(".u_macro"), rows[name]["cell"], mw(rows[name]["internal"]),
         mw(rows[name]["switching"]), mw(rows[name]["leakage"]), mw(rows[name]["total"]),
         mw(rows[name]["stated"]), mw(rows[name]["total"] + rows[name]["stated"])] for name in macros
    ])


def compare(before, after):
    check_sums(before)
    check_sums(after)
    print(f"Power of {after['folder']} against {before['folder']}")

    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    table = []
    for name in names:
        old, new = before["figures"][name], after["figures"][name]
        table.append([name.removesuffix("_mw"), mw(old), mw(new), f"{new - old:+.3f}",
                      f"{100 * (new - old) / old:+.1f}" if old else "-"])
    print_table("By kind and group", ["figure", "before mW", "after mW", "change", "%"], table)

    # Clock tree by kind of cell
    old_kinds, new_kinds = clock_tree(before), clock_tree(after)
    table = []
    for kind in CLOCK_KINDS:
        if kind in old_kinds or kind in new_kinds:
            old, new = old_kinds.get(kind, []), new_kinds.get(kind, [])
            table.append([kind, len(old), len(new), mw(total(old)), mw(total(new)), f"{total(new) - total(old):+.3f}"])
    print_table("Clock tree", ["cells", "before", "after", "before mW", "after mW", "change"], table)

    # Registers by unit
    old_units, new_units = {}, {}
    for run, units in ((before, old_units), (after, new_units)):
        for name, row in run["instances"].items():
            if row["group"] == "sequential":
                units.setdefault(unit_of(name), []).append(row)
    table = []
    for unit in sorted(set(old_units) | set(new_units), key=lambda name: -total(old_units.get(name, []))):
        old, new = old_units.get(unit, []), new_units.get(unit, [])
        table.append([unit, len(old), len(new), mw(total(old)), mw(total(new)), f"{total(new) - total(old):+.3f}"])
    old = [row for members in old_units.values() for row in members]
    new = [row for members in new_units.values() for row in members]
    table.append(["all registers", len(old), len(new), mw(total(old)), mw(total(new)),
                  f"{total(new) - total(old):+.3f}"])
    print_table("Registers by unit", ["unit", "bits before", "bits after", "before mW", "after mW", "change"], table)

    # Each macro, by instance name
    macros = sorted({name for run in (before, after) for name, row in run["instances"].items()
                     if row["group"] == "macro"})
    table = []
    for name in macros:
        old = before["instances"].get(name)
        new = after["instances"].get(name)
        table.append([name.removesuffix(".u_macro"), mw(old["total"]) if old else "-", mw(new["total"]) if new else "-",
                      f"{new['total'] - old['total']:+.3f}" if old and new else "-"])
    old = total(row for row in before["instances"].values() if row["group"] == "macro")
    new = total(row for row in after["instances"].values() if row["group"] == "macro")
    table.append(["all macros", mw(old), mw(new), f"{new - old:+.3f}"])
    print_table("Each macro, own part", ["macro", "before mW", "after mW", "change"], table,
                "The stated macro power is left out here, since no change moves it.")


try:
    stated = stated_power()
    after = load(args.folder, stated)
    if args.before:
        compare(load(args.before, stated), after)
    else:
        breakdown(after)
except BadInput as error:
    print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
    sys.exit(1)
