#!/usr/bin/env python3
"""Scan shift simulation of a laid-out netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
MEMORY_MODELS = ["fakeregfile_64x64.v", "fakeregfile_128x64.v", "fakeram_256x128.v"]
PORT_CHAINS = {"fbc_engine": 4, "fbc_top": 19}
ENGINES = 4

# Flop output delay in the copied cell models, in ns
# With zero delays a flop behind a clock gate or a tree buffer sees its clock a few delta cycles
# late and would take its neighbour's new value, so every flop output gets a small delay.
FLOP_DELAY_NS = "0.02"


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


def read_chain_file(path):
    """Chains of a chain file in their order, each a dict of its header fields and flop rows"""
    if not path.is_file():
        fail(f"no chain file {path}")
    design = None
    count = None
    chains = []
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "design":
                    design = fields[1]
                elif kind == "chains":
                    count = int(fields[1])
                elif kind in ("scan_enable", "group"):
                    pass
                elif kind == "chain":
                    header = dict(zip(fields[2::2], fields[3::2]))
                    chain = {"name": fields[1], "scan_in": header["scan_in"], "scan_out": header["scan_out"],
                             "clock": header["clock"], "edge": header["edge"], "length": int(header["length"]),
                             "output": int(header["output"]), "flops": [], "parity": 0}
                elif kind == "flop":
                    position, name, inversions = int(fields[1]), fields[2], int(fields[4])
                    if position != len(chain["flops"]):
                        fail(f"{path}:{number}: {chain['name']} position {position} out of order")
                    if inversions != chain["parity"]:
                        fail(f"{path}:{number}: {name} has inversion {inversions}, the rows above give {chain['parity']}")
                    chain["flops"].append((name, inversions))
                    chain["parity"] ^= 1
                elif kind == "inverter":
                    chain["parity"] ^= 1
                elif kind in ("buffer", "latch", "pin"):
                    pass
                elif kind == "end":
                    if fields[1] != chain["name"]:
                        fail(f"{path}:{number}: end of {fields[1]} inside {chain['name']}")
                    chains.append(chain)
                    chain = None
                else:
                    fail(f"{path}:{number}: unreadable line: {line.strip()}")
            except (IndexError, KeyError, TypeError, ValueError):
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if chain is not None or design is None or count != len(chains) or not chains:
        fail(f"{path} is cut short or lists no chains")
    return design, chains


def read_chains(path, level):
    """Chain index (the scan_in bit) -> chain, checked for what the bench can shift"""
    design, rows = read_chain_file(path)
    if design != level:
        fail(f"{path} describes {design}, not {level}")
    chains = {}
    for chain in rows:
        name = chain["name"]
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not scan_in or not scan_out:
            fail(f"{path}: {name} runs from {chain['scan_in']} to {chain['scan_out']}, not between scan ports")
        if chain["clock"] not in ("clk", "hclk"):
            fail(f"{path}: {name} is clocked by {chain['clock']}, not by clk or hclk alone")
        if chain["edge"] != "rising":
            fail(f"{path}: {name} shifts on the {chain['edge']} edge, and the bench shifts on rising edges")
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: {name} has length {chain['length']} but {len(chain['flops'])} flop rows")
        if chain["output"] != chain["parity"]:
            fail(f"{path}: {name} gives output inversion {chain['output']}, its rows give {chain['parity']}")
        chain["out_port"] = int(scan_out.group(1))
        index = int(scan_in.group(1))
        if index in chains:
            fail(f"{path}: two chains start at scan_in[{index}]")
        chains[index] = chain
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: scan_in bits {sorted(chains)} are not contiguous from 0")
    if sorted(chain["out_port"] for chain in chains.values()) != list(range(len(chains))):
        fail(f"{path}: the chains do not end at scan_out bits 0 to {len(chains) - 1} once each")
    return chains


def scan_flops(netlist, module):
    """Scan flop instance names of one module of a netlist, as the layout database spells them"""
    text = netlist.read_text()
    body = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{netlist} has no module {module}")
    names = re.findall(r"^\s*SDF\w+_ASAP7_75t_[A-Z]+\s+\\?(\S+)\s*\(", body.group(0), re.M)
    return names, body.group(0)


def netlist_name(name):
    """A chain file's name, spelled as in DEF, as the Verilog netlist spells it"""
    return re.sub(r"\\(.)", r"\1", name)


