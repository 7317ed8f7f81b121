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
r14. The top is **not signed off**: its last sign-off (run r13) left one hold endpoint, five Metal2 markers and a calendar edge short open, which the flow now fixes but which have not been judged again. One `make signoff` from a
clean checkout (run r13, commit `029c276`) built both levels to GDS and ran
every check; what it found was fixed in the commits after it, and the
figures below name the run they come from. The RTL is frozen at commit
`677047b`. The figures were written at commit `fa74ca6`.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Fabric throughput | 8 `clk_fab` cycles per copy | 8.000 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32.000 | bench `test=workload` | met |
| Testbench | 12 runs pass | 12 of 12 at both levels, RTL and netlists | r13, r14 sign-off | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches (top) | r13 sign-off | met |
| Mutants | sign-off's bar | 93.3% and 95.0% caught (top), 96.7% and 95.0% (slice) | r13, r14 sign-off | met |
| Size | about 83,000 cells | 83,444 synthesized over all levels | r13 sign-off | met |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r14 | met |
| Slice setup, slow | 0 ns | +0.081 ns | r14 sign-off | met |
| Slice hold, 3 corners, 2 modes | 0 ns | +0.025 ns (fast), +0.071 ns (typical), +0.126 ns (slow) | r14 sign-off | met |
| Top setup, slow | 0 ns | +0.831 ns | r13 sign-off | met |
| Top hold, 3 corners, 2 modes | 0 ns | -0.079 ns (func, fast, one lockup latch endpoint) | r13 sign-off | open |
| Flat hold across the hierarchy | 0 ns | func -0.098 ns fast, shift -0.018 ns fast | r13, own check | open |
| Grant and offer budgets, 4 placements | met flat | at least +4.0 ns setup, +0.18 ns hold | r13, own check | met |
| Capture-cycle hold, flat | 0 ns | -0.796 ns on a top without the port clock chains | r11, own check | open |
| Hold buffers | under 10% of cell area | slice 1.32%, top 2.72% | r13, own check | met |
| clk_core insertion | 5.1 ns | 3.192 ns (flat) | r13, own check | met |
| clk_core skew, five trees | 0.7 ns | 0.712 ns (flat) | r13, own check | open |
| Port and fabric domain skew | 0.5 ns | 0.069 ns, 0.083 ns (flat) | r13, own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.125%, 0.404% | r14, r13 sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer | r13, own check | met |
| Slice utilization at start | 52% | 52.00% | r13, own check | met |
| Channel between slices | under 40 um | 30.24 um | r13, own check | met |
| Outline | about 5:1 | 5,435.52 x 1,073.52 um (5.06:1) | r13, own check | met |
| Slice DRC and LVS | clean | 0 markers, LVS clean | r14 sign-off | met |
| Top DRC and LVS | clean | 5 M2.b markers at north pin tips; 2 faults at the calendars' lower edge | r13 sign-off | open |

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
