#!/usr/bin/env python3
"""Release 1.3 RTL against the interrupt on IDLE, side by side in the patched testbench"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tb" / "compare"))
import rtl_compare  # noqa: E402

# The harness is release 1.3's (tb/compare), patched with the exemption of the change
HARNESS_BASE = ROOT / "tb" / "compare" / "fbc_top_compare.sv"
HARNESS_PATCH = Path(__file__).resolve().parent / "harness.patch"
DESIGN = "eco/idle_irq/fbc_top.json"
BASE_RTL = ROOT / "rtl"
PACKAGE = rtl_compare.PACKAGE
BENCH_PATCH = ROOT / "eco" / "idle_irq" / "tb.patch"
RTL_PATCH = ROOT / "eco" / "idle_irq" / "rtl.patch"
BENCH_BASE = ROOT / "tb" / "fbc_top_tb.sv"

WINDOW = re.compile(r"^compare: (\d+) IRQ_ENABLE read compares with bit 0 exempt, (\d+) of them reading 1, "
                    r"(\d+) irq compares raised by IDLE alone$", re.M)
FAULT = re.compile(r"^compare: fault (\w+) applied in (\d+) hclk cycles$", re.M)
BENCH_ERROR = re.compile(r"^(?:\[\d+\] )?%Error: .*$", re.M)

# Faults, the run that each is planted in, and the mismatch that it must give
FAULTS = {
    "status": ("workload", "port"),
    "irq": ("workload", "port"),
    "enable_bit1": ("config", "port"),
    "enable_bit0": ("config", "none"),
    "enable_stuck": ("config", "internal"),
    "idle": ("workload", "internal"),
}

# Let the testbench go on past its first failed check
# Verilator stops at the first $error without running the final blocks, so a run that fails a
# check of the testbench would end without the harness's summary. The run still needs BENCH PASS.
ERROR_LIMIT = "+verilator+error+limit+1000"

MATCH, MISMATCH_SEEN, BROKEN = rtl_compare.MATCH, rtl_compare.MISMATCH_SEEN, rtl_compare.BROKEN


def log(message):
    print(f"idle irq compare: {message}", flush=True)


def give_up(message):
    log(f"FAIL: {message}")
    print("IDLE IRQ COMPARE FAIL", flush=True)
    sys.exit(BROKEN)


def check_sources(design):
    """Both sides' design files and the testbench, with the patched copies newer than their patches"""
    new_sources = [ROOT / name for name in design["files"]]
    base_sources = [BASE_RTL / path.name for path in new_sources]
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in new_sources + base_sources + bench_files if not path.is_file()]
    if missing:
        give_up(f"missing files: {', '.join(missing)} (run make idle-irq-sources)")
    patched_bench = next((path for path in bench_files if path.name == BENCH_BASE.name), None)
    if patched_bench is None:
        give_up(f"no {BENCH_BASE.name} among the bench files of {DESIGN}")
    for copy, patch in [(new_sources[-1], RTL_PATCH), (patched_bench, BENCH_PATCH)]:
        if copy.stat().st_mtime < patch.stat().st_mtime:
            give_up(f"{copy} is older than {patch} (run make idle-irq-sources)")
    return base_sources, new_sources, bench_files, patched_bench


def run_log_name(plusargs):
    return re.sub(r"\W+", "_", plusargs.replace("+test=", "").replace("+", " ")).strip("_")


