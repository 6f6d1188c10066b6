#!/usr/bin/env python3
"""Shift views against the netlists at the scan ports"""

import argparse
import re
import sys

PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
FIGURES = {"in": ("setup", "hold"), "out": ("latest", "earliest")}
CORNERS = {"slow": "SS", "fast": "FF"}


class Table:
    def __init__(self, path, side):
        self.path = path
        self.header = {}
        self.rows = {}
        self.errors = []
        self.read(side)

    def read(self, side):
        try:
            handle = open(self.path)
        except OSError as error:
            self.errors.append(f"cannot read {self.path}: {error.strerror}")
            return
        with handle:
            for number, text in enumerate(handle, 1):
                text = text.strip()
                if not text:
                    continue
                if text.startswith("#"):
                    words = text[1:].split(None, 1)
                    if len(words) == 2 and words[0] in ("level", "corner", "side"):
                        self.header[words[0]] = words[1].strip()
                    continue
                row = self.parse(text)
                if row is None:
                    self.errors.append(f"{self.path} line {number}: unparsed line: {text}")
                elif row["port"] in self.rows:
                    self.errors.append(f"{self.path} line {number}: {row['port']} listed twice")
                else:
                    self.rows[row["port"]] = row
        for key in ("level", "corner", "side"):
            if key not in self.header:
                self.errors.append(f"{self.path}: no '{key}' line")
        if self.header.get("side", side) != side:
            self.errors.append(f"{self.path} holds the {self.header['side']} side, not the {side} side")
        if self.header.get("corner", "slow") not in CORNERS:
            self.errors.append(f"{self.path}: unknown corner {self.header['corner']}")
        if not self.rows and not self.errors:
            self.errors.append(f"{self.path} lists no scan port")

    @staticmethod
    def parse(text):
        fields = text.split()
        if len(fields) != 8:
            return None
        port, clock, first, first_value, second, second_value, max_end, min_end = fields
        match = PORT.match(port)
        if not match or (first, second) != FIGURES[match.group(1)]:
            return None
        values = {}
        for figure, value in ((first, first_value), (second, second_value)):
            if value == "-":
                values[figure] = None
                continue
            try:
                values[figure] = float(value)
            except ValueError:
                return None
        return {"port": port, "kind": match.group(1), "bit": int(match.group(2)), "clock": clock,
                "values": values, "ends": {first: max_end, second: min_end}}


def read_chains(path):
    """First and last flop of each chain, by its scan_in and scan_out bit"""
    chains = {}
    current = None
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) < 8 or words[2] != "scan_in" or words[4] != "scan_out" or words[6] != "clock":
                    raise ValueError(f"{path}: unparsed chain line: {text.strip()}")
                current = {"scan_in": words[3], "scan_out": words[5], "clock": words[7], "flops": []}
                chains[words[1]] = current
            elif words[0] == "flop" and current is not None:
                current["flops"].append(words[2].replace("\\", ""))
            elif words[0] == "end":
                current = None
    ends = {}
    for name, chain in chains.items():
        if not chain["flops"]:
            raise ValueError(f"{path}: {name} lists no flop")
        ends[chain["scan_in"]] = (name, chain["flops"][0])
        ends[chain["scan_out"]] = (name, chain["flops"][-1])
    if not ends:
        raise ValueError(f"{path} lists no chain")
    return ends


def optimism(figure, view, netlist):
    """How far the view would pass a path that the netlists fail, in ps

    The view is optimistic when it asks less setup or hold time at a scan_in bit, when its latest
    delay to a scan_out bit is earlier, and when its earliest delay is later. A negative value is
    pessimism.
    """
    if figure == "earliest":
        return view - netlist
    return netlist - view


def tenths(value):
    """Round to 0.1 ps without a negative zero"""
    return round(value, 1) + 0.0


