#!/usr/bin/env python3
# ----------------------------------------------------------------
# hold_reports.py : hold summary by level, mode and corner
# ----------------------------------------------------------------
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--levels", nargs="+", default=["imw_slice", "imw_top"])
parser.add_argument("--out", required=True, help="summary file")
parser.add_argument("--label", default="", help="run and commit the figures come from")
args = parser.parse_args()

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)

rows = []
missing = []
for level in args.levels:
    root = pathlib.Path(args.signoff) / level
    report = root / "report.json"
    if not report.is_file():
        missing.append(str(report))
        continue
    figures = json.load(open(report)).get("figures", {})
    timing = root / "timing"
    corners = sorted(p for p in timing.glob("*/*") if p.is_dir()) if timing.is_dir() else []
    if not corners:
        missing.append(f"{timing}/MODE/CORNER")
    for folder in corners:
        mode, corner = folder.parent.name, folder.name
        hold = folder / "hold.rpt"
        if not hold.is_file():
            missing.append(str(hold))
            continue
        paths = [(float(slack), start, end) for start, end, slack, state in PATH.findall(hold.read_text())]
        figure = figures.get(f"hold_slack_{mode}_{corner}_ns")
        if not paths or figure is None:
            missing.append(f"{hold}: no path or no figure")
            continue
        slack, start, end = min(paths)
        rows.append((level, mode, corner, figure, slack, start, end))

if missing:
    sys.exit("hold reports missing or unread:\n  " + "\n  ".join(missing))

with open(args.out, "w") as out:
    out.write(f"Hold by level, mode and corner{(', ' + args.label) if args.label else ''}\n")
    out.write("Written by scripts/records/hold_reports.py from the sign-off command's hold reports.\n\n")
    out.write("Slack is the command's figure for the mode and corner; the path is the worst in its report.\n\n")
    out.write(f"{'level':10} {'mode':6} {'corner':16} {'slack ns':>9} {'path ns':>8}  worst path in the report\n")
    for level, mode, corner, figure, slack, start, end in rows:
        out.write(f"{level:10} {mode:6} {corner:16} {figure:9.3f} {slack:8.3f}  {start} -> {end}\n")
print(open(args.out).read())