def judge_run(name, log_path, status, fault):
    """The harness's judgement of one run, and for a fault run whether the fault acted as required"""
    result = rtl_compare.judge(name, log_path, status)
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    window, applied = WINDOW.search(text), FAULT.search(text)
    result["window"] = [int(value) for value in window.groups()] if window else None
    result["applied"] = int(applied.group(2)) if applied else None
    result["bench"] = "PASS" if "BENCH PASS" in text else "FAIL"
    errors = BENCH_ERROR.findall(text)
    result["bench_error"] = errors[0] if errors else ""
    if not window or not applied:
        result["problems"].append("no exemption summary")
    if fault is None:
        return result

    # Judge the fault run
    # A fault outside the exemption must give a mismatch of its kind. A fault inside it must
    # give none, while the testbench, which checks the read value, may fail.
    _, required = FAULTS[fault]
    judged = result["summary"] and result["mismatches"] is not None and result["applied"] is not None
    exempt = result["window"][0] if result["window"] else 0
    if not judged or (required == "none" and status == "timeout"):
        result["fault_verdict"] = "UNJUDGED"
    elif not result["applied"]:
        result["fault_verdict"] = "NOT APPLIED"
    elif required == "port":
        result["fault_verdict"] = "SEEN" if result["mismatches"] else "MISSED"
    elif required == "internal":
        result["fault_verdict"] = "SEEN" if result["internal"] else "MISSED"
    elif result["mismatches"] == 0 and result["internal"] == 0 and exempt > 0:
        result["fault_verdict"] = "EXEMPT"
    else:
        result["fault_verdict"] = "SEEN"
    result["fault_ok"] = result["fault_verdict"] == ("EXEMPT" if required == "none" else "SEEN")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="build folder")
    parser.add_argument("--fault", action="append", choices=sorted(FAULTS),
                        help="run only the fault runs, one for each fault named (repeat the option)")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--timeout", type=int, help="seconds a run (default: three times the bench's budget)")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the design file of the change
    design = json.loads((ROOT / DESIGN).read_text())
    bench = design["bench"]
    base_sources, new_sources, bench_files, patched_bench = check_sources(design)
    new_folder = new_sources[0].parent
    log(f"base {BASE_RTL}, new {new_folder}")

    # Say what differs between the sides
    changed = [path.name for base, path in zip(base_sources, new_sources) if base.read_bytes() != path.read_bytes()]
    log(f"design files that differ: {', '.join(changed) if changed else 'none'}")
    if subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD", "--", "rtl"]).returncode != 0:
        log("note: rtl/ has changes against HEAD, and the base is the work tree")
    bench_changed = patched_bench.read_bytes() != BENCH_BASE.read_bytes()
    log(f"testbench {patched_bench}: "
        f"{'patched' if bench_changed else 'the same as ' + str(BENCH_BASE.relative_to(ROOT))}, "
        f"bench patch of {BENCH_PATCH.stat().st_size} bytes")

    # Rename each side's modules and share one package
    base_package, new_package = BASE_RTL / PACKAGE, new_folder / PACKAGE
    if base_package not in base_sources or new_package not in new_sources:
        give_up(f"{PACKAGE} is not among the design files")
    if base_package.read_bytes() != new_package.read_bytes():
        give_up(f"{PACKAGE} differs between the two sides, and the harness compiles one package")
    base_modules, base_copies = rtl_compare.renamed_copy(
        [path for path in base_sources if path != base_package], "base", out / "base")
    new_modules, new_copies = rtl_compare.renamed_copy(
        [path for path in new_sources if path != new_package], "new", out / "new")
    if base_modules != new_modules:
        give_up(f"modules on one side only: {', '.join(sorted(base_modules ^ new_modules))}")

    # Write the file list and build
    macros = sorted((ROOT / "macros").glob("*.v"))
    if not macros:
        give_up("no memory or clock gate models in macros/")
    shutil.copy(new_package, out / PACKAGE)
    harness = out / HARNESS_BASE.name
    shutil.copy(HARNESS_BASE, harness)
    patched = subprocess.run(["patch", "--no-backup-if-mismatch", "--forward", "--quiet", str(harness), str(HARNESS_PATCH)],
                             capture_output=True, text=True)
    if patched.returncode != 0:
        give_up(f"{HARNESS_PATCH} does not apply to {HARNESS_BASE}: {(patched.stdout + patched.stderr).strip()}")
    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in
                             [out / PACKAGE, *macros, *base_copies, *new_copies, harness, *bench_files]))
    simulator = rtl_compare.build(files, out, args.verilator, args.threads, bench["top"])

    # Lay out the run folder
    run_folder = out / "run"
    run_folder.mkdir(exist_ok=True)
    for name in bench.get("data", []):
        link = run_folder / name
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(ROOT / name)

    # List the runs
    plusarg_sets = bench.get("plusargs", [])
    if args.fault:
        runs = []
        for fault in args.fault:
            test, _ = FAULTS[fault]
            plusargs = next((entry for entry in plusarg_sets if entry.split()[0] == f"+test={test}"), None)
            if plusargs is None:
                give_up(f"no {test} run in {DESIGN} for the {fault} fault")
            runs.append((f"{run_log_name(plusargs)}_fault_{fault}", [*plusargs.split(), f"+compare_fault={fault}", ERROR_LIMIT], fault))
    else:
        runs = [(run_log_name(plusargs), [*plusargs.split(), ERROR_LIMIT], None) for plusargs in plusarg_sets]
    if not runs:
        give_up(f"no runs in {DESIGN}")
    timeout = args.timeout or 3 * int(bench.get("seconds", 40))

    # Run each one in turn
    results = []
    for name, plusargs, fault in runs:
        log_path = out / f"{name}.log"
        log_path.unlink(missing_ok=True)
        log(f"{name}: running {' '.join(plusargs)}")
        run_started = time.time()
        try:
            with open(log_path, "w") as run_log:
                status = subprocess.run([str(simulator), *plusargs], cwd=run_folder, stdout=run_log,
                                        stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        result = judge_run(name, log_path, status, fault)
        result["seconds"] = time.time() - run_started
        results.append(result)
        if fault:
            log(f"{name}: fault {result['fault_verdict']}, {result['mismatches']} mismatches, "
                f"{result['internal']} internal, applied in {result['applied']} hclk cycles, bench {result['bench']}")
        else:
            verdict = "FAIL, " + ", ".join(result["problems"]) if result["problems"] else "PASS"
            log(f"{name}: {verdict} in {result['seconds']:.1f} s")

    # Print the table
    print(flush=True)
    print(f"{'run':34} {'s':>5} {'clk':>7} {'hclk':>6} {'groups':>7} {'exempt':>6} {'bit0=1':>6} {'irq0':>6} "
          f"{'mism':>5} {'int':>5} {'bench':>5}  verdict")
    for result in results:
        figures = result["summary"].groups() if result["summary"] else ["-"] * 6
        window = result["window"] or ["-"] * 3
        mismatches = "-" if result["mismatches"] is None else result["mismatches"]
        internal = "-" if result["internal"] is None else result["internal"]
        verdict = result.get("fault_verdict") or ("FAIL" if result["problems"] else "PASS")
        print(f"{result['name']:34} {result['seconds']:5.1f} {figures[0]:>7} {figures[1]:>6} {figures[5]:>7} "
              f"{window[0]:>6} {window[1]:>6} {window[2]:>6} {mismatches:>5} {internal:>5} {result['bench']:>5}  {verdict}")
    for result in results:
        if result["first"]:
            print(f"first in {result['name']}: {result['first']}")
        if result["bench"] != "PASS" and result["bench_error"]:
            print(f"bench in {result['name']}: {result['bench_error']}")
    print(flush=True)

    # Give the verdict
    seconds = time.time() - started
    if args.fault:
        wrong = [result for result in results if not result["fault_ok"]]
        for result in wrong:
            log(f"{result['name']}: fault {result['fault_verdict']}, problems: {', '.join(result['problems']) or 'none'}")
        log(f"{len(results) - len(wrong)} of {len(results)} faults acted as required, {seconds:.0f} s")
        if not wrong:
            print("IDLE IRQ COMPARE FAULTS PASS", flush=True)
            sys.exit(MATCH)
        print("IDLE IRQ COMPARE FAULTS FAIL", flush=True)
        sys.exit(BROKEN if any(result["fault_verdict"] == "UNJUDGED" for result in wrong) else MISMATCH_SEEN)
    failed = [result for result in results if result["problems"]]
    log(f"{len(results) - len(failed)} of {len(runs)} runs match, {seconds:.0f} s")
    if not failed:
        print("IDLE IRQ COMPARE PASS", flush=True)
        sys.exit(MATCH)
    print("IDLE IRQ COMPARE FAIL", flush=True)
    sys.exit(MISMATCH_SEEN if any(result["seen"] for result in failed) else BROKEN)


if __name__ == "__main__":
    main()