def worst(figure, values):
    return min(values) if figure == "earliest" else max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="table of the view side")
    parser.add_argument("--netlist", required=True, help="table of the netlist side")
    parser.add_argument("--chains", help="chain list whose first and last flops the netlist paths must reach")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed optimism of the view in ps")
    parser.add_argument("--mixed-corners", action="store_true", help="allow tables of two corners")
    parser.add_argument("--out", help="file for the comparison")
    args = parser.parse_args()

    view = Table(args.view, "view")
    netlist = Table(args.netlist, "netlist")
    failures = view.errors + netlist.errors
    level = view.header.get("level", netlist.header.get("level", "?"))
    corner = CORNERS.get(view.header.get("corner", netlist.header.get("corner")), "?")
    label = f"{level} {corner}"
    if not failures:
        if netlist.header["level"] != level:
            failures.append(f"the view is of {level} and the netlists of {netlist.header['level']}")
        netlist_corner = CORNERS[netlist.header["corner"]]
        if netlist_corner != corner:
            if args.mixed_corners:
                label = f"{level} {corner} view against {netlist_corner} netlists"
            else:
                failures.append(f"the view is at {corner} and the netlists at {netlist_corner}")
    print(f"shift compare {label}: {args.view} against {args.netlist}, tolerance {args.tolerance:.1f} ps")

    # Match the ports
    ports = sorted(set(view.rows) | set(netlist.rows), key=lambda port: (port.startswith("scan_out"), len(port), port))
    differences = {}
    for port in ports:
        if port not in view.rows:
            failures.append(f"{port}: missing from the view table")
            continue
        if port not in netlist.rows:
            failures.append(f"{port}: missing from the netlist table")
            continue
        view_row, netlist_row = view.rows[port], netlist.rows[port]
        for side, row in (("view", view_row), ("netlists", netlist_row)):
            if row["clock"] == "-":
                failures.append(f"{port}: no clock in the {side}")
        if "-" not in (view_row["clock"], netlist_row["clock"]) and view_row["clock"] != netlist_row["clock"]:
            failures.append(f"{port}: on {view_row['clock']} in the view and on {netlist_row['clock']} in the netlists")
        for figure in FIGURES[view_row["kind"]]:
            view_value, netlist_value = view_row["values"][figure], netlist_row["values"][figure]
            if view_value is None or netlist_value is None:
                side = "view" if view_value is None else "netlists"
                failures.append(f"{port} {figure}: no constrained path in the {side}")
                continue
            excess = optimism(figure, view_value, netlist_value)
            differences[(port, figure)] = (view_value, netlist_value, excess)
            if excess > args.tolerance:
                failures.append(f"{port} {figure}: view optimistic by {excess:.2f} ps "
                                f"(view {view_value:.2f}, netlists {netlist_value:.2f})")

    # Check the far ends of the netlist paths against the chain list
    checked_ends = 0
    if args.chains:
        try:
            chain_ends = read_chains(args.chains)
        except (OSError, ValueError) as error:
            chain_ends = {}
            failures.append(f"chain list: {error}")
        for port in ports:
            if port not in netlist.rows or not chain_ends:
                continue
            if port not in chain_ends:
                failures.append(f"{port}: no chain in {args.chains}")
                continue
            chain, flop = chain_ends[port]
            for figure, end in netlist.rows[port]["ends"].items():
                if end == "-":
                    continue
                checked_ends += 1
                if end.replace("\\", "") != flop:
                    where = "ends at" if port.startswith("scan_in") else "starts at"
                    failures.append(f"{port} {figure}: the netlist path {where} {end}, not {flop} of {chain}")

    # Summarize each figure over the bits
    summary = [f"{'level':<10} {'corner':<6} {'figure':<17} {'view':>8} {'netlist':>8} {'view minus netlist':>18} "
             f"{'optimism':>8}"]
    for kind, figure in (("in", "setup"), ("in", "hold"), ("out", "latest"), ("out", "earliest")):
        found = [value for (port, name), value in differences.items() if name == figure]
        if not found:
            failures.append(f"scan_{kind} {figure}: no port compared")
            continue
        spread = [view_value - netlist_value for view_value, netlist_value, _ in found]
        spread_text = f"{tenths(min(spread)):+.1f} to {tenths(max(spread)):+.1f}"
        summary.append(f"{level:<10} {corner:<6} {'scan_' + kind + ' ' + figure:<17} "
                       f"{tenths(worst(figure, [value[0] for value in found])):8.1f} "
                       f"{tenths(worst(figure, [value[1] for value in found])):8.1f} "
                       f"{spread_text:>18} {tenths(max(value[2] for value in found)):8.1f}")
    detail = [f"{'port':<12} {'figure':<8} {'view':>8} {'netlist':>8} {'diff':>7}"]
    for (port, figure), (view_value, netlist_value, _) in differences.items():
        detail.append(f"{port:<12} {figure:<8} {view_value:8.2f} {netlist_value:8.2f} {view_value - netlist_value:+7.2f}")

    verdict = "FAIL" if failures else "PASS"
    chain_note = f"{checked_ends} netlist path ends checked against the chain list" if args.chains else "chain ends not checked"
    closing = (f"shift compare {label}: {verdict}, {len(ports)} ports, {len(differences)} figures compared, "
               f"{chain_note}, {len(failures)} failed")
    report = [f"Shift view against netlists at the scan ports, generated by scripts/shift_view_compare.py",
              f"view {args.view}", f"netlists {args.netlist}",
              f"chains {args.chains or 'not read'}", f"tolerance {args.tolerance:.1f} ps of optimism", ""]
    report += summary + [""] + detail + [""] + [f"shift compare {label}: FAIL: {failure}" for failure in failures] + [closing]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(summary))
    for failure in failures:
        print(f"shift compare {label}: FAIL: {failure}")
    print(closing)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
