#!/usr/bin/env python3
"""Two RTL versions of fbc_top side by side in the top-level testbench"""

import argparse
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = Path(__file__).resolve().parent / "fbc_top_compare.sv"
DESIGN = "designs/fbc_top.json"
PACKAGE = "fbc_pkg.sv"

SUMMARY = re.compile(r"^compare: (\d+) clk compares, (\d+) hclk compares, (\d+) input writes, "
                     r"(\d+) coefficient writes, (\d+) LL1 writes, (\d+) group compares$", re.M)
OUTPUTS = re.compile(r"^compare: (\d+) level 1 outputs, (\d+) level 2 outputs, "
                     r"(\d+) zero-candidate length misses, (\d+) zero candidates chosen$", re.M)
FIFO = re.compile(r"^compare: output FIFO peak of (\d+) pairs of (\d+)$", re.M)
COUNTS = re.compile(r"^compare: (\d+) mismatches, (\d+) internal mismatches$", re.M)
MISMATCH = re.compile(r"^COMPARE (?:MISMATCH|INTERNAL) at .*$", re.M)

# Exit codes: every run matched, a mismatch was seen, or the comparison could not be made or judged
MATCH, MISMATCH_SEEN, BROKEN = 0, 1, 2


def log(message):
    print(f"rtl compare: {message}", flush=True)


