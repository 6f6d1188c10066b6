#!/usr/bin/env python3
# Digest of the power grid's inputs
import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_inputs import layout_defs  # noqa: E402

WHOLE_FILES = ["flow/pdn.tcl", "flow/bumps.tcl", "scripts/bump_sources.py",
               "flow/fbc_top.bumps.csv", "signoff/fbc_top.bumps.toml"]
SETTINGS_FILES = ["flow/common.cfg.tcl", "flow/fbc_engine.cfg.tcl", "flow/fbc_top.cfg.tcl"]
GRID_SCRIPTS = ["flow/pdn.tcl", "flow/bumps.tcl"]

# Settings that shape the grid: straps, rails, vias, the macros it lands on, and the bumps
GRID_SETTINGS = ["grid_pin_layer", "rail_width", "core_straps", "core_connects", "memory_masters",
                 "memory_straps", "memory_connects", "macro_halo", "hardened_blocks", "block_connects",
                 "bump_pitch", "bump_pad", "bump_feed_rows"]

# The grid stage also places the taps, which add no metal to the grid.
OTHER_SETTINGS = ["tap_distance", "tap_master", "tap_row_min_width"]

RULE = ("whole files: " + ", ".join(WHOLE_FILES) + "; of " + ", ".join(SETTINGS_FILES)
        + " only the set statements (with their braced continuation lines) of " + ", ".join(GRID_SETTINGS)
        + ", one digest for each setting and file")


class InputError(Exception):
    pass


def sha256(data):
    return hashlib.sha256(data).hexdigest()


# Read a file from the tree or from a commit
def reader(root, commit):
    def read(path):
        if commit:
            result = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{path}"], capture_output=True)
            if result.returncode != 0:
                raise InputError(f"{path} is not in commit {commit}: {result.stderr.decode().strip()}")
            return result.stdout
        file = Path(root) / path
        if not file.is_file():
            raise InputError(f"missing input {file}")
        return file.read_bytes()
    return read


# Set statements of a settings file, by name
def set_statements(text, path):
    statements = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"set\s+(\w+)(\s|$)", lines[index])
        if not match:
            index += 1
            continue
        statement = [lines[index].rstrip()]
        depth = lines[index].count("{") - lines[index].count("}")
        while depth > 0:
            index += 1
            if index == len(lines):
                raise InputError(f"{path}: unbalanced braces in set {match.group(1)}")
            statement.append(lines[index].rstrip())
            depth += lines[index].count("{") - lines[index].count("}")
        statements.setdefault(match.group(1), []).append("\n".join(statement))
        index += 1
    return statements


def digests(read):
    found = {}
    for path in WHOLE_FILES:
        found[path] = sha256(read(path))
    set_anywhere = {}
    for path in SETTINGS_FILES:
        statements = set_statements(read(path).decode(), path)
        for name, texts in statements.items():
            set_anywhere.setdefault(name, []).append(path)
            if name in GRID_SETTINGS:
                found[f"{path}:{name}"] = sha256("\n".join(texts).encode())

    # Hold the rule to what the grid scripts read
    for name in GRID_SETTINGS:
        if name not in set_anywhere:
            raise InputError(f"grid setting {name} is set in none of {', '.join(SETTINGS_FILES)}")
    for path in GRID_SCRIPTS:
        for name in sorted(set(re.findall(r"\$(?:::)?(\w+)", read(path).decode()))):
            if name in set_anywhere and name not in GRID_SETTINGS + OTHER_SETTINGS:
                raise InputError(f"{path} reads setting {name}, which the digest rule neither takes nor leaves "
                                 "out: add it to GRID_SETTINGS or OTHER_SETTINGS in scripts/grid_digest.py")
    return found


def combined(found):
    return sha256("".join(f"{found[key]}  {key}\n" for key in sorted(found)).encode())


def read_run(folder, level, run_folder):
    path = Path(folder) / run_folder / "report.json"
    if not path.is_file():
        raise InputError(f"missing input {path}")
    report = json.loads(path.read_text())
    checks = dict(report.get("checks", []))
    if "ir" not in checks:
        raise InputError(f"{path}: no ir check")
    if checks["ir"]["status"] != "pass":
        raise InputError(f"{path}: the ir check did not pass ({checks['ir']['status']}), so its grid is not recorded")
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if sorted(drops) != ["VDD", "VSS"]:
        raise InputError(f"{path}: cannot read the drop of both rails")
    names = layout_defs(report, [name for name in report.get("inputs", {}) if name.endswith(f"/{level}.def")])
    defs = [report["inputs"][name] for name in names]
    if len(defs) != 1 or "power_mw" not in report.get("figures", {}):
        raise InputError(f"{path}: no DEF digest or power figure")
    return {"def_sha256": defs[0], "power_mw": report["figures"]["power_mw"], "drops": drops}


