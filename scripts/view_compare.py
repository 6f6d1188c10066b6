#!/usr/bin/env python3
"""Liberty views against the netlists at the ports"""

import argparse
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")

# Figures, the sign of the view's optimism and the order of the summary
# The view is optimistic when it asks less setup or hold time, gives an earlier latest delay or a
# later earliest delay, a lower latest or a higher earliest clock latency, a shorter minimum
# period or a narrower pulse width.
OPTIMISM = {
    "setup": -1, "hold": -1,
    "latest": -1, "earliest": 1,
    "combinational_latest": -1, "combinational_earliest": 1,
    "period": -1, "pulse_width": -1,
    "latency_latest": -1, "latency_earliest": 1,
}
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")


class Table:
    def __init__(self, path, side):
        self.path = path
        self.header = {}
        self.rows = {}
        self.ports = set()
        self.untimed = set()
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
                    if len(words) == 2 and words[0] in ("level", "mode", "corner", "side"):
                        self.header[words[0]] = words[1].strip()
                    continue
                self.add(text, number)
        for key in ("level", "mode", "corner", "side"):
            if key not in self.header:
                self.errors.append(f"{self.path}: no '{key}' line")
        if self.header.get("side", side) != side:
            self.errors.append(f"{self.path} holds the {self.header['side']} side, not the {side} side")
        if self.header.get("corner", "slow") not in CORNERS:
            self.errors.append(f"{self.path}: unknown corner {self.header['corner']}")
        if self.header.get("mode", "func") not in MODES:
            self.errors.append(f"{self.path}: unknown mode {self.header['mode']}")
        if not self.ports and not self.errors:
            self.errors.append(f"{self.path} lists no port")

    def add(self, text, number):
        fields = text.split()
        where = f"{self.path} line {number}"
        if len(fields) != 5:
            self.errors.append(f"{where}: unparsed line: {text}")
            return
        port, related, figure, value, far = fields
        self.ports.add(port)
        if figure == "none" and related == "-" and value == "-":
            self.untimed.add(port)
            return
        if figure not in OPTIMISM or related == "-":
            self.errors.append(f"{where}: unparsed line: {text}")
            return
        try:
            number_value = float(value)
        except ValueError:
            self.errors.append(f"{where}: unparsed line: {text}")
            return
        key = (port, related, figure)
        if key in self.rows:
            self.errors.append(f"{where}: {port} {figure} from {related} listed twice")
            return
        self.rows[key] = (number_value, far)


def read_chains(path):
    """Clock and first or last flop of each chain, by its scan_in and scan_out bit"""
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
        ends[chain["scan_in"]] = (name, chain["clock"], chain["flops"][0])
        ends[chain["scan_out"]] = (name, chain["clock"], chain["flops"][-1])
    if not ends:
        raise ValueError(f"{path} lists no chain")
    return ends


def tenths(value):
    """Round to 0.1 ps without a negative zero"""
    return round(value, 1) + 0.0


