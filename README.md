# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros, 83,444 synthesized cells and 114,252 placed
standard cells over both levels, in an outline of 5,272.32 x 1,073.52 um.

![Routed slice of run r19 by unit: macros grey, class queues cyan, rx FIFO green, clock tree red, hold cells orange](runs/imw_slice_6_final.png)

This is release 1.1, an area recovery on release 1.0 that changes only the
flow, built from commit `bf4fb78`. The release run r20 was one `make
signoff` in a fresh clone of that commit, beside the locked limits, with an
empty build folder and an empty home. It rebuilt both levels from RTL to GDS
and ran the sign-off command at the release bars (`signoff run --release`),
which gave `SIGNOFF PASS imw_slice` (30 checks) and `SIGNOFF PASS imw_top`
(31 checks). Every check of the project's own passed on the same layouts, and the hand-off package of each level was written and found complete (17 of 17 steps, 2 h 45). The same `make signoff` in the working build (run r19),
on the same slice and a top that differs slightly (run r20's record), passed
every step, the project's own checks and the hand-off package included. The
figures below are run r20's where that run gave them and run r19's where
marked. The commits after `bf4fb78` change documents and run records only.

## What changed from release 1.0

* Tie cells are shared. A stage after global placement and scan stitching
  gives each cluster of at most 8 tied pins within 35 um one tie cell at its
  centre, and legal placement leaves every pin within 40 um (Design
  Specification, section 9.9). Tie cells on reset pins fell from 3,264 to 471
  per slice and from 2,882 to 377 at the top.
* The slice is sized for one tie cell per six tied pins at the same 52%
  start, and came out 40.80 um narrower (1,124.16 x 1,043.28 um). The top
  strip and channels keep their widths.
* The top's rows start 0.84 um inside its south and north edges, so no
  supply shape reaches past the outline, while the TopMetal2 straps still
  run edge to edge. The top's floorplan check holds this on the final
  layout and fails on the release 1.0 rows.
* The slice's timing views take the sign-off capacitance scale of their
  corner. The top repairs shift hold with a 0.10 ns margin, and flat hold in
  shift and capture at the fast corner gates the top's build.
* The slice repairs hold again after buffering its SRAM inputs on the routed
  wires, because the buffers raised the macros' hold time (run r19's record).

The RTL, testbench, reference model, clocks, modes, constraints, port names,
pin sides, macro placement and limits are those of release 1.0. The RTL is
frozen at commit `677047b`.

## Targets and results

