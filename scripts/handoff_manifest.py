#!/usr/bin/env python3
# Manifest of the hand-off folder
import argparse
import datetime
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

# Name, for every file in the hand-off folder, the file it was copied from, the step that made it
# and that step's log. A file that no rule below explains stops the manifest, and so does a
# difference between the level folders and the files that the integration guide's Views table
# names.

LEVELS = ("fbc_engine", "fbc_top")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def stamp(path):
    if not path.exists():
        return "missing"
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def origin(name, level, build):
    """Source file, step and log of one hand-off file of a level"""
    final = build / level / "final"
    logs = build / level / "logs"
    abstract = build / level / "abstract"
    if name in (f"{level}.odb", f"{level}.def", f"{level}.v"):
        return final / name, "layout final stage", logs / "final.log"
    if name == f"{level}.gds":
        return final / name, "layout GDS stream", logs / "gds.log"
    if name == f"{level}.lef":
        return abstract / name, "abstract, slow session", logs / "abstract_slow.log"
    match = re.fullmatch(rf"{level}_(slow|typical|fast)\.lib", name)
    if match:
        return abstract / name, f"abstract, {match[1]} session", logs / f"abstract_{match[1]}.log"
    match = re.fullmatch(rf"{level}_shift_(slow|fast)\.lib", name)
    if match:
        return abstract / name, f"shift mode view, {match[1]} session", logs / f"shift_view_{match[1]}.log"
    if name == f"{level}_chains.txt":
        return build / level / "handoff" / name, "scan chain trace of the final database", logs / "scan_chains.log"
    match = re.fullmatch(rf"{level}_(func|shift)\.sdc", name)
    if match:
        return build / level / "handoff" / name, f"hand-off constraints, {match[1]} mode", logs / f"handoff_{match[1]}.log"
    match = re.fullmatch(rf"{level}_(slow|typical|fast)\.spef", name)
    if match:
        corner = CORNERS[match[1]]
        folder = build / "signoff" / level
        return folder / "parasitics" / f"{corner}.spef", f"sign-off extraction, {corner}", folder / "report.json"
    if level == "fbc_top" and name == "fbc_top.bumps.csv":
        return Path("flow/fbc_top.bumps.csv"), f"committed bump map (last changed in {git('log', '-1', '--format=%h', '--', 'flow/fbc_top.bumps.csv')})", None
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section_lines(lines, title):
    """Lines of the section of a reStructuredText file that has the given title"""
    heads = [index for index in range(len(lines) - 1)
             if lines[index].strip() and re.fullmatch(r"(=+|-+|~+)", lines[index + 1].strip())
             and len(lines[index + 1].strip()) >= len(lines[index].strip())]
    for number, index in enumerate(heads):
        if lines[index].strip() == title:
            level = lines[index + 1].strip()[0]
            end = len(lines)
            for later in heads[number + 1:]:
                if lines[later + 1].strip()[0] == level:
                    end = later
                    break
            return lines[index + 2:end]
    return None


def list_table(lines):
    """Rows of the first list-table in some lines, each a list of cells, each cell one string"""
    start = next((index for index, line in enumerate(lines) if line.strip().startswith(".. list-table::")), None)
    if start is None:
        return None
    rows = []
    row_indent = None
    for line in lines[start + 1:]:
        if not line.strip():
            continue
        indent = len(line) - len(line.lstrip())
        if indent == 0:
            break
        row = re.match(r"(\s*)\* - ?(.*)", line)
        if row and (row_indent is None or indent == row_indent):
            row_indent = indent
            rows.append([row[2]])
        elif row_indent is None:
            continue
        elif indent < row_indent:
            break
        elif indent == row_indent + 2 and re.match(r"- ?", line.lstrip()):
            rows[-1].append(line.strip()[1:].strip())
        elif indent > row_indent + 2:
            rows[-1][-1] += " " + line.strip()
        else:
            raise ValueError(f"unparsed table line: {line.strip()}")
    return rows


def guide_views(path):
    """(level, file) pairs that the Files column of the guide's Views table names, and the problems
    that kept a cell from being read"""
    if not path.is_file():
        return [], [f"cannot read the guide {path}"]
    lines = path.read_text().splitlines()
    section = section_lines(lines, "Views")
    if section is None:
        return [], [f"{path} has no section Views"]
    try:
        rows = list_table(section)
    except ValueError as error:
        return [], [f"{path}, section Views: {error}"]
    if not rows:
        return [], [f"{path}, section Views: no list-table"]
    header = rows[0]
    if "Files" not in header:
        return [], [f"{path}, Views table: no Files column in the header {header}"]
    column = header.index("Files")
    found = []
    problems = []
    for row in rows[1:]:
        if len(row) != len(header):
            problems.append(f"{path}, Views table: row {row[0]!r} has {len(row)} cells, the header {len(header)}")
            continue
        cell = row[column]
        names = re.findall(r"``([^`]+)``", cell)
        rest = re.sub(r"``[^`]+``", " ", cell)
        rest = re.sub(r"[,\s]+|\band\b", "", rest)
        if rest or not names:
            problems.append(f"{path}, Views table: cannot read the files of row {row[0]!r}: {cell!r}")
            continue
        for name in names:
            level = next((level for level in LEVELS if re.fullmatch(rf"{level}([._][\w.]*)?\.\w+", name)), None)
            if level is None:
                problems.append(f"{path}, Views table: {name!r} in row {row[0]!r} is not a file of either level")
                continue
            found.append((level, name))
    if not found:
        problems.append(f"{path}, Views table: no file names")
    return found, problems


