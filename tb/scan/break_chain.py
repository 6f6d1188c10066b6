#!/usr/bin/env python3
"""Copy of a netlist with one scan chain link cut or two links crossed"""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import netlist_name, read_chain_file

INSTANCE = re.compile(r"^\s*[A-Za-z]\w*\s+(\\\S+|[A-Za-z_]\w*)\s+\(", re.M)


def chain_members(path):
    """Chain index (the scan_in bit) -> instance names in shift order, as the netlist spells them"""
    chains = {}
    for chain in read_chain_file(path)[1]:
        index = int(re.search(r"\d+", chain["scan_in"]).group(0))
        chains[index] = [netlist_name(name) for name, _ in chain["flops"]]
    return chains


def scan_input_span(text, name):
    """Start and end of the net on the SI pin of one instance"""
    for match in INSTANCE.finditer(text):
        if match.group(1).lstrip("\\") != name:
            continue
        end = text.index(");", match.end())
        pin = re.compile(r"\.SI\((.*?)\)\s*[,)]", re.S).search(text, match.end(), end + 2)
        if not pin:
            sys.exit(f"break_chain: {name} has no SI pin")
        return pin.start(1), pin.end(1)
    sys.exit(f"break_chain: no instance {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie the SI of the middle flop of CHAIN low")
    parser.add_argument("--cross", type=int, nargs=2, metavar=("FIRST", "SECOND"),
                        help="exchange the SI nets of the middle flop of FIRST and of a flop 7 places later in SECOND")
    args = parser.parse_args()
    if (args.cut is None) == (args.cross is None):
        sys.exit("break_chain: give exactly one of --cut and --cross")

    text = args.netlist.read_text()
    chains = chain_members(args.chains)

    # Tie one scan input low
    if args.cut is not None:
        members = chains[args.cut]
        name = members[len(members) // 2]
        start, end = scan_input_span(text, name)
        print(f"break_chain: chain {args.cut} cut at position {len(members) // 2} ({name}, SI was {text[start:end].strip()})")
        text = text[:start] + "1'b0" + text[end:]

    # Exchange two scan inputs, the later one first so that the earlier span stays valid
    else:
        first, second = args.cross
        spots = []
        for chain, offset in ((first, 0), (second, 7)):
            members = chains[chain]
            position = len(members) // 2 + offset
            spots.append((chain, position, members[position]) + scan_input_span(text, members[position]))
        nets = [text[start:end] for *_, start, end in spots]
        for (chain, position, name, start, end), net in sorted(zip(spots, reversed(nets)), key=lambda item: -item[0][3]):
            print(f"break_chain: chain {chain} position {position} ({name}) now takes SI from {net.strip()}")
            text = text[:start] + net + text[end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"break_chain: wrote {args.output}")


if __name__ == "__main__":
    main()
