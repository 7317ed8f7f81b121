# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros and 83,444 synthesized cells over both levels.

![Routed slice by unit: macros grey, class queues cyan, rx FIFO green, clock tree red, hold cells orange](runs/imw_slice_6_final.png)

The slice is **signed off**: `signoff` gave `SIGNOFF PASS imw_slice` on run
r14. The top is **not signed off**: TOP_STATE. One `make signoff` from a
clean checkout (run r13, commit `029c276`) built both levels to GDS and ran
every check; what it found was fixed in the commits after it, and the
figures below name the run they come from. The RTL is frozen at commit
`677047b`. This README's figures were written at commit README_COMMIT.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
TARGET_ROWS

What is open stands in `signoff/pending` with its figure. The outline for
the limits is the floorplan of run r13: die 5,435.52 x 1,073.52 um (5.06:1),
slices 1,164.96 x 1,043.28 um with a core of 1,154.40 x 1,028.16 um, 52.0%
utilization at the start.

## Layout

```
doc/          specification, interface, design review, protocol models, integration notes
rtl/          SystemVerilog: common wrappers, slice, top
tb/, model/   self-checking testbench, reference model, Murphi models
constraints/  SDC by level and mode (func, shift, capture)
flow/         Yosys and OpenROAD scripts, one per stage, driven by make
signoff/      sign-off configuration, locked limits and the pending list
scripts/      the project's own checks (floorplan, scan shift, four-state reset, flat timing, clock trees)
runs/         run table, run records, hold summaries and layout pictures
tests/cases/  bad inputs that each own check must fail on
```

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only a `SIGNOFF PASS` counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs Debian's `rumur`.

## Test

```
make ci
```

This runs the testbench, coverage and the mutation check through `signoff`
at both levels, the slice flow to legal placement with its floorplan,
constraint and scan checks, the four-state reset simulation, the top's
synthesis, and the early sign-off of both levels. `make signoff` rebuilds
both levels from RTL to GDS, runs sign-off on each and every own check, and
writes `runs/hold_signoff.txt` (about 95 minutes on this machine). `make
flat-checks` runs the checks across the hierarchy on the latest layouts.
