#!/usr/bin/env python3
# Sign-off run of a level's final layout
import argparse
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_inputs import layout_defs  # noqa: E402

# Print the sign-off folder of LEVEL when its last run read the DEF that the layout's final stage
# holds now. Exit 3 with the reason when it read another layout or left no report, and 1 when
# --passed is given and the run did not pass.


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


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
