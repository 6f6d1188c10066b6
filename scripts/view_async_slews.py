#!/usr/bin/env python3
"""Move a timing view by the slews that its level's preset and clear arcs merge

scripts/view_async_slews.tcl times every port of a level with the preset and clear arcs off and
on. Where a figure is worse with them on, the view's arc is moved by the difference, towards the
worse side: the earliest delay of an output from a clock is lowered in the view's earlier timing
group of that arc, its latest delay raised in the later group, and the setup or hold time of an
input raised. The view is rewritten in place, with a comment that marks it, and a view that holds
the mark already is refused. Every figure of the table must name a pin and arc of the view.
"""

import argparse
import os
import re
import sys

MARK = "/* Arcs moved for the merged slews of preset and clear arcs by scripts/view_async_slews.py */"
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
SMALLEST = 0.001


def fail(message):
    print(f"view async slews: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            fields = text.split()
            if len(fields) != 5 or fields[2] not in ("setup", "hold", "latest", "earliest"):
                fail(f"{path} line {number} unparsed: {text.strip()}")
            try:
                off, on = float(fields[3]), float(fields[4])
            except ValueError:
                fail(f"{path} line {number} unparsed: {text.strip()}")
            rows.append((fields[0], fields[1], fields[2], off, on))
    if not rows:
        fail(f"{path} holds no figure")
    return rows


def timing_groups(lines):
    """Every timing group by pin: (related pin, timing type, first line, last line)"""
    groups = {}
    pin = None
    number = 0
    while number < len(lines):
        match = PIN.match(lines[number])
        if match:
            pin = match.group(1)
        if pin is not None and TIMING.match(lines[number]):
            depth = 0
            related = None
            kind = "combinational"
            for end in range(number, len(lines)):
                if depth == 1:
                    found = RELATED.match(lines[end])
                    if found:
                        related = found.group(1)
                    found = TYPE.match(lines[end])
                    if found:
                        kind = found.group(1)
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
            else:
                fail(f"timing group of pin {pin} at line {number + 1} does not close")
            groups.setdefault(pin, []).append((related, kind, number, end))
            number = end
        number += 1
    return groups


def table_lines(lines, start, end, names):
    """Line numbers of the values of the named tables in one timing group"""
    found = []
    table = None
    inside = False
    for number in range(start, end + 1):
        match = TABLE.match(lines[number])
        if match:
            table = match.group(1)
        if table in names and "values" in lines[number]:
            inside = True
        if inside:
            found.append(number)
            if ");" in lines[number]:
                inside = False
                table = None
    return found


def values_of(lines, numbers):
    values = []
    for number in numbers:
        values += [float(text) for text in NUMBER.findall(lines[number].split("values", 1)[-1])]
    return values


def shift(lines, numbers, amount):
    for number in numbers:
        head, separator, tail = lines[number].rpartition("values") if "values" in lines[number] else ("", "", lines[number])
        tail = NUMBER.sub(lambda match: f"{float(match.group(0)) + amount:.3f}".rstrip("0").rstrip("."), tail)
        lines[number] = head + separator + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--view", required=True, help="Liberty view, rewritten in place")
    parser.add_argument("--table", required=True, help="figures from scripts/view_async_slews.tcl")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    if MARK in text:
        fail(f"{args.view} has been moved already")
    lines = text.split("\n")
    groups = timing_groups(lines)
    moves = []
    for port, clock, figure, off, on in read_table(args.table):
        worse = off - on if figure == "earliest" else on - off
        if worse < SMALLEST:
            continue
        arcs = groups.get(port)
        if arcs is None:
            fail(f"{args.view} has no timing group at pin {port}")
        if figure in ("setup", "hold"):
            chosen = [arc for arc in arcs if arc[0] == clock and arc[1] == f"{figure}_rising"]
            if len(chosen) != 1:
                fail(f"{args.view} has {len(chosen)} {figure}_rising arcs of {port} from {clock}, not 1")
            numbers = table_lines(lines, chosen[0][2], chosen[0][3], ("rise_constraint", "fall_constraint"))
        else:
            # The view gives each clock edge two groups, an earlier and a later one
            chosen = [arc for arc in arcs if arc[0] == clock and arc[1] == "rising_edge"]
            if len(chosen) != 2:
                fail(f"{args.view} has {len(chosen)} rising_edge arcs of {port} from {clock}, not 2")
            tables = [table_lines(lines, arc[2], arc[3], ("cell_rise", "cell_fall")) for arc in chosen]
            values = [values_of(lines, numbers) for numbers in tables]
            if not values[0] or len(values[0]) != len(values[1]):
                fail(f"the rising_edge arcs of {port} from {clock} in {args.view} have unlike tables")
            if all(a <= b for a, b in zip(*values)):
                earlier, later = tables
            elif all(b <= a for a, b in zip(*values)):
                later, earlier = tables
            else:
                fail(f"neither rising_edge arc of {port} from {clock} in {args.view} is the earlier one throughout")
            numbers = earlier if figure == "earliest" else later
        if not numbers:
            fail(f"the {figure} arc of {port} from {clock} in {args.view} has no table")
        amount = -worse if figure == "earliest" else worse
        shift(lines, numbers, amount)
        moves.append(f"{port} {figure} from {clock} {amount:+.3f} ps (off {off:.3f}, on {on:.3f})")

    if not moves:
        print(f"view async slews: {args.view}: no figure is worse with the preset and clear arcs on, view unchanged")
        return 0
    for number, line in enumerate(lines):
        if re.match(r"^\s*library\s*\(", line):
            lines.insert(number + 1, "  " + MARK)
            break
    else:
        fail(f"{args.view} has no library group")
    temporary = args.view + ".moving"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.view)
    for move in moves:
        print(f"view async slews: {args.view}: {move}")
    print(f"view async slews: {args.view}: {len(moves)} arcs moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
