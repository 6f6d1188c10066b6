#!/usr/bin/env python3
"""Splice the routed patch nets into the patched DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Return the NETS section's span and each net's lines by name."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise ValueError("no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in entries:
                raise ValueError(f"net {current} appears twice")
            entries[current] = []
            order.append(current)
        if current is None:
            raise ValueError(f"line {index + 1} lies outside a net: {line.strip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise ValueError(f"net {current} has no end")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched netlist, the patch's nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which only the patch's nets are regular and routed")
    parser.add_argument("--nets", required=True, help="list of the patch's nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    start, end, patched_entries, order = net_entries(patched)
    _, _, routed_entries, routed_order = net_entries(routed)

    # Each patch net must be in both, and no other net may have regular wiring in the routed DEF
    def_names = {name.replace("\\", ""): name for name in patched_entries}
    wanted = set()
    for name in names:
        key = def_names.get(name.replace("\\", ""))
        if key is None:
            sys.exit(f"splice: FAIL: patch net {name} is not in {args.patched}")
        if key not in routed_entries:
            sys.exit(f"splice: FAIL: patch net {name} is not routed in {args.routed}")
        if not any("ROUTED" in line for line in routed_entries[key]):
            sys.exit(f"splice: FAIL: patch net {name} has no wiring in {args.routed}")
        wanted.add(key)
    others = [name for name in routed_order
              if name not in wanted and any("ROUTED" in line for line in routed_entries[name])]
    if others:
        sys.exit(f"splice: FAIL: {len(others)} other nets have regular wiring in {args.routed}, first {others[0]}")

    # Replace the patch nets' entries and keep every other line
    out = patched[: start + 1]
    for name in order:
        out.extend(routed_entries[name] if name in wanted else patched_entries[name])
    out.extend(patched[end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(wanted)} nets of {len(order)} taken from {args.routed}, written {args.out}")


if __name__ == "__main__":
    main()
