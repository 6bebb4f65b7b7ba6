#!/usr/bin/env python3
"""Write a copy of an ECO netlist with its used spare flops named as the RTL's registers."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="spare table of the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read each flop row: the spare and the register it became
    names = {}
    with open(arguments.table) as handle:
        for line in handle.read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) >= 5 and fields[2] == "flop":
                if not fields[4]:
                    print(f"name_spare_flops: FAIL, {fields[0]} names no register")
                    return 1
                names[fields[0]] = fields[4]
    if not names:
        print(f"name_spare_flops: FAIL, no flop in {arguments.table}")
        return 1

    # Rename each instance once, as an escaped identifier
    with open(arguments.netlist) as handle:
        text = handle.read()
    for spare, register in names.items():
        text, count = re.subn(rf"(?m)^(\s*\S+\s+){re.escape(spare)}(\s*\()", rf"\g<1>\\{register} \2", text)
        if count != 1:
            print(f"name_spare_flops: FAIL, {spare} found {count} times as an instance")
            return 1
        print(f"name_spare_flops: {spare} named {register}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"name_spare_flops: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
