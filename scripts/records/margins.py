#!/usr/bin/env python3
# ----------------------------------------------------------------
# margins.py : smallest setup and hold margins by level
# ----------------------------------------------------------------
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--flat", default="build/flat/timing")
parser.add_argument("--levels", nargs="+", default=["imw_slice", "imw_top"])
parser.add_argument("--count", type=int, default=3)
parser.add_argument("--out", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()

problems = []


def smallest(entries):
    """The smallest slack of each endpoint, then the first few endpoints."""
    best = {}
    for entry in entries:
        slack, mode, corner, start, end = entry
        if end not in best or slack < best[end][0]:
            best[end] = entry
    return sorted(best.values())[: args.count]


# ----------------------------------------------------------------
# Levels, from the sign-off command's timing tables
# ----------------------------------------------------------------
tables = {}
for level in args.levels:
    sides = {"max": [], "min": []}
    folders = sorted(pathlib.Path(args.signoff, level, "timing").glob("*/*/sta.tsv"))
    if not folders:
        problems.append(f"{args.signoff}/{level}/timing/MODE/CORNER/sta.tsv")
    for table in folders:
        mode, corner = table.parent.parent.name, table.parent.name
        for number, line in enumerate(table.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in sides:
                problems.append(f"{table}:{number}: unread slack row")
                continue
            sides[fields[1]].append((float(fields[4]), mode, corner, fields[6], fields[5]))
    tables[level] = sides

# ----------------------------------------------------------------
# Flat design, from the project's flat timing logs
# ----------------------------------------------------------------
sides = {"max": [], "min": []}
logs = sorted(pathlib.Path(args.flat).glob("flat-*-*.log"))
if not logs:
    problems.append(f"{args.flat}/flat-MODE-CORNER.log")
for log in logs:
    rows = [line.split("\t") for line in log.read_text().splitlines() if line.startswith("worst_path\t")]
    if not rows:
        problems.append(f"{log}: no worst_path line")
    for fields in rows:
        if len(fields) != 7 or fields[3] not in sides:
            problems.append(f"{log}: unread worst_path line")
            continue
        sides[fields[3]].append((float(fields[4]), fields[1], fields[2], fields[5], fields[6]))
tables["flat"] = sides

for level, sides in tables.items():
    for side, entries in sides.items():
        if not entries:
            problems.append(f"{level}: no {side} slack")

if problems:
    sys.exit("margins: inputs missing or unread:\n  " + "\n  ".join(problems))

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------
with open(args.out, "w") as out:
    out.write(f"Smallest margins by level{(', ' + args.label) if args.label else ''}\n")
    out.write("Written by scripts/records/margins.py from the sign-off command's timing tables (slice, top)\n")
    out.write("and the project's flat timing logs (flat, every slice instance with its parasitics).\n\n")
    out.write(f"{'level':10} {'check':6} {'slack ns':>9} {'mode':8} {'corner':16} path\n")
    for level, sides in tables.items():
        for side, word in (("max", "setup"), ("min", "hold")):
            for slack, mode, corner, start, end in smallest(sides[side]):
                out.write(f"{level:10} {word:6} {slack:9.3f} {mode:8} {corner:16} {start} -> {end}\n")
        # Shift hold follows unless the smallest three already hold a shift path
        if level == "flat" and not any(entry[1] == "shift" for entry in smallest(sides["min"])):
            shift = [entry for entry in sides["min"] if entry[1] == "shift"]
            for slack, mode, corner, start, end in smallest(shift):
                out.write(f"{level:10} {'hold':6} {slack:9.3f} {mode:8} {corner:16} {start} -> {end}\n")
print(pathlib.Path(args.out).read_text())
