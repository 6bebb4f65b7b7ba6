#!/usr/bin/env python3
# Cycle comparison of two revisions

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ID_ADDRESS = 0x000
BEAT_FIELDS = ("tdata", "tkeep", "tlast")
READ_FIELDS = ("address", "rdata", "rresp")
WRITE_FIELDS = ("address", "bresp")
INDEX_FIELDS = {
    "bar": ("enable", "write", "address", "wdata"),
    "short": ("enable", "write", "address", "wdata"),
    "glyph": ("bank", "write", "address", "wdata"),
    "bar_answer": ("kind", "info"),
    "glyph_answer": ("hit", "way"),
}
INDEX_NAMES = {
    "bar": "bar request",
    "short": "short-bar request",
    "glyph": "glyph request",
    "bar_answer": "bar decision",
    "glyph_answer": "glyph answer",
}
REPORTED_PER_RUN = 10

# Exit codes: differences found, or nothing to compare
DIFFERENT = 1
BROKEN = 2


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run every bench run on two revisions and compare their ports, "
                                                 "and their index accesses where an index monitor is given")
    parser.add_argument("--design", required=True, action="append",
                        help="design file whose bench plusargs are runs; given more than once, every run of each")
    parser.add_argument("--monitor", required=True, help="port trace module bound into the top")
    parser.add_argument("--index-monitor",
                        help="index access trace module bound into the top; its requests and answers are compared too")
    parser.add_argument("--bench-script", action="append", default=[],
                        help="bench run script whose own list of runs is taken as well")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="one more run, or several separated by ';', after the listed ones "
                             "(for example --run '+test=bars +cases=tests/cases/mem256')")
    parser.add_argument("--compare-id", action="store_true",
                        help="compare the data of ID reads too, for revisions that answer the same ID")
    parser.add_argument("--build", nargs=3, action="append", required=True, metavar=("NAME", "FILES", "BENCH"),
                        help="a revision: its name, RTL file list and testbench folder; the first is the reference")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one run")
    arguments = parser.parse_args()
    if len(arguments.build) != 2:
        parser.error("give --build exactly twice")
    return arguments


# Name a run after its plusargs, in a form that can name a file
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()).replace("/", "_")


# Take the runs that a bench script lists as "name=+plusarg ..." in its runs array
def read_bench_runs(path):
    runs = []
    inside = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("runs=("):
                inside = True
            elif inside and line == ")":
                break
            elif inside:
                match = re.fullmatch(r'"[a-z_0-9]+=(\+[^"]*)"', line)
                if match is None:
                    raise ValueError(f"{path}: unreadable run {line}")
                runs.append(" ".join(match.group(1).split()))
    if not runs:
        raise ValueError(f"{path}: no runs array")
    return runs


def read_file_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].split("//")[0].strip()
            if line:
                files.append(line)
    return files


# Build one bench with the trace module bound in
def build_bench(name, file_list, bench, monitors, folder, threads):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    models = sorted(os.path.join(bench, "models", entry) for entry in os.listdir(os.path.join(bench, "models"))
                    if entry.endswith(".sv"))
    sources = read_file_list(file_list) + models + [os.path.join(bench, "cce_slice_tb.sv")] + monitors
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


def read_index_trace(path):
    records = {kind: [] for kind in INDEX_FIELDS}
    last_edge = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind in INDEX_FIELDS and len(words) == 2 + len(INDEX_FIELDS[kind]):
                record = {"cycle": int(words[1])}
                record.update(zip(INDEX_FIELDS[kind], words[2:]))
                records[kind].append(record)
            elif kind == "end" and len(words) == 2:
                last_edge = int(words[1])
            else:
                raise ValueError(f"{path}:{number}: unreadable line {line.strip()}")
    if last_edge is None:
        raise ValueError(f"{path}: no end line, the run stopped before its end")
    return records, last_edge


def is_id_read(response):
    return response["kind"] == "read" and int(response["address"], 16) >> 2 == ID_ADDRESS >> 2


