# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros and 83,444 synthesized cells over both levels.

![Routed slice of run r17 by unit: macros grey, class queues cyan, rx FIFO green, clock tree red, hold cells orange](runs/imw_slice_6_final.png)

The design is signed off. One `make signoff` from a clean checkout of commit
`1d36941` (run r17) rebuilt both levels from RTL to GDS and gave
`SIGNOFF PASS imw_slice` (28 checks) and `SIGNOFF PASS imw_top` (30
checks), and every check of the project's own passed on the same layouts:
flat timing across the hierarchy in `func`, `shift` and capture at three
corners, clock trees, hold-cell share, floorplan and scan shift. The figures
below come from run r17. The commits after `1d36941` change documents only.
The RTL is frozen at commit `677047b`.

## Targets and results

The figures come from run r17, `make signoff` from a clean checkout of
commit `1d36941`. Sign-off figures are the `signoff` command's; "own check"
marks a figure from the project's own scripts in the same run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Fabric throughput | 8 `clk_fab` cycles per copy | 8.000 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32.000 | bench `test=workload` | met |
| Testbench | 12 runs pass | 12 of 12 at both levels, on RTL and netlists | sign-off | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches (top) | sign-off | met |
| Mutants | sign-off's bar | top 93.3% and 95.0% caught, slice 96.7% and 100% | sign-off | met |
| Size | about 83,000 cells | 83,444 synthesized over all levels | sign-off | met |
| Sign-off, slice and top | SIGNOFF PASS | PASS (28 checks), PASS (30 checks) | sign-off | met |
| Setup, slow corner | 0 ns | slice +0.081 ns, top +0.826 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | slice +0.025 ns, top +0.051 ns (both fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.005 ns (flat, shift, fast); capture +0.015 ns | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.057 ns (slice and flat), +0.109 ns (top) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +4.17 ns setup, +0.18 ns hold | own check | met |
| Hold buffers | under 10% of cell area | slice 1.32%, top 2.79% | own check | met |
| clk_core insertion | 5.1 ns | 3.191 ns (flat) | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.642 ns (flat) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.069 ns, 0.087 ns (flat) | own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.125%, 0.405% (strap ends as sources) | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer; 34 chains shift | own check | met |
| Slice utilization at start | 52% | 52.00% | own check | met |
| Channel between slices | under 40 um | 30.24 um | own check | met |
| Outline | about 5:1 | 5,435.52 x 1,073.52 um (5.06:1) | own check | met |
| DRC and LVS | clean | 0 markers and LVS clean at both levels | sign-off | met |
| One clean make signoff passes | every level and check | passed in 2 h 39 | run r17 | met |

`signoff/pending` is empty. Run r16, the same command on commit `2e53700`,
passed as well and built the same layouts, as did runs r14 and r15 in a
working folder. The outline for the limits is the floorplan of these runs:
die 5,435.52 x 1,073.52 um (5.06:1), slices 1,164.96 x 1,043.28 um with a
core of 1,154.40 x 1,028.16 um, 52.0% utilization at the start.

## Open points and weaknesses

These are met targets with thin margins, reported figures outside the plan,
and things that no check covers.

* The flat shift hold at the fast corner keeps 5 ps (`slice1_scan_in[0]`
  into `u_slice1/rx_ready`).
* Calendar 0's clock pin leads the register mean by 0.466 ns, outside the
  plan's 0.2 to 0.4 ns. This is reported by the clock check and is not a limit.
* The limit of three pending events per counter, and the loss of a fourth,
  is tested on one counter (slice 1's framing errors, `test=config_starve`),
  while slot events are 8 core cycles apart. The 16-bit counters' saturation
  at 65535 is tested on the counter module alone (`make counter-unit`). No
  top-level run reaches it, because that takes about a millisecond of
  simulation, beyond the bench's time budget.
* The twelve bench runs took 37.1 s together in run r17 (slice sign-off, on a
  loaded machine), close to the sign-off command's guide of 40 s.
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
* Every register without a reset gets a tie cell at scan insertion (3,585
  per slice), which costs area but no timing.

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
writes `runs/hold_signoff.txt` (about 2 h 40 on this machine). `make
flat-checks` runs the checks across the hierarchy on the latest layouts.
The last step of `make signoff`, `make -j3 handoff`, writes the hand-off
package of each level to `build/handoff/imw_slice` and `build/handoff/imw_top`,
with a manifest that the same target checks for completeness.
