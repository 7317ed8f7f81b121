# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros.

![Placed top level: four slices (grey), calendars and the top strip by unit](runs/imw_top_4_place.png)

The design is **not signed off**. The figures below come from commit
`c5f5a27` and the runs named in the table. Physical figures are from placement
with ideal clocks (run r02 for the slice, the top flow's first placement for
the top); nothing has been routed and signed off yet.

## Targets and results

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Fabric throughput | 8 `clk_fab` cycles per copy | 8.000 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32.000 | bench `test=workload` | met |
| Testbench | 12 runs pass | 12 of 12 at both levels | `signoff --only bench` | met |
| Mutants, all modules | 26 of 30 caught | 24 of 30 | run r03 | open |
| Mutants, control logic | 14 of 20 caught | 14 of 20 | run r03 | met |
| Coverage | 90% lines and branches | not run | from RTL freeze | open |
| Slice size | about 17,400 cells | 17,829 (synthesis) | run r01 | met |
| Top size | about 13,600 cells | 12,837 (synthesis) | top flow | met |
| clk_core setup, slow corner | 0 ns slack (trial: -0.43 ns) | slice +0.255, top +0.398 (placement) | r02, top flow | trial met |
| Hold, every corner and mode | 0 ns slack | not routed | | open |
| Hold buffers | under 10% of cell area | not built | | open |
| clk_core insertion and skew | 5.1 ns, 0.7 ns | no clock tree yet | | open |
| Port and fabric domain skew | 0.5 ns | no clock tree yet | | open |
| Static IR drop | slice 2.0%, top 1.0% | not run | | open |
| Scan chains | at most 700 flops | slice 7 x 579, top 6 x 676 | flow | met |
| Slice utilization at start | 52% | 52.0% | r02 | met |
| Channel between slices | under 40 um | 30.24 um | top flow | met |
| Outline | about 5:1 | 5,520 x 1,020.6 um (5.4:1) | top flow | met |
| DRC and LVS | clean | not run | | open |

What is open stands in `signoff/pending` with its figure.

## Layout

```
doc/          specification, interface, design review, integration notes
rtl/          SystemVerilog: common wrappers, slice, top
tb/, model/   self-checking testbench and reference model
constraints/  SDC by level and mode (func, shift)
flow/         Yosys and OpenROAD scripts, one per stage, driven by make
signoff/      sign-off configuration and locked limits of both levels
scripts/      the project's own checks (floorplan, scan shift, four-state reset)
runs/         run table, run records and layout pictures
tests/cases/  bad inputs that each own check must fail on
```

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only a `SIGNOFF PASS` counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` needs Debian's `rumur`.

## Test

```
make ci
```

This runs the testbench and the mutation check through `signoff` at both
levels, the slice flow to legal placement with its floorplan, constraint and
scan checks, the four-state reset simulation, the top's synthesis, and the
early sign-off of both levels. `make bench` runs only the testbench.
