#!/usr/bin/env python3
# ----------------------------------------------------------------
# manifest.py : file list of one level's hand-off package
# ----------------------------------------------------------------
import argparse
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["imw_slice", "imw_top"])
parser.add_argument("--folder", required=True)
parser.add_argument("--commit", required=True, help="git rev-parse HEAD")
parser.add_argument("--dirty", default="", help="git status --porcelain of tracked files outside runs/, which make signoff rewrites")
parser.add_argument("--build", default="build")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--flat", default="build/flat")
args = parser.parse_args()

level = args.level
folder = pathlib.Path(args.folder)
short = {"imw_slice": "slice", "imw_top": "top"}[level]
views_stage = {"imw_slice": "slice-views", "imw_top": "top-handoff"}[level]

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "typical": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
CAPACITANCE = {"slow": "max RC, capacitance x 1.12", "typical": "capacitance x 1.0", "fast": "min RC, capacitance x 0.88"}
SCOPES = {"flat": "both levels flat", level: "this level alone"}

# ----------------------------------------------------------------
# What each file is
# ----------------------------------------------------------------
# (path pattern, kind, stage, source, description); the source and description take the pattern's groups.
merged = "the slice's, the kit's cell and SRAM layouts" if level == "imw_top" else "the kit's cell and SRAM layouts"
netlist_note = "; it instantiates imw_slice four times, whose netlist is ../imw_slice/netlist/imw_slice.v" \
    if level == "imw_top" else ""
RULES = [
    (rf"gds/{level}\.gds", "gds", f"{short}-gds", "{build}/{level}/6_final.gds",
     f"layout (GDS) of 6_final.def, merged with {merged}"),
    (rf"lef/{level}\.lef", "lef", views_stage, "{build}/{level}/{level}.lef",
     "abstract (LEF) of 6_final.odb: outline, pins, supply pins, obstructions"),
    (rf"lib/{level}_(?P<corner>slow|typ|typical|fast)\.lib", "lib", views_stage, "{build}/{level}/{level}_{corner}.lib",
     "timing view (Liberty) of 6_final.odb, written in a session holding this corner alone"),
    (rf"netlist/{level}\.v", "netlist", f"{short}-final", "{build}/{level}/6_final.v",
     f"netlist (Verilog) of 6_final.odb, after scan insertion and routing, without fill cells{netlist_note}"),
    (rf"spef/{level}_(?P<corner>slow|typ|typical|fast)\.spef", "spef", f"handoff-{short}",
     "flow/scripts/handoff_spef.tcl on {build}/{level}/6_final.odb",
     "parasitics (SPEF) extracted from 6_final.odb, {capacitance}, via resistance as sign-off sets it"),
    (rf"sdc/{level}_(?P<mode>func|shift|capture)\.sdc", "sdc", "source", "constraints/{level}_{mode}.sdc",
     "constraints (SDC) of the mode, as committed; they source /opt/signoff/sdc.tcl, see the notes"),
    (r"hold/signoff/(?P<mode>func|shift)/(?P<corner>\w+)\.rpt", "hold-signoff", "signoff",
     "{signoff}/{level}/timing/{mode}/{corner}/hold.rpt",
     "sign-off hold report of this level alone, extracted parasitics and 5% OCV"),
    (r"hold/flat/(?P<group>timing|typical)/(?P<scope>imw_slice|imw_top|flat)-(?P<mode>func|shift|capture)"
     r"-(?P<corner>slow|typ|fast)\.(?P<type>log|rows)", "hold-flat", "{check}", "{flat}/{group}/{scope}-{mode}-{corner}.{type}",
     "flat-check {what} of {scope_text}"),
    (r"load/load_test\.log", "load-test", f"handoff-{short}", "scripts/handoff/load_test.tcl",
     "integrator's load test: the LEF and slow Liberty read in a fresh OpenROAD session"),
]

