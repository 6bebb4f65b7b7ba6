#!/usr/bin/env python3
# Memory enable duty in the workload

import argparse
import os
import re
import subprocess
import sys
import time

MEMORIES = 18
GATES = 11
MEMORY_GATES = 18
REGISTER_GATES = 3
ENABLES = 3
MONITOR = "scripts/memory_duty_top.sv"
TOP = "cce_memory_duty_top"

parser = argparse.ArgumentParser(description="Measure each SRAM macro's enable duty and each clock gate's open share "
                                 "in a testbench run of the RTL.")
parser.add_argument("--build", default="build/memory_duty", help="build folder (default %(default)s)")
parser.add_argument("--rtl-files", default="rtl/files.f", help="file list of the design (default %(default)s)")
parser.add_argument("--bench", default="tb/cce_slice_tb.sv", help="testbench (default %(default)s)")
parser.add_argument("--memory-gates", action="store_true",
                    help="count the open share of each memory's own clock gate, as revision 3 has")
parser.add_argument("--register-gates", action="store_true",
                    help="count the open share of revision 3's register group gates")
parser.add_argument("--plusargs", default="+test=workload", help="run plusargs (default %(default)s)")
parser.add_argument("--period-ns", type=float, default=0.9376, help="core_clk period (default %(default)s)")
parser.add_argument("--threads", type=int, default=4, help="Verilator build threads (default %(default)s)")
parser.add_argument("--simulator", action="store_true",
                    help="run in the simulator through tools/simulate.sh instead of Verilator")
parser.add_argument("--log", help="read the DUTY lines of this run log and simulate nothing")
parser.add_argument("--edge-energy-pj", type=float, default=1.345,
                    help="macro clock pin energy on each rising and each falling edge (default %(default)s)")
args = parser.parse_args()


def fail(message):
    print(f"memory_duty: FAIL: {message}")
    sys.exit(1)


gates_expected = GATES + MEMORY_GATES * args.memory_gates + REGISTER_GATES * args.register_gates


def run(command, log_path):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


# Simulate, unless a log is given
if args.log:
    log_path = args.log
    if not os.path.isfile(log_path):
        fail(f"no log at {log_path}")
else:
    os.makedirs(args.build, exist_ok=True)
    for path in (args.rtl_files, args.bench, MONITOR):
        if not os.path.isfile(path):
            fail(f"no file at {path}")

    # Collect the sources
    sources = []
    with open(args.rtl_files) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                sources.append(line)
    # Take the cell models from the bench's own folder
    models = os.path.join(os.path.dirname(args.bench), "models")
    sources += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))

    # Name the gates that the monitor reaches for
    defines = [name for name, wanted in (("DUTY_MEMORY_GATES", args.memory_gates),
                                         ("DUTY_REGISTER_GATES", args.register_gates)) if wanted]
    if defines:
        defines_path = os.path.join(args.build, "duty_defines.sv")
        with open(defines_path, "w") as header:
            header.write("".join(f"`define {name}\n" for name in defines))
        sources.append(defines_path)
        print(f"monitor counts {', '.join(defines)}", flush=True)
    sources += [args.bench, MONITOR]
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")

    plusargs = args.plusargs.split() + [f"+period_ns={args.period_ns}"]
    log_path = os.path.join(args.build, "run.log")
    start = time.time()

    if args.simulator:
        # The simulator compiles and runs in one step
        seed = next((word.split("=")[1] for word in plusargs if word.startswith("+seed=")), "1")
        print(f"running {' '.join(plusargs)} in the simulator, log {log_path}", flush=True)
        status = run(["tools/simulate.sh", file_list, TOP, seed] + plusargs, log_path)
    else:
        print(f"building the monitor in {args.build}", flush=True)
        objects = os.path.join(args.build, "obj")
        status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--timescale", "1ns/1ps", "--top-module", TOP, "-Mdir", objects, "-j", str(args.threads),
                      "-f", file_list], os.path.join(args.build, "build.log"))
        if status != 0:
            fail(f"the build failed, see {args.build}/build.log")
        print(f"built in {time.time() - start:.0f} s; running {' '.join(plusargs)}", flush=True)
        status = run([os.path.join(objects, f"V{TOP}")] + plusargs, log_path)

    print(f"run ended with status {status} after {time.time() - start:.0f} s", flush=True)
    if status != 0:
        fail(f"the run exited with {status}, see {log_path}")