def check_flops(chains, chain_file, netlists):
    """Every scan flop of the netlists must stand in the chain file once, and nothing else"""
    listed = [netlist_name(name) for chain in chains.values() for name, _ in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail(f"{chain_file} lists {len(listed) - len(set(listed))} flops more than once")
    top_names, top_body = scan_flops(netlists["top"], netlists["level"])
    expected = set(top_names)
    print(f"scan_shift: {netlists['top'].name}: {len(top_names)} scan flops", flush=True)
    if "engine" in netlists:
        engine_names, _ = scan_flops(netlists["engine"], "fbc_engine")
        engines = re.findall(r"^\s*fbc_engine\s+(\S+)\s*\(", top_body, re.M)
        if len(engines) != ENGINES:
            fail(f"{netlists['top'].name} places {len(engines)} engines, not {ENGINES}")
        print(f"scan_shift: {netlists['engine'].name}: {len(engine_names)} scan flops in each of {', '.join(engines)}",
              flush=True)
        expected |= {f"{engine}/{name}" for engine in engines for name in engine_names}
    missing = sorted(expected - set(listed))
    extra = sorted(set(listed) - expected)
    if missing or extra:
        fail(f"{chain_file} misses {len(missing)} scan flops of the netlists and lists {len(extra)} that they lack"
             f" (first missing {missing[:1]}, first extra {extra[:1]})")
    print(f"scan_shift: all {len(expected)} scan flops stand in {chain_file.name} once", flush=True)


def verilog_name(name):
    """Hierarchical reference to an instance of a flat netlist, with engine/name for an engine's cells"""
    parts = netlist_name(name).split("/", 1)
    return ".".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} " for part in parts)


def write_probe(chains, out):
    """Probe module on every listed flop's QN, and the table of flops in the probe's bit order"""
    flops = [(index, position, name, inversions) for index, chain in sorted(chains.items())
             for position, (name, inversions) in enumerate(chain["flops"])]
    probe = out / "scan_probe.sv"
    with open(probe, "w") as handle:
        handle.write("// Generated by tb/scan/scan_shift.py from the chain file\n"
                     "module scan_shift_probe;\n"
                     f"  localparam int FLOPS = {len(flops)};\n"
                     "  wire [FLOPS-1:0] qn;\n")
        for bit, (_, _, name, _) in enumerate(flops):
            handle.write(f"  assign qn[{bit}] = scan_shift_tb.dut.{verilog_name(name)}.QN;\n")
        handle.write("endmodule\n")
    table = out / "flops.txt"
    with open(table, "w") as handle:
        for index, position, name, inversions in flops:
            handle.write(f"{index} {position} {inversions} {name}\n")
    return probe, table


def kit_models():
    """The kit's behavioural cell models"""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in files}
    if groups != {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} or not (folder / "empty.v").is_file():
        fail(f"cell models missing in {folder}")
    return files + [folder / "empty.v"]


