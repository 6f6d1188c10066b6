#!/usr/bin/env python3
# Power of spare cells, noise cures and clock pin buffers

import argparse
import collections
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_census import (CLOCK_PIN, DECAP, SPARE_KINDS, SPARE_PREFIX, USED_SPARES, InputError, read_cure_lists,
                         read_used_spares, spare_kind)

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power split: FAIL: {message}", flush=True)
    sys.exit(1)


# Sign-off's power of every instance, in W
def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing input: {path}")
    instances = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            fields = text.split("\t")
            if number == 1:
                if fields != HEADER:
                    fail(f"unparsed power line {path}:1: {text} (expected the header {' '.join(HEADER)})")
                continue
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                powers = [float(field) for field in fields[2:]]
                if not all(math.isfinite(power) for power in powers):
                    raise ValueError
            except ValueError:
                fail(f"unparsed power line {path}:{number}: {text}")
            name = fields[0].replace("\\", "")
            if name in instances:
                fail(f"instance {name} twice in {path}")
            instances[name] = (fields[1], powers[3])
    if not instances:
        fail(f"no instance in {path}")
    return instances


def read_level_power(path):
    if not os.path.isfile(path):
        fail(f"missing input: {path}")
    try:
        return float(json.load(open(path))["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"no power_mw figure in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--cure-lists", nargs="+", default=[])
    parser.add_argument("--no-cure-lists", action="store_true")
    parser.add_argument("--used-spares", help="spares that a metal-only change uses, split apart from the others")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    # Read the noise cure lists
    # As in the census, only --no-cure-lists lets a build without lists through.
    if arguments.cure_lists and arguments.no_cure_lists:
        fail("--cure-lists and --no-cure-lists exclude each other")
    if not arguments.cure_lists and not arguments.no_cure_lists:
        fail("no noise cure lists given (--no-cure-lists for a layout without a cure step)")
    try:
        cures = read_cure_lists(arguments.cure_lists)
        used_spares = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
    except InputError as error:
        fail(str(error))

    # Read sign-off's power
    instances_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    print(f"power split: {level}: reading {instances_path}", flush=True)
    instances = read_instances(instances_path)
    level_mw = read_level_power(os.path.join(arguments.signoff, "report.json"))
    listed_mw = sum(power for _, power in instances.values()) * 1e3

    # Sort the instances into parts
    parts = collections.defaultdict(lambda: [0, 0.0])
    spare_parts = collections.defaultdict(lambda: [0, 0.0])
    clock_pins = []
    used_powers = []
    for name, (cell, power) in instances.items():
        if name.startswith(SPARE_PREFIX):
            if name in cures:
                fail(f"spare cell {name} is also listed as a noise cure in {cures[name][2]}")
            if name in used_spares:
                if cell != used_spares[name][1]:
                    fail(f"used spare {name} ({used_spares[name][0]}) is {cell} in {instances_path}, "
                         f"listed as {used_spares[name][1]}")
                part = USED_SPARES
                used_powers.append((name, used_spares[name][0], cell, power * 1e3))
            else:
                part = "spare cells"
                spare_parts[spare_kind(cell)][0] += 1
                spare_parts[spare_kind(cell)][1] += power * 1e3
        elif name in cures:
            part = "noise cures"
        elif CLOCK_PIN.match(name):
            part = "clock pin buffers"
            clock_pins.append((name, cell, power * 1e3))
        elif DECAP.match(cell):
            part = "decap cells"
        else:
            continue
        parts[part][0] += 1
        parts[part][1] += power * 1e3
    cures_removed = sum(1 for name in cures if name not in instances)
    missing = sorted(name for name in used_spares if name not in instances)
    if missing:
        fail(f"used spares not in {instances_path}: {', '.join(missing)}")

    # Tables
    def row(label, count, power):
        return [label, count, f"{power:.4f}", f"{100 * power / level_mw:.3f}", f"{100 * power / listed_mw:.3f}"]
    rows = []
    shown = ["spare cells"] + ([USED_SPARES] if used_spares else []) + ["noise cures", "clock pin buffers",
                                                                        "decap cells"]
    for part in shown:
        if part == "noise cures" and arguments.no_cure_lists:
            rows.append([part, "not read", "", "", ""])
            continue
        rows.append(row(part, *parts[part]))
        if part == "spare cells":
            rows += [row(f"  {kind}", *spare_parts[kind]) for kind in SPARE_KINDS
                     if kind != "flops without scan" or spare_parts[kind][0]]
    widths = [max(len(str(line[index])) for line in rows) for index in range(5)]
    header = ["part", "cells", "mW", "% of level", "% of list"]
    widths = [max(width, len(title)) for width, title in zip(widths, header)]
    table = ["  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(line)).rstrip() for line in [header] + rows]

    report = [f"Power split of {level}" + (f", {arguments.run}" if arguments.run else ""), "",
              f"sign-off folder  {arguments.signoff}",
              f"level power      {level_mw:.4f} mW (sign-off's power_mw)",
              f"instance list    {len(instances)} instances, {listed_mw:.4f} mW", "",
              "Percentages are of the level's power and of the instance list's sum.", ""] + table + [""]
    if arguments.no_cure_lists:
        report.append("Noise cures: no lists read (--no-cure-lists)")
    else:
        report.append(f"Noise cures: {len(cures)} listed in {len(arguments.cure_lists)} lists, "
                      f"{parts['noise cures'][0]} in the power list, {cures_removed} removed by later steps")
    if used_spares:
        report.append(f"Used spare cells, listed in {arguments.used_spares}: "
                      + ", ".join(f"{name} ({gate}) {cell} {power * 1e3:.2f} uW"
                                  for name, gate, cell, power in sorted(used_powers)))
    report.append("Clock pin buffers: " + (", ".join(f"{name} {cell} {power:.4f} mW"
                                                    for name, cell, power in sorted(clock_pins)) or "none"))

    # Decap cells have no Liberty view, so any power given to them means a wrong cell view
    report.append(f"Decap cells: {parts['decap cells'][0]}, {parts['decap cells'][1]:.4f} mW. The kit has no "
                  "Liberty view of them, so their power must read 0.")
    failed = parts["decap cells"][1] != 0.0
    if failed:
        report.append(f"FAIL: decap cells carry {parts['decap cells'][1]:.3e} mW in {instances_path}")

    cure_figure = "not read" if arguments.no_cure_lists else f"{parts['noise cures'][1]:.4f} mW"
    used_figure = f", used spare cells {parts[USED_SPARES][1]:.4f} mW" if used_spares else ""
    verdict = (f"power split {level}: {'FAIL' if failed else 'PASS'}, level {level_mw:.3f} mW, spare cells "
               f"{parts['spare cells'][1]:.4f} mW{used_figure}, noise cures {cure_figure}, clock pin "
               f"buffers {parts['clock pin buffers'][1]:.4f} mW, decap {parts['decap cells'][1]:.4f} mW")
    report.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[2:]))
    print(f"power split: {level}: {arguments.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