# Check the bench verdict
with open(log_path) as log:
    lines = log.read().splitlines()
bench_lines = [line for line in lines if line.startswith("BENCH ")]
if not bench_lines or bench_lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
    fail(f"the bench did not pass, see {log_path}")

# Read the monitor lines
memory_pattern = re.compile(r"^DUTY memory (\S+) cycles (\d+) edges (\d+) reads (\d+) writes (\d+) clears (\d+) "
                            r"enabled (\d+) requests (\d+)$")
gate_pattern = re.compile(r"^DUTY gate (\S+) cycles (\d+) edges (\d+)$")
enable_pattern = re.compile(r"^DUTY enable (\S+) cycles (\d+) loads (\d+)$")
memories = {}
gates = {}
enables = {}
for line in lines:
    if not line.startswith("DUTY "):
        continue
    if match := memory_pattern.match(line):
        memories[match[1]] = dict(zip(("cycles", "edges", "reads", "writes", "clears", "enabled", "requests"),
                                      map(int, match.groups()[1:])))
    elif match := gate_pattern.match(line):
        gates[match[1]] = dict(zip(("cycles", "edges"), map(int, match.groups()[1:])))
    elif match := enable_pattern.match(line):
        enables[match[1]] = dict(zip(("cycles", "loads"), map(int, match.groups()[1:])))
    else:
        fail(f"unparsed monitor line: {line}")
if len(memories) != MEMORIES or len(gates) != gates_expected or len(enables) != ENABLES:
    fail(f"{len(memories)} memories, {len(gates)} gates and {len(enables)} register groups reported, "
         f"expected {MEMORIES}, {gates_expected} and {ENABLES}")

cycles = {row["cycles"] for row in list(memories.values()) + list(gates.values()) + list(enables.values())}
if len(cycles) != 1 or 0 in cycles:
    fail(f"the monitors counted different core_clk cycles: {sorted(cycles)}")
cycles = cycles.pop()

# Check the counts add up
for name, row in memories.items():
    if row["reads"] + row["writes"] + row["clears"] != row["enabled"]:
        fail(f"{name}: reads, writes and clears do not add up to the enabled edges")
    if row["requests"] != row["enabled"]:
        print(f"note: {name} asked for {row['requests'] - row['enabled']} accesses on edges that its gate held back")


def share(count):
    return 100.0 * count / cycles


# Print the memory table
frequency_ghz = 1.0 / args.period_ns
pin_mw = 2 * args.edge_energy_pj * frequency_ghz
print(f"\n{cycles} core_clk cycles at {args.period_ns} ns; a macro clock pin that sees every edge draws "
      f"{pin_mw:.3f} mW")
print(f"\n{'macro':44} {'read %':>7} {'write %':>7} {'clear %':>7} {'any %':>7} {'edge %':>7} "
      f"{'pin mW':>7} {'gated':>7}")
total_now = 0.0
total_gated = 0.0
for name, row in memories.items():
    now = pin_mw * row["edges"] / cycles
    gated = pin_mw * row["enabled"] / cycles
    total_now += now
    total_gated += gated
    print(f"{name:44} {share(row['reads']):7.2f} {share(row['writes']):7.2f} {share(row['clears']):7.2f} "
          f"{share(row['enabled']):7.2f} {share(row['edges']):7.2f} {now:7.3f} {gated:7.3f}")
print(f"{'all macros':44} {'':7} {'':7} {'':7} {'':7} {'':7} {total_now:7.3f} {total_gated:7.3f}")

# Print the gate table
width = max([44] + [len(name) for name in gates])
print(f"\n{'clock gate':{width}} {'open %':>7}")
for name, row in gates.items():
    print(f"{name:{width}} {share(row['edges']):7.2f}")

# Print the register group table
print(f"\n{'register group':44} {'load %':>7}")
for name, row in enables.items():
    print(f"{name:44} {share(row['loads']):7.2f}")
