#!/usr/bin/env python3
# Late kit update

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Raise of wire capacitance per unit length, by routing layer
CAPACITANCE_RAISE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.10, "M6": 1.06, "M7": 1.06}

# The estimates of set_wire_rc stand for signal and clock wires over several
# layers, mostly M2 to M5, so they take the raise of those layers.
ESTIMATE_RAISE = 1.10


def progress(text):
    print(text, flush=True)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Cells and the function of their output pin
def liberty_cells(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', re.M)
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"', re.M)
    for path in paths:
        text = read_liberty(path)
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            functions = function_pattern.findall(text, start, end)
            cells[name] = functions[0] if functions else ""
    return cells


# Terms of a sum of products such as "(!A1 * !B) + (!A2 * !B)"
def product_terms(function):
    terms = []
    for term in function.split("+"):
        literals = [literal.strip(" ()") for literal in term.split("*")]
        terms.append(frozenset(literals))
    return terms


def evaluate(terms, values):
    for term in terms:
        if all(values[literal.lstrip("!")] != literal.startswith("!") for literal in term):
            return True
    return False


# Input groups of an AOI or OAI cell, proved against the function's truth table
# An AOI output is the product of one negated literal from each group, so
# inputs that never share a term form a group. An OAI output has one term for
# each group.
def input_groups(family, function):
    terms = product_terms(function)
    inputs = sorted({literal.lstrip("!") for term in terms for literal in term})
    if family == "AOI":
        groups = []
        for name in inputs:
            for group in groups:
                if not any(("!" + name) in term and ("!" + other) in term for term in terms for other in group):
                    group.append(name)
                    break
            else:
                groups.append([name])
    else:
        groups = [sorted(literal.lstrip("!") for literal in term) for term in terms]
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if family == "AOI":
            expected = not any(all(values[name] for name in group) for group in groups)
        else:
            expected = not all(any(values[name] for name in group) for group in groups)
        if evaluate(terms, values) != expected:
            return None
    return groups


def ban_list(cells):
    banned = {}
    for name, function in sorted(cells.items()):
        match = re.fullmatch(r"([A-Z0-9]+?)(x[0-9p]+)(f?)_ASAP7_75t_(L|R|SL)", name)
        if not match:
            continue
        base, drive, flavour = match.group(1), match.group(2), match.group(4)
        rules = []
        if drive == "xp33":
            rules.append("xp33")
        family = base[:3]
        groups = []
        if family in ("AOI", "OAI"):
            groups = input_groups(family, function)
            if groups is None:
                sys.exit(f"ERROR {name}: function {function!r} is no {family}")
            if any(len(group) == 3 for group in groups):
                rules.append("group3")
        if rules:
            banned[name] = (flavour, rules, function, groups)
    return banned


# Scale the capacitance of set_layer_rc and set_wire_rc
def update_layer_rc(source, target):
    changes = []
    with open(source) as handle:
        lines = handle.read().splitlines()
    updated = []
    for line in lines:
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        factor = None
        if layer and layer.group(1) in CAPACITANCE_RAISE:
            factor = CAPACITANCE_RAISE[layer.group(1)]
        elif re.match(r"\s*set_wire_rc\s+-(signal|clock)", line):
            factor = ESTIMATE_RAISE
        capacitance = re.search(r"-capacitance\s+(\S+)", line)
        if factor is not None and capacitance:
            old = float(capacitance.group(1))
            new = old * factor
            line = line[:capacitance.start(1)] + f"{new:.5E}" + line[capacitance.end(1):]
            changes.append((line.split("-capacitance")[0].strip(), old, new))
        updated.append(line)
    with open(target, "w") as handle:
        handle.write(f"# {os.path.basename(source)} of the platform with wire capacitance raised by the kit update\n")
        handle.write("\n".join(updated) + "\n")
    return changes


# Scale coupling and fringe capacitance in the extraction rules
# A DIST row holds spacing, coupling, fringe and resistance. RESOVER rows
# hold two spacings and resistance alone, so those tables stay.
def update_rules(source, target):
    scaled = {}
    table_layer = None
    resistance_table = False
    out = []
    with open(source) as handle:
        for line in handle:
            header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
            if header:
                table_layer = f"M{header.group(1)}"
                resistance_table = header.group(2) == "RESOVER"
            elif line.startswith("END DIST") or line.startswith("DIST"):
                pass
            elif table_layer in CAPACITANCE_RAISE and re.match(r"^[-0-9.e+]+(\s+[-0-9.e+]+){3}\s*$", line):
                columns = line.split()
                if not resistance_table:
                    factor = CAPACITANCE_RAISE[table_layer]
                    columns[1] = f"{float(columns[1]) * factor:.6g}"
                    columns[2] = f"{float(columns[2]) * factor:.6g}"
                    scaled[table_layer] = scaled.get(table_layer, 0) + 1
                    line = " ".join(columns) + "\n"
            out.append(line)
    with open(target, "w") as handle:
        handle.writelines(out)
    return scaled


# Platform copy with the two updated files, for scripts that read the platform folder
def platform_copy(platform, folder, layer_rc, rules):
    target = os.path.join(folder, "flow", "platforms", "asap7")
    os.makedirs(target, exist_ok=True)
    for entry in os.listdir(platform):
        link = os.path.join(target, entry)
        if os.path.lexists(link):
            os.remove(link)
        if entry == "setRC.tcl":
            os.symlink(os.path.abspath(layer_rc), link)
        elif entry == "rcx_patterns.rules":
            os.symlink(os.path.abspath(rules), link)
        else:
            os.symlink(os.path.join(platform, entry), link)
    return os.path.join(folder, "flow")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read every Liberty file of the three flavours at the slow corner
    paths = []
    for flavour in FLAVOURS.values():
        paths += sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM", f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")))
    if not paths:
        sys.exit(f"ERROR no Liberty files under {arguments.platform}")
    cells = liberty_cells(paths)
    progress(f"read {len(paths)} Liberty files, {len(cells)} cells")

    # Write the ban list
    banned = ban_list(cells)
    with open(os.path.join(arguments.out, "ban_list.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write(name + "\n")
    with open(os.path.join(arguments.out, "ban_rules.tsv"), "w") as handle:
        handle.write("cell\tflavour\trules\tgroups\tfunction\n")
        for name, (flavour, rules, function, groups) in sorted(banned.items()):
            group_text = "|".join(" ".join(group) for group in groups)
            handle.write(f"{name}\t{flavour}\t{','.join(rules)}\t{group_text}\t{function}\n")
    progress(f"ban list: {len(banned)} cells in {arguments.out}/ban_list.txt")
    progress(f"{'rule':8} {'L':>4} {'R':>4} {'SL':>4} {'all':>5}")
    for rule in ("xp33", "group3"):
        counts = [sum(1 for flavour, rules, _, _ in banned.values() if flavour == key and rule in rules) for key in FLAVOURS]
        progress(f"{rule:8} {counts[0]:4d} {counts[1]:4d} {counts[2]:4d} {sum(counts):5d}")
    counts = [sum(1 for flavour, _, _, _ in banned.values() if flavour == key) for key in FLAVOURS]
    progress(f"{'either':8} {counts[0]:4d} {counts[1]:4d} {counts[2]:4d} {sum(counts):5d}")

    # Write the layer RC
    layer_rc = os.path.join(arguments.out, "setRC.tcl")
    for command, old, new in update_layer_rc(os.path.join(arguments.platform, "setRC.tcl"), layer_rc):
        progress(f"{command}: capacitance {old:.5E} -> {new:.5E} ({100.0 * (new / old - 1.0):+.1f}%)")

    # Write the extraction rules
    rules = os.path.join(arguments.out, "rcx_patterns.rules")
    scaled = update_rules(os.path.join(arguments.platform, "rcx_patterns.rules"), rules)
    for layer in sorted(scaled):
        progress(f"rules {layer}: {scaled[layer]} rows, coupling and fringe x{CAPACITANCE_RAISE[layer]:.2f}")
    missing = sorted(set(CAPACITANCE_RAISE) - set(scaled))
    if missing:
        sys.exit(f"ERROR no capacitance rows found for {' '.join(missing)}")

    progress(f"platform copy: {platform_copy(arguments.platform, arguments.out, layer_rc, rules)}")


if __name__ == "__main__":
    main()
