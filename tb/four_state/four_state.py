#!/usr/bin/env python3
"""Four-state runs of the top-level testbench with the unknown value monitor"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTBENCH = ["fbc_tb_pkg.sv", "fbc_axi_slave.sv", "fbc_ahb_master.sv", "fbc_top_tb.sv"]
MONITOR = ["fbc_x_monitor.sv", "fbc_x_bind.sv", "fbc_cell_checks.sv"]
SUMMARY = re.compile(r"^x_monitor: (\d+) clk edges \((\d+) with AWVALID, (\d+) with WVALID\) and (\d+) hclk edges "
                     r"\((\d+) read data phases\) checked, (\d+) unknown values$", re.M)


def file_list(rtl):
    """The RTL with its package first, the memory and clock gate models, the testbench and the monitor"""
    package = rtl / "fbc_pkg.sv"
    sources = sorted(path for path in rtl.glob("*.sv") if path != package)
    models = sorted((ROOT / "macros").glob("*.v"))
    if not package.is_file() or not sources or not models:
        sys.exit(f"four_state: FAIL: no RTL in {rtl} or no models in macros/")
    return ([package] + sources + models + [ROOT / "tb" / name for name in TESTBENCH]
            + [ROOT / "tb" / "four_state" / name for name in MONITOR])


def netlist_file_list(top_netlist, engine_netlist, out):
    """The kit's cell models, the memory models, both netlists, the testbench and the monitor"""
    sys.path.insert(0, str(ROOT / "tb" / "scan"))
    from scan_shift import MEMORY_MODELS, write_cell_models

    netlists = [engine_netlist.resolve(), top_netlist.resolve()]
    for netlist in netlists:
        if not netlist.is_file():
            sys.exit(f"four_state: FAIL: no netlist {netlist}")
    models = [ROOT / "macros" / name for name in MEMORY_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        sys.exit(f"four_state: FAIL: no memory model {', '.join(missing)}")
    return (write_cell_models(netlists, out) + models + netlists + [ROOT / "tb" / name for name in TESTBENCH]
            + [ROOT / "tb" / "four_state" / name for name in MONITOR])


def run(test, files, args):
    """One testbench run; returns a failure message or None"""
    log_path = args.out / f"{test}.log"
    command = shlex.split(args.simulator) + ["fbc_top_tb", str(files), f"+test={test}"]
    print(f"four_state: {test}: running {' '.join(command)}", flush=True)
    print(f"four_state: {test}: log in {log_path}", flush=True)
    started = time.time()

    # Stream the run and keep its log
    # The testbench reads its vectors relative to the project root, so the run starts there.
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return f"{test}: cannot start {command[0]}: {error}"
        try:
            for line in process.stdout:
                log.write(line)
                if re.search(r"x_monitor|BENCH|ERROR|FATAL|error|\] \w+: ", line):
                    print(f"  {line}", end="", flush=True)
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            return f"{test}: the simulation took over {args.timeout} s"
    elapsed = time.time() - started
    text = log_path.read_text()

    # Judge the run
    summary = SUMMARY.search(text)
    if not summary:
        return f"{test}: no monitor summary in {log_path}"
    clk_edges, aw, w, hclk_edges, reads, unknowns = (int(value) for value in summary.groups())
    if unknowns:
        return f"{test}: {unknowns} unknown output values, see {log_path}"
    if code != 0:
        return f"{test}: the simulator exited with {code}, see {log_path}"
    if "BENCH PASS" not in text:
        return f"{test}: no BENCH PASS in {log_path}"
    if min(clk_edges, aw, w, hclk_edges, reads) == 0:
        return f"{test}: the monitor saw nothing to check in one domain or channel"
    print(f"four_state: {test}: PASS, {clk_edges} clk edges ({aw} with AWVALID, {w} with WVALID) and {hclk_edges} "
          f"hclk edges ({reads} read data phases) without an unknown value, {elapsed:.1f} s", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that takes TOP FILES.f PLUSARGS")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default: rtl/)")
    parser.add_argument("--netlist", type=Path, help="the top's laid-out netlist, run in place of the RTL")
    parser.add_argument("--engine-netlist", type=Path, help="the engine's laid-out netlist, with --netlist")
    parser.add_argument("--test", action="append", help="testbench run, repeatable (default: workload)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Take the RTL, or both netlists with the kit's cell models
    files = args.out / "files.f"
    if args.netlist or args.engine_netlist:
        if not (args.netlist and args.engine_netlist):
            sys.exit("four_state: FAIL: --netlist and --engine-netlist go together")
        sources = netlist_file_list(args.netlist, args.engine_netlist, args.out)
        print(f"four_state: netlists {args.netlist.resolve()} and {args.engine_netlist.resolve()}", flush=True)
    else:
        sources = file_list(args.rtl.resolve())
        print(f"four_state: RTL from {args.rtl.resolve()}", flush=True)
    files.write_text("".join(f"{path}\n" for path in sources))
    print(f"four_state: file list {files}", flush=True)

    failures = [message for message in (run(test, files, args) for test in args.test or ["workload"]) if message]
    for message in failures:
        print(f"four_state: FAIL: {message}", flush=True)
    tests = len(args.test or ["workload"])
    print(f"four_state: {tests - len(failures)} passed, {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