# ----------------------------------------------------------------
# Rows
# ----------------------------------------------------------------
rows = []
unknown = []
for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.name != "MANIFEST.txt"):
    name = path.relative_to(folder).as_posix()
    for order, (pattern, kind, stage, source, description) in enumerate(RULES):
        match = re.fullmatch(pattern, name)
        if match:
            break
    else:
        unknown.append(name)
        continue
    fields = {key: value for key, value in match.groupdict().items() if value}
    corner = CORNERS.get(fields.get("corner"), fields.get("corner", "-"))
    mode = fields.get("mode", "-")
    values = dict(fields, build=args.build, signoff=args.signoff, flat=args.flat, level=level,
                  capacitance=CAPACITANCE.get({"typ": "typical"}.get(fields.get("corner"), fields.get("corner")), ""),
                  check={"timing": "flat-timing", "typical": "typical-hold"}.get(fields.get("group"), ""),
                  what={"log": "timing log, setup and hold paths", "rows": "summary rows"}.get(fields.get("type"), ""),
                  scope_text=SCOPES.get(fields.get("scope"), ""))
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    rows.append((order, name, kind, corner, mode, path.stat().st_size, digest, stage.format(**values),
                 f"{description.format(**values)}; from {source.format(**values)}"))

if unknown:
    sys.exit(f"manifest: files of no known kind in {folder}:\n  " + "\n  ".join(unknown))
if not rows:
    sys.exit(f"manifest: {folder} holds no file")
rows = [row[1:] for row in sorted(rows)]

# ----------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------
state = "with uncommitted changes to tracked files" if args.dirty.strip() else "clean working tree outside runs/"
width = max(len(row[0]) for row in rows)
with open(folder / "MANIFEST.txt", "w") as out:
    out.write(f"Hand-off package of {level}\n")
    out.write(f"Commit   {args.commit} ({state})\n")
    out.write(f"Files    {len(rows)}\n")
    out.write("Written by scripts/handoff/manifest.py. Make found every layout stage current at this commit before it\n")
    out.write("copied the layout, netlist and views and extracted the SPEF. The hold reports are copied from the last\n")
    out.write("sign-off and flat-check runs in the build folder, which make signoff runs at the same commit.\n")
    out.write("Bytes and sha256 are those of the file in this folder.\n\n")
    out.write(f"{'file':{width}}  {'kind':12}  {'corner':15}  {'mode':7}  {'bytes':>10}  {'sha256':64}  "
              f"{'stage':14}  description\n")
    for name, kind, corner, mode, size, digest, stage, description in rows:
        out.write(f"{name:{width}}  {kind:12}  {corner:15}  {mode:7}  {size:10d}  {digest}  {stage:14}  {description}\n")
    out.write("\nNotes\n\n")
    out.write("Stage is the make target that wrote the file: signoff is the sign-off command run by make signoff,\n")
    out.write("and source is a committed file copied as it stands.\n\n")
    out.write("Each SDC sources /opt/signoff/sdc.tcl, the sign-off command's clock-arrival procedures, which is not\n")
    out.write("copied here. Its at_mean_arrival sets the port budgets against the loaded layout's clock tree, so the\n")
    out.write("SDC is read after the netlist and its SPEF, with that file present at the same path.\n")
    out.write("\nThe Liberty files are the flow's timing views with one change: the copy adds the semicolon that\n")
    out.write("OpenSTA's write_timing_model leaves off the cell's area line.\n")
    if level == "imw_slice":
        out.write("\nThe slice's views take the extracted capacitance unscaled at every corner, as the top was built and\n")
        out.write("signed off with them. The SPEF here carry the sign-off scale, and the flat checks time the slices on them.\n")
    if level == "imw_top":
        out.write("\nThe top's min_clock_tree_path and max_clock_tree_path values do not describe its clock tree (min lies\n")
        out.write("above max). Take the insertion delays from the Integration Notes instead.\n")
        out.write("\nThe netlist, SPEF and SDC of this level time the top around four imw_slice instances. The slice's\n")
        out.write("own netlist, SPEF and views are in ../imw_slice; the GDS already holds the slice's layout.\n")
print(f"manifest: {len(rows)} files of {level} in {folder / 'MANIFEST.txt'}")
