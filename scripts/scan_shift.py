#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

START = time.time()


def progress(text):
    print(f"[{time.time() - START:.0f} s] {text}", flush=True)


def fail(text):
    print(f"FAIL {text}", flush=True)
    sys.exit(1)


# Netlist

def read_netlist(path):
    text = open(path).read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"no module in {path}")
    top = header.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(3), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    cells = {}
    unconnected = set()
    connected = set()
    for cell, inst, bare in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((\s*\);)?", header.group(3), re.M):
        if cell not in ("input", "output", "inout", "wire", "assign"):
            cells[unescape(inst)] = cell
            (unconnected if bare else connected).add(cell)
    physical = unconnected - connected
    return top, ports, cells, physical


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


# Cell models from Liberty

def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']|\S", text)
    out = []
    previous_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token)
        if previous_operand and starts_operand:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in {text!r}")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous_operand = token == ")" or bool(re.fullmatch(r"[A-Za-z_]\w*|[01]", token))
    return " ".join(out)


def group_body(text, open_brace):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, open_brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[open_brace + 1:match.start()]
    raise ValueError("unbalanced group")


def liberty_cells(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = group_body(text, match.end() - 1)
    return found


def cell_model(name, body):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body).group(1)
        function = re.search(r"\b(?:state_)?function\s*:\s*\"([^\"]*)\"", pin_body)
        if direction in ("input", "output", "inout"):
            pins.append((match.group(1), direction, function.group(1) if function else None))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge", body):
        # Latch the enable while the clock is low, as the statetable does
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;"]
    for kind in ("ff", "latch"):
        for match in re.finditer(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{{", body):
            state, inverse = match.groups()
            group = group_body(body, match.end() - 1)
            attribute = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group))
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
            if kind == "ff":
                clock = attribute["clocked_on"].strip()
                edge = "negedge" if clock.startswith("!") else "posedge"
                events = [f"{edge} {clock.lstrip('!').strip()}"]
                update = f"{state} <= {liberty_expression(attribute['next_state'])};"
                for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                    if key in attribute:
                        lines.append(f"  wire {key}_active = {liberty_expression(attribute[key])};")
                        events.append(f"posedge {key}_active")
                        update = f"if ({key}_active) {state} <= {value}; else {update}"
                lines.append(f"  always @({' or '.join(events)}) {update}")
            else:
                lines.append(f"  always @* if ({liberty_expression(attribute['enable'])}) {state} = {liberty_expression(attribute['data_in'])};")
    for pin, direction, function in pins:
        if direction == "output" and function is not None:
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines), [pin for pin, direction, _ in pins if direction == "output"]


def macro_model(name, lef_path):
    # Drive the outputs low, since no scan path runs through a memory
    text = open(lef_path).read()
    widths = {}
    directions = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction or re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin, -1)
        widths[base] = max(widths.get(base, -1), index)
        directions[base] = direction.group(1).lower()
    lines = [f"module {name} ({', '.join(widths)});"]
    for base, top in widths.items():
        range_text = f"[{top}:0] " if top >= 0 else ""
        lines.append(f"  {directions[base]} {range_text}{base};")
        if directions[base] == "output":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


# Chain list

def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            chain = int(fields[1])
            chains[chain] = {"in": fields[2], "out": fields[3], "flops": int(fields[5]),
                             "parity": int(fields[9]), "elements": []}
            continue
        chain, position, instance, kind, clock, edge, parity = line.rstrip("\n").split("\t")
        chains[int(chain)]["elements"].append({"instance": instance.replace("\\", ""), "kind": kind,
                                               "edge": edge, "parity": int(parity)})
    return chains


def expected_shift(chain, bits):
    # Shift through the chain cycle by cycle: flops take their input on their edge,
    # lockup latches follow their input while the clock is low. None is unknown.
    elements = chain["elements"]
    inverts = []
    parity = 0
    for element in elements:
        inverts.append(element["parity"] ^ parity)
        parity = element["parity"]
    values = [None] * len(elements)

    def settle(clock_low):
        for index, element in enumerate(elements):
            if element["kind"] == "lockup" and clock_low:
                source = scan_in if index == 0 else values[index - 1]
                values[index] = None if source is None else source ^ inverts[index]

    outputs = []
    for bit in bits:
        scan_in = bit
        settle(True)
        outputs.append(values[-1])
        for edge in ("rise", "fall"):
            inputs = [scan_in] + values[:-1]
            for index, element in enumerate(elements):
                if element["kind"] == "flop" and element["edge"] == edge:
                    values[index] = None if inputs[index] is None else inputs[index] ^ inverts[index]
            settle(edge == "fall")
    return outputs, values


# Bench