parser = argparse.ArgumentParser(description="manifest of the hand-off folder")
parser.add_argument("--handoff", required=True, type=Path)
parser.add_argument("--build", default="build", type=Path)
parser.add_argument("--guide", required=True, type=Path, help="integration guide whose Views table names the files")
parser.add_argument("--run", action="append", default=[], help="LEVEL=layout run, as the run records name it")
parser.add_argument("--previous", type=Path, help="an earlier hand-off folder to compare the level folders with")
parser.add_argument("--previous-name", default="the earlier hand-off", help="how the manifest names --previous")
parser.add_argument("--unchanged", action="append", default=[],
                    help="LEVEL/FILE pattern of views that must equal those of --previous, repeatable")
args = parser.parse_args()
if args.unchanged and not args.previous:
    parser.error("--unchanged needs --previous")

runs = dict(item.split("=", 1) for item in args.run)
commit = git("rev-parse", "--short=12", "HEAD")
changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
tree = "clean" if not changed else f"{len(changed)} tracked files changed"

lines = [
    "Hand-off of Florissant-FBC",
    "",
    f"Written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} "
    f"from commit {commit} ({tree} at that time).",
]
for level in LEVELS:
    run = runs.get(level, "").strip() or "not given (LAYOUT_RUN_" + level + ")"
    signoff = args.build / "signoff" / level / "report.json"
    verdict = json.loads(signoff.read_text()).get("verdict", "none") if signoff.exists() else "no report"
    lines.append(f"{level}: layout {run}; sign-off verdict {verdict}, report written {stamp(signoff)}.")
lines += [
    "",
    "The commit above is the checkout that copied the files. A layout file comes from the layout run",
    "named for its level, whose commit can be older. SHA256SUMS holds the digests. The .odb files",
    "are the layout tool's own databases, which other OpenROAD builds may not read, and the DEF",
    "beside each holds the same layout.",
    "",
]

# List the views of each level
failed = False
for level in LEVELS:
    lines.append(f"{level}/")
    folder = args.handoff / level
    files = sorted(path.name for path in folder.iterdir()) if folder.is_dir() else []
    if not files:
        print(f"hand-off manifest: no files in {folder}", file=sys.stderr)
        failed = True
    for name in files:
        found = origin(name, level, args.build)
        if found is None:
            print(f"hand-off manifest: no rule names the origin of {level}/{name}", file=sys.stderr)
            failed = True
            continue
        source, step, log = found
        made = f", record {log} of {stamp(log)}" if log else ""
        lines.append(f"  {name:28} {step}: {source} of {stamp(source)}{made}")
    lines.append("")

# Hold the level folders to the guide's Views table
listed, problems = guide_views(args.guide)
missing = [f"{level}/{name}" for level, name in listed if not (args.handoff / level / name).is_file()]
unlisted = [f"{level}/{path.name}" for level in LEVELS if (args.handoff / level).is_dir()
            for path in sorted((args.handoff / level).iterdir()) if (level, path.name) not in listed]
problems += [f"{name}, which {args.guide} lists, is not in the hand-off" for name in missing]
problems += [f"{name} is not in the Views table of {args.guide}" for name in unlisted]
for problem in problems:
    print(f"hand-off manifest: {problem}", file=sys.stderr)
    failed = True
lines += [f"The Views table of {args.guide} names {len(listed)} files: {len(listed) - len(missing)} are in the level",
          f"folders, {len(missing)} missing, and {len(unlisted)} files there are not named.", ""]

# Compare the level folders with an earlier hand-off
if args.previous:
    compared = {"differ": [], "same": [], "new": []}
    for level in LEVELS:
        folder = args.handoff / level
        for path in sorted(folder.iterdir()) if folder.is_dir() else []:
            name = f"{level}/{path.name}"
            before = args.previous / level / path.name
            if not before.is_file():
                compared["new"].append(name)
            else:
                compared["same" if sha256(before) == sha256(path) else "differ"].append(name)
    gone = [f"{level}/{path.name}" for level in LEVELS if (args.previous / level).is_dir()
            for path in sorted((args.previous / level).iterdir()) if not (args.handoff / level / path.name).exists()]
    lines += [f"Views against {args.previous_name} ({args.previous}), by SHA-256:"]
    for state, label in (("differ", "differ"), ("same", "the same"), ("new", "not in it")):
        lines.append(f"  {len(compared[state])} {label}" + (": " if compared[state] else "")
                     + ", ".join(compared[state]))
    lines += [f"  {len(gone)} of its views not in this hand-off" + (": " if gone else "") + ", ".join(gone), ""]
    for pattern in args.unchanged:
        matched = [name for state in compared.values() for name in state if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            print(f"hand-off manifest: no view matches {pattern}, which must equal {args.previous_name}",
                  file=sys.stderr)
            failed = True
        for name in matched:
            if name not in compared["same"]:
                print(f"hand-off manifest: {name} differs from {args.previous_name} or is not in it",
                      file=sys.stderr)
                lines.append(f"FAIL: {name} must equal the view of {args.previous_name}")
                failed = True
    if args.unchanged:
        lines += [f"Views held to {args.previous_name}: {', '.join(args.unchanged)}", ""]

# List the timing reports by session
timing = args.handoff / "timing"
lines.append("timing/")
if not timing.is_dir():
    lines.append("  (none)")
else:
    for path in sorted(timing.rglob("*")):
        if path.is_dir():
            continue
        relative = path.relative_to(timing)
        if len(relative.parts) == 3:
            step = f"timing session {relative.parts[0]} {relative.parts[1].replace('_', ' ')}"
        elif relative.parts[0] == "logs":
            step = "timing session log"
        else:
            step = "make timing-reports, gathered"
        lines.append(f"  {str(relative):40} {step}, {stamp(path)}")

(args.handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"hand-off manifest: {args.handoff / 'MANIFEST.txt'}")
sys.exit(1 if failed else 0)
