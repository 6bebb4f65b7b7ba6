#!/usr/bin/env python3
"""Compare the next-state functions of two synthesized netlists."""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "CLKN"}
PIN_TEXT = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?);$", flags=re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    """Return the cells as name -> (master, {pin: net}) and the aliases."""
    cells = {}
    aliases = {}
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("", "module", "endmodule", "input", "output", "inout", "wire"):
            if word == "endmodule" or not word:
                continue
            if word != "module":
                continue
        if word == "module":
            continue
        if word == "assign":
            match = ASSIGN.match(statement + ";")
            if match:
                aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, value in PIN_TEXT.findall(body):
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        cells[net_name(name)] = (master, pins)
    return cells, aliases


def read_functions(folder):
    """Read each combinational cell's output functions from the kit's Liberty."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(folder, "*_RVT_TT_*.lib*")))
    if not paths:
        raise SystemExit(f"compare_netlists: FAIL, no Liberty in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\w+?)_ASAP7_75t_R\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
                    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONE", expression)
                    functions[(cell, pin)] = compile(expression.strip(), f"{cell}.{pin}", "eval")
    return functions


def base_name(master):
    return master.split("_ASAP7")[0]


class Netlist:
    def __init__(self, path, functions, width, renames=None, constants=None):
        self.cells, self.aliases = read_netlist(path)
        self.renames = renames or {}
        self.constants = constants or {}
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
            if CLOCK_PINS & set(pins) and ("D" in pins or "ENA" in pins):
                self.registers[name] = pins
        self.macro_pins = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith("fakeram"):
                for pin, net in pins.items():
                    self.macro_pins[net] = f"{name}.{pin}"
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def random_word(self, text):
        digest = hashlib.shake_256(text.encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    def leaf_value(self, text):
        """Give a leaf the same random word in both netlists.

        In a quarter of the patterns every bus holds a number below 16, and
        in another quarter its complement, so that decodes of small addresses
        and counts are reached whichever output a register gives.
        """
        uniform = self.random_word(text)
        match = re.match(r"^(.*?)\[(\d+)\](.*)$", text)
        if not match:
            return uniform
        bus, index = match.group(1), int(match.group(2))
        small = self.random_word(f"{bus} bit {index}") if index < 4 else 0
        first = self.random_word("small numbers")
        second = self.random_word("complemented small numbers")
        small_patterns = first & second
        large_patterns = first & ~second & self.mask
        uniform_patterns = ~first & self.mask
        return (uniform & uniform_patterns) | (small & small_patterns) | (~small & large_patterns)

    def value(self, net):
        """Simulate a net's cone on random leaves, one pattern a bit."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
            elif top in ("1'b1", "1'h1"):
                self.values[top] = self.mask
            driver = self.driver.get(top)
            if top in self.values:
                pass
            elif driver is None and top in self.constants:
                self.values[top] = self.mask if self.constants[top] else 0
            elif driver is None:
                self.values[top] = self.leaf_value("port " + self.macro_pins.get(top, top))
            elif driver[0] in self.registers:
                register = self.renames.get(driver[0], driver[0])
                self.values[top] = self.leaf_value(f"register {register} {driver[1]}")
            else:
                name, out_pin = driver
                master, pins = self.cells[name]
                function = self.functions.get((base_name(master), out_pin))
                if function is None:
                    tie = {"TIEHIx1": self.mask, "TIELOx1": 0}.get(base_name(master))
                    if tie is None:
                        raise SystemExit(f"compare_netlists: FAIL, no function for {master} pin {out_pin}")
                    self.values[top] = tie
                else:
                    inputs = {pin: self.resolve(value) for pin, value in pins.items() if pin not in OUTPUT_PINS}
                    pending = [value for value in inputs.values() if value not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    v = {pin: self.values[value] for pin, value in inputs.items()}
                    self.values[top] = eval(function, {}, {"v": v, "ONE": self.mask}) & self.mask
            stack.pop()
        return self.values[net]

    def next_state(self, name, only=None):
        pins = self.registers[name]
        return tuple((pin, self.value(net)) for pin, net in sorted(pins.items())
                     if pin not in OUTPUT_PINS and pin not in CLOCK_PINS and (only is None or pin in only))

    def leaves(self, name):
        """Name the registers and ports that a register's cone reads."""
        found = set()
        seen = set()
        stack = [self.resolve(net) for pin, net in self.registers[name].items()
                 if pin not in OUTPUT_PINS and pin not in CLOCK_PINS]
        gates = 0
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                found.add(self.macro_pins.get(net, net))
            elif driver[0] in self.registers:
                found.add(driver[0])
            else:
                gates += 1
                stack.extend(self.resolve(value) for pin, value in self.cells[driver[0]][1].items()
                             if pin not in OUTPUT_PINS)
        return gates, sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the changed RTL")
    parser.add_argument("--out", help="file for the list of changed registers")
    parser.add_argument("--expect", type=int, help="fail unless exactly this many registers differ")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM",
                        help="folder of the kit's Liberty, for the cells' functions")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns, a multiple of 8")
    parser.add_argument("--rename", action="append", default=[], metavar="BEFORE=AFTER",
                        help="a register of the first netlist that the second names otherwise")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held in both netlists, such as a scan enable")
    parser.add_argument("--pins", help="compare only these input pins of the registers, such as D")
    parser.add_argument("--rename-table", help="spare table of an ECO: each flop row names the RTL register it became")
    parser.add_argument("--ignore-removed", action="store_true",
                        help="count no register that only the first netlist has, such as a free spare flop")
    arguments = parser.parse_args()

    print(f"compare_netlists: reading {arguments.before} and {arguments.after}")
    functions = read_functions(arguments.liberty)
    renames = dict(item.split("=", 1) for item in arguments.rename)
    if arguments.rename_table:
        with open(arguments.rename_table) as handle:
            for line in handle.read().splitlines()[1:]:
                fields = line.split("\t")
                if len(fields) >= 5 and fields[2] == "flop":
                    renames[fields[0]] = fields[4]
    constants = {port: int(value) for port, value in (item.split("=", 1) for item in arguments.constant)}
    only = set(arguments.pins.split(",")) if arguments.pins else None
    before = Netlist(arguments.before, functions, arguments.patterns, renames, constants)
    after = Netlist(arguments.after, functions, arguments.patterns, {}, constants)
    for name, new_name in renames.items():
        if name not in before.registers or new_name not in after.registers:
            print(f"compare_netlists: FAIL, {name} or {new_name} is not a register")
            return 1
    before_name = {new_name: name for name, new_name in renames.items()}
    before_names = {before_name.get(name, name) for name in after.registers} & set(before.registers)

    print(f"compare_netlists: {len(before.registers)} and {len(after.registers)} registers")
    if not before.registers or not after.registers:
        print("compare_netlists: FAIL, a netlist has no registers")
        return 1

    lines = []
    added = sorted(name for name in after.registers if before_name.get(name, name) not in before.registers)
    removed = sorted(set(before.registers) - before_names)
    changed = []
    for name in sorted(after.registers):
        old_name = before_name.get(name, name)
        if old_name in before.registers and before.next_state(old_name, only) != after.next_state(name, only):
            changed.append(name)

    # Describe each difference by its leaves and the size of its new cone
    for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
        for name in names:
            netlist = before if kind == "removed" else after
            gates, leaves = netlist.leaves(name)
            lines.append(f"{kind}\t{name}\t{gates} gates\t{' '.join(leaves)}")
    for line in lines:
        print(line)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    total = len(added) + len(changed) + (0 if arguments.ignore_removed else len(removed))
    print(f"compare_netlists: {len(added)} added, {len(removed)} removed, {len(changed)} changed")
    if arguments.expect is not None and total != arguments.expect:
        print(f"compare_netlists: FAIL, {total} registers differ, {arguments.expect} expected")
        return 1
    print("compare_netlists: PASS" if arguments.expect is not None else "compare_netlists: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