# Compare two record lists in order, field by field
def compare_records(what, reference, candidate, names, differences, compare_id=False, fields_of=None):
    for index, (before, after) in enumerate(zip(reference, candidate)):
        fields = ["cycle"]
        if fields_of is not None:
            fields += list(fields_of)
        elif what == "register response":
            if before["kind"] != after["kind"]:
                differences.append((before["cycle"], f"{what} {index}: kind {before['kind']} against {after['kind']}"))
                continue
            fields += list(READ_FIELDS if before["kind"] == "read" else WRITE_FIELDS)

            # Set the ID read's data aside where each revision answers its own value
            if is_id_read(before) and is_id_read(after) and not compare_id:
                fields.remove("rdata")
        else:
            fields += list(BEAT_FIELDS)
        for field in fields:
            if before[field] != after[field]:
                kind = f" ({before['kind']})" if "kind" in before and fields_of is None else ""
                differences.append((before["cycle"], f"{what} {index}{kind} field {field}: "
                                    f"{names[0]} {before[field]}, {names[1]} {after[field]}"))

                # Count an index access once, at its first differing field
                if fields_of is not None:
                    break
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

    # Add the bench scripts' own runs and the extra ones, each once
    for path in arguments.bench_script:
        try:
            bench_runs = read_bench_runs(path)
        except (OSError, ValueError) as error:
            print(f"compare: FAIL, {error}")
            return BROKEN
        runs += [plusargs for plusargs in bench_runs
                 if " ".join(plusargs.split()) not in [" ".join(run.split()) for run in runs]]
    listed = len(runs)
    for option in arguments.run:
        for plusargs in option.split(";"):
            plusargs = " ".join(plusargs.split())
            if not plusargs:
                continue
            if not all(word.startswith("+") for word in plusargs.split()):
                print(f"compare: FAIL, the extra run '{plusargs}' is not a list of plusargs")
                return BROKEN
            if plusargs not in [" ".join(run.split()) for run in runs]:
                runs.append(plusargs)
    run_names = [run_name(plusargs) for plusargs in runs]
    if len(set(run_names)) != len(run_names):
        print("compare: FAIL, two runs would share one trace name")
        return BROKEN
    names = [build[0] for build in arguments.build]
    sources = ", ".join(arguments.design + arguments.bench_script)
    extra = f" and {len(runs) - listed} more" if len(runs) > listed else ""
    print(f"compare: {len(runs)} runs of {sources}{extra} on {names[0]} and {names[1]}", flush=True)
    monitors = [arguments.monitor] + ([arguments.index_monitor] if arguments.index_monitor else [])

    # Build each bench once
    binaries = {}
    for name, file_list, bench in arguments.build:
        binary = build_bench(name, file_list, bench, monitors, os.path.join(arguments.out, name),
                             arguments.threads)
        if binary is None:
            print("compare: FAIL, a bench did not build")
            return BROKEN
        binaries[name] = binary

    # Run each run on both revisions side by side
    broken = []
    uncompared = []
    different = []
    ports_different = []
    index_different = []
    id_reads = 0
    totals = {"beats": 0, "responses": 0}
    index_totals = {kind: 0 for kind in INDEX_FIELDS}
    for plusargs in runs:
        run = run_name(plusargs)
        start = time.time()
        processes = {}
        for name in names:
            trace = os.path.join(arguments.out, name, f"{run}.trace")
            index_trace = os.path.join(arguments.out, name, f"{run}.index")
            log_path = os.path.join(arguments.out, name, f"{run}.log")
            for path in (trace, index_trace):
                if os.path.exists(path):
                    os.remove(path)
            log = open(log_path, "w")
            command = [binaries[name]] + plusargs.split() + [f"+trace={trace}", period]
            if arguments.index_monitor:
                command.append(f"+index_trace={index_trace}")
            processes[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_path,
                               trace, index_trace)
        records = {}
        index_records = {}
        problems = len(broken)
        for name in names:
            process, log, log_path, trace, index_trace = processes[name]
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
            expected = [trace] + ([index_trace] if arguments.index_monitor else [])
            missing = [path for path in expected if not os.path.exists(path)]
            if missing:
                broken.append(f"{run} on {name}: no trace at {' '.join(missing)}")
                continue
            try:
                records[name] = read_trace(trace)
                if arguments.index_monitor:
                    index_records[name] = read_index_trace(index_trace)
            except ValueError as error:
                records.pop(name, None)
                broken.append(f"{run} on {name}: {error}")
        if len(records) != 2:
            uncompared.append(run)
            print(f"compare: {run}: not compared, {len(records)} of 2 traces", flush=True)
            for problem in broken[problems:]:
                print(f"compare:   {problem}")
            continue

        # Reject an index trace without a single access, since every run clears the indexes after its reset
        if arguments.index_monitor and not any(index_records[names[0]][0].values()):
            uncompared.append(run)
            print(f"compare: {run}: not compared, the index trace of {names[0]} holds no access", flush=True)
            continue

        # Compare beats and responses with their cycles
        (beats_before, responses_before, end_before), (beats_after, responses_after, end_after) = \
            records[names[0]], records[names[1]]
        beat_differences = []
        response_differences = []
        compare_records("beat", beats_before, beats_after, names, beat_differences)
        compare_records("register response", responses_before, responses_after, names, response_differences,
                        compare_id=arguments.compare_id)
        differences = beat_differences + response_differences
        if end_before != end_after:
            differences.append((min(end_before, end_after), f"last edge of the run: {names[0]} {end_before}, "
                                f"{names[1]} {end_after}"))
        id_reads += sum(1 for response in responses_before if is_id_read(response))
        totals["beats"] += len(beats_before)
        totals["responses"] += len(responses_before)
        if differences:
            ports_different.append(run)

        # Compare every index request and answer with its cycle
        index_differences = []
        index_count = 0
        if arguments.index_monitor:
            (index_before, index_end_before), (index_after, index_end_after) = \
                index_records[names[0]], index_records[names[1]]
            for kind, fields in INDEX_FIELDS.items():
                compare_records(INDEX_NAMES[kind], index_before[kind], index_after[kind], names, index_differences,
                                fields_of=fields)
                index_totals[kind] += len(index_before[kind])
                index_count += len(index_before[kind])
            if index_end_before != end_before or index_end_after != end_after:
                index_differences.append((min(index_end_before, index_end_after),
                                          f"the index trace ends at {index_end_before} and {index_end_after}, "
                                          f"the port trace at {end_before} and {end_after}"))
            if index_differences:
                index_different.append(run)
        differences += index_differences
        seconds = time.time() - start
        if differences:
            differences.sort(key=lambda item: item[0])
            different.append(run)
            if arguments.index_monitor:
                print(f"compare: {run}: {len(beat_differences)} differences in {len(beats_before)} beats, "
                      f"{len(response_differences)} in {len(responses_before)} register responses and "
                      f"{len(index_differences)} in {index_count} index accesses ({seconds:.1f} s)")
            else:
                print(f"compare: {run}: {len(beat_differences)} differences in {len(beats_before)} beats and "
                      f"{len(response_differences)} in {len(responses_before)} register responses ({seconds:.1f} s)")
            for cycle, text in differences[:REPORTED_PER_RUN]:
                print(f"compare:   {run}, cycle {cycle}: {text}")
            if len(differences) > REPORTED_PER_RUN:
                print(f"compare:   {run}: {len(differences) - REPORTED_PER_RUN} more")
        elif arguments.index_monitor:
            print(f"compare: {run}: equal, {len(beats_before)} beats, {len(responses_before)} register "
                  f"responses and {index_count} index accesses to cycle {end_before} ({seconds:.1f} s)", flush=True)
        else:
            print(f"compare: {run}: equal, {len(beats_before)} beats and {len(responses_before)} register "
                  f"responses to cycle {end_before} ({seconds:.1f} s)", flush=True)

    # Verdict
    compared = len(runs) - len(uncompared)
    if arguments.compare_id:
        print(f"compare: {id_reads} reads of ID compared with their data")
    else:
        print(f"compare: {id_reads} reads of ID compared without their data")
    if arguments.index_monitor:
        counts = ", ".join(f"{index_totals[kind]} {INDEX_NAMES[kind]}s" for kind in INDEX_FIELDS)
        print(f"compare: {compared} runs compared, {totals['beats']} beats, {totals['responses']} register "
              f"responses and {sum(index_totals.values())} index accesses ({counts})")
        print(f"compare: ports differ in {len(ports_different)} runs, index accesses in {len(index_different)} runs"
              + (f", of which {len(set(index_different) - set(ports_different))} only there"
                 if index_different else ""))
    if uncompared:
        print(f"compare: FAIL, {len(uncompared)} of {len(runs)} runs could not be compared: {' '.join(uncompared)}")
        return BROKEN
    if different:
        print(f"compare: FAIL, {len(different)} of {len(runs)} runs differ: {' '.join(different)}")
        return DIFFERENT
    if arguments.index_monitor:
        print(f"compare: PASS, {len(runs)} runs equal on every beat, register response and index access")
    else:
        print(f"compare: PASS, {len(runs)} runs equal on every beat and register response")
    return 0


if __name__ == "__main__":
    sys.exit(main())
