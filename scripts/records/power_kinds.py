# ----------------------------------------------------------------
# power_kinds.py : sign-off power of a level split by kind
# ----------------------------------------------------------------
"""Split the sign-off command's per-instance power of one level by kind of cell.

The sign-off command gives a hardened slice's power only in the top's total, so at the top each slice
instance is counted at the slice's own sign-off figure. Exit 0 with the table, 1 when an input is missing or unreadable, or when the kinds do not add up to the
sign-off total within 0.01 mW.
"""
import argparse
import csv
import json
import re
import sys

KINDS = [
    ("tree", "clock tree buffers"),
    ("dummy", "clock tree dummy loads"),
    ("chain", "clock balancing and delay chains"),
    ("gate", "clock gates"),
    ("register", "registers and latches"),
    ("macro", "SRAM macros"),
    ("slice", "hardened slices"),
    ("other", "other logic, repair, hold and port buffers"),
]

CHAIN_NAME = re.compile(r"^(delaybuf_|clock_port_|clock_delay|clock_chain_)")
TREE_NAME = re.compile(r"^(clkbuf_|clock_|calendar_tap|sram_tap|eco_clock_trim)")
CLOCK_NET_NAME = re.compile(r"_clk(_|$)")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_")
# Flip-flops and latches (sg13g2_dlh*, sg13g2_dll*); the hold cells (sg13g2_dlygate*) count as other logic.
# Until run r30 the pattern took every sg13g2_dl* cell, so the hold cells were counted as registers.
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")


def kind(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell == "imw_slice":
        return "slice"
    if re.match(r"^sg13g2_(sl|l)gcp", cell):
        return "gate"
    if REGISTER_CELL.match(cell):
        return "register"
    if name.startswith("clkload"):
        return "dummy"
    if CHAIN_NAME.match(name):
        return "chain"
    if TREE_NAME.match(name) or (CLOCK_NET_NAME.search(name) and BUFFER_CELL.match(cell)):
        return "tree"
    return "other"


def fail(text):
    print(f"power_kinds: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv of the level")
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slice-report", help="the slice's sign-off report.json, for a level that holds slices")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            total = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"no power figure in {args.report}: {error}")

    power = {key: 0.0 for key, _ in KINDS}
    count = {key: 0 for key, _ in KINDS}
    try:
        with open(args.instances, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if not rows:
        fail(f"{args.instances} holds no instance")
    for line, row in enumerate(rows, start=2):
        try:
            milliwatts = float(row["total_w"]) * 1e3
            key = kind(row["instance"], row["cell"])
        except (KeyError, TypeError, ValueError):
            fail(f"{args.instances} line {line} is unreadable")
        power[key] += milliwatts
        count[key] += 1

    if count["slice"]:
        if not args.slice_report:
            fail(f"{args.level} holds {count['slice']} slices and no --slice-report gives their power")
        try:
            with open(args.slice_report) as handle:
                power["slice"] = count["slice"] * float(json.load(handle)["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            fail(f"no power figure in {args.slice_report}: {error}")

    summed = sum(power.values())
    print(f"{args.level}: sign-off power by kind, typical corner, workload activity")
    print(f"{'kind':<46}{'instances':>10}{'mW':>10}{'share':>8}")
    for key, text in KINDS:
        if count[key]:
            print(f"{text:<46}{count[key]:>10}{power[key]:>10.3f}{100 * power[key] / summed:>7.1f}%")
    print(f"{'sum of the kinds':<46}{sum(count.values()):>10}{summed:>10.3f}")
    print(f"{'sign-off total':<46}{'':>10}{total:>10.3f}")
    if abs(summed - total) > 0.01:
        fail(f"the kinds add up to {summed:.3f} mW, sign-off gives {total:.3f} mW")


if __name__ == "__main__":
    main()
