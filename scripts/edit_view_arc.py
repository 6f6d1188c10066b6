#!/usr/bin/env python3
"""Shift or raise the constraint tables of one arc in a Liberty view"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view to read")
    parser.add_argument("out", help="edited copy to write")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, for example setup_rising")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--shift", type=float, help="ps added to every value of its tables")
    change.add_argument("--at-least", type=float, help="ps that every value of its tables is raised to")
    args = parser.parse_args()

    with open(args.view) as handle:
        lines = handle.read().split("\n")

    # Find the arc's timing group
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)')
    arcs = []
    inside = False
    for number, text in enumerate(lines):
        if re.match(r"^\s*pin\s*\(", text):
            inside = bool(pin_line.match(text))
        if inside and re.match(r"^\s*timing\s*\(\s*\)", text):
            depth = 0
            for end in range(number, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
            group = "\n".join(lines[number:end + 1])
            if f'related_pin : "{args.related}"' in group and re.search(rf"timing_type\s*:\s*{args.type}\s*;", group):
                arcs.append((number, end))
    if len(arcs) != 1:
        print(f"edit view arc: FAIL: {len(arcs)} {args.type} arcs of {args.pin} from {args.related} in {args.view}, not 1")
        return 1

    # Change every value of its constraint tables
    def edit(value):
        return value + args.shift if args.shift is not None else max(value, args.at_least)

    start, end = arcs[0]
    edited = 0
    table = False
    values = False
    for number in range(start, end + 1):
        if re.match(r"^\s*(rise|fall)_constraint\s*\(", lines[number]):
            table = True
        if table and "values" in lines[number]:
            values = True
        if values:
            text = lines[number].split("values", 1)
            text[-1] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                              lambda match: f"{edit(float(match.group(0))):g}", text[-1])
            lines[number] = "values".join(text)
            edited += 1
            if ");" in lines[number]:
                values = False
                table = False
    if edited == 0:
        print(f"edit view arc: FAIL: the {args.type} arc of {args.pin} has no constraint table")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    how = f"moved by {args.shift:g} ps" if args.shift is not None else f"raised to at least {args.at_least:g} ps"
    print(f"edit view arc: {args.out}: {args.type} of {args.pin} from {args.related} {how} in {edited} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
