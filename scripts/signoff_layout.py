#!/usr/bin/env python3
# Sign-off run of a level's final layout
import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

# Print the sign-off folder of LEVEL when its last run read the DEF that the layout's final stage
# holds now. Exit 3 with the reason when it read another layout or left no report, and 1 when
# --passed is given and the run did not pass.


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Final DEF among a run's inputs
# A run that also reads another layout of the level, such as the base of a metal-only change, lists
# more than one DEF of the level. The one that the run's configuration names under [files] is then
# taken.
def layout_defs(report, names):
    if len(names) < 2:
        return names
    config = Path(__file__).resolve().parents[1] / "signoff" / f"{report.get('name')}.toml"
    if not config.is_file():
        return names
    named = tomllib.loads(config.read_text()).get("files", {}).get("def")
    return [name for name in names if name == named]


parser = argparse.ArgumentParser(description="sign-off folder of a level's final layout")
parser.add_argument("level")
parser.add_argument("--build", default="build", help="build folder (default: build)")
parser.add_argument("--passed", action="store_true", help="also require SIGNOFF PASS")
args = parser.parse_args()

folder = Path(args.build) / "signoff" / args.level
report_path = folder / "report.json"
final_def = Path(args.build) / args.level / "final" / f"{args.level}.def"

# Find the DEF among the run's inputs
if not report_path.is_file():
    print(f"{args.level}: no sign-off report {report_path}", file=sys.stderr)
    sys.exit(3)
report = json.loads(report_path.read_text())
inputs = report.get("inputs", {})
names = layout_defs(report, [name for name in inputs if name.endswith(f"/{args.level}/final/{args.level}.def")])
if len(names) != 1:
    print(f"{args.level}: {report_path} names {len(names)} final DEFs among its inputs", file=sys.stderr)
    sys.exit(3)
if not final_def.is_file():
    print(f"{args.level}: no final DEF {final_def}", file=sys.stderr)
    sys.exit(3)

# Compare the digests
read_digest = inputs[names[0]]
now_digest = digest(final_def)
if read_digest != now_digest:
    print(f"{args.level}: sign-off read a DEF with SHA-256 {read_digest[:12]}, {final_def} has {now_digest[:12]}",
          file=sys.stderr)
    sys.exit(3)
if args.passed and report.get("verdict") != "PASS":
    print(f"{args.level}: the sign-off run of this layout gave {report.get('verdict')}, not PASS", file=sys.stderr)
    sys.exit(1)
print(folder)
