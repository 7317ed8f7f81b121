#!/usr/bin/env python3
# ----------------------------------------------------------------
# bench_starts.py : the testbench on the RTL from all-ones and random starts
# ----------------------------------------------------------------
# The bench's usual runs start every register at zero, so a register whose reset is lost behaves as if it were
# reset to zero. Here Verilator gives every variable that no reset or initial value sets a start of all ones,
# or a random one, before the bench resets the design; each of the bench's runs must still end in BENCH PASS.
# A register that reset should set but leaves alone then holds a value that the bench sees at the ports.
#
# Exit 0 when every run passes, 1 when a run fails or hangs, 2 when the check cannot run.
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# (name, Verilator's reset policy, seed): 1 is all ones, 2 is random
STARTS = [("ones", 1, 1), ("random1", 2, 11), ("random2", 2, 23)]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Failure case: one line of one RTL file changed
# ----------------------------------------------------------------
# A case file holds 'file = PATH', 'line = N', 'old = TEXT' and 'new = TEXT'. The run-time copy of that RTL file
# takes the change; the case is refused when line N does not hold TEXT.
def apply_case(case, sources, out):
    fields = {}
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^(file|line|old|new) = (.*)$", line)
        if not match or match.group(1) in fields:
            raise CheckError(f"{case}:{number}: unparsed line: {line}")
        fields[match.group(1)] = match.group(2)
    if set(fields) != {"file", "line", "old", "new"}:
        raise CheckError(f"{case}: needs file, line, old and new")
    target = fields["file"]
    if target not in sources:
        raise CheckError(f"{case}: {target} is not in the design's file list")
    lines = Path(target).read_text().splitlines(keepends=True)
    index = int(fields["line"]) - 1
    if index >= len(lines) or lines[index].strip() != fields["old"].strip():
        raise CheckError(f"{case}: line {index + 1} of {target} does not hold '{fields['old']}'")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fields["new"] + "\n"
    copy = out / "case" / Path(target).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))
    print(f"bench_starts: failure case {case}: {target} line {index + 1} '{fields['old'].strip()}' "
          f"-> '{fields['new'].strip()}'", flush=True)
    return [str(copy.resolve()) if source == target else source for source in sources]


# ----------------------------------------------------------------
# One run
# ----------------------------------------------------------------
def run_one(binary, out, name, policy, seed, plusargs, period, timeout):
    label = f"{name} {plusargs}"
    log = out / "runs" / (re.sub(r"[^\w.=,+-]", "_", f"{name}_{plusargs}").replace("+", "") + ".log")
    command = [str(binary), f"+verilator+rand+reset+{policy}", f"+verilator+seed+{seed}", *plusargs.split(),
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\nran past {timeout} s\n"
        status = None
    log.write_text(" ".join(command) + "\n" + text)
    lines = [line for line in text.splitlines() if line.strip()]
    verilator_tail = [line for line in lines if not line.startswith("- ")]
    last = verilator_tail[-1] if verilator_tail else ""
    failed = (status != 0 or last != "BENCH PASS" or "BENCH FAIL" in text
              or re.search(r"%Error|\$error|Assertion failed", text) is not None)
    reason = "hang" if status is None else (last[:100] if failed else "")
    return label, failed, reason, log


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="The testbench on the RTL from all-ones and random starts.")
    parser.add_argument("--design", required=True, help="design description with the RTL and bench file lists")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models for Verilator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="failure case: one changed RTL line")
    parser.add_argument("--starts", default=",".join(name for name, _, _ in STARTS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    (out / "runs").mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
    if not sources or not bench["files"] or not bench["plusargs"]:
        raise CheckError(f"{args.design}: the RTL, bench files or runs are missing")
    for path in [*bench["files"], *args.models]:
        if not Path(path).is_file():
            raise CheckError(f"{path}: no such file")
    if args.case:
        sources = apply_case(args.case, sources, out)
    starts = [start for start in STARTS if start[0] in args.starts.split(",")]
    if len(starts) != len(args.starts.split(",")):
        raise CheckError(f"--starts {args.starts}: known starts are {', '.join(name for name, _, _ in STARTS)}")
    period = design["clocks"][0]["period_ns"]

    # Build: the bench as signoff's bench builds it, with Verilator's unique initial values
    step = time.time()
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(build), "--top-module", bench["top"], "-o", "bench", "-j", str(args.jobs),
               *[f"-I{Path(include).resolve()}" for include in bench.get("inc", [])],
               *[str(Path(path).resolve()) for path in [*bench["files"][:-1], *args.models, *sources,
                                                         bench["files"][-1]]]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError("verilator ran past 1800 s")
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not (build / "bench").is_file():
        raise CheckError(f"verilator failed, see {out / 'build.log'}")
    print(f"bench_starts: build {time.time() - step:.0f} s", flush=True)

    # Runs
    failures = 0
    jobs = [(name, policy, seed, plusargs) for name, policy, seed in starts for plusargs in bench["plusargs"]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, build / "bench", out, name, policy, seed, plusargs, period, args.timeout)
                   for name, policy, seed, plusargs in jobs]
        for future in futures:
            label, failed, reason, log = future.result()
            if failed:
                failures += 1
                print(f"bench_starts: {label:60s} FAIL: {reason} (see {log})")
            else:
                print(f"bench_starts: {label:60s} pass")
    print(f"bench_starts: {len(jobs)} runs, {len(jobs) - failures} passed, {time.time() - started:.0f} s in all")
    if failures:
        print(f"bench_starts: FAIL on {failures} runs")
        return 1
    print("bench_starts: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"bench_starts: ERROR: {error}")
        sys.exit(2)
