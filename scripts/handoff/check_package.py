#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_package.py : completeness of one level's hand-off package
# ----------------------------------------------------------------
import argparse
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--expect", nargs="+", required=True, metavar="KIND=COUNT")
args = parser.parse_args()

folder = pathlib.Path(args.folder)
expected = {}
for item in args.expect:
    kind, _, count = item.partition("=")
    expected[kind] = int(count)

manifest = folder / "MANIFEST.txt"
if not manifest.is_file():
    print(f"check: FAIL {manifest} is missing")
    sys.exit(1)

# ----------------------------------------------------------------
# Manifest rows
# ----------------------------------------------------------------
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([0-9a-f]{64})\s+(\S+)\s+(\S.*)$")
lines = manifest.read_text().splitlines()
commit = [line for line in lines if re.match(r"^Commit\s+[0-9a-f]{40}\b", line)]
try:
    start = next(index for index, line in enumerate(lines) if line.startswith("file ")) + 1
    end = lines.index("Notes", start)
except (StopIteration, ValueError):
    print(f"check: {manifest} has no file table or no notes")
    sys.exit(2)

rows = []
for line in lines[start:end]:
    if not line.strip():
        continue
    match = ROW.match(line)
    if not match:
        print(f"check: unparsed line in {manifest}: {line}")
        sys.exit(2)
    rows.append(match.groups())

# ----------------------------------------------------------------
# Files against the manifest
# ----------------------------------------------------------------
failures = []
if len(commit) != 1:
    failures.append("the manifest names no commit")

listed = set()
counts = {}
for name, kind, corner, mode, size, digest, stage, description in rows:
    listed.add(name)
    counts[kind] = counts.get(kind, 0) + 1
    path = folder / name
    if not path.is_file():
        failures.append(f"missing: {name}")
    elif path.stat().st_size == 0:
        failures.append(f"empty: {name}")
    elif path.stat().st_size != int(size):
        failures.append(f"size: {name} has {path.stat().st_size} bytes, the manifest {size}")
    elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
        failures.append(f"sha256: {name} differs from the manifest")

for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.name != "MANIFEST.txt"):
    name = path.relative_to(folder).as_posix()
    if name not in listed:
        failures.append(f"unlisted: {name}")

for kind in sorted(set(expected) | set(counts)):
    if counts.get(kind, 0) != expected.get(kind, 0):
        failures.append(f"count: {counts.get(kind, 0)} {kind} files, expected {expected.get(kind, 0)}")

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
for failure in failures:
    print(f"check: FAIL {failure}")
summary = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in expected)
if failures:
    print(f"check: {folder} incomplete, faults found: {len(failures)} ({summary})")
    sys.exit(1)
print(f"check: {folder} complete, {len(rows)} files ({summary})")