def port_order(port):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", port)
    return (match.group(1), int(match.group(2) or 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="table of the view side")
    parser.add_argument("--netlist", required=True, help="table of the netlist side")
    parser.add_argument("--chains", help="chain list whose clocks and first and last flops the scan port paths must match")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed optimism of the view in ps")
    parser.add_argument("--mixed-corners", action="store_true", help="allow tables of two corners")
    parser.add_argument("--out", help="file for the comparison")
    args = parser.parse_args()

    view = Table(args.view, "view")
    netlist = Table(args.netlist, "netlist")
    failures = view.errors + netlist.errors
    level = view.header.get("level", netlist.header.get("level", "?"))
    mode = view.header.get("mode", netlist.header.get("mode", "?"))
    corner = CORNERS.get(view.header.get("corner", netlist.header.get("corner")), "?")
    label = f"{level} {mode} {corner}"
    if not failures:
        for key in ("level", "mode"):
            if netlist.header[key] != view.header[key]:
                failures.append(f"the view is of {key} {view.header[key]} and the netlists of {netlist.header[key]}")
        netlist_corner = CORNERS[netlist.header["corner"]]
        if netlist_corner != corner:
            if args.mixed_corners:
                label = f"{level} {mode} {corner} view against {netlist_corner} netlists"
            else:
                failures.append(f"the view is at {corner} and the netlists at {netlist_corner}")
    print(f"view compare {label}: {args.view} against {args.netlist}, tolerance {args.tolerance:.1f} ps")

    # Match the ports and their figures
    # A table that could not be read is reported once, not at each of its ports.
    unread = not view.ports or not netlist.ports
    for port in [] if unread else sorted(view.ports ^ netlist.ports, key=port_order):
        side = "view" if port not in view.ports else "netlist"
        failures.append(f"{port}: missing from the {side} table")
    for port in sorted((view.untimed ^ netlist.untimed) & view.ports & netlist.ports, key=port_order):
        side = "view" if port in view.untimed else "netlists"
        failures.append(f"{port}: no timing in the {side}, but timed in the other")
    differences = {}
    for key in sorted(set(view.rows) | set(netlist.rows), key=lambda key: (port_order(key[0]), key[1], key[2])):
        port, related, figure = key
        if port not in view.ports or port not in netlist.ports:
            continue
        if key not in view.rows or key not in netlist.rows:
            side = "view" if key not in view.rows else "netlists"
            failures.append(f"{port} {figure} from {related}: no such path in the {side}")
            continue
        view_value, netlist_value = view.rows[key][0], netlist.rows[key][0]
        excess = OPTIMISM[figure] * (view_value - netlist_value)
        differences[key] = (view_value, netlist_value, excess)
        if excess > args.tolerance:
            failures.append(f"{port} {figure} from {related}: view optimistic by {excess:.2f} ps "
                            f"(view {view_value:.2f}, netlists {netlist_value:.2f})")

    # Check the scan port paths of the netlists against the chain list
    checked_ends = 0
    if args.chains:
        try:
            chain_ends = read_chains(args.chains)
        except (OSError, ValueError) as error:
            chain_ends = {}
            failures.append(f"chain list: {error}")
        scan_ports = sorted((port for port in netlist.ports if SCAN_PORT.match(port)), key=port_order)
        if chain_ends and not scan_ports:
            failures.append("the netlist table lists no scan port")
        for port in scan_ports:
            if not chain_ends:
                break
            if port not in chain_ends:
                failures.append(f"{port}: no chain in {args.chains}")
                continue
            chain, clock, flop = chain_ends[port]
            figures = {key[2]: value for key, value in netlist.rows.items() if key[0] == port}
            relations = {key[1] for key in netlist.rows if key[0] == port}
            if relations != {clock}:
                failures.append(f"{port}: timed against {', '.join(sorted(relations)) or 'no clock'} in the netlists, "
                                f"not {clock} of {chain}")
            for figure, (_, far) in figures.items():
                checked_ends += 1
                if far.replace("\\", "") != flop:
                    where = "ends at" if port.startswith("scan_in") else "starts at"
                    failures.append(f"{port} {figure}: the netlist path {where} {far}, not {flop} of {chain}")

    # Summarize each figure over the ports
    summary = [f"{'level':<10} {'mode':<5} {'corner':<6} {'figure':<22} {'count':>5} {'view minus netlist':>18} "
               f"{'optimism':>8} {'at':<16} {'pessimism':>9} {'at':<16}"]
    for figure in OPTIMISM:
        found = {key: value for key, value in differences.items() if key[2] == figure}
        if not found:
            continue
        spread = [view_value - netlist_value for view_value, netlist_value, _ in found.values()]
        worst = max(found, key=lambda key: found[key][2])
        best = min(found, key=lambda key: found[key][2])
        summary.append(f"{level:<10} {mode:<5} {corner:<6} {figure:<22} {len(found):>5} "
                       f"{f'{tenths(min(spread)):+.1f} to {tenths(max(spread)):+.1f}':>18} "
                       f"{tenths(found[worst][2]):8.1f} {worst[0]:<16} {tenths(-found[best][2]):9.1f} {best[0]:<16}")
    if mode == "shift":
        for figure in ("setup", "hold", "latest", "earliest"):
            if not any(key[2] == figure for key in differences):
                failures.append(f"scan port {figure}: no port compared")
    if not differences:
        failures.append("no figure compared")
    detail = [f"{'port':<16} {'related':<16} {'figure':<22} {'view':>9} {'netlist':>9} {'diff':>7}"]
    for (port, related, figure), (view_value, netlist_value, _) in differences.items():
        detail.append(f"{port:<16} {related:<16} {figure:<22} {view_value:9.2f} {netlist_value:9.2f} "
                      f"{view_value - netlist_value:+7.2f}")
    untimed = sorted(view.untimed & netlist.untimed, key=port_order)

    verdict = "FAIL" if failures else "PASS"
    chain_note = f", {checked_ends} netlist path ends checked against the chain list" if args.chains else ""
    closing = (f"view compare {label}: {verdict}, {len(view.ports | netlist.ports)} ports, {len(differences)} figures "
               f"compared, {len(untimed)} ports without timing on both sides{chain_note}, {len(failures)} failed")
    report = [f"Liberty view against netlists at the ports, generated by scripts/view_compare.py",
              f"view {args.view}", f"netlists {args.netlist}",
              f"chains {args.chains or 'not read'}", f"tolerance {args.tolerance:.1f} ps of optimism", ""]
    report += summary + [""]
    if untimed:
        report += ["without timing on both sides: " + " ".join(untimed), ""]
    report += detail + [""] + [f"view compare {label}: FAIL: {failure}" for failure in failures] + [closing]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(summary))
    for failure in failures:
        print(f"view compare {label}: FAIL: {failure}")
    print(closing)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
