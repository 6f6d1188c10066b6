#!/usr/bin/env python3
"""Record of the metal-only change: spares used, nets changed, paths and spares left."""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+?)(?:_(clk|hclk))?_(\d+)$")


def fail(message):
    sys.exit(f"record: FAIL: {message}")


def def_section(path, name):
    text = open(path).read()
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def net_layers(path):
    """Layers and cut layers of each net's wiring in the NETS section."""
    layers = {}
    current = None
    vias = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
            "VIA78": "V7", "VIA89": "V8"}
    for line in def_section(path, "NETS").splitlines():
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            layers[current] = set()
        if current is None:
            fail(f"unparsed line in {path}: {line}")
        for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)\b([^N]*)", line):
            layers[current].add(segment.group(1))
            for via in re.findall(r"\b(VIA\d\d)\b", segment.group(2)):
                if via not in vias:
                    fail(f"unknown via {via} in {path}")
                layers[current].add(vias[via])
        if line.rstrip().endswith(";"):
            current = None
    return layers


def spare_cells(path):
    names = []
    for line in def_section(path, "COMPONENTS").splitlines():
        match = re.match(r"^\s*- (spare_\S+) (\S+)", line)
        if match and "tielo" not in match.group(1):
            names.append(match.group(1))
    return names


def layer_order(name):
    return (int(name[1:]), 0 if name[0] == "M" else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spares", required=True, help="spares_used.tsv of the patch")
    parser.add_argument("--paths", required=True, help="patch_paths.txt of the final stage")
    parser.add_argument("--run-times", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Record of the interrupt on IDLE, written by eco/idle_irq/record.py", ""]

    # Spares used
    used = {}
    rows = [line.rstrip("\n").split("\t") for line in open(args.spares) if not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    if header[:3] != ["gate", "spare", "cluster"] or not rows:
        fail(f"unexpected spare list {args.spares}")
    lines.append("Spares used")
    lines.append(f"{'gate':<12} {'spare':<24} {'cluster':<8} {'kind':<6} {'farthest load um':>16}  function")
    for row in rows:
        gate, spare, cluster, kind, master, function, farthest, _loads = row
        used[spare] = gate
        lines.append(f"{gate:<12} {spare:<24} {cluster:<8} {kind:<6} {float(farthest):>16.2f}  {function}")
    lines.append("")

    # Nets changed and their layers
    names = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    before = net_layers(args.base_def)
    after = net_layers(args.final_def)
    masks = set()
    lines.append("Nets changed, with the layers of their wiring before and after")
    for name in names:
        key = name.replace("\\", "")
        if key not in after:
            fail(f"patch net {name} is not in {args.final_def}")
        old = before.get(key, set())
        new = after[key]
        masks |= old | new
        old_text = " ".join(sorted(old, key=layer_order)) or "(new net)"
        lines.append(f"  {key:<24} {old_text:<30} -> {' '.join(sorted(new, key=layer_order))}")
    changed_elsewhere = [name for name in after if name not in {n.replace('\\', '') for n in names}
                         and after[name] != before.get(name)]
    if changed_elsewhere:
        fail(f"{len(changed_elsewhere)} nets outside the patch changed their layers, first {changed_elsewhere[0]}")
    lines.append(f"Layers on which wiring changed: {' '.join(sorted(masks, key=layer_order))}")
    lines.append("")

    # Paths through the patch
    worst = {}
    for line in open(args.paths):
        if line.startswith("#") or line.startswith("corner"):
            continue
        corner, check, slack, start, end = line.rstrip("\n").split("\t")
        key = (corner, check)
        if key not in worst or float(slack) < worst[key][0]:
            worst[key] = (float(slack), start, end)
    if len(worst) != 4:
        fail(f"{args.paths} lacks a corner or check")
    lines.append("Worst paths through the patch's nets (flow timing on the final extraction)")
    for corner, check in (("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")):
        slack, start, end = worst[(corner, check)]
        lines.append(f"  {corner:<5} {check:<6} {slack:8.1f} ps  {start} -> {end}")
    lines.append("")

    # Spares left in each cluster
    left = collections.defaultdict(collections.Counter)
    for name in spare_cells(args.final_def):
        match = SPARE.match(name)
        if not match:
            fail(f"unparsed spare name {name}")
        cluster, kind, clock, _index = match.groups()
        if name in used:
            continue
        left[cluster][kind + (f"_{clock}" if clock else "")] += 1
    for spare in used:
        if not any(spare == name for name in spare_cells(args.final_def)):
            fail(f"used spare {spare} is not in {args.final_def}")
    lines.append("Spares left in each cluster (the tie cells of their inputs aside)")
    for cluster in sorted(left):
        total = sum(left[cluster].values())
        kinds = " ".join(f"{kind}:{count}" for kind, count in sorted(left[cluster].items()))
        lines.append(f"  {cluster}  {total:3d}  {kinds}")
    lines.append("")

    # Run time
    lines.append("Script run time")
    total = 0.0
    for path in args.run_times:
        for line in open(path):
            match = re.match(r"^(\w+) seconds ([0-9.]+)$", line.strip())
            if not match:
                fail(f"unparsed run time line in {path}: {line.strip()}")
            total += float(match.group(2))
            lines.append(f"  {match.group(1):<6} {float(match.group(2)):6.1f} s")
    lines.append(f"  total  {total:6.1f} s")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
