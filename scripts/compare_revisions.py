#!/usr/bin/env python3
# Cycle comparison of two revisions at the ports

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ID_ADDRESS = 0x000
BEAT_FIELDS = ("tdata", "tkeep", "tlast")
READ_FIELDS = ("address", "rdata", "rresp")
WRITE_FIELDS = ("address", "bresp")
REPORTED_PER_RUN = 10

# Exit codes: differences found, or nothing to compare
DIFFERENT = 1
BROKEN = 2


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run every bench run on two revisions and compare their ports")
    parser.add_argument("--design", required=True, action="append",
                        help="design file whose bench plusargs are runs; given more than once, every run of each")
    parser.add_argument("--monitor", required=True, help="port trace module bound into the top")
    parser.add_argument("--build", nargs=3, action="append", required=True, metavar=("NAME", "FILES", "BENCH"),
                        help="a revision: its name, RTL file list and testbench folder; the first is the reference")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one run")
    arguments = parser.parse_args()
    if len(arguments.build) != 2:
        parser.error("give --build exactly twice")
    return arguments


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_file_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].split("//")[0].strip()
            if line:
                files.append(line)
    return files


# Build one bench with the trace module bound in
def build_bench(name, file_list, bench, monitor, folder, threads):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    models = sorted(os.path.join(bench, "models", entry) for entry in os.listdir(os.path.join(bench, "models"))
                    if entry.endswith(".sv"))
    sources = read_file_list(file_list) + models + [os.path.join(bench, "cce_slice_tb.sv"), monitor]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        print(f"compare: {name}: missing sources {' '.join(missing)}")
        return None
    list_path = os.path.join(folder, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "cce_slice_tb", "-Mdir", os.path.join(folder, "obj"),
               "-j", str(threads), "-f", list_path]
    print(f"compare: building {name} from {file_list} and {bench}", flush=True)
    start = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"compare: {name}: build failed, see {folder}/build.log")
        return None
    print(f"compare: built {name} in {time.time() - start:.0f} s", flush=True)
    return os.path.join(folder, "obj", "Vcce_slice_tb")


# Judge a run as the bench's own script does
def run_verdict(status, log_path):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    bench_lines = [line for line in lines if not line.startswith("- ") and not (line.startswith("[") and
                                                                                 line.rstrip().endswith("]"))]
    failure = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), None)
    if status == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and failure is None:
        return None
    return failure or f"exit {status}, last line {bench_lines[-1] if bench_lines else 'none'}"


def read_trace(path):
    beats = []
    responses = []
    last_edge = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "beat" and len(words) == 5:
                beats.append({"cycle": int(words[1]), "tdata": words[2], "tkeep": words[3], "tlast": words[4]})
            elif kind == "read" and len(words) == 5:
                responses.append({"kind": "read", "cycle": int(words[1]), "address": words[2], "rdata": words[3],
                                  "rresp": words[4]})
            elif kind == "write" and len(words) == 4:
                responses.append({"kind": "write", "cycle": int(words[1]), "address": words[2], "bresp": words[3]})
            elif kind == "end" and len(words) == 2:
                last_edge = int(words[1])
            else:
                raise ValueError(f"{path}:{number}: unreadable line {line.strip()}")
    if last_edge is None:
        raise ValueError(f"{path}: no end line, the run stopped before its end")
    return beats, responses, last_edge


def is_id_read(response):
    return response["kind"] == "read" and int(response["address"], 16) >> 2 == ID_ADDRESS >> 2


# Compare two record lists in order, field by field
def compare_records(what, reference, candidate, names, differences):
    for index, (before, after) in enumerate(zip(reference, candidate)):
        fields = ["cycle"]
        if what == "register response":
            if before["kind"] != after["kind"]:
                differences.append((before["cycle"], f"{what} {index}: kind {before['kind']} against {after['kind']}"))
                continue
            fields += list(READ_FIELDS if before["kind"] == "read" else WRITE_FIELDS)

            # The ID read answers each revision's own value, so only its data is set aside
            if is_id_read(before) and is_id_read(after):
                fields.remove("rdata")
        else:
            fields += list(BEAT_FIELDS)
        for field in fields:
            if before[field] != after[field]:
                kind = f" ({before['kind']})" if "kind" in before else ""
                differences.append((before["cycle"], f"{what} {index}{kind} field {field}: "
                                    f"{names[0]} {before[field]}, {names[1]} {after[field]}"))
    if len(reference) != len(candidate):
        shorter = min(len(reference), len(candidate))
        longer = reference if len(reference) > len(candidate) else candidate
        differences.append((longer[shorter]["cycle"], f"{what} count: {names[0]} {len(reference)}, "
                            f"{names[1]} {len(candidate)}, the first unmatched one at cycle {longer[shorter]['cycle']}"))


