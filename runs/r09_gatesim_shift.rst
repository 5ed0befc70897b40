.. ==========================================================================
.. r09_gatesim_shift.rst
.. Whole sign-off of the gated base, and the bench in shift mode
.. ==========================================================================

==============================================================
r09: Whole sign-off of the gated base, failed in gate simulation
==============================================================

1. Run
======

The whole sign-off ran on the base layout of r08c, rebuilt by ``make`` from a
clean checkout of commit 624c71a (the layout came out identical to r08c's),
on six cores, with ``--record``. It took 60 minutes. Every check passed but
the gate-level simulation.

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, equiv, lvs, bench,
         crossings, macros, parasitics, electrical, corners, slack, rtl,
         coverage, power, routing, ir, drc, clocks, constrained, sdc,
         mutants, goals
   FAIL  gatesim      21 of 22 items passed, 2555 s
         fail final/test=protocol,seed=1: fails from seed1, seed2, seed3, ones:
         BENCH FAIL 4851182 ns coprocessor 2: 7 result credits granted, more
         than the 6 of the receive unit
   SIGNOFF FAIL olt (not signed off): 27 passed; failed: gatesim

The following table gives the main figures. Paths through the SRAMs are
estimates, because their timing views are typical only.

=============================  ===================================================
Figure                         Value
=============================  ===================================================
Setup slack, func              +57.9 ps at SS, +230.6 at TT, +291.0 at FF
Setup slack, shift             +638.3 ps at SS
Hold slack                     +12.8 ps (func and shift, FF)
Clock latency and skew         272 ps mean at SS, 52.4 ps skew
Port registers from the mean   32.8 ps (limit 55.6 ps)
Clock-pin slew                 25.9 ps at TT (limit 60 ps)
Router violations, DRC deck    0 and 0
Static IR drop                 0.61% (limit 2.5%)
Power, workload at TT          83.0 mW, of which 63.4 mW in the SRAMs
Cells placed, cell area        58,583 and 10,424 um2
Mutants                        86.7% over all modules, 80% in control logic
=============================  ===================================================

2. Diagnosis
============

The protocol run raises ``scan_en`` for 40 cycles, once idle and once with
traffic. In the RTL that only opens the clock gates, and the run passed. In
the routed netlist the scan flops shift, so every output carries scan data
and every flop is left with it. The bench judged those outputs as transfers
(credits and issues out of nothing) and went on with traffic on the shifted
state, which no reset had cleared. The synthesized netlist has no chains, so
it passed. The design was not at fault: its behaviour in shift mode is
undefined at the ports, and a reset is required after it.

3. Fix
======

The bench masks the valid, ready and credit outputs from the rise of
``scan_en`` until the reset of each domain is released, and resets both
domains after each shift, for their minimum lengths. The shifts stay in the
run, so the clock-gate assertions of the RTL still see ``scan_en`` high while
idle and while busy. The protocol run then passed on the RTL and on the
routed netlist of this run (rebuilt with the sign-off's own gate simulation command, two random starts). The whole sign-off was repeated as r10.
