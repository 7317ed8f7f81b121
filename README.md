# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros, 83,444 synthesized cells and 128,142 placed
standard cells over both levels.

![Routed slice of run r18 by unit: macros grey, class queues cyan, rx FIFO green, clock tree red, hold cells orange](runs/imw_slice_6_final.png)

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

## Targets and results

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

`signoff/pending` is empty. The size requirement's figure of about 83,000
instances matches the synthesized netlists. Placement adds 44,698 cells:
tie cells, clock trees, repair and hold buffers, port buffers and antenna
diodes, broken down by kind in the Design Specification, section 9.8, and in
`runs/instance_kinds.txt`. No cell was added or removed to meet the figure.

## Smallest margins

The three smallest setup and hold margins of each level in run r18 are
listed below, as `runs/margins.txt` gives them. Every one meets its limit,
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

## Open points and known weaknesses

These are met targets with thin margins, reported figures, and things that
no check covers or that release 1.0 leaves as they are.

* The flat shift hold at the fast corner keeps 5 ps (`slice1_scan_in[0]`
  into `u_slice1/rx_ready`), so the chip's scan input timing decides whether
  it holds (Integration Notes, section 8).
* Tie cells: every register without a reset has a tie cell of its own on its
  reset pin, 3,264 per slice in the final layout (23,689 um2, 4.9% of the
  slice's cell area) and 2,882 at the top. Sharing tie cells is the first
  area recovery after release 1.0.
* The placed instance count, 128,142, is 54% above the size requirement's
  figure, which the synthesized count meets (Design Specification, section
  9.8).
* The top's core fills its die, so `VSS` shapes on its south and north edges
  reach 0.63 um beyond the outline (Integration Notes, section 3).
* The slice's timing views take the extracted capacitance unscaled at every
  corner, as the top was built and signed off with them. The flat checks
  time the slices on the sign-off scale and pass.
* The timing views have no supply pins and no `shift` view, and the top's
  clock-tree-path values in its Liberty are not usable (min above max);
  the Integration Notes, section 4, give the insertion delays.
* Neither level's sign-off checked metal density; the chip's fill and
  density check must cover the block.
* The limit of three pending events per counter, and the loss of a fourth,
  is tested on one counter (slice 1's framing errors, `test=config_starve`),
  while slot events are 8 core cycles apart. The 16-bit counters' saturation
  at 65,535 is tested on the counter module alone (`make counter-unit`). No
  top-level run reaches it, because that takes about a millisecond of
  simulation, beyond the bench's time budget.
* The twelve bench runs took 34.6 s (slice) and 35.5 s (top) together in run r18, close to the
  sign-off command's guide of 40 s.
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
  synthesis, global route, routing, views). They are left as they are
  because any change rebuilds the signed-off layouts.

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
hold by level, mode and corner.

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
and ends with the hand-off package (2 h 19 in run r18 on this machine).
`make flat-checks` runs the checks across the hierarchy on the latest
layouts, and `make flat-checks-bad`, `make handoff-check-bad` and `make
handoff-load-bad` show those checks failing on their bad inputs.