def record(args):
    # Read the runs
    # A run whose sign-off folder is not the level's own, such as a metal-only change of the level,
    # gives that folder as a fourth field.
    runs = []
    for entry in args.run:
        match = re.fullmatch(r"(\w+)=(\d+):([0-9a-f]{7,40})(?::(\w+))?", entry)
        if not match:
            raise InputError(f"--run {entry}: expected LEVEL=RUN:COMMIT or LEVEL=RUN:COMMIT:FOLDER")
        runs.append((match.group(1), int(match.group(2)), match.group(3), match.group(4) or match.group(1)))
    numbers = [number for _, number, _, _ in runs]
    folders = [run_folder for _, _, _, run_folder in runs]
    if len(set(numbers)) != len(numbers) or len(set(folders)) != len(folders):
        raise InputError("each recorded run needs a number and a sign-off folder of its own")

    # Every run's commit must give the same grid inputs
    found = None
    for level, number, commit, _ in runs:
        print(f"grid-record: reading the grid inputs of {level} run {number} at commit {commit}", flush=True)
        these = digests(reader(args.root, commit))
        if found is not None and these != found:
            keys = sorted(key for key in set(found) | set(these) if found.get(key) != these.get(key))
            raise InputError(f"the grid inputs differ between the runs' commits: {', '.join(keys)}")
        found = these

    lines = ["# Grid inputs of the static IR sign-off: generated by scripts/grid_digest.py (make grid-record), "
             "do not edit",
             f'rule = "{RULE}"',
             f'all = "{combined(found)}"', ""]
    for level, number, commit, run_folder in runs:
        run = read_run(args.signoff, level, run_folder)
        lines += ["[[run]]", f'level = "{level}"', f"run = {number}", f'commit = "{commit}"']
        if run_folder != level:
            lines.append(f'signoff = "{run_folder}"')
        lines += [f'def_sha256 = "{run["def_sha256"]}"', f"power_mw = {run['power_mw']:.3f}",
                  f"ir_drop_pct = {{ VDD = {run['drops']['VDD']}, VSS = {run['drops']['VSS']} }}", ""]
        print(f"grid-record: {level} run {number}: ir passed, VDD {run['drops']['VDD']} %, "
              f"VSS {run['drops']['VSS']} % at {run['power_mw']:.2f} mW", flush=True)
    lines.append("[inputs]")
    lines += [f'"{key}" = "{found[key]}"' for key in sorted(found)]
    Path(args.record).write_text("\n".join(lines) + "\n")
    print(f"grid-record: {len(found)} grid inputs recorded in {args.record}, digest {combined(found)[:16]}")
    return 0


def check(args):
    path = Path(args.record)
    if not path.is_file():
        raise InputError(f"missing record {path}")
    recorded = tomllib.loads(path.read_text())
    if "inputs" not in recorded or "all" not in recorded or not recorded.get("run"):
        raise InputError(f"{path}: no inputs, digest or runs")
    if combined(recorded["inputs"]) != recorded["all"]:
        raise InputError(f"{path}: its digest does not match its own inputs")
    folders = [run.get("signoff", run.get("level")) for run in recorded["run"]]
    if len(set(folders)) != len(folders):
        raise InputError(f"{path}: two runs read the same sign-off folder")
    where = f"commit {args.commit}" if args.commit else f"the tree at {args.root}"
    print(f"grid-check: reading the grid inputs of {where}", flush=True)
    found = digests(reader(args.root, args.commit))
    runs = " and ".join(f"{run['level']} run {run['run']} (commit {run['commit']})" for run in recorded["run"])
    changed = []
    for key in sorted(set(found) | set(recorded["inputs"])):
        if key not in found:
            changed.append(f"{key} is gone")
        elif key not in recorded["inputs"]:
            changed.append(f"{key} is new")
        elif found[key] != recorded["inputs"][key]:
            changed.append(f"{key} changed")
    for line in changed:
        print(f"grid-check: {line}")
    if changed:
        print(f"grid-check: FAIL: {len(changed)} of {len(recorded['inputs'])} grid inputs differ from those of "
              f"{runs}, which met the IR margin. Run the IR sign-off again, or undo the change.")
        return 1
    print(f"grid-check: PASS: all {len(found)} grid inputs are those of {runs} (digest {combined(found)[:16]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest of the power grid's inputs")
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--record", required=True, help="the digest record")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--commit", help="check the inputs of this commit instead of the tree")
    parser.add_argument("--run", action="append", default=[],
                        help="LEVEL=RUN:COMMIT of a run to record, or LEVEL=RUN:COMMIT:FOLDER where its sign-off "
                             "folder is not named after the level")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off folders of the runs to record")
    args = parser.parse_args()
    if args.action == "record" and not args.run:
        parser.error("record needs --run for each level")
    return record(args) if args.action == "record" else check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"grid-digest: FAIL: {error}", file=sys.stderr)
        sys.exit(2)