def give_up(message):
    log(f"FAIL: {message}")
    print("RTL COMPARE FAIL", flush=True)
    sys.exit(BROKEN)


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        give_up(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def design_names(design):
    return [Path(name).name for name in design["files"] if name.startswith("rtl/")]


def export_base(revision, folder):
    """Write the revision's design files into folder with git show"""
    commit = git("rev-parse", "--verify", f"{revision}^{{commit}}").strip()
    design = json.loads(git("show", f"{commit}:{DESIGN}"))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name in design_names(design):
        (folder / name).write_text(git("show", f"{commit}:rtl/{name}"))
    return commit, design


def modules_of(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def renamed_copy(sources, prefix, folder):
    """Copy one side's design files with every module name prefixed"""
    names = modules_of(sources)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copies = []
    for path in sources:
        copy = folder / path.name
        copy.write_text(pattern.sub(lambda match: f"{prefix}_{match.group(1)}", path.read_text()))
        copies.append(copy)
    return names, copies


def build(files, out, verilator, threads, bench_top):
    """Build the simulator, or keep the last one if its sources and command are unchanged"""
    objects = out / "obj"
    simulator = objects / "sim"
    command = shlex.split(verilator) + [
        "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", bench_top, "-f", str(files), "--Mdir", str(objects), "-o", "sim"]
    try:
        version = subprocess.run(shlex.split(verilator) + ["--version"], capture_output=True, text=True).stdout
    except OSError as error:
        give_up(f"cannot start {verilator}: {error}")
    digest = hashlib.sha256((version + " ".join(command)).encode())
    for line in files.read_text().split():
        digest.update(line.encode() + b"\0" + Path(line).read_bytes())
    stamp = objects / "sources.sha256"
    if simulator.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log(f"sources unchanged, keeping {simulator}")
        return simulator

    # Build from scratch
    shutil.rmtree(objects, ignore_errors=True)
    log(f"building: {' '.join(command)}")
    started = time.time()
    with open(out / "build.log", "w") as build_log:
        try:
            result = subprocess.run(command, cwd=out, stdout=build_log, stderr=subprocess.STDOUT)
        except OSError as error:
            give_up(f"cannot start {command[0]}: {error}")
    if result.returncode != 0 or not simulator.is_file():
        print("".join((out / "build.log").read_text(errors="replace").splitlines(True)[-20:]), end="")
        give_up(f"build failed with status {result.returncode}, see {out / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    log(f"built in {time.time() - started:.0f} s")
    return simulator


def judge(name, log_path, status):
    """Figures and problems of one run from its log"""
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    summary, outputs, fifo, counts = SUMMARY.search(text), OUTPUTS.search(text), FIFO.search(text), COUNTS.search(text)
    printed = MISMATCH.findall(text)
    problems = []
    if not log_path.is_file():
        problems.append("no log")
    if status == "timeout":
        problems.append("time-out")
    elif status != 0:
        problems.append(f"exit status {status}")
    if "BENCH PASS" not in text:
        problems.append("no BENCH PASS")
    if not (summary and outputs and fifo and counts):
        problems.append("no compare summary")

    figures = [int(value) for value in summary.groups()] if summary else None
    mismatches, internal = (int(counts.group(1)), int(counts.group(2))) if counts else (None, None)
    zero_misses = int(outputs.group(3)) if outputs else None
    if mismatches:
        problems.append(f"{mismatches} mismatches")
    if internal:
        problems.append(f"{internal} internal mismatches")
    if printed and not (mismatches or internal):
        problems.append(f"{len(printed)} mismatch lines")
    if zero_misses:
        problems.append(f"{zero_misses} zero-candidate length misses")
    if figures and min(figures) == 0:
        problems.append("nothing compared in one class")

    return {
        "name": name,
        "summary": summary,
        "outputs": outputs,
        "fifo": f"{fifo.group(1)}/{fifo.group(2)}" if fifo else "-",
        "mismatches": mismatches,
        "internal": internal,
        "seen": bool(printed or mismatches or internal or zero_misses),
        "first": printed[0] if printed else "",
        "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="git revision whose rtl/ is the base")
    parser.add_argument("--new", type=Path, default=ROOT / "rtl", help="RTL folder of the new side (default: rtl/)")
    parser.add_argument("--out", type=Path, required=True, help="build folder")
    parser.add_argument("--fault", help="run the workload alone with this fault in the new copy (coef, late, window)")
    parser.add_argument("--threads", type=int, default=4, help="build threads")
    parser.add_argument("--timeout", type=int, help="seconds a run (default: three times the bench's budget)")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Export the base revision and read the design of the work tree
    commit, base_design = export_base(args.base, out / "base_rtl")
    design = json.loads((ROOT / DESIGN).read_text())
    bench = design["bench"]
    new_folder = args.new.resolve()
    log(f"base {args.base} ({commit[:10]}) exported to {out / 'base_rtl'}")
    log(f"new {new_folder}")
    base_sources = [out / "base_rtl" / name for name in design_names(base_design)]
    new_sources = [new_folder / name for name in design_names(design)]
    missing = [str(path) for path in new_sources if not path.is_file()]
    if missing:
        give_up(f"missing RTL: {', '.join(missing)}")

    # Rename each side's modules and share one package
    # The testbench and both copies compile against one fbc_pkg, so the two must be identical.
    base_package = out / "base_rtl" / PACKAGE
    new_package = new_folder / PACKAGE
    if base_package not in base_sources or new_package not in new_sources:
        give_up(f"{PACKAGE} is not among the design files on both sides")
    if base_package.read_text() != new_package.read_text():
        give_up(f"{PACKAGE} differs between the two sides, and the harness compiles one package")
    base_modules, base_copies = renamed_copy([path for path in base_sources if path != base_package], "base", out / "base")
    new_modules, new_copies = renamed_copy([path for path in new_sources if path != new_package], "new", out / "new")
    if base_modules != new_modules:
        log(f"modules on one side only: {', '.join(sorted(base_modules ^ new_modules))}")

    # Write the file list
    macros = sorted((ROOT / "macros").glob("*.v"))
    if not macros:
        give_up("no memory or clock gate models in macros/")
    shutil.copy(new_package, out / PACKAGE)
    shutil.copy(HARNESS, out / HARNESS.name)
    bench_files = [ROOT / name for name in bench["files"]]
    files = out / "files.f"
    files.write_text("".join(f"{path}\n" for path in
                             [out / PACKAGE, *macros, *base_copies, *new_copies, out / HARNESS.name, *bench_files]))
    simulator = build(files, out, args.verilator, args.threads, bench["top"])

    # Lay out the run folder
    # The testbench reads its vectors relative to the folder that it starts in.
    run_folder = out / "run"
    run_folder.mkdir(exist_ok=True)
    for name in bench.get("data", []):
        link = run_folder / name
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(ROOT / name)

    # List the runs
    if args.fault:
        runs = [(f"workload_fault_{args.fault}", ["+test=workload", f"+compare_fault={args.fault}"])]
    else:
        runs = [(re.sub(r"\W+", "_", plusargs.replace("+test=", "").replace("+", " ")).strip("_"), plusargs.split())
                for plusargs in bench.get("plusargs", [])]
    if not runs:
        give_up(f"no runs in {DESIGN}")
    timeout = args.timeout or 3 * int(bench.get("seconds", 40))

    # Run each one in turn
    results = []
    for name, plusargs in runs:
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
        result = judge(name, log_path, status)
        result["seconds"] = time.time() - run_started
        results.append(result)
        verdict = "FAIL, " + ", ".join(result["problems"]) if result["problems"] else "PASS"
        log(f"{name}: {verdict} in {result['seconds']:.1f} s")

    # Print the table
    print(flush=True)
    print(f"{'run':30} {'s':>5} {'clk':>7} {'hclk':>6} {'in wr':>6} {'coef wr':>8} {'LL1 wr':>7} {'groups':>7} "
          f"{'L1 out':>7} {'L2 out':>7} {'zero':>6} {'FIFO':>5} {'mism':>5} {'int':>5}  verdict")
    for result in results:
        figures = list(result["summary"].groups()) if result["summary"] else ["-"] * 6
        figures += [result["outputs"].group(n) for n in (1, 2, 4)] if result["outputs"] else ["-"] * 3
        mismatches = "-" if result["mismatches"] is None else result["mismatches"]
        internal = "-" if result["internal"] is None else result["internal"]
        print(f"{result['name']:30} {result['seconds']:5.1f} {figures[0]:>7} {figures[1]:>6} {figures[2]:>6} "
              f"{figures[3]:>8} {figures[4]:>7} {figures[5]:>7} {figures[6]:>7} {figures[7]:>7} {figures[8]:>6} {result['fifo']:>5} "
              f"{mismatches:>5} {internal:>5}  {'FAIL' if result['problems'] else 'PASS'}")
    for result in results:
        if result["first"]:
            print(f"first in {result['name']}: {result['first']}")
    print(flush=True)

    # Give the verdict
    failed = [result for result in results if result["problems"]]
    log(f"base {commit[:10]}, new {new_folder}, {len(results) - len(failed)} of {len(runs)} runs match, "
        f"{time.time() - started:.0f} s")
    if not failed:
        print("RTL COMPARE PASS", flush=True)
        sys.exit(MATCH)
    print("RTL COMPARE FAIL", flush=True)
    sys.exit(MISMATCH_SEEN if any(result["seen"] for result in failed) else BROKEN)


if __name__ == "__main__":
    main()
