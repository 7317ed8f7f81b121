#!/usr/bin/env python3
# ----------------------------------------------------------------
# strict_antenna.py : antenna ratios on the GDS, a diode counted only from the metal that joins it
# ----------------------------------------------------------------
# The sign-off's antenna check reads the router's database, where a macro is an abstract: the metal and gates
# inside an SRAM, and the gates behind a slice's pins at the top, are not in it. The kit's antenna deck reads the
# GDS, but counts a diode or driver for the whole net once any metal joins it. This check runs a run-time copy of
# the kit's deck, written into the build folder, in which a diode or driver protects a gate only on the layers
# at and above the one that joins them, and lists every ratio that the copy reports.
#
# Every item that the copy reports fails, a ratio just over the limit too.
#
# Exit 0 when nothing fails, 1 when an item fails, 2 when the check cannot run.
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit of the kit's deck, with the number of places that it must change
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Every category that the deck writes, so that a run cut short cannot pass
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

# The cumulative ratio that each ratio rule compares
RATIO_OF = {**{f"Ant.b_{metal}": total for metal, total in zip(METALS, METAL_SUMS)},
            **{f"Ant.d_{via}": total for via, total in zip(VIAS, VIA_SUMS)}}
LIMIT_OF = {**{f"Ant.b_{metal}": "Ant_b" for metal in METALS}, **{f"Ant.d_{via}": "Ant_d" for via in VIAS}}


class CheckError(Exception):
    pass


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement.replace("\\", "\\\\"), text)
        if made != count:
            raise CheckError(f"{kit_deck}: '{pattern}' matched {made} times, not {count}: the kit's deck changed")
    text, made = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text)
    if made != 1:
        raise CheckError(f"{kit_deck}: script_dir matched {made} times, not 1")
    deck.write_text(text)


def read_report(report):
    root = ElementTree.parse(report).getroot()
    found = {element.findtext("name") for element in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in found]
    if missing:
        raise CheckError(f"{report}: no category {', '.join(missing)}: the deck did not run to its end")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text
            elif match := re.match(r"^\[#(\w+)\] float: (\S+)$", text):
                values[match.group(1)] = float(match.group(2))
            else:
                raise CheckError(f"{report}: unparsed value '{text}' in an item of {category}")
        if polygon is None:
            raise CheckError(f"{report}: an item of {category} has no polygon")
        points = [tuple(float(number) for number in point.split(","))
                  for point in polygon[len("polygon: ("):-1].split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        ratio = values.get(RATIO_OF.get(category, ""), None)
        if category in RATIO_OF and ratio is None:
            raise CheckError(f"{report}: an item of {category} has no {RATIO_OF[category]}")
        items.append((category, x, y, ratio))
    return items


def main():
    parser = argparse.ArgumentParser(description="Strict antenna ratios on a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"{gds}: no such file")
    kit_deck = Path(os.environ["PDK_ROOT"]) / DECK_DIR / "antenna.drc"
    deck = out / "strict_antenna.drc"
    report = out / "antenna.lyrdb"
    log = out / "klayout.log"
    write_deck(kit_deck, deck)
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    print(f"antenna: {args.top} from {gds}, {args.threads} threads", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"klayout ran past {args.timeout} s, see {log}")
    if result.returncode != 0 or not report.is_file():
        raise CheckError(f"klayout failed with status {result.returncode}, see {log}")
    if re.search(r"(?m)^.*(ERROR|Error)\b", log.read_text()):
        raise CheckError(f"klayout reported an error, see {log}")

    # Limits as the deck's rule file gives them
    limits = {}
    rules = (kit_deck.parent / "sg13g2_tech_default.json").read_text()
    for name in ("Ant_b", "Ant_d"):
        match = re.search(rf'"{name}":\s*([\d.]+)', rules)
        if not match:
            raise CheckError(f"no {name} in the kit's rule file")
        limits[name] = float(match.group(1))

    # One line for each gate: the lowest layer that it fails on, its ratio there, and its highest ratio
    items = read_report(report)
    order = {name: index for index, name in enumerate(CATEGORIES)}
    gates = {}
    for category, x, y, ratio in items:
        gates.setdefault((round(x, 3), round(y, 3)), []).append((category, ratio))
    for (x, y), found in sorted(gates.items()):
        found.sort(key=lambda entry: order[entry[0]])
        first, ratio = found[0]
        highest = max((entry[1] for entry in found if entry[1] is not None), default=None)
        if ratio is not None:
            limit = limits[LIMIT_OF[first]]
            figure = f"ratio {ratio:8.1f} against {limit:g} from {first}, highest {highest:.1f}, {len(found)} rules"
        else:
            figure = f"{first}, {len(found)} rules"
        print(f"antenna: gate at ({x:10.3f}, {y:10.3f}) {figure}  FAIL")
    print(f"antenna: {len(items)} items on {len(gates)} gates, {time.time() - started:.0f} s")
    if gates:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, ElementTree.ParseError) as error:
        print(f"antenna: ERROR: {error}")
        sys.exit(2)
