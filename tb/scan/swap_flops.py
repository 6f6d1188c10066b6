#!/usr/bin/env python3
"""Copy of a chain file with two flops of one chain exchanged"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", required=True, help="chain name, for example chain1")
    parser.add_argument("--positions", type=int, nargs=2, metavar=("FIRST", "SECOND"),
                        help="positions to exchange (default: the middle flop and the one after it)")
    args = parser.parse_args()

    lines = args.chains.read_text().splitlines(keepends=True)

    # Find the chain's flop rows
    rows = {}
    inside = False
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["chain", args.chain]:
            inside = True
        elif fields[:2] == ["end", args.chain]:
            inside = False
        elif inside and fields and fields[0] == "flop":
            rows[int(fields[1])] = number
    if not rows:
        sys.exit(f"swap_flops: no flops of {args.chain} in {args.chains}")
    first, second = args.positions or (len(rows) // 2, len(rows) // 2 + 1)
    if first == second or first not in rows or second not in rows:
        sys.exit(f"swap_flops: {args.chain} has no two flops at positions {first} and {second}")

    # Exchange instance and cell, and keep position and inversion
    one = lines[rows[first]].split()
    other = lines[rows[second]].split()
    one[2:4], other[2:4] = other[2:4], one[2:4]
    lines[rows[first]] = " ".join(one) + "\n"
    lines[rows[second]] = " ".join(other) + "\n"
    print(f"swap_flops: {args.chain} position {first} now lists {one[2]}, position {second} lists {other[2]}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"swap_flops: wrote {args.output}")


if __name__ == "__main__":
    main()