def write_bench(path, top, ports, chains, cells, output_pins, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        start = {"core_rst_n": "1", "axil_aresetn": "1", "scan_mode": "1", "scan_en": "1"}.get(name, "0")
        lines.append(f"  {kind} {width} {name}" + (f" = {start};" if kind == "reg" else ";"))
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        f"  reg [7:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer stream;",
        "  integer state;",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    stream = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $fwrite(stream, "%b\\n", scan_out);',
        "      core_clk = 1;",
        "      #5;",
        "      core_clk = 0;",
        "      #1;",
        "    end",
        "    #4;",
        "    $fclose(stream);",
        '    state = $fopen("state.txt", "w");',
    ]
    for chain in sorted(chains):
        for element in chains[chain]["elements"]:
            pin = output_pins[cells[element["instance"]]]
            lines.append(f'    $fwrite(state, "%b\\n", dut.{verilog_name(element["instance"])}.{pin});')
    lines += ["    $fclose(state);", "    $finish;", "  end", "endmodule"]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", default="tools/simulate.sh")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Read the netlist and the chain list
    for path in (arguments.netlist, arguments.chains):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    top, ports, cells, physical = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    progress(f"read {len(cells)} instances of {len(set(cells.values()))} cell types and {len(chains)} chains")
    for chain in chains.values():
        for element in chain["elements"]:
            if element["instance"] not in cells:
                fail(f"{element['instance']} of the chain list is not in the netlist")

    # Model the cells from the slow corner's Liberty
    wanted = set(cells.values())
    macros = {cell for cell in wanted if cell.startswith("fakeram")}
    libraries = sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*")))
    bodies = liberty_cells(libraries, wanted - macros - physical)
    missing = wanted - macros - physical - set(bodies)
    if missing:
        fail(f"no Liberty view of {sorted(missing)}")
    models = []
    output_pins = {}
    for name, body in sorted(bodies.items()):
        model, outputs = cell_model(name, body)
        models.append(model)
        output_pins[name] = outputs[0] if outputs else None
    models += [macro_model(name, os.path.join(arguments.platform, "lef", name + ".lef")) for name in sorted(macros)]
    models += [f"module {name} ();\nendmodule" for name in sorted(physical)]
    open(os.path.join(arguments.work, "cells.v"), "w").write("\n\n".join(models) + "\n")
    progress(f"modelled {len(bodies)} cell types from {len(libraries)} Liberty files and {len(macros)} memories")

    # Draw a pattern per chain, long enough to fill every chain twice
    longest = max(chain["flops"] for chain in chains.values())
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    bits = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    with open(os.path.join(arguments.work, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[chain][cycle]) if chain in bits else "0" for chain in range(7, -1, -1)) + "\n")
    write_bench(os.path.join(arguments.work, "scan_shift_tb.v"), top, ports, chains, cells, output_pins, cycles)
    progress(f"bench written, {cycles} shift cycles")

    # Run the netlist in the simulator
    for name in ("scan_out.txt", "state.txt"):
        if os.path.exists(os.path.join(arguments.work, name)):
            os.remove(os.path.join(arguments.work, name))
    sources = [os.path.abspath(os.path.join(arguments.work, name)) for name in ("scan_shift_tb.v", "cells.v")]
    sources.append(os.path.abspath(arguments.netlist))
    open(os.path.join(arguments.work, "files.f"), "w").write("\n".join(sources) + "\n")
    command = [os.path.abspath(arguments.simulate), "files.f", "scan_shift_tb", str(arguments.seed)]
    run = subprocess.run(command, cwd=arguments.work, capture_output=True, text=True)
    open(os.path.join(arguments.work, "run.log"), "w").write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the simulation stopped, see {arguments.work}/run.log")
    progress("shift simulated")

    # Compare every bit at scan_out and every element's final state with the chain list
    observed = [line.strip() for line in open(os.path.join(arguments.work, "scan_out.txt"))]
    states = [line.strip() for line in open(os.path.join(arguments.work, "state.txt"))]
    if len(observed) != cycles:
        fail(f"{len(observed)} of {cycles} cycles were written")
    failed = 0
    state_index = 0
    for chain in sorted(chains):
        expected, final = expected_shift(chains[chain], bits[chain])
        compared = 0
        chain_wrong = 0
        for cycle, value in enumerate(expected):
            if value is None:
                continue
            seen = observed[cycle][7 - chain]
            compared += 1
            if seen != str(value):
                chain_wrong += 1
                if chain_wrong <= 5:
                    print(f"     chain {chain} cycle {cycle}: scan_out {seen}, expected {value}")
        state_wrong = 0
        for element, value in zip(chains[chain]["elements"], final):
            seen = states[state_index]
            state_index += 1
            if value is None or seen != str(value):
                state_wrong += 1
                if state_wrong <= 5:
                    print(f"     chain {chain} {element['instance']}: holds {seen}, expected {value}")
        verdict = "PASS" if chain_wrong == 0 and state_wrong == 0 and compared > chains[chain]["flops"] else "FAIL"
        print(f"{verdict} chain {chain}: {chains[chain]['flops']} flops, {compared} bits at scan_out with "
              f"{chain_wrong} wrong, {len(final)} element states with {state_wrong} wrong", flush=True)
        failed += verdict == "FAIL"
    if failed:
        fail(f"scan shift, {failed} of {len(chains)} chains wrong")
    print("PASS scan shift", flush=True)


if __name__ == "__main__":
    main()
