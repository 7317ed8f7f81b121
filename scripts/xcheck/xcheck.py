#!/usr/bin/env python3
# ----------------------------------------------------------------
# xcheck.py : four-state reset simulation of imw_top in Icarus
# ----------------------------------------------------------------
import argparse
import glob
import json
import re
import subprocess
import sys
import time
from pathlib import Path

CONCURRENT = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")

# The cell models' specify blocks hold paths that Icarus skips, and it does not time them anyway. A part-select
# in an always_comb makes the block sensitive to the whole vector, which gives the same values.
EXPECTED_MESSAGES = [
    r"sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$",
    r"/rtl/\w+\.sv:\d+: sorry: constant selects in always_\* processes are not fully supported "
    r"\(the process will be sensitive to all bits in '\w+\[\d+:\d+\]'\)\.$",
    r"^xcheck: ",
    r"^\S+xcheck_tb\.sv:\d+: \$finish called at \d+ ",
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Concurrent assertions
# ----------------------------------------------------------------
# Icarus rejects concurrent assertions, so the run-time copy of the RTL blanks each one, its action block
# included, and keeps the line numbers. Immediate assertions stay.
def statement_end(text, position):
    depth = 0
    quoted = False
    while position < len(text):
        character = text[position]
        if quoted:
            if character == "\\":
                position += 1
            elif character == '"':
                quoted = False
        elif character == '"':
            quoted = True
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            return position + 1
        position += 1
    raise CheckError("concurrent assertion without an end")


def blank_concurrent(text, path):
    count = 0
    while match := CONCURRENT.search(text):
        end = statement_end(text, match.end() - 1)
        text = text[:match.start()] + re.sub(r"[^\n]", " ", text[match.start():end]) + text[end:]
        count += 1
    code = re.sub(r'"(\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/', " ", text, flags=re.DOTALL)
    if re.search(r"\b(property|sequence|endproperty|endsequence)\b", code):
        raise CheckError(f"{path}: a property or sequence is left after the concurrent assertions")
    return text, count


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of imw_top in Icarus.")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="failure case: a wrapper of imw_top")
    parser.add_argument("--case-top", help="module name of the failure case wrapper")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if bool(args.case) != bool(args.case_top):
        raise CheckError("--case and --case-top go together")

    started = time.time()
    out = Path(args.out)
    rtl_copy = out / "rtl"
    rtl_copy.mkdir(parents=True, exist_ok=True)

    # RTL copy
    design = json.loads(Path(args.design).read_text())
    sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
    if not sources:
        raise CheckError(f"{args.design}: the file list matches nothing")
    copies = []
    blanked = 0
    for source in sources:
        text, count = blank_concurrent(Path(source).read_text(), source)
        copy = rtl_copy / Path(source).name
        copy.write_text(text)
        copies.append(str(copy.resolve()))
        blanked += count
    print(f"xcheck: {len(sources)} RTL files, {blanked} concurrent assertions left out", flush=True)

    # Compile and run
    defines = ["-DFUNCTIONAL"]
    extra = []
    if args.case:
        defines.append(f"-DXCHECK_DUT={args.case_top}")
        extra.append(str(Path(args.case).resolve()))
        print(f"xcheck: failure case {args.case}", flush=True)
    compile_command = ["iverilog", "-g2012", *defines, "-o", "xcheck.vvp", "-s", "xcheck_tb",
                       str(Path(args.testbench).resolve()), *extra, *copies,
                       *[str(Path(model).resolve()) for model in args.models]]
    output = ""
    for command, log in ((compile_command, "compile.log"), (["vvp", "-n", "xcheck.vvp"], "simulate.log")):
        step_start = time.time()
        try:
            result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {args.timeout} s")
        (out / log).write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"{command[0]} failed, see {out / log}")
        for line in (result.stdout + result.stderr).splitlines():
            if not any(re.search(allowed, line) for allowed in EXPECTED_MESSAGES):
                raise CheckError(f"{command[0]}: unexpected message, see {out / log}: {line}")
        print(f"xcheck: {command[0]} {time.time() - step_start:.1f} s", flush=True)
        output = result.stdout

    # Result
    lines = [line for line in output.splitlines() if line.startswith("xcheck: ")]
    for line in lines:
        print(line)
    print(f"xcheck: {time.time() - started:.0f} s in all")
    if "xcheck: PASS" in lines:
        return 0
    if any(line.startswith("xcheck: FAIL") for line in lines):
        return 1
    raise CheckError("the simulation gave no result")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"xcheck: ERROR: {error}")
        sys.exit(2)
