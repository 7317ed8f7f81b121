# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros.

![Routed slice by unit: macros grey, class queues cyan, rx FIFO green, clock tree red, hold cells orange](runs/imw_slice_6_final.png)

The design is **not signed off**. The slice has been routed and judged by
`signoff` (run r06), which passed every check but slew on five pins. The top has been routed once on an earlier slice and
placed on the current chain order (run r08). The RTL is frozen at commit
`677047b`. The figures below come from commit `8555eb4` and the runs named in
the table (records in `runs/`).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Fabric throughput | 8 `clk_fab` cycles per copy | 8.000 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32.000 | bench `test=workload` | met |
| Testbench | 12 runs pass | 12 of 12 at both levels | sign-off `bench` | met |
| Mutants | 26 of 30, 14 of 20 caught | 28 of 30, 19 of 20 | sign-off `mutants` | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches | sign-off `coverage` | met |
| Slice size | about 17,400 cells | 17,829 (synthesis, depth 22) | r01 | met |
| Top size | about 13,600 cells | 12,837 (synthesis) | r04 | met |
| Slice setup, slow corner | 0 ns | +0.004 ns | r06 sign-off | met |
| Slice hold, every corner and mode | 0 ns | +0.049 ns (shift, fast) | r06 sign-off | met |
| Slice slew | kit limits | 5 bank 0 data pins over (0.762 ns vs 0.595 ns) | r06 sign-off | open |
| Top setup at placement | -0.43 ns (trial) | +0.250 ns | r08 | met |
| Top setup, routed | 0 ns | -5.476 ns on `sliceN_scan_out` (routed on run r05's slice) | top sign-off | open |
| Hold, flat, shift mode | 0 ns | -1.032 ns slow, -0.693 ns fast | own flat check | open |
| Hold buffers | under 10% of cell area | slice 1.38%, top 2.65% (before routing on the new slice) | r06, own check | met so far |
| clk_core insertion | 5.1 ns | 3.306 ns (flat, on run r05's slice) | own check | met so far |
| clk_core skew, five trees | 0.7 ns | 0.939 ns | own check | open |
| Port and fabric domain skew | 0.5 ns | 0.108 ns, 0.080 ns | own check | met so far |
| Static IR drop, slice | 2.0% | 0.057% | r06 sign-off | met |
| Static IR drop, top | 1.0% | not run | | open |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 676 or fewer | flow | met |
| Slice utilization at start | 52% | 51.98% | r06 | met |
| Channel between slices | under 40 um | 30.24 um | r07 | met |
| Outline | about 5:1 | 5,717.76 x 1,020.60 um (5.6:1) | r07 | met |
| Slice DRC and LVS | clean | 0 markers, LVS clean | r06 sign-off | met |
| Top DRC and LVS | clean | not run | | open |

The routed top's `-5.476 ns` comes from slice chains that ended on
port-clock registers. Commit `8555eb4` ends every slice chain on a
core-clock register, and the top placed on such a slice meets setup (run
r08); the slice and the top must be routed again with it. What is open
stands in `signoff/pending` with its figure.

## Layout

```
doc/          specification, interface, design review, protocol models, integration notes
rtl/          SystemVerilog: common wrappers, slice, top
tb/, model/   self-checking testbench, reference model, Murphi models
constraints/  SDC by level and mode (func, shift)
flow/         Yosys and OpenROAD scripts, one per stage, driven by make
signoff/      sign-off configuration and locked limits of both levels
scripts/      the project's own checks (floorplan, scan shift, four-state reset, flat timing)
runs/         run table, run records and layout pictures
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
synthesis, and the early sign-off of both levels. `make bench` runs only the
testbench, `make model` the protocol models, `make flat-checks` the checks
across the hierarchy on the latest layouts.
