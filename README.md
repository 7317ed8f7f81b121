# Jonesboro-IMW

Jonesboro-IMW is the ingress multicast writer of a time-slotted cell-switch line
card, built in IHP SG13G2 for a 115 MHz core clock. Four identical hardened
slices (`imw_slice`) each take 64-byte cells from one 1 Gb/s port, store them
once in two 512x64 SRAM banks and queue one pointer per destination class. The
top level (`imw_top`) steps through a 256-slot frame calendar, grants one
slice per slot round-robin and sends the copy on a 64-bit fabric bus. The
design holds 14 SRAM macros, 84,375 synthesized cells and 111,795 placed
standard cells over both levels (run r42), in an outline of 5,272.32 x
1,073.52 um.

![Routed slice of run r42 by unit: macros grey, class queues cyan, clock tree red, hold cells orange](runs/imw_slice_r42_final.png)

This is release 1.5, built from commit `98b8b2f`. It keeps release 1.4's
RTL and testbench. Every SRAM input that logic drives now takes an antenna
diode at both levels, the top's clock-tree stage adds a buffer level
wherever a tree buffer drives more than the fanout limit of 8, and two
project checks are new: the testbench on the RTL from all-ones and random
starts, and antenna ratios on each final GDS with a diode counted only from
the metal that joins it. Its figures come from run r42, one `make signoff`
of that commit in a fresh clone beside the locked limits, with an empty
build folder and an empty home: all 21 steps passed in 62 minutes. It gave
`SIGNOFF PASS imw_slice` (30 checks) and `SIGNOFF PASS imw_top` (31 checks)
at the release bars, the antenna check found no gate over the limit of 200
at either level, and every other project check passed. Run r44, one
`make signoff` of commit `7282e80` (documents, records, the pending list and
the antenna check's report changed from `98b8b2f`), passed all 21 steps in
66 minutes with final DEFs and netlists of the same SHA-256 as run r42's.
The sign-off's own
antenna check cannot see the metal and gates inside the SRAMs and slices,
so that item stays open in `signoff/pending` with a reason that starts
with 'tool:', and `make antenna-slice` and `make antenna-top` stand in for
it. Releases 1.4 (run r38), 1.3 (run r34), 1.2 (run r33), 1.1 (run r20) and
1.0 (run r18) follow further down.

## Release 1.5

### What changed from release 1.4

Release 1.5 changes the flow at both levels and adds two checks. The RTL,
testbench, constraints, pins and outline stay as release 1.4 has them.

* Each SRAM input that logic drives takes an `sg13g2_antennanp` just
  outside the macro's halo, on the edge the pin lies on, before the first
  global route (`flow/scripts/sram_diodes.tcl`; Design Specification,
  section 9.10): 377 in each slice and 114 at the top. The macro's LEF gives
  the ratio of its own wire from each pin to its gates, up to 82 for an
  address pin, which the router's check never adds to its metal. On
  release 1.4's slice layout the check below found two gates inside bank 1,
  beside its address pins, at 245.8 against 200 (run r43). Inputs driven by
  a tie cell take none, since their wires stay within 40 um of the tie and
  a diode would count against the tie's fanout.
* The top's clock-tree stage splits the loads of any tree buffer that
  drives more than 8 pins under new tree buffers. With the new slice the
  tree builder left the `tck` root driving 16 leaf buffers, which failed the
  top's sign-off in run r41; in run r42 the stage added two buffers there.
* `make bench-starts` builds the testbench with Verilator's unique initial
  values and runs all 12 of its runs from all ones and from two random
  starts. The sign-off command's testbench runs start every register at
  zero, so a register whose reset to zero is lost behaves there as if
  reset: the class queues' full flag without its reset passed every CI
  step.
  `make bench-starts-bad` applies that fault to the class queues' full flag
  (`tests/cases/class_queues_full_unreset.txt`), and all 12 runs from all
  ones fail with copies never sent.
* `make antenna-slice` and `make antenna-top` run a copy of the kit's
  antenna deck, written into the build folder at run time, on each final
  GDS, in which a diode or driver protects a gate only from the layer that
  joins them. `make antenna-bad` writes a two-gate case
  (`tests/cases/antenna_case.py`) that the check must fail on both gates:
  a plain Metal1 wire, and a Metal2 wire whose diode only Metal3 joins,
  which the kit's own deck passes.

The runs are recorded in `runs/r42_release.rst`.

### Release 1.5 targets

Figures of run r42 at commit `98b8b2f`, at the typical corner with the
workload's activity for power. Sign-off figures are the `signoff` command's;
"own check" marks a figure from the project's own scripts on the same
layouts.

| Target | Limit | Run r38 (release 1.4) | Run r42 | Source | State |
|---|---|---|---|---|---|
| Antenna ratio on the GDS, inside macros and slices | 200 | not measured; 245.8 on the same slice layout rebuilt (run r43) | no gate over 200 at either level | own check | met |
| Antenna, sign-off's check | clean | passed | passed at both levels | sign-off | met; cannot see inside macros, see `signoff/pending` |
| Testbench from all-ones and random starts | every run passes | not run | 36 of 36 runs | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.669 ns | 0.675 ns (flat) | own check | met |
| clk_core insertion | 5.1 ns | 3.790 ns | 3.817 ns (flat) | own check | met |
| Hold cells, top / slice | at most 3.0% / 3.0% | 2.51% / 1.30% | 2.45% (581 cells) / 1.30% (338 cells) | own check | met |
| Hold buffers | under 10% of cell area | slice 1.30%, top 2.51% | slice 1.30%, top 2.45% | own check | met |
| Macro clock lead | 0.2 to 0.5 ns | 0.237 to 0.329 ns | 0.221 to 0.292 ns over the mean of all five trees (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.255, 0.206 ns | 0.307 ns (each `clk_rx`), 0.288 ns (`clk_fab`) (flat) | own check | met |
| Setup, slow corner | 0 ns | slice +0.165, top +0.289 ns | slice +0.087 ns, top +0.330 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | slice +0.056, top +0.081 ns | slice +0.052 ns, top +0.081 ns (fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.038 ns | +0.034 ns (flat, func, shift and capture, fast) | own check | met |
| Flat shift hold, fast | at least +0.020 ns | +0.038 ns | +0.034 ns in shift and capture | own check | met |
| Setup across the hierarchy | 0 ns | +0.130 ns | +0.189 ns (flat, func, slow) | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.087 ns | +0.096 ns (flat), +0.106 ns (top), +0.096 ns (slice) | own check | met |
| Flat shift hold at the slice scan inputs, fast | at least +0.050 ns | +0.209 ns | +0.182 ns (slice 2; +0.182 to +0.211 ns over the four) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +3.78 ns setup, +0.211 ns hold | at least +3.80 ns setup, +0.200 ns hold | own check | met |
| Clock power, top's own cells | at most 4.40 mW | 2.87 mW | 2.88 mW | sign-off, own split | met |
| Total power, slice / top | at most 9.30 / 51.00 mW | 7.72 / 43.25 mW | 7.73 / 43.30 mW | sign-off | met |
| Tree buffers and dummy loads, top | at most 1,150, 28,000 um2 | 717 cells, 13,122 um2 | 713 cells, 13,093 um2 | own record | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.129%, 0.357% | 0.134%, 0.358% | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 581 or fewer, top 6 x 677 or fewer | the same; 34 chains shift | own check | met |
| Size, placed | about 83,000 instances | 110,118 | 111,795 (slice 23,379, top 18,279), 35% above | own record | reported |
| DRC and LVS | clean | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Sign-off at the release bars | | SIGNOFF PASS at both levels | `SIGNOFF PASS imw_slice` (30 checks), `SIGNOFF PASS imw_top` (31 checks) | sign-off | met |
| One clean make signoff passes | every level and check | run r40: 18 of 18 steps | run r42: 21 of 21 steps; run r44 of `7282e80`: 21 of 21, same final DEFs | runs r42, r44 | met |

The records of run r42 are `runs/r42_hold_signoff.txt`,
`runs/r42_hold_causes.txt`, `runs/r42_instance_kinds.txt`,
`runs/r42_margins.txt` and `runs/r42_power_kinds.txt`, and the routed top
is pictured in `runs/imw_top_r42_final.png`.

### Smallest margins of run r42

The smallest setup and hold margin of each level, as `runs/r42_margins.txt`
gives them.

| Level | Check | Slack (ns) | Path |
|---|---|---|---|
| slice | setup, func slow | +0.087 | `inner_grant[1]` to `outer_grant[1]`, the grant's feedthrough across the slice |
| slice | hold, func fast | +0.052 | `u_bank0.write_data[47]` to bank 1's `A_DIN[47]` |
| top | setup, func slow | +0.330 | `u_config_unit.west_ctrl[3]` to the enable of egress FIFO entry 9 |
| top | hold, shift fast | +0.081 | `u_slot_engine.slot_q[1]` to calendar 0's `A_ADDR[1]` |
| flat | setup, func slow | +0.189 | the top's `west_ctrl[3]` path above |
| flat | hold, shift and capture fast | +0.034 | each slice's `write_data[47]` to bank 1's `A_DIN[47]` |

### What stays open

* `signoff/pending` holds one row, `antenna_inside_macros`: the sign-off's
  antenna check reads the router's database, where each SRAM, and each
  slice at the top, is an abstract without the metal and gates inside it,
  and it passed release 1.4's slice while that layout's GDS held gates at
  245.8 against 200. The project's `make antenna-slice` and `make
  antenna-top` stand in for it; they name no instance or net, only a gate's
  coordinates.
* The tied SRAM inputs have no diode, on the argument above and the
  check's result, not on a bound measured net by net.
* The slice's setup margin fell from +0.165 to +0.087 ns on the grant
  feedthrough, and the spread of the five trees rose to 0.675 ns, 0.025 ns
  under the 0.7 ns limit; neither cause was traced.
* The random starts of `make bench-starts` use seeds 11 and 23. With seed 4,
  `test=spacing` fails for the simulator effect traced under release 1.1
  (a reset synchronizer that starts low makes no falling edge for the
  simulator's asynchronous reset), so a failure from a random start is
  traced before it is taken for a design fault.
* The antenna checks build no GDS of their own and so run in `make signoff`
  and not in CI; CI runs their bad case.
* Carried over from release 1.4: the `tck` chain's estimates at placement
  and global route are 0.7 to 1.2 ns slow, not traced; the scan order
  lengthens the top's wiring (1.57 m in run r42); the testbench's sign-off
  runs took 42 s in release 1.4 against the 40 s the sign-off command names; the
  protocol models run in `make model` and not in CI; and the items of
  release 1.3 listed under release 1.4.

## Release 1.4

Release 1.4 was built from commit `fa6511b`. It kept release 1.3's
RTL, testbench and slice layout and laid the top out again, with its
`clk_core` register tree aimed at the slices' clock pins as routing delivers
them and its scan chains kept together by clock gate. Its figures come from
run r38, the working build of that commit, in which `signoff run --release`
gave `SIGNOFF PASS imw_top` (31 checks) at the release bars and the
project's checks across the hierarchy passed on its layouts. Run r40, one
`make signoff` of commit `f3ad02e` (which differs from `fa6511b` in
documents, records and the pending list alone) in a fresh clone beside the locked limits, with
an empty build folder and an empty home, passed all 18 of its steps in
2 h 25 min: it rebuilt both levels, gave `SIGNOFF PASS imw_slice` (30
checks) and `SIGNOFF PASS imw_top` (31 checks) at the release bars, and
passed the scan shift of all 34 chains, the four-state reset simulation, the
floorplan and supply checks, the bad-input runs and the checks across the
hierarchy, with every sign-off figure and every record equal to run r38's.
The `clk_core` sinks of the five trees spread over 0.669 ns against 0.7 ns,
and the top's hold cells took 2.51% of its cell area against the 3.0%
target.

### What changed from release 1.3

Release 1.4 changes the top's flow alone. The RTL, testbench, constraints,
pins, outline and slice layout stay as release 1.3 has them.

* The top's register tree is delayed by a chain of `sg13g2_buf_1` until its
  mean meets the slices' clock pins plus the slices' register latency. The
  chain is sized on placement estimates and again once the trees are routed
  globally, on global-route estimates, because placement estimates read the
  slice trunk's long wires about 0.2 ns slow. The `clk_rx` chains are sized
  there again against the latest slice `clk_core` pin, and the `clk_fab` and
  `tck` chains against the new register mean.
* The routed ECO measures the register mean on the extracted wires against
  the latest slice pin plus the slice's latency and takes stages from the
  front of the chain when it is more than 0.06 ns late (two in run r38). It
  then lines the `clk_fab` and `tck` register means up with the new mean,
  taking or adding chain stages (seven `sg13g2_buf_1` added to `tck` in run
  r38), because their global-route estimates run up to 1.2 ns slow.
* Inside each clock tree the scan chains take the flops behind one clock
  gate one after another (Design Specification, section 8.1). On release
  1.3's layout all 830 hold cells on scan-data hops padded hops between two
  gates' groups.
* The routed ECO repairs setup with a 0.70 ns margin on its nominal
  extraction, the routed capacitance margin is 15%, above sign-off's 1.12
  scale of the slow corner, and the routed shift ECO repairs slew and
  capacitance too, since the mission mode holds the scan inputs constant
  (Design Specification, section 11.4).
* `make record-hold-causes` writes the hold cells of each level by the kind
  of path that each pads (`scripts/records/hold_causes.tcl`).

No ECO or metal-change script of release 1.3's layout was made, so none
stays behind. The runs are recorded in `runs/r38_release.rst`.

### Release 1.4 targets

Figures of run r38 at commit `fa6511b`, at the typical corner with the
workload's activity for power. Sign-off figures are the `signoff` command's;
"own check" marks a figure from the project's own scripts on the same
layouts. The slice's figures are those of release 1.3's slice layout, which
run r38 left unchanged.

| Target | Limit | Run r34 (release 1.3) | Run r38 | Source | State |
|---|---|---|---|---|---|
| clk_core skew, five trees | 0.7 ns | 0.941 ns | 0.669 ns (flat) | own check | met |
| clk_core insertion | 5.1 ns | 4.087 ns | 3.790 ns (flat) | own check | met |
| Hold cells, top / slice | at most 3.0% / 3.0% | 6.09% / 1.30% | 2.51% (596 cells) / 1.30% | own check | met |
| Hold buffers | under 10% of cell area | 1.30%, 6.09% | slice 1.30%, top 2.51% | own check | met |
| Macro clock lead | 0.2 to 0.5 ns | 0.234 to 0.383 ns | 0.237 to 0.329 ns (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.255, 0.156 ns | 0.255 ns (each `clk_rx`), 0.206 ns (`clk_fab`) (flat) | own check | met |
| Setup, slow corner | 0 ns | +0.165, +0.598 ns | slice +0.165 ns, top +0.289 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | +0.056, +0.065 ns | slice +0.056 ns, top +0.081 ns (fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.028 ns | +0.038 ns (flat, func, shift and capture, fast) | own check | met |
| Flat shift hold, fast | at least +0.020 ns | +0.028 ns | +0.038 ns in shift and capture | own check | met |
| Setup across the hierarchy | 0 ns | +0.451 ns | +0.130 ns (flat, func, slow) | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.027 ns | +0.087 ns (flat), +0.109 ns (top), +0.087 ns (slice) | own check | met |
| Flat shift hold at the slice scan inputs, fast | at least +0.050 ns | +0.136 ns | +0.209 ns (slice 0; +0.209 to +0.293 ns over the four) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +3.24 ns setup, +0.055 ns hold | at least +3.78 ns setup, +0.211 ns hold | own check | met |
| Clock power, top's own cells | at most 4.40 mW | 2.83 mW | 2.87 mW | sign-off, own split | met |
| Total power, slice / top | at most 9.30 / 51.00 mW | 7.72 / 43.11 mW | 7.72 / 43.25 mW | sign-off | met |
| Tree buffers and dummy loads, top | at most 1,150, 28,000 um2 | 717 cells, 13,134 um2 | 717 cells, 13,122 um2 | own record | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.129%, 0.356% | 0.129%, 0.357% | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 581, top 6 x 677 | slice 7 x 581 or fewer, top 6 x 677 or fewer; 34 chains shift | own check | met |
| Size, placed | about 83,000 instances | 110,989 | 110,118 (slice 22,985, top 18,178), 33% above | own record | reported |
| DRC and LVS | clean | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Sign-off at the release bars | | SIGNOFF PASS at both levels | `SIGNOFF PASS imw_slice` (30 checks), `SIGNOFF PASS imw_top` (31 checks) | sign-off | met |
| One clean make signoff passes | every level and check | run r36: 17 of 18 steps | run r40: 18 of 18 steps, `SIGNOFF PASS imw_slice` (30 checks) and `SIGNOFF PASS imw_top` (31 checks), every figure and record equal to run r38's | run r40 | met |

Every other release 1.1 to 1.3 target keeps its run r34 figure below, since
the RTL, testbench, slice layout and the top's outline did not change. The
records of run r38 are `runs/r38_hold_signoff.txt`,
`runs/r38_hold_causes.txt`, `runs/r38_instance_kinds.txt`,
`runs/r38_margins.txt` and `runs/r38_power_kinds.txt`, and the routed top
is pictured in `runs/imw_top_r38_final.png`. Run r40 wrote the same
records, apart from their heading line.

### Smallest margins of run r38

The three smallest setup and hold margins of each level, as
`runs/r38_margins.txt` gives them.

| Level | Check | Slack (ns) | Path | What limits it |
|---|---|---|---|---|
| slice | setup, func slow | +0.165, +0.165, +0.167 | `inner_grant[5]` to `outer_grant[5]`, and bits 1 and 2 | the 20% of the period that the port budgets leave for the grant's feedthrough across the slice |
| slice | hold, func fast | +0.056, +0.062, +0.066 | `u_bank0.write_data[23]` to bank 1's `A_DIN[23]`, a class queue entry to the copy reader's scan input, `write_data[24]` | the macros' input hold at the fast corner |
| top | setup, func slow | +0.289, +0.320, +0.335 | `u_config_unit.west_ctrl[0]` to the enable of egress FIFO entries 22, 10 and 29 | the `west_ctrl` register through the egress FIFO's write decode to the entry clock gates' enables, in one cycle, on longer routed wires than in run r34 |
| top | hold, fast | +0.081, +0.082, +0.088 | BIST and mission addresses to calendar 1's address pins, a drop counter to a configuration register's scan input | the calendars' input hold |
| flat | setup, func slow | +0.130, +0.176, +0.183 | the top's `west_ctrl[0]` paths above | as for the top, read 0.16 ns lower in the flat session |
| flat | hold, shift and capture fast | +0.038 (six paths) | `write_data[23]` to bank 1's `A_DIN[23]` in slices 0 to 2 | the slice's +0.056 ns, 18 ps less with the top's tree delivering the slice's clock |

### What stayed open in release 1.4

No row stood in `signoff/pending` or `tb/pending`, since every check of
both levels passed. The items below were small margins, weaknesses and
items not run; release 1.5 lists those that remain.

* The spread of the five trees, 0.669 ns, leaves 0.031 ns under the
  0.7 ns limit, and the top's own tree sets it: its registers spread over
  0.639 ns (0.534 ns in run r34), from its calendars' clock pins at
  the earliest to its latest register.
* The scan chains kept together by clock gate lengthen the top's wiring from
  1.14 m to 1.58 m (sign-off's wire length), and the top's sign-off setup
  margin falls from +0.598 ns to +0.289 ns on the same paths, the
  configuration unit's `west_ctrl` registers to the egress FIFO entry gates'
  enables, whose routed wires came out longer.
* The top's `tck` registers arrive 0.9 ns before its `clk_core` registers on
  the extracted wires until the routed ECO adds seven stages to their chain:
  the flow's estimates of that chain, at placement and at global route, are
  0.7 to 1.2 ns slow, and the cause was not traced.
* The testbench's sign-off runs took 42 s together at the top, over the
  40 s that the sign-off command names as the point where gate-level runs
  and mutants become slow (Design Specification, section 13.1).
* The protocol models run in `make model` and not in CI; `make model` needs
  Debian's `rumur`.
* Carried over from release 1.3: the top's sign-off and the project's own
  timing sessions read the top's timing differently (flat setup 0.16 ns
  below the top's sign-off on the same paths), a difference not traced; the
  timing views have no supply pins and no `shift` view, and the top's
  clock-tree-path values are not usable (Integration Notes, section 10);
  neither level's sign-off checked metal density; `test=spacing` fails with
  Verilator's random initial values for the traced reason given under
  release 1.1; mutants that change no port survive (Design Specification,
  section 13.2); the counters' saturation is tested on the counter module
  alone; the slice and top flow scripts still repeat each other in places.

## Release 1.3

### What changed from release 1.2

Release 1.3 mends five defects in the RTL and lays both levels out again on
the release 1.2 outline. Each mend has a test of its own that fails on the
release 1.2 RTL (commit `5d5a1bf`) and passes now.

* The transmitter's K counter counts a copy that completes and a discard
  that starts on the same `clk_fab` edge as two steps: the second follows
  one cycle later. After a realignment and a traffic reset, `CREDITS`
  equals the fabric's free buffers (`test=credit_realign`).
* Slot 0 of every realignment drops the copy at the head of the egress FIFO,
  whatever its tag, since no copy is ever prepared for it. A copy prepared
  for a slot that an earlier realignment removed is discarded and counted,
  however close the frame starts come (`test=realign_twice`; the cell
  protocol model's run `cell_protocol_realign`).
* The cell writer counts a rejected, zero-mask or timed-out cell when the
  discarded cell's last beat is consumed. A cell cut by a new first word is
  counted once, as a framing error, and one cut by the port reset not at all
  (`test=cut_cells`).
* The march start synchronizer in `clk_core` resets to 1, as the BIST units'
  start flops do, so a core reset with the start bit left at 1 starts no
  march; the fail bits that `tck` reads are held in `clk_core` without a
  reset (`test=march_core_reset`).
* Each reset clears only its own clock's registers asynchronously. A traffic
  reset reaches the fabric and port sides, and a fabric or port reset the
  core side, as a level through a two-stage synchronizer and a four-phase
  clear handshake for each asynchronous FIFO (Design Specification, section
  7; the Interface Specification, section 3.2, gives the port timing). The sign-off
  crossing check, with each reset entry limited to its own clock's
  synchronizers, lists the old RTL's crossings and passes on the new.
* The flow keeps the release 1.2 outline fixed instead of sizing the slice
  from its synthesized area (Design Specification, sections 9.2 and 9.7).
  The slice starts at 52.07% after its scan stage.
* The slice's routed shift repair leaves the nets of the `clk_core` inputs
  whose budgets are tight (`inner_grant`, `outer_offer`, `outer_beat_data`,
  `outer_beat_ctrl`, `slice_id`, `bist_start`) without delay cells.
* The top's routed ECO sizes up the buffer of each clock net whose register
  or slice clock pin slews over 0.20 ns at the slow corner, about 135 ps at
  sign-off's typical corner, where the limit is 150 ps. In run r34 it sized
  up three (`sg13g2_buf_4` to `sg13g2_buf_8`).

No ECO or metal change of the release 1.2 layout was made for these mends,
so no such script stays behind. The runs are recorded in
`runs/r34_release.rst`.

### Release 1.3 targets

Each mend's test was run on the release 1.2 RTL with the new testbench and
fails there; on the release 1.3 RTL every one passes, in the sign-off runs
of run r34 at both levels. The runs record, `runs/r34_release.rst`, gives
each failure's message.

| Target | Release 1.2 RTL (`5d5a1bf`) | Release 1.3, run r34 | Source | State |
|---|---|---|---|---|
| `CREDITS` equals the fabric's free buffers after realignments and a traffic reset | `test=credit_realign` fails: 0x9b read against 151 free buffers, then a copy sent without credit | passes | sign-off bench, run `credit,credit_realign` | met |
| A copy prepared for a removed slot is never sent, however close two frame starts come | `test=realign_twice` fails: a copy in slot 0 right after a realignment | passes; the protocol model's `cell_protocol_realign` passes and its bad variant `realign_tag_only` fails | sign-off bench, run `frame,realign_twice`; `make model` | met |
| A cut cell counts once, as a framing error, or not at all after a port reset | `test=cut_cells` fails: `DROPS_0_0` reads 8 against 1 | passes | sign-off bench, run `admission,cut_cells` | met |
| A core reset starts no march | `test=march_core_reset` fails: `rx0_ready` low 2,006 ns after the core reset ended | passes | sign-off bench, run `reset_core,march_core_reset` | met |
| Each reset clears only its own clock's registers asynchronously | the crossing check, with each reset entry limited to its own clock's synchronizers, lists 4 crossings at the slice and 12 at the top with no entry | passes at both levels | sign-off `crossings` | met |
| Sign-off at the release bars | | `SIGNOFF PASS imw_slice` (30 checks), `SIGNOFF PASS imw_top` (31 checks) | sign-off | met |
| Every release 1.1 and 1.2 target still met | | all but the top's hold cells and the `clk_core` spread of the five trees, which stay open | see below | two open |

### Release 1.1 and 1.2 targets in run r34

Figures of run r34 at commit `f399cae`, at the typical corner with the
workload's activity for power. Sign-off figures are the `signoff`
command's; "own check" marks a figure from the project's own scripts on the
same layouts.

| Target | Limit | Run r33 (release 1.2) | Run r34 | Source | State |
|---|---|---|---|---|---|
| Clock power, slice | at most 3.30 mW | 1.88 mW | 1.87 mW | sign-off, own split | met |
| Clock power, top's own cells | at most 4.40 mW | 3.01 mW | 2.83 mW | sign-off, own split | met |
| Total power, slice / top | at most 9.30 / 51.00 mW | 7.67 / 42.78 mW | 7.72 / 43.11 mW | sign-off | met |
| Tree buffers and dummy loads, slice | at most 850, 25,000 um2 | 693 cells, 7,644 um2 | 699 cells, 7,757 um2 | own record | met |
| Tree buffers and dummy loads, top | at most 1,150, 28,000 um2 | 712 cells, 13,329 um2 | 717 cells, 13,134 um2 | own record | met |
| Hold cells, top / slice | at most 3.0% / 3.0% | 5.61% / 1.53% | 6.09% / 1.30% | own check | open at the top |
| Flat shift hold at the slice scan inputs, fast | at least +0.050 ns | +0.126 ns | +0.136 ns (slices 0 and 2; +0.136 to +0.179 ns over the four) | own check | met |
| Tie cells on reset pins | at most 600 per slice, 550 at the top | 471, 374 | 471 per slice, 383 at the top | own check | met |
| Largest tie-net fanout | at most 8, electrical check passes | 8 | 8, electrical check passes at both levels | own check, sign-off | met |
| Slice die area | at most 1,185,000 um2 at 52% start | 1,172,814 um2, 51.88% | 1,172,814 um2 (1,124.16 x 1,043.28 um), start 52.07% | sign-off, own check | met |
| Top die area | at most 5,700,000 um2 | 5,659,941 um2 | 5,659,941 um2 (5,272.32 x 1,073.52 um) | sign-off | met |
| Supply shapes past the top's outline | none, on any layer | none | none | own check | met |
| Flat shift hold, fast | at least +0.020 ns | +0.021 ns | +0.028 ns in shift and capture | own check | met |
| Fabric throughput | 8 `clk_fab` cycles per copy | 8 | 8 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32 | 32 | bench `test=workload` | met |
| Testbench | every run passes | every run | every run at both levels, on RTL and netlists | sign-off | met |
| Coverage | 90% lines and branches | 98.7%, 97.6% (top) | 99.0% lines, 97.9% branches (top); 99.1%, 98.5% (slice) | sign-off | met |
| Mutants, own bench | sign-off's release bar | top 93.3%, 95.0% | top 96.7% of all, 95.0% of control; slice 96.7%, 100% | sign-off | met |
| Size, synthesized | about 83,000 instances | 83,444 | 84,167 over the levels (slice 17,887, top 12,619; sign-off's count) | sign-off | met |
| Size, placed | about 83,000 instances | 110,224 | 110,989 (slice 22,985, top 19,049), 34% above | own record | reported |
| Outline, locked goal | slice 1,216,000 um2, top 5,836,000 um2 | met | 1,172,814 um2, 5,659,941 um2 | sign-off | met |
| Setup, slow corner | 0 ns | +0.259, +0.621 ns | slice +0.165 ns, top +0.598 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | +0.034, +0.064 ns | slice +0.056 ns, top +0.065 ns (both fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.021 ns | +0.028 ns (flat, func, shift and capture, fast) | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.078 ns | +0.027 ns (flat), +0.068 ns (top), +0.087 ns (slice) | own check | met |
| Grant and offer budgets, 4 placements | met flat | +4.27 ns, +0.13 ns | at least +3.24 ns setup, +0.055 ns hold | own check | met |
| Hold buffers | under 10% of cell area | 1.53%, 5.61% | slice 1.30%, top 6.09% | own check | met |
| clk_core insertion | 5.1 ns | 4.016 ns | 4.087 ns (flat) | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.679 ns | 0.941 ns (flat) | own check | missed |
| Macro clock lead | 0.2 to 0.5 ns | 0.243 to 0.352 ns | 0.234 to 0.383 ns (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.241, 0.164 ns | 0.255 ns (each `clk_rx`), 0.156 ns (`clk_fab`) (flat) | own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.076%, 0.311% | 0.129%, 0.356% (strap ends as sources) | sign-off | met |
| Scan chains | at most 700 flops | 7 x 580, 6 x 668 | slice 7 x 581 or fewer, top 6 x 677 or fewer; 34 chains shift | own check | met |
| Channel between slices | under 40 um | 30.24 um | 30.24 um | own check | met |
| Outline | about 5:1 | 4.91:1 | 4.91:1 | own check | met |
| DRC and LVS | clean | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Hand-off package | every view of each level | complete | complete: slice 24 files, top 43 files | own check | met |
| One clean make signoff passes | every level and check | 18 of 18 steps | run r36 at `f399cae`: 17 of 18 steps in 2 h 02, SIGNOFF PASS at both levels; checks across the hierarchy failed on the spread | run r36 | missed |

The hold, instance, margin and power records of run r34 are
`runs/r34_hold_signoff.txt`, `runs/r34_instance_kinds.txt`,
`runs/r34_margins.txt` and `runs/r34_power_kinds.txt`.

### Smallest margins of run r34

The three smallest setup and hold margins of each level, as
`runs/r34_margins.txt` gives them.

| Level | Check | Slack (ns) | Path | What limits it |
|---|---|---|---|---|
| slice | setup, func slow | +0.165, +0.165, +0.167 | `inner_grant[5]` to `outer_grant[5]`, and bits 1 and 2 | the 20% of the period that the port budgets leave for the grant's feedthrough across the slice |
| slice | hold, func fast | +0.056, +0.062, +0.066 | `u_bank0.write_data[23]` to bank 1's `A_DIN[23]`, a class queue entry to the copy reader's scan input, `write_data[24]` | the macros' input hold at the fast corner |
| top | setup, func slow | +0.598, +0.702, +0.772 | `u_config_unit.west_ctrl[3]` to the enable of egress FIFO entries 1, 26 and 18 | the configuration unit's `west_ctrl` register through the egress FIFO's write decode to the entry clock gates' enables, in one cycle |
| top | hold, func fast | +0.065, +0.071, +0.074 | BIST address to calendar 0's `A_BIST_ADDR[3]`, a configuration address to an answer register's scan input, an egress FIFO scan hop | the calendars' input hold and the scan hops |
| flat | setup, func slow | +0.451, +0.548, +0.563 | the top's `west_ctrl[3]` paths above, and `east_ctrl[1]` to a drop counter | as for the top, read 0.15 ns lower in the flat session |
| flat | hold, shift and capture fast | +0.028, +0.038, +0.038 | `u_slice1/inner_beat_ctrl[1]` to the top's `west_ctrl[1]`, and `write_data[23]` to bank 1's `A_DIN[23]` in slices 0 and 1 | the slices' clocks, 0.39 ns ahead of the top's registers (the open spread), for the first; the slice's +0.056 ns, 18 ps less with the top's tree delivering the slice's clock, for the others |

### What stayed open in release 1.3

These were the open targets, met targets with thin margins, weaknesses found
along the way, and things that no check covered, at release 1.3. Release
1.4 meets the first two.

* The `clk_core` sinks of the five trees spread over 0.941 ns against
  0.7 ns (flat, slow corner, run r34; 0.679 ns in release run r33). The
  top's register mean arrives 0.39 ns after the slices' (3.829 ns against
  3.434 to 3.466 ns). The top's clock-tree stage delays its registers by a
  chain of 13 `sg13g2_buf_1` until their mean meets the slices' clock pins
  plus the slices' latency, with the pins as placement estimates give them,
  1.93 ns; the routed wires deliver the pins at 1.64 to 1.67 ns, and the
  routed trim lines the four pins up with each other only. No remedy was
  tried in this release. Shortening the top's chain on the routed database
  would also move the top's registers against its `clk_fab`, `clk_rx` and
  `tck` trees, which the flow lines up with the `clk_core` register tree for
  `shift`. The same offset puts the worst flat hold on a slice-to-top path
  (`inner_beat_ctrl[1]` to `west_ctrl[1]`, +0.028 ns at the fast corner,
  +0.027 ns typical). The row stood in `signoff/pending`.
* The top's hold cells take 6.09% of its cell area (1,499 cells,
  24,478 um2) against the release 1.2 target of 3.0%, inside the 10% limit;
  5.61% in release run r33. The breakdown by cause was read on run r30's
  layout, under release 1.2 ("What stayed open in release 1.2" below), and was
  not read again on run r34's. Three flows of release 1.2 missed the target,
  the best at 5.35% in run r28. The row stood in `signoff/pending`.
* Flat hold at the fast corner is +0.028 ns in all three modes against the
  project's flat target of +0.020 ns, and +0.027 ns at the typical corner.
* The testbench's sign-off runs took 42 s together at the top, over the
  40 s that the sign-off command names as the point where gate-level runs
  and mutants become slow; the four new tests run after the tests closest to
  them, so that the lists keep twelve runs (Design Specification, section
  13.1).
* The protocol models run in `make model` and not in CI; `make model` needs
  Debian's `rumur`.
* Carried over from release 1.2: the top's sign-off and the project's own
  timing sessions read the top's hold differently, a difference not traced;
  the timing views have no supply pins and no `shift` view, and the top's
  clock-tree-path values are not usable (Integration Notes, section 10);
  neither level's sign-off checked metal density; `test=spacing` fails with
  Verilator's random initial values for the traced reason given under
  release 1.1; mutants that change no port survive (Design Specification,
  section 13.2); the counters' saturation is tested on the counter module
  alone; the slice and top flow scripts still repeat each other in places.


## Release 1.2

Release 1.2 was built from commit `7b182b3` and signed off in release
run r33: one `make signoff` in a fresh clone of that commit, beside the
locked limits, with an empty build folder and an empty home, gave `SIGNOFF
PASS imw_slice` (30 checks) and `SIGNOFF PASS imw_top` (31 checks) at the
release bars, and every own check passed (18 of 18 steps, 85 minutes). Release 1.2 recovers
clock power at both levels. One of its targets stays open: the top's hold
cells take 5.61% of its cell area against 3.0% (see "What stayed open in release 1.2").

### What changed from release 1.1

Release 1.2 leaves the RTL, testbench, model, clocks, modes, constraints,
pins, floorplan, outline and limits as they are and changes the flow.

* Leaner clock trees at both levels (Design Specification, section 10.2).
  Leaves of at most 8 registers take `sg13g2_buf_2` and stages
  `sg13g2_buf_4`, clusters span 80 um (slice) or 100 um (top), stages are
  200 um apart, and no dummy loads are used. The flow builds the subtree
  behind every clock gate itself, as full leaves of 8, and moves each gate
  beside its registers. The groups behind the clock gates are lined up by
  `sg13g2_buf_1` chains; in the slice the `clk_rx` groups meet the latest
  `clk_core` group, and the top matches each slice's `clk_rx` pin to its
  `clk_core` pin.
* The top's branch balancing and its `shift` chains on `clk_rx`, `clk_fab`
  and `tck` are derived again from the slice's views on every build.
* Macro taps are chosen on global-route estimates, aiming at a 0.30 ns lead,
  and the routed ECO of each level trims every lead outside 0.22 to 0.36 ns
  on the extracted wires (section 10.1). The tap report gives each macro's
  lead over the registers that drive its inputs.
* Shift hold: the slice measures how much hold slack its timing view adds at
  its scan inputs, the top repairs those inputs with that excess plus
  0.05 ns and every other shift endpoint with 0.05 ns, and both levels repair
  shift hold once more on the routed wires. The top's routed stage reads the
  wires at the sign-off capacitance scale of each corner (section 11.4).
* A buffer after each SRAM output whose routed load would pass the pin's
  limit at the slow corner.
* Cells are mirrored in database order instead of by `optimize_mirroring`,
  whose order follows net addresses; a working build and a clean build of
  one commit give byte-identical final DEF and netlists (`make same-build`).
* Records: sign-off power by kind, which must add up to the sign-off figure
  (`make record-power`), and the flat shift hold at the slice scan inputs as
  rows of their own.

The runs are recorded in `runs/r21_clock_power.rst` (r21 to r23) and
`runs/r24_release.rst` (r24 to r33).

### Release 1.2 targets

Figures of release run r33, at the typical corner with the workload's
activity for power. Sign-off figures are the `signoff` command's; "own
check" marks a figure from the project's own scripts in the same run.

| Target | Release 1.1 (r20) | Release 1.2 target | Run r33 | Source | State |
|---|---|---|---|---|---|
| Clock power, slice | 4.38 mW | at most 3.30 mW | 1.88 mW | sign-off, own split | met |
| Clock power, top's own cells | 5.56 mW | at most 4.40 mW | 3.01 mW | sign-off, own split | met |
| Total power, slice / top | 10.24 / 55.61 mW | at most 9.30 / 51.00 mW | 7.67 / 42.78 mW | sign-off | met |
| Tree buffers and dummy loads, slice | 1,432 cells, 44,959 um2 | at most 850, 25,000 um2 | 693 cells, 7,644 um2 | own record | met |
| Tree buffers and dummy loads, top | 1,926 cells, 46,768 um2 | at most 1,150, 28,000 um2 | 712 cells, 13,329 um2 | own record | met |
| Hold cells, top / slice | 6.34% / 1.63% | at most 3.0% / 3.0% | 5.61% / 1.53% | own check | open at the top |
| Flat shift hold at the slice scan inputs, fast | +0.067 ns | at least +0.050 ns | +0.126 ns (slice 2; +0.126 to +0.144 ns over the four) | own check | met |
| Working build against clean build | top differed | byte-identical | identical at both levels (r33 against working build r30) | own check | met |
| Every other release 1.1 target | met | still met | see below | | met |

### Release 1.1 targets in run r33

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tie cells on reset pins | at most 600 per slice, 550 at the top | 471 per slice, 374 at the top | own check | met |
| Largest tie-net fanout | at most 8, electrical check passes | 8, electrical check passes at both levels | own check, sign-off | met |
| Slice die area | at most 1,185,000 um2 at 52% start | 1,172,814 um2 (1,124.16 x 1,043.28 um), start 51.88% | sign-off, own check | met |
| Top die area | at most 5,700,000 um2 | 5,659,941 um2 (5,272.32 x 1,073.52 um) | sign-off | met |
| Supply shapes past the top's outline | none, on any layer | none | own check | met |
| Flat shift hold, fast | at least +0.020 ns | +0.021 ns in shift and capture (scan inputs +0.126 ns) | own check | met |
| Fabric throughput | 8 `clk_fab` cycles per copy | 8 | bench `test=workload` | met |
| Port throughput | 32 port cycles per cell | 32 | bench `test=workload` | met |
| Testbench | every run passes | every run at both levels, on RTL and netlists | sign-off | met |
| Coverage | 90% lines and branches | 98.7% lines, 97.6% branches (top); 98.5%, 97.8% (slice) | sign-off | met |
| Mutants, own bench | sign-off's release bar | top 93.3% of all, 95.0% of control; slice 96.7%, 100% | sign-off | met |
| Size, synthesized | about 83,000 instances | 83,444 over the levels (sign-off's count) | sign-off | met |
| Size, placed | about 83,000 instances | 110,224 (slice 22,899, top 18,628), 32% above | own record | reported |
| Outline, locked goal | slice 1,216,000 um2, top 5,836,000 um2 | 1,172,814 um2, 5,659,941 um2 | sign-off | met |
| Sign-off at the release bars | SIGNOFF PASS | PASS (30 checks), PASS (31 checks) | sign-off | met |
| Setup, slow corner | 0 ns | slice +0.259 ns, top +0.621 ns | sign-off | met |
| Hold, 3 corners, 2 modes | 0 ns | slice +0.034 ns, top +0.064 ns (both fast) | sign-off | met |
| Hold across the hierarchy, 3 modes | 0 ns | +0.021 ns (flat, func, shift and capture, fast) | own check | met |
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.078 ns (flat and top), +0.086 ns (slice) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +4.27 ns setup, +0.13 ns hold | own check | met |
| Hold buffers | under 10% of cell area | slice 1.53%, top 5.61% | own check | met |
| clk_core insertion | 5.1 ns | 4.016 ns (flat) | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.679 ns (flat) | own check | met |
| Macro clock lead | 0.2 to 0.5 ns | 0.243 to 0.352 ns (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.241 ns (each `clk_rx`), 0.164 ns (`clk_fab`) (flat) | own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.076%, 0.311% (strap ends as sources) | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer; 34 chains shift | own check | met |
| Channel between slices | under 40 um | 30.24 um | own check | met |
| Outline | about 5:1 | 4.91:1 | own check | met |
| DRC and LVS | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Hand-off package | every view of each level | complete: slice 24 files, top 43 files | own check | met |
| One clean make signoff passes | every level and check | 18 of 18 steps, 85 minutes | run r33 | met |

The run record, `runs/r24_release.rst`, gives release 1.1 against release
1.2 by level (tree cells, chains, clock and total power, hold cells,
insertion, spread, macro leads and domain skew) and the power split by kind,
which adds up to the sign-off figures (`runs/r33_power_kinds.txt`).

### Smallest margins of run r33

The three smallest setup and hold margins of each level, as
`runs/r33_margins.txt` gives them. Every one meets its limit.

| Level | Check | Slack (ns) | Path | What limits it |
|---|---|---|---|---|
| slice | setup, func slow | +0.259, +0.347, +0.352 | `inner_grant[1]` to `outer_grant[1]`, and bits 6 and 3 | the 20% of the period that the port budgets leave for the grant's feedthrough across the slice |
| slice | hold, fast | +0.034 (func), +0.044 (shift), +0.047 (func) | `u_bank0.write_data[31]` to bank 0's `A_DIN[31]`, `write_data[13]` to bank 1's `A_DIN[13]`, the beat count to bank 1's `A_ADDR[1]` | the macros' input hold at the fast corner |
| top | setup, func slow | +0.621, +0.631, +0.681 | `engine_select_q` to the slot engine's `waited_q[6]`, `[5]`, `[4]` | the slot decision's logic in one cycle after the calendar word |
| top | hold, shift fast | +0.064, +0.072, +0.074 | BIST address to calendar 0's `A_BIST_ADDR[7]` and calendar 1's `[0]`, shadow write data to calendar 0's `A_DIN[13]` | the calendars' input hold |
| flat | setup, func slow | +0.393, +0.404, +0.454 | the top's `engine_select_q` to `waited_q` paths above | as for the top, read 0.23 ns lower in the flat session |
| flat | hold, shift and capture fast | +0.021, +0.021, +0.022 | `u_sliceN/u_bank0.write_data[31]` to its `A_DIN[31]`, slices 0 to 2 | the slice's +0.034 ns, 13 ps less with the top's tree delivering the slice's clock |

### What stayed open in release 1.2

These are the open target, met targets with thin margins, weaknesses found
along the way, and things that no check covers.

* The top's hold cells take 5.61% of its cell area (1,357 cells, 22,159 um2) against the
  release 1.2 target of 3.0%, inside the 10% limit. On run r30's layout,
  which equals the release run's, 731 of them pad scan-data hops between
  chain registers of the top whose gated clock groups arrive apart (663 of
  them in `u_egress`, whose FIFO entries are gated one by one), 294 the slices' `rx` inputs, and 222 register data
  inputs. The `rx` inputs need them in `func`: the slices' `clk_rx`
  registers are reached about 3.5 ns after the port edge, in line with
  `clk_core` for `shift`, while the port data keeps its 0.8 ns minimum delay
  from the edge. Three flows missed the target: narrowing the 0.10 ns shift
  margin to the scan inputs (run r21, 5.71%), lining `clk_rx` up inside the
  slice (runs r26 and r28, 5.35%), and the routed shift repair of every
  endpoint that closed the flat shift hold (run r30 and the release run,
  5.61%). The best figure, 5.35% in run r28, came with flat shift hold
  1 ps under its target. Two remedies were considered and not built: stitching the
  top's chains again after the tree in the order of the clock groups, and
  bypassing the `clk_rx` alignment delay in `func` by a clock mux on
  `test_mode`. The row stood in `signoff/pending`.
* Flat hold at the fast corner is +0.021 ns in all three modes, on bank 0's
  `A_DIN[31]` in each slice, 1 ps above the project's flat target of
  +0.020 ns; the slice's own sign-off reads that input at +0.034 ns.
* The top's sign-off and the project's own timing sessions read the top's
  hold differently: before the routed shift repair (run r28), sign-off's
  worst hold was +0.054 ns, while the own session on the fast hand-off
  parasitics read `fab_credit` into `u_fabric_tx.credit_q` at +0.025 ns and
  the egress FIFO's scan hops from +0.028 ns. The own sessions take the
  hand-off extraction, which copies sign-off's via resistances and
  capacitance scale; what else differs was not traced.
* The `clk_core` spread of all five trees is 0.679 ns against 0.7 ns.
* Release run history: run r26, the first release run of this flow, passed
  sign-off at the release bars but was fast-forwarded from `c05ad19` to `7ec4fd2`
  during its slice build, and its logs and records were lost with the machine
  it ran on. Run r28 repeated it on one commit and passed. Run r32, a fresh
  clone of `aaeedcb`, was stopped by hand during its top build, because the
  top's sign-off figures had moved outside the record's 2% (hold +0.064 ns
  against +0.054 ns recorded) and its record check would have failed;
  `runs/signoff.csv` was recorded again from run r30, and run r33 is the
  release run.
* Carried over from release 1.1: the timing views have no supply pins and no
  `shift` view, and the top's clock-tree-path values are not usable
  (Integration Notes, section 10); neither level's sign-off checked metal
  density; `test=spacing` fails with Verilator's random initial values for
  the traced reason given below; four mutants survive because they change no
  port; the counters' saturation is tested on the counter module alone; the
  slice and top flow scripts still repeat each other in places.

## Release 1.1

Release 1.1 was built from commit `bf4fb78` and signed off in release run
r20: one `make signoff` in a fresh clone of that commit, beside the locked
limits, with an empty build folder and an empty home, gave `SIGNOFF PASS
imw_slice` (30 checks) and `SIGNOFF PASS imw_top` (31 checks) at the release
bars, and every own check passed (17 of 17 steps, 2 h 45).

![Routed slice of run r19 (release 1.1 flow), by unit](runs/imw_slice_6_final.png)

### What changed from release 1.0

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

### Targets and results of run r20

The figures come from run r20. Sign-off figures are the `signoff` command's;
"own check" marks a figure from the project's own scripts in the same run.
Release 1.0's figures (run r18) follow further down.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Tie cells on reset pins | at most 600 per slice, 550 at the top | 471 per slice, 377 at the top (3,264 and 2,882 in r18) | own check | met |
| Largest tie-net fanout | at most 8, electrical check passes | 8, electrical check passes at both levels | own check, sign-off | met |
| Slice die area | at most 1,185,000 um2 at 52% start | 1,172,814 um2 (1,124.16 x 1,043.28 um), start 51.88% | sign-off, own check | met |
| Top die area | at most 5,700,000 um2 | 5,659,941 um2 (5,272.32 x 1,073.52 um) | sign-off | met |
| Supply shapes past the top's outline | none, on any layer | none; lowest at y = 0.21 um, highest at 1,071.21 um | own check | met |
| Flat shift hold, fast | at least +0.020 ns | +0.034 ns (scan inputs +0.049 ns, see below) | own check | met |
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
| Hold at 1.2 V, 25 C, every level and mode | 0 ns | +0.103 ns (flat), +0.116 ns (slice), +0.125 ns (top) | own check | met |
| Grant and offer budgets, 4 placements | met flat | at least +4.32 ns setup, +0.18 ns hold | own check | met |
| Hold buffers | under 10% of cell area | slice 1.63%, top 6.34% | own check | met |
| clk_core insertion | 5.1 ns | 3.280 ns (flat) | own check | met |
| clk_core skew, five trees | 0.7 ns | 0.664 ns (flat) | own check | met |
| Macro clock lead | 0.2 to 0.5 ns | 0.217 to 0.472 ns (18 pins) | own check | met |
| Port and fabric domain skew | 0.5 ns | 0.065 ns, 0.089 ns (flat) | own check | met |
| Static IR drop | 2.0% slice, 1.0% top | 0.071%, 0.415% (strap ends as sources) | sign-off | met |
| Scan chains | at most 700 flops | slice 7 x 580 or fewer, top 6 x 668 or fewer; 34 chains shift | own check | met |
| Channel between slices | under 40 um | 30.24 um | own check | met |
| Outline | about 5:1 | 4.91:1 | own check | met |
| DRC and LVS | clean | 0 markers and LVS clean at both levels | sign-off | met |
| Hand-off package | every view of each level | complete: slice 24 files, top 43 files | own check | met |
| One clean make signoff passes | every level and check | passed in 2 h 45, 17 of 17 steps | run r20 | met |

`signoff/pending` was empty, because every check of both levels passed. The
one open item was the clean rebuild, which is an exit criterion and not a
check. Against release 1.0, standard-cell area fell by 21,573 um2 per slice
(482,786 to 461,213 um2) and by 3,378 um2 at the top (435,483 to 432,105
um2), where the ties' gain of 18,593 um2 was spent mostly on shift hold
cells. Run r19's record and `runs/r20_instance_kinds.txt` give the figures by
kind. Release 1.1 gave the scan inputs' flat shift hold as +0.067 ns; the
scan-input rows that the flat timing sessions gained in release 1.2 read
+0.049 ns (slice 1) on run r20's sign-off layouts.

### Smallest margins of run r20

The three smallest setup and hold margins of each level in run r20 are
listed below, as `runs/r20_margins.txt` gives them. Every one meets its limit.

| Level | Check | Slack (ns) | Path | What limits it |
|---|---|---|---|---|
| slice | setup, func slow | +0.072, +0.203, +0.284 | `inner_grant[2]` to `outer_grant[2]`, bits 3 and 6 | the 20% of the period that the port budgets leave for the grant's feedthrough across the slice |
| slice | hold, func fast | +0.065, +0.076, +0.077 | `u_bank0.write_data[28]` to bank 0's `A_DIN[28]`, and the bank address | the macro's input hold at the fast corner |
| top | setup, func slow | +0.880, +0.891, +0.943 | `discard_total[7]` to `discards[14]`, and `engine_select_q` to `waited_q` | the configuration counters and the slot decision, each in one cycle |
| top | hold, func fast | +0.058, +0.068 | shadow calendar address and write data to calendars 1 and 0 | the macro's input hold |
| top | hold, shift fast | +0.070 | `fab_credit` to `u_fabric_tx.credit_q` | the 0 ns minimum input delay in shift |
| flat | setup, func slow | +0.541, +0.611, +0.636 | `discard_total[7]` to `discards[14]`, `[15]`, `[5]` | as for the top, read 0.34 ns lower in the flat session |
| flat | hold, shift and capture fast | +0.034, +0.035 | `u_slice1/u_bank0.write_data[28]` to its `A_DIN[28]`, slices 0 to 2 | the slice's +0.065 ns, about 30 ps less with the top's tree delivering the slice's clock |

### Open points of release 1.1

These are open items, met targets with thin margins, reported figures, and
things that no check covers.

* The top was not exactly repeatable: runs r19 and r20 differ from its
  clock tree stage on, by hundredths of a um in a few gated nets. Release
  1.2 traced it to `optimize_mirroring` in the detailed placement stage
  (run r21's record).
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
Interface Specification, section 7.3. `runs/r42_hold_signoff.txt` summarizes
hold by level, mode and corner for run r42 (`runs/r38_hold_signoff.txt` for
release 1.4's run r38, `runs/r34_hold_signoff.txt` for release 1.3's run r34,
`runs/r33_hold_signoff.txt` for release 1.2's run r33,
`runs/r20_hold_signoff.txt` for release 1.1's run r20).

## Layout

```
doc/          specification, interface, design review, protocol models, integration notes
rtl/          SystemVerilog: common wrappers, slice, top
tb/, model/   self-checking testbench, reference model, Murphi models
constraints/  SDC by level and mode (func, shift, capture)
flow/         Yosys and OpenROAD scripts, one per stage, driven by make
signoff/      sign-off configuration, locked limits, and the pending list of open items
scripts/      own checks (floorplan, scan shift, four-state reset, testbench starts, antennas, flat timing,
              clock trees), records, hand-off
runs/         run table, run records, hold, size and margin summaries, layout pictures
tests/cases/  bad inputs that each own check must fail on, and the generator of the antenna case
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
four-state reset simulation, the testbench from all-ones and random starts
with its bad case, the antenna check's bad case, the top's synthesis, and
the early sign-off of both levels (11 minutes in a local `.ci/run` on a fresh clone of
`a594c49`). `make signoff` rebuilds both levels from RTL to GDS, runs
sign-off on each at the release bars and every own check, the antenna
check on each final GDS among them, writes
`runs/hold_signoff.txt`, `runs/instance_kinds.txt`, `runs/margins.txt` and `runs/power_kinds.txt`,
and ends with the hand-off package (62 minutes in release run r42 on this machine; 85
minutes in run r33 and 2 h 45 in run r20 on earlier machines of the same kind). It also
runs the flat hold gate after the top's build and the check that every
supply shape lies inside the top's outline, with its bad case.
`make flat-checks` runs the checks across the hierarchy on the latest
layouts, and `make flat-checks-bad`, `make handoff-check-bad` and `make
handoff-load-bad` show those checks failing on their bad inputs.