The figures come from run r20, checked against run r19. Sign-off figures are the `signoff` command's;
"own check" marks a figure from the project's own scripts in the same run.
Release 1.0's figures (run r18) follow further down.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tie cells on reset pins | at most 600 per slice, 550 at the top | 471 per slice, 377 at the top (3,264 and 2,882 in r18) | own check | met |
| Largest tie-net fanout | at most 8, electrical check passes | 8, electrical check passes at both levels | own check, sign-off | met |
| Slice die area | at most 1,185,000 um2 at 52% start | 1,172,814 um2 (1,124.16 x 1,043.28 um), start 51.88% | sign-off, own check | met |
| Top die area | at most 5,700,000 um2 | 5,659,941 um2 (5,272.32 x 1,073.52 um) | sign-off | met |
| Supply shapes past the top's outline | none, on any layer | none; lowest at y = 0.21 um, highest at 1,071.21 um | own check | met |
| Flat shift hold, fast | at least +0.020 ns | +0.034 ns (scan inputs +0.067 ns) | own check | met |
| Fabric throughput | 8 `clk_fab` cycles per copy | 8 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32 | bench `test=workload` | met |
| Testbench | every run passes | every run at both levels, on RTL and netlists | sign-off | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches (top); 98.5%, 97.8% (slice) | sign-off | met |
| Mutants, own bench | sign-off's release bar | top 93.3% of all, 95.0% of control; slice 96.7%, 100% | sign-off | met |
| Size, synthesized | about 83,000 instances | 83,444 (slice 17,776, top 12,340) | sign-off | met |
| Size, placed | about 83,000 instances | 114,252 (slice 23,607, top 19,824), 38% above | own record | reported |
| Outline, locked goal | slice 1,216,000 um2, top 5,836,000 um2 | 1,172,814 um2, 5,659,941 um2 | sign-off | met |
| Sign-off at the release bars | SIGNOFF PASS | PASS (30 checks), PASS (31 checks) | sign-off | met |
| Setup, slow corner | 0 ns | slice +0.072 ns, top +0.880 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | slice +0.065 ns, top +0.058 ns (both fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.034 ns (flat, func, shift and capture, fast) | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.085 ns (flat), +0.116 ns (slice), +0.118 ns (top) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +4.32 ns setup, +0.18 ns hold | own check | met |
| Hold buffers | under 10% of cell area | slice 1.63%, top 6.34% | own check | met |
| clk_core insertion | 5.1 ns | 3.280 ns (flat) | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.664 ns (flat) | own check | met |
| Macro clock lead | 0.2 to 0.5 ns | 0.222 to 0.477 ns (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.065 ns, 0.084 ns (flat) | own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.071%, 0.415% (strap ends as sources) | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer; 34 chains shift | own check | met |
| Channel between slices | under 40 um | 30.24 um | own check | met |
| Outline | about 5:1 | 4.91:1 | own check | met |
| DRC and LVS | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Hand-off package | every view of each level | complete: slice 24 files, top 43 files | own check | met |
| One clean make signoff passes | every level and check | passed in 2 h 45, 17 of 17 steps | run r20 | met |

`signoff/pending` is empty, because every check of both levels passes. The
one open item is the clean rebuild, which is an exit criterion and not a
check. Against release 1.0, standard-cell area fell by 21,573 um2 per slice
(482,786 to 461,213 um2) and by 3,378 um2 at the top (435,483 to 432,105
um2), where the ties' gain of 18,593 um2 was spent mostly on shift hold
cells. Run r19's record and `runs/instance_kinds.txt` give the figures by
kind.

## Smallest margins

The three smallest setup and hold margins of each level in run r19 are
listed below, as `runs/margins.txt` gives them. Every one meets its limit.

| Level | Check | Slack (ns) | Path | What limits it |
|---|---|---|---|---|
| slice | setup, func slow | +0.072, +0.203, +0.284 | `inner_grant[2]` to `outer_grant[2]`, bits 3 and 6 | the 20% of the period that the port budgets leave for the grant's feedthrough across the slice; flat, the grant to slice 0 keeps +4.32 ns |
| slice | hold, func fast | +0.065, +0.076, +0.077 | `u_bank0.write_data[28]` to bank 0's `A_DIN[28]`, and the bank address | the macro's input hold at the fast corner, repaired to 50 ps on the flow's extraction |
| top | setup, func slow | +0.841, +0.889, +0.890 | `engine_select_q` to the slot engine's `waited_q` | the slot decision's logic in one cycle after the calendar word |
| top | hold, shift fast | +0.050 | `fab_credit` to `u_fabric_tx.credit_q` | the 0 ns minimum input delay in shift |
| top | hold, func fast | +0.071, +0.073 | shadow calendar write data and address to calendar 0 | the macro's input hold |
| flat | setup, func slow | +0.592, +0.621, +0.641 | `engine_select_q` to `waited_q`, and a configuration counter | as for the top, read 0.25 ns lower in the flat session |
| flat | hold, shift and capture fast | +0.034 | `u_slice1/u_bank0.write_data[28]` to its `A_DIN[28]` | the slice's +0.065 ns, about 30 ps less with the top's tree delivering the slice's clock |

## Open points and known weaknesses

These are open items, met targets with thin margins, reported figures, and
things that no check covers.

* The top's clock tree stage is not exactly repeatable: runs r19 and r20
  differ from it on, by hundredths of a um in a few gated nets. The cause
  was not traced.
* The top's hold cells rose from 2.79% to 6.33% of its cell area (744 to
  1,676), because the 0.10 ns shift margin applies to every shift endpoint
  of the top and not only to the slices' scan inputs that need it. It is
  within the 10% budget but spends most of the top's tie gain.
* The top still gives each of its 186 tie cells on slice pins and ports one
  pin (178 in the end pockets), so that no tie net crosses into a slice.
* The placed instance count, 114,253, is 38% above the size requirement's
  figure, which the synthesized count meets (Design Specification, section
  9.8).
* The timing views have no supply pins and no `shift` view, and the top's
  clock-tree-path values in its Liberty are not usable (min above max);
  the Integration Notes, section 4, give the insertion delays from run r17.
  They were not read again on run r19's layouts.
* Neither level's sign-off checked metal density; the chip's fill and
  density check must cover the block.
* The limit of three pending events per counter, and the loss of a fourth,
  is tested on one counter (slice 1's framing errors, `test=config_starve`),
  while slot events are 8 core cycles apart. The 16-bit counters' saturation
  at 65,535 is tested on the counter module alone (`make counter-unit`). No
  top-level run reaches it, because that takes about a millisecond of
  simulation, beyond the bench's time budget.
* Four mutants survive because they change no port in any cycle (Design
  Specification, section 13.2).
* `test=spacing` fails when run with Verilator's random initial values
  (`+verilator+rand+reset+2 +verilator+seed+4`): configuration counters read
  random values after reset. A trace showed a reset synchronizer whose output
  starts low and so never makes the falling edge that the simulator's
  asynchronous reset waits for, while the counters' clock gates stay closed.
  Silicon resets them, because the reset is level-sensitive. The sign-off
  command's three random starts and its all-ones start pass.
* Slice and top flow scripts still repeat each other in places (reports,
  synthesis, global route, routing, views).

## Release 1.0

This is release 1.0, built from commit `9ded884`. The release run r18
was one `make signoff` in a clean clone of that commit, beside the locked
limits, with an empty build folder and an empty home. It rebuilt both
levels from RTL to GDS and ran the sign-off command at the release bars
(`signoff run --release`), where an open row fails, the mutation score binds
on the design's own bench, and the locked limits and goals are judged. It
gave `SIGNOFF PASS imw_slice` (30 checks) and `SIGNOFF PASS imw_top` (31
checks). Every check of the project's own passed on the same layouts, and
the hand-off package of each level was written and found complete. The
commits after `9ded884` change documents, run records and two record
scripts (the margin summary and the hand-off manifest's working-tree test),
and none changes the design, its constraints or the flow. The RTL is frozen
at commit `677047b`.

![Routed slice of run r18](runs/imw_slice_r18_final.png)

### Targets and results of run r18

The figures come from release run r18. Sign-off figures are the `signoff`
command's; "own check" marks a figure from the project's own scripts in the
same run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Fabric throughput | 8 `clk_fab` cycles per copy | 8.000 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32.000 | bench `test=workload` | met |
| Testbench | 12 runs pass | 12 of 12 at both levels, on RTL and netlists | sign-off | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches (top); 98.5%, 97.8% (slice) | sign-off | met |
| Mutants, own bench | sign-off's release bar | top 93.3% of all, 95.0% of control; slice 96.7%, 100% | sign-off | met |
| Size, synthesized | about 83,000 instances | 83,444 (slice 17,776, top 12,340) | sign-off | met |
| Size, placed | about 83,000 instances | 128,142 (slice 26,696, top 21,358), 54% above | own record | reported |
| Outline, locked goal | slice 1,216,000 um2, top 5,836,000 um2 | 1,215,379 um2, 5,835,139 um2 | sign-off | met |
| Sign-off at the release bars | SIGNOFF PASS | PASS (30 checks), PASS (31 checks) | sign-off | met |
| Setup, slow corner | 0 ns | slice +0.081 ns, top +0.826 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | slice +0.025 ns, top +0.051 ns (both fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.005 ns (flat, shift, fast); capture +0.015 ns | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.057 ns (slice and flat), +0.109 ns (top) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +4.17 ns setup, +0.18 ns hold | own check | met |
| Hold buffers | under 10% of cell area | slice 1.32%, top 2.79% | own check | met |
| clk_core insertion | 5.1 ns | 3.191 ns (flat) | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.642 ns (flat) | own check | met |
| Macro clock lead | 0.2 to 0.5 ns | 0.236 to 0.477 ns (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.069 ns, 0.087 ns (flat) | own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.125%, 0.405% (strap ends as sources) | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer; 34 chains shift | own check | met |
| Slice utilization at start | 52% | 52.00% | own check | met |
| Channel between slices | under 40 um | 30.24 um | own check | met |
| Outline | about 5:1 | 5,435.52 x 1,073.52 um (5.06:1) | own check | met |
| DRC and LVS | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Hand-off package | every view of each level | complete: slice 24 files, top 43 files | own check | met |
| One clean make signoff passes | every level and check | passed in 2 h 19 | run r18 | met |

The size requirement's figure of about 83,000
instances matches the synthesized netlists. Placement adds 44,698 cells:
tie cells, clock trees, repair and hold buffers, port buffers and antenna
diodes, broken down by kind in the Design Specification, section 9.8, and in
`runs/r18_instance_kinds.txt`. No cell was added or removed to meet the figure.

### Smallest margins of run r18

The three smallest setup and hold margins of each level in run r18 are
listed below, as `runs/r18_margins.txt` gives them. Every one meets its limit,
and no change is planned.

| Level | Check | Slack (ns) | Path | What limits it |
|---|---|---|---|---|
| slice | setup, func slow | +0.081, +0.124 | `inner_grant[5]` to `outer_grant[5]`, and bit 4 | the 20% of the period that the port budgets leave for the grant's feedthrough across the slice; flat, the grant to slice 0 keeps +4.17 ns |
| slice | setup, func slow | +0.564 | `nonempty_q` of class 13 to `inner_offer[13]` | the 25% of the period in which a registered output must leave the slice |
| slice | hold, func fast | +0.025, +0.025, +0.026 | `bank1_bist_write_data[0]` to bank 1's `A_BIST_DIN[29]` to `[31]` | the macro's input hold at the fast corner; hold repair aims at 50 ps on the flow's own extraction, and sign-off, with minimum RC, reads 25 ps |
| top | setup, func slow | +0.826, +0.830, +0.835 | `engine_select_q` to the slot engine's `waited_q[4]`, `[5]`, `[2]` | the slot decision's logic in one cycle after the calendar word |
| top | hold, shift fast | +0.051 | `slice1_scan_in[0]` to slice 1's `scan_in[0]` | the 0 ns minimum input delay in shift against the slice view's hold at its pin |
| top | hold, fast | +0.057, +0.057 | `rx1_data[1]` to slice 1's `rx_data[1]` (func slow); `fab_ctrl[0]` register to its port (func fast) | the port framer's 0.8 ns minimum input delay, and the fabric's 0.3 ns hold requirement |
| flat | setup, func slow | +0.608, +0.613, +0.617 | the top's `engine_select_q` to `waited_q` paths above | as for the top; the flat session reads the same paths 0.22 ns lower, a difference not traced |
| flat | hold, shift fast | +0.005 | `slice1_scan_in[0]` to slice 1's first chain register `rx_ready` | the 0 ns minimum scan input delay, counted from the `clk_core` register mean, against slice 1's `clk_rx` tree, which reaches that register later |
| flat | hold, shift and capture fast | +0.015, +0.015 | `bank1_bist_write_data[0]` to bank 1's `A_BIST_DIN[29]`, slices 0 and 1 | the slice's +0.025 ns, 10 ps less with the top's clock tree delivering the slice's clock |

## Hand-off

`make signoff` ends with `make -j3 handoff`, which writes one folder per
level, `build/handoff/imw_slice` and `build/handoff/imw_top`: GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF of
the three extraction corners written by the flow, SDC of `func`, `shift` and
capture, and the hold reports by mode and corner, the flat checks' among
them, with a manifest that the same target checks for completeness. The
Integration Notes give the as-built outline, pins, supply, clocks, scan
chains and march test, and the configuration register map is in the
Interface Specification, section 7.3. `runs/hold_signoff.txt` summarizes
hold by level, mode and corner (run r19).

## Layout

```
doc/          specification, interface, design review, protocol models, integration notes
rtl/          SystemVerilog: common wrappers, slice, top
tb/, model/   self-checking testbench, reference model, Murphi models
constraints/  SDC by level and mode (func, shift, capture)
flow/         Yosys and OpenROAD scripts, one per stage, driven by make
signoff/      sign-off configuration, locked limits and the pending list
scripts/      own checks (floorplan, scan shift, four-state reset, flat timing, clock trees), records, hand-off
runs/         run table, run records, hold, size and margin summaries, layout pictures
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
at both levels, the counter unit testbench and its bad case, the slice flow
to legal placement with its floorplan, constraint and scan checks, the
four-state reset simulation, the top's synthesis, and the early sign-off of
both levels. `make signoff` rebuilds both levels from RTL to GDS, runs
sign-off on each at the release bars and every own check, writes
`runs/hold_signoff.txt`, `runs/instance_kinds.txt` and `runs/margins.txt`,
and ends with the hand-off package (2 h 19 in run r18 on this machine). It also
runs the flat hold gate after the top's build and the check that every
supply shape lies inside the top's outline, with its bad case.
`make flat-checks` runs the checks across the hierarchy on the latest
layouts, and `make flat-checks-bad`, `make handoff-check-bad` and `make
handoff-load-bad` show those checks failing on their bad inputs.
