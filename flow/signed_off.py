import argparse
import hashlib
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", type=pathlib.Path)
parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd())
parser.add_argument("--passed", action="store_true", help="also refuse a run whose verdict is not PASS")
args = parser.parse_args()

if not args.report.is_file():
    print(f"{args.report}: no sign-off report")
    sys.exit(1)
report = json.loads(args.report.read_text())
inputs = report.get("inputs") or {}
if not inputs:
    print(f"{args.report}: the report lists no inputs")
    sys.exit(1)

changed = []
for name, digest in sorted(inputs.items()):
    path = args.root / name
    if not path.is_file():
        changed.append(f"{name} is missing")
        continue
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != digest:
        changed.append(f"{name} has changed")

verdict = report.get("verdict", "none")
for line in changed:
    print(f"{report.get('name', args.report)}: {line}")
if args.passed and verdict != "PASS":
    print(f"{report.get('name', args.report)}: verdict {verdict}, not PASS")
    sys.exit(1)
if changed:
    sys.exit(1)
print(f"{report.get('name', args.report)}: {verdict}, {len(inputs)} inputs unchanged")
