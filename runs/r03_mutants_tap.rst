==================================================
Run r03: First Mutant Run and the Test Port Table
==================================================

1. What Failed
==============

The first ``signoff run signoff/imw_top.toml --only mutants`` stopped before
drawing a mutant. Its reference run, with no mutant on, failed on the RTL as
Yosys reads it::

    error run: with no mutant on, run test=workload of imw_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 1777000 ns:
    tdo_en 1 in test access port state TAP_IDLE

The same bench passed on the RTL, and on a netlist of ``imw_tap`` written by
Yosys from the same source and simulated alone in Icarus and in Verilator
(400 random TMS steps, no mismatch).

2. Diagnosis
============

A trace of the flattened netlist under the bench showed the controller going
from Run-Test/Idle to Select-DR-Scan with ``tms`` at 0. The next-state net of
the state register was 0x7 for state 0xC, although its logic, evaluated by
hand from the netlist text, gives 0xC. One intermediate net of the form
``tms ? 2'h1 : 2'h2`` kept the value it had before ``tms`` last changed. The
fault stayed with ``-fno-dedup``, with ``tms`` copied through a module-level
variable, and with ``tms`` changed 5 ns after the falling edge. A small bench
of the same netlist without the rest of the design simulated correctly. The
fault is therefore in Verilator 5.046's evaluation of this netlist inside the
full bench, not in the RTL or in Yosys.

3. Fix
======

The controller's next-state table was recoded as two tables, one for each
value of ``tms``, selected after the lookup. The function is unchanged and
the bench passes on the RTL. The mutant run then drew 50 mutants: 24 of 30
over all modules were caught (the bar is 26) and 14 of 20 in control logic
(the bar is 14).

Two survivors sat in the timeout counters of slices 1 to 3, which can never
count because only port 0 drops on timeout. Those three counters were
removed, and their registers read 0 as the interface specification now
states. The other survivors are answered by new testbench checks.

4. Not Checked
==============

The Verilator fault was not reduced to a small case for its maintainers.
