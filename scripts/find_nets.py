#!/usr/bin/env python3
"""Find the nets of a netlist that carry given functions of its registers."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_netlists import Netlist, read_functions  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signals", required=True, help="file of 'name = expression' lines")
    parser.add_argument("--out", required=True, help="Tcl file of the candidate nets of each signal")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--candidates", type=int, default=40)
    arguments = parser.parse_args()

    print(f"find_nets: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, read_functions(arguments.liberty), arguments.patterns)
    mask = netlist.mask

    # Simulate every net of the netlist once
    for net in list(netlist.driver):
        netlist.value(net)
    by_value = {}
    for net, value in netlist.values.items():
        if net in netlist.driver:
            by_value.setdefault(value, []).append(net)
    print(f"find_nets: {len(netlist.values)} nets simulated on {arguments.patterns} patterns")

    # Helpers of the signal expressions
    def register(name):
        pins = netlist.registers.get(name)
        if pins is None:
            raise SystemExit(f"find_nets: FAIL, no register {name}")
        if "QN" in pins:
            return ~netlist.value(pins["QN"]) & mask
        return netlist.value(pins["Q"])

    def port(name):
        return netlist.value(name)

    def pin(instance, name):
        cell = netlist.cells.get(instance)
        if cell is None or name not in cell[1]:
            raise SystemExit(f"find_nets: FAIL, no pin {instance}/{name}")
        return netlist.value(cell[1][name])

    def all_of(*values):
        result = mask
        for value in values:
            result &= value
        return result

    def any_of(*values):
        result = 0
        for value in values:
            result |= value
        return result

    def inverse(value):
        return ~value & mask

    names = {"register": register, "port": port, "pin": pin, "all_of": all_of, "any_of": any_of,
             "inverse": inverse}

    # Look up each signal and its complement
    lines = ["# Candidate nets of each signal: net and polarity (1 equal, 0 complement)",
             f"# Written by scripts/find_nets.py from {arguments.netlist}"]
    missing = 0
    with open(arguments.signals) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            name, expression = (part.strip() for part in text.split("=", 1))
            value = eval(expression, {"__builtins__": {}}, names)
            if value in (0, mask):
                print(f"find_nets: FAIL, {name} is constant on every pattern")
                return 1
            found = [(net, 1) for net in by_value.get(value, [])]
            found += [(net, 0) for net in by_value.get(inverse(value), [])]
            found.sort(key=lambda item: (len(item[0]), item[0]))
            found = found[:arguments.candidates]
            print(f"find_nets: {name}: {len(found)} candidate nets")
            if not found:
                missing += 1
            entries = " ".join("{" + net + f" {polarity}" + "}" for net, polarity in found)
            lines.append(f"set candidates({name}) [list {entries}]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"find_nets: wrote {arguments.out}")
    if missing:
        print(f"find_nets: FAIL, {missing} signals have no net")
        return 1
    print("find_nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
