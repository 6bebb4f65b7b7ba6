#!/usr/bin/env python3
"""Judge the routed layout for CI.

Reads the summary that the route stage writes (worst setup and hold slack
over every scene of both modes on the extracted wires, and the router's
marker count) and fails on a router marker or a negative slack unless
signoff/pending lists it under the key routed_drc, routed_setup_slack or
routed_hold_slack. A missing or unreadable summary, or a figure that is
absent, fails too.
"""

import argparse
import re
import sys

FIGURES = {
    "drc_markers": ("routed_drc", lambda v: v == 0, "router markers"),
    "setup_slack_ps": ("routed_setup_slack", lambda v: v >= 0.0, "setup slack (ps)"),
    "hold_slack_ps": ("routed_hold_slack", lambda v: v >= 0.0, "hold slack (ps)"),
}


def pending_keys(path):
    keys = set()
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        with open(args.summary) as f:
            text = f.read()
        listed = pending_keys(args.pending)
    except OSError as error:
        print(f"FAIL cannot read: {error}")
        return 1

    values = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
        if not match or match.group(1) not in FIGURES:
            print(f"FAIL unparsed line {number} of {args.summary}: {line!r}")
            return 1
        values[match.group(1)] = float(match.group(2))

    status = 0
    for name, (key, good, label) in FIGURES.items():
        if name not in values:
            print(f"FAIL {label}: not in {args.summary}")
            status = 1
        elif good(values[name]):
            print(f"PASS {label} {values[name]:g}")
        elif key in listed:
            print(f"PENDING {label} {values[name]:g}, listed as {key} in {args.pending}")
        else:
            print(f"FAIL {label} {values[name]:g}, not listed in {args.pending}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
