# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros and 83,444 synthesized cells over both levels.

![Routed slice of run r14 by unit: macros grey, class queues cyan, rx FIFO green, clock tree red, hold cells orange](runs/imw_slice_6_final.png)

Both levels pass sign-off: `signoff` gave `SIGNOFF PASS imw_slice` (28
checks, run r14) and `SIGNOFF PASS imw_top` (30 checks, run r15), and every
check of the project's own passed on the same layouts: flat timing across
the hierarchy in `func`, `shift` and capture at three corners, clock trees,
hold-cell share, floorplan and scan shift. The design is **not yet signed
off** by the project's rule, which asks for one `make signoff` from a clean
checkout that passes everything: these layouts were built by make in a
working build folder (flow of commit `5324941`), and the last clean run (run
r13, commit `029c276`) found the faults that the commits since then fix. The
RTL is frozen at commit `677047b`. The figures below come from runs r14 and r15,
built with the flow of commit `5324941`, and each names its run.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Fabric throughput | 8 `clk_fab` cycles per copy | 8.000 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32.000 | bench `test=workload` | met |
| Testbench | 12 runs pass | 12 of 12 at both levels, on RTL and netlists | r14, r15 sign-off | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches (top) | r15 sign-off | met |
| Mutants | sign-off's bar | 93.3% and 95.0% caught (top), 96.7% and 95.0% (slice) | r14, r15 sign-off | met |
| Size | about 83,000 cells | 83,444 synthesized over all levels | r15 sign-off | met |
| Sign-off, slice and top | SIGNOFF PASS | PASS (28 checks), PASS (30 checks) | r14, r15 | met, not from a clean rebuild |
| Setup, slow corner | 0 ns | slice +0.081 ns, top +0.826 ns | r14, r15 sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | slice +0.025 ns, top +0.051 ns (both fast) | r14, r15 sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.005 ns (flat, shift, fast); capture +0.015 ns | r15, own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +4.17 ns setup, +0.18 ns hold | r15, own check | met |
| Hold buffers | under 10% of cell area | slice 1.32%, top 2.79% | r15, own check | met |
| clk_core insertion | 5.1 ns | 3.191 ns (flat) | r15, own check | met |
| clk_core skew, five trees | 0.7 ns | 0.642 ns (flat) | r15, own check | met |
| Port and fabric domain skew | 0.5 ns | 0.069 ns, 0.087 ns (flat) | r15, own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.125%, 0.405% (strap ends as sources) | r14, r15 sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer; 34 chains shift | r15, own check | met |
| Slice utilization at start | 52% | 52.00% | r15, own check | met |
| Channel between slices | under 40 um | 30.24 um | r15, own check | met |
| Outline | about 5:1 | 5,435.52 x 1,073.52 um (5.06:1) | r15, own check | met |
| DRC and LVS | clean | 0 markers and LVS clean at both levels | r14, r15 sign-off | met |
| One clean make signoff passes | every level and check | not run at this commit; run r13 at `029c276` failed | r13 | open |

`signoff/pending` is empty: nothing fails on the layouts of runs r14 and r15.
The outline for the limits is the floorplan of runs r13 and r15: die 5,435.52 x 1,073.52 um (5.06:1),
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