def main():
    arguments = parse_arguments()
    runs = []
    periods = set()
    for path in arguments.design:
        with open(path) as handle:
            design = json.load(handle)
        runs += [plusargs for plusargs in design["bench"]["plusargs"] if plusargs not in runs]
        periods.add(design["clocks"][0]["period_ns"])
    if len(periods) != 1:
        print(f"compare: FAIL, the design files give different periods: {sorted(periods)}")
        return BROKEN
    period = f"+period_ns={periods.pop()}"
    names = [build[0] for build in arguments.build]
    print(f"compare: {len(runs)} runs of {', '.join(arguments.design)} on {names[0]} and {names[1]}", flush=True)

    # Build each bench once
    binaries = {}
    for name, file_list, bench in arguments.build:
        binary = build_bench(name, file_list, bench, arguments.monitor, os.path.join(arguments.out, name),
                             arguments.threads)
        if binary is None:
            print("compare: FAIL, a bench did not build")
            return BROKEN
        binaries[name] = binary

    # Run each run on both revisions side by side
    broken = []
    uncompared = []
    different = []
    id_reads = 0
    for plusargs in runs:
        run = run_name(plusargs)
        start = time.time()
        processes = {}
        for name in names:
            trace = os.path.join(arguments.out, name, f"{run}.trace")
            log_path = os.path.join(arguments.out, name, f"{run}.log")
            if os.path.exists(trace):
                os.remove(trace)
            log = open(log_path, "w")
            command = [binaries[name]] + plusargs.split() + [f"+trace={trace}", period]
            processes[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_path, trace)
        records = {}
        problems = len(broken)
        for name in names:
            process, log, log_path, trace = processes[name]
            try:
                status = process.wait(timeout=arguments.seconds)
            except subprocess.TimeoutExpired:
                process.kill()
                status = process.wait()
            log.close()
            failure = run_verdict(status, log_path)
            if failure is not None:
                broken.append(f"{run} on {name}: bench run failed: {failure}")
                continue
            if not os.path.exists(trace):
                broken.append(f"{run} on {name}: no trace at {trace}")
                continue
            try:
                records[name] = read_trace(trace)
            except ValueError as error:
                broken.append(f"{run} on {name}: {error}")
        if len(records) != 2:
            uncompared.append(run)
            print(f"compare: {run}: not compared, {len(records)} of 2 traces", flush=True)
            for problem in broken[problems:]:
                print(f"compare:   {problem}")
            continue

        # Compare beats and responses with their cycles
        (beats_before, responses_before, end_before), (beats_after, responses_after, end_after) = \
            records[names[0]], records[names[1]]
        beat_differences = []
        response_differences = []
        compare_records("beat", beats_before, beats_after, names, beat_differences)
        compare_records("register response", responses_before, responses_after, names, response_differences)
        differences = beat_differences + response_differences
        if end_before != end_after:
            differences.append((min(end_before, end_after), f"last edge of the run: {names[0]} {end_before}, "
                                f"{names[1]} {end_after}"))
        id_reads += sum(1 for response in responses_before if is_id_read(response))
        seconds = time.time() - start
        if differences:
            differences.sort(key=lambda item: item[0])
            different.append(run)
            print(f"compare: {run}: {len(beat_differences)} differences in {len(beats_before)} beats and "
                  f"{len(response_differences)} in {len(responses_before)} register responses ({seconds:.1f} s)")
            for cycle, text in differences[:REPORTED_PER_RUN]:
                print(f"compare:   {run}, cycle {cycle}: {text}")
            if len(differences) > REPORTED_PER_RUN:
                print(f"compare:   {run}: {len(differences) - REPORTED_PER_RUN} more")
        else:
            print(f"compare: {run}: equal, {len(beats_before)} beats and {len(responses_before)} register "
                  f"responses to cycle {end_before} ({seconds:.1f} s)", flush=True)

    # Verdict
    print(f"compare: {id_reads} reads of ID compared without their data")
    if uncompared:
        print(f"compare: FAIL, {len(uncompared)} of {len(runs)} runs could not be compared: {' '.join(uncompared)}")
        return BROKEN
    if different:
        print(f"compare: FAIL, {len(different)} of {len(runs)} runs differ: {' '.join(different)}")
        return DIFFERENT
    print(f"compare: PASS, {len(runs)} runs equal on every beat and register response")
    return 0


if __name__ == "__main__":
    sys.exit(main())
