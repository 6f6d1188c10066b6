#!/usr/bin/env python3
"""Minimum clock period of a timing view, raised to that of its blocks"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
PERIOD = re.compile(r'timing_type\s*:\s*minimum_period\s*;(.*?)\n\s*\}\s*\n\s*\}', re.S)
VALUE = re.compile(r'(values\s*\(\s*")([0-9.eE+-]+)("\s*\))')


def pin_spans(text):
    starts = [(match.group(1), match.start()) for match in PIN.finditer(text)]
    spans = {}
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        spans[name] = (start, end)
    return spans


def min_periods(text, path):
    periods = {}
    for name, (start, end) in pin_spans(text).items():
        match = PERIOD.search(text, start, end)
        if match is None:
            continue
        values = [float(value.group(2)) for value in VALUE.finditer(match.group(1))]
        if len(values) != 2:
            sys.exit(f"view min period: FAIL: {path}: pin {name} has {len(values)} minimum period values, not 2")
        periods[name] = (match, values)
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the level's view, rewritten in place")
    parser.add_argument("--block-view", action="append", required=True, help="a block's view of the same corner")
    args = parser.parse_args()

    try:
        with open(args.view) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"view min period: FAIL: cannot read {args.view}: {error.strerror}")
    own = min_periods(text, args.view)
    if not own:
        sys.exit(f"view min period: FAIL: {args.view} gives no minimum period")

    # Take the largest period of each clock pin over the blocks
    wanted = {}
    for block_path in args.block_view:
        try:
            with open(block_path) as handle:
                block_text = handle.read()
        except OSError as error:
            sys.exit(f"view min period: FAIL: cannot read {block_path}: {error.strerror}")
        block = min_periods(block_text, block_path)
        if not block:
            sys.exit(f"view min period: FAIL: {block_path} gives no minimum period")
        for name, (_, values) in block.items():
            if name in own:
                wanted[name] = max(wanted.get(name, 0.0), *values)
    if not wanted:
        sys.exit("view min period: FAIL: no clock pin of the view has a minimum period in the block views")

    # Raise each pin's values where a block needs more, from the end so that offsets hold
    edits = []
    for name, period in wanted.items():
        match, values = own[name]
        if period <= max(values):
            print(f"view min period: {args.view} pin {name}: {max(values):.3f} ps, at least the blocks' {period:.3f} ps")
            continue
        body = VALUE.sub(lambda value: f"{value.group(1)}{period:.5f}{value.group(3)}", match.group(1))
        edits.append((match.start(1), match.end(1), body))
        print(f"view min period: {args.view} pin {name}: {max(values):.3f} ps raised to the blocks' {period:.3f} ps")
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(args.view, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