def write_cell_models(netlists, out):
    """Copy the kit's RVT models once for every threshold flavour that the netlists use"""
    flavours = set()
    for netlist in netlists:
        flavours |= set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist.read_text()))
    if not flavours:
        fail("the netlists use no ASAP7 cells")

    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for source in kit_models():
        text = source.read_text()
        # Delay the outputs of flops, not of latches or clock gates
        flops = len(re.findall(r"^module\s+(?:DFF|SDF)", text, re.M))
        text, delayed = re.subn(r"(module\s+(?:DFF|SDF)\w+[^`]*?)\bbuf\s*\((QN?),",
                                lambda match: f"{match.group(1)}buf #({FLOP_DELAY_NS}) ({match.group(2)},",
                                text)
        if delayed != flops:
            fail(f"{source.name}: {delayed} of {flops} flop outputs delayed")
        for flavour in sorted(flavours):
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(f"// Generated by tb/scan/scan_shift.py from {source.name}\n"
                              + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)
    print(f"scan_shift: cell models for flavours {', '.join(sorted(flavours))} in {folder}", flush=True)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PORT_CHAINS))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, help="chain file (default: handoff/LEVEL_chains.txt beside the netlist's stage)")
    parser.add_argument("--engine-netlist", type=Path, help="the engine's laid-out netlist (top only)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that takes TOP FILES.f PLUSARGS")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    started = time.time()
    netlist = args.netlist.resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    chain_file = args.chains or netlist.parent.parent / "handoff" / f"{args.level}_chains.txt"
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: {args.level} netlist {netlist}", flush=True)
    print(f"scan_shift: chain file {chain_file}", flush=True)

    # Chain table and the flops that it lists
    chains = read_chains(chain_file, args.level)
    if len(chains) != PORT_CHAINS[args.level]:
        fail(f"{chain_file} lists {len(chains)} chains for {PORT_CHAINS[args.level]} scan ports")
    netlists = {"level": args.level, "top": netlist}
    defines = []
    if args.level == "fbc_top":
        if not args.engine_netlist:
            fail("the top needs --engine-netlist")
        netlists["engine"] = args.engine_netlist.resolve()
        if not netlists["engine"].is_file():
            fail(f"no engine netlist {netlists['engine']}")
        defines.append("+define+SCAN_TOP")
        print(f"scan_shift: engine netlist {netlists['engine']}", flush=True)
    check_flops(chains, chain_file, netlists)

    table = out / "chains.txt"
    with open(table, "w") as handle:
        for index, chain in sorted(chains.items()):
            handle.write(f"{index} {chain['out_port']} {chain['clock']} {chain['length']} {chain['output']}\n")
            print(f"scan_shift: chain {index} on {chain['clock']}, {chain['length']} flops, "
                  f"to scan_out[{chain['out_port']}], output {'inverted' if chain['output'] else 'true'}", flush=True)
    probe, flop_table = write_probe(chains, out)

    # File list
    sources = [netlists["engine"], netlist] if "engine" in netlists else [netlist]
    files = write_cell_models(sources, out)
    for name in MEMORY_MODELS:
        model = ROOT / "macros" / name
        if not model.is_file():
            fail(f"no memory model {model}")
        files.append(model)
    files += sources + [TESTBENCH, probe]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{line}\n" for line in defines + [str(path) for path in files]))

    # Run the testbench and keep its log
    command = shlex.split(args.simulator) + ["scan_shift_tb", str(file_list), f"+chains={table}", f"+flops={flop_table}",
                                             f"+seed={args.seed}"]
    log_path = out / "scan_shift.log"
    print(f"scan_shift: running {' '.join(command)}", flush=True)
    print(f"scan_shift: log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                if re.match(r"(\[|chain |SCAN |ERROR|FATAL|\S+:\d+: error)", line, re.I):
                    print(line, end="", flush=True)
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation took over {args.timeout} s")
    log_text = log_path.read_text()

    # Judge the run
    elapsed = time.time() - started
    results = re.findall(r"^chain (\d+) on \w+: (\d+) flops, \d+ bits checked, pass$", log_text, re.M)
    passed = {int(chain): int(length) for chain, length in results}
    held = re.findall(r"^chain (\d+) flops: (\d+) in place at \d+ edges, pass$", log_text, re.M)
    in_place = {int(chain): int(length) for chain, length in held}
    lengths = {index: chain["length"] for index, chain in chains.items()}
    if code != 0:
        fail(f"the simulator exited with {code} after {elapsed:.0f} s, see {log_path}")
    if f"SCAN PASS: {len(chains)} chains" not in log_text:
        fail(f"no SCAN PASS in {log_path}")
    if passed != lengths:
        fail(f"the chains whose scan_out passed in {log_path} differ from the chain file")
    if in_place != lengths:
        fail(f"the chains whose flops were all in place in {log_path} differ from the chain file")
    print(f"scan_shift: PASS {args.level}, {len(chains)} chains of {min(lengths.values())} to {max(lengths.values())} "
          f"flops, every flop at its listed position, in {elapsed:.0f} s", flush=True)


if __name__ == "__main__":
    main()
