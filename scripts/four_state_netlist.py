#!/usr/bin/env python3
# Four-state check of a gate netlist

import argparse
import glob
import os
import re
import signal
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_model, fail, liberty_cells, progress, read_netlist, verilog_name  # noqa: E402

BENCH = "tb/cce_four_state_tb.sv"
BENCH_MODELS = "tb/models"
TOGGLE = re.compile(r"u_clock_reset\.divider_toggle(\$\S*)?")


def defined_modules(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)


def instance_span(text, instance):
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no instance {instance} in the netlist text")
    return match


def bench_ports(path):
    text = open(path).read()
    block = re.search(r"^\s*cce_slice\s+dut\s*\((.*?)\);", text, re.S | re.M)
    if not block:
        fail(f"no cce_slice instance in {path}")
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", block.group(1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[],
                        help="cell model that stands in for the Liberty view of its cell")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--cut-divider-clear", action="store_true",
                        help="simulate a copy whose divider toggle is fed from its own output")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.work = os.path.abspath(arguments.work)
    arguments.model = [os.path.abspath(path) for path in arguments.model]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(arguments.work, exist_ok=True)

    # Read the netlist
    for path in [arguments.netlist, BENCH] + arguments.model:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    text = open(arguments.netlist).read()
    top, ports, cells, physical = read_netlist(arguments.netlist)
    if top != "cce_slice":
        fail(f"the netlist's top is {top}, not cce_slice")
    progress(f"read {len(cells)} instances of {len(set(cells.values()))} cell types from {arguments.netlist}")

    # Match the netlist's ports with the bench's connections
    # A port that the bench leaves open would float, so it fails here.
    held = bench_ports(BENCH)
    names = {name for _, _, name in ports}
    if names != set(held):
        fail(f"ports differ from the bench: netlist only {sorted(names - set(held))}, bench only {sorted(set(held) - names)}")
    scan = ", ".join(f"{name} {held[name]}" for name in ("scan_mode", "scan_en", "scan_in"))
    progress(f"{len(names)} ports connected as in the bench, scan ports held at {scan}")

    # Find the divider toggle, which the bench reads by its RTL name
    toggles = [name for name in cells if TOGGLE.fullmatch(name)]
    if len(toggles) != 1:
        fail(f"{len(toggles)} instances match the divider toggle")
    toggle = toggles[0]
    toggle_match = instance_span(text, toggle)
    toggle_pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", toggle_match.group(1)))
    if re.search(r"(?<![\\\w])u_clock_reset(?![\w.])", text):
        fail("the netlist already has a name u_clock_reset")

    # Cut the toggle's clear for the planted copy
    # The toggle's D takes its own inverted output, so it divides but never
    # gets a known phase.
    netlist = arguments.netlist
    if arguments.cut_divider_clear:
        if "QN" not in toggle_pins or "D" not in toggle_pins:
            fail(f"{toggle} ({cells[toggle]}) has no D and QN to join")
        body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({toggle_pins['QN']})", toggle_match.group(1), count=1)
        text = text[:toggle_match.start(1)] + body + text[toggle_match.end(1):]
        netlist = os.path.join(arguments.work, "cce_slice_cut.v")
        open(netlist, "w").write(text)
        progress(f"planted: {toggle} D joined to its QN ({toggle_pins['QN']}), netlist copy {netlist}")

    # Model the cells from the slow corner's Liberty
    # Cells with a model of the bench keep it, and cells without pins are
    # fillers, decaps and taps, which get an empty module.
    model_files = sorted(glob.glob(os.path.join(BENCH_MODELS, "*.sv"))) + arguments.model
    provided = {name for path in model_files for name in defined_modules(path)}
    wanted = set(cells.values()) - provided - physical
    libraries = sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*")))
    bodies = liberty_cells(libraries, wanted)
    missing = wanted - set(bodies)
    if missing:
        fail(f"no Liberty view or model of {sorted(missing)}")
    models = []
    outputs = {}
    for name, body in sorted(bodies.items()):
        model, outputs[name] = cell_model(name, body)
        models.append(model)
    models += [f"module {name} ();\nendmodule" for name in sorted(physical - provided)]
    cells_path = os.path.join(arguments.work, "cells.v")
    open(cells_path, "w").write("\n\n".join(models) + "\n")
    used = sorted(provided & set(cells.values()))
    progress(f"modelled {len(bodies)} cell types from {len(libraries)} Liberty files, "
             f"{len(physical - provided)} without pins, and {len(used)} from models ({', '.join(used)})")

    # Bind the toggle's state into cce_slice under its RTL name
    state = "QN" if "QN" in toggle_pins else "Q"
    if toggle_pins.get(state) is None or cells[toggle] in provided or state not in outputs[cells[toggle]]:
        fail(f"{toggle} ({cells[toggle]}) has no connected Q or QN")
    probe_path = os.path.join(arguments.work, "divider_toggle_probe.sv")
    open(probe_path, "w").write("\n".join([
        "// Divider toggle under its RTL name",
        "module cce_divider_toggle_probe (",
        "  input logic state",
        ");",
        "",
        "  logic divider_toggle;",
        "",
        f"  assign divider_toggle = {'~state' if state == 'QN' else 'state'};",
        "",
        "endmodule",
        "",
        f"bind cce_slice cce_divider_toggle_probe u_clock_reset (.state({toggle_pins[state]}));",
        "",
    ]))
    progress(f"divider toggle {toggle} read from {state} ({toggle_pins[state]})")

    # Run the four-state check on the netlist
    files_path = os.path.join(arguments.work, "netlist_files.f")
    open(files_path, "w").write("\n".join([cells_path] + arguments.model + [probe_path, netlist]) + "\n")
    environment = dict(os.environ, RTL_FILES=files_path, FOUR_STATE_BUILD=arguments.work)
    run = subprocess.Popen(["bash", "scripts/four_state.sh"], env=environment, start_new_session=True)
    try:
        status = run.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        run.wait()
        fail(f"the simulation ran past {arguments.timeout} s")
    progress(f"four-state check of {netlist}: exit {status}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
