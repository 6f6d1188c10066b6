#!/usr/bin/env python3
# Slack correlation between the flow and sign-off
import argparse
import math
import sys
from pathlib import Path

# Compare the flow's slack with a reference at the reference's worst endpoints: sign-off's own
# timing of a mode (its sta.tsv at SS for setup and at FF for hold), or another endpoint list of
# the flow (for example global-route estimates against the extraction).


def read_flow(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected endpoint, setup and hold slack: {line!r}")
        values = []
        for text in fields[1:]:
            value = float(text) if text not in ("INF", "inf") else math.inf
            values.append(value)
        slacks[fields[0]] = {"setup": values[0], "hold": values[1]}
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def read_signoff(path, check):
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"{path}:{number}: unexpected slack line {line!r}")
        if fields[1] != side or fields[2] not in (check, f"output {check}"):
            continue
        endpoint = fields[5]
        slacks[endpoint] = min(slacks.get(endpoint, math.inf), 1000.0 * float(fields[4]))
    if not slacks:
        sys.exit(f"{path}: no {check} slack")
    return slacks


def compare(flow, reference, check, count):
    worst = sorted(reference, key=lambda endpoint: reference[endpoint])[:count]
    missing = [endpoint for endpoint in worst if endpoint not in flow or math.isinf(flow[endpoint][check])]
    if missing:
        sys.exit(f"{check}: {len(missing)} of the reference's worst endpoints have no slack in the flow, "
                 f"first {missing[0]}")
    differences = [flow[endpoint][check] - reference[endpoint] for endpoint in worst]
    largest = max(differences, key=abs)
    return {
        "count": len(worst),
        "reference worst": reference[worst[0]],
        "flow worst": min(flow[endpoint][check] for endpoint in worst),
        "mean": sum(differences) / len(differences),
        "largest": largest,
        "under": sum(1 for value in differences if value < 0),
    }


parser = argparse.ArgumentParser(description="flow against reference slack at the worst endpoints")
parser.add_argument("--flow", help="endpoint list of the flow")
parser.add_argument("--signoff", nargs=2, metavar=("SETUP_TSV", "HOLD_TSV"),
                    help="sign-off's timing facts at SS (setup) and FF (hold)")
parser.add_argument("--reference", help="endpoint list of the flow to compare against instead")
parser.add_argument("--label")
parser.add_argument("--count", type=int, default=100)
parser.add_argument("--header", action="store_true", help="print the table's header alone")
args = parser.parse_args()
if args.header:
    print(f"{'comparison':<28} {'check':<6} {'ends':>4} {'ref WNS':>9} {'flow WNS':>9} {'mean':>8} {'largest':>8} {'under':>6}")
    sys.exit(0)
if bool(args.signoff) == bool(args.reference) or not args.flow or not args.label:
    sys.exit("give --flow, --label and either --signoff or --reference")

flow = read_flow(args.flow)
if args.signoff:
    references = {"setup": read_signoff(args.signoff[0], "setup"), "hold": read_signoff(args.signoff[1], "hold")}
else:
    listed = read_flow(args.reference)
    references = {check: {endpoint: slacks[check] for endpoint, slacks in listed.items()
                          if not math.isinf(slacks[check])} for check in ("setup", "hold")}

# One row for each check, differences as flow minus reference in ps
for check in ("setup", "hold"):
    row = compare(flow, references[check], check, args.count)
    print(f"{args.label:<28} {check:<6} {row['count']:>4} {row['reference worst']:>9.1f} {row['flow worst']:>9.1f} "
          f"{row['mean']:>+8.2f} {row['largest']:>+8.2f} {row['under']:>6}")
