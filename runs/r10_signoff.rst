.. ==========================================================================
.. r10_signoff.rst
.. Whole sign-off of both revisions
.. ==========================================================================

======================================
r10: Whole sign-off of both revisions
======================================

1. Runs
=======

``make`` rebuilt both layouts from a clean checkout of commit 624c71a, with
eight layout threads. The base came out identical to r08c and the final
revision identical to its earlier trial. The checkout then took commit
e3e52d3, whose only change to the design's inputs is the bench's masking of
the outputs in shift mode (r09), and the whole sign-off ran on both levels
side by side, five cores each, with ``--record``. The idle window's power
and the own checks ran on the same layouts.

.. image:: r10_olt_final.png

2. Verdicts
===========

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, grid, equiv
         lvs, coverage, bench, parasitics, electrical, slack, corners, macros
         routing, rtl, power, ir, exceptions, clocks, constrained, sdc
         drc, gatesim, mutants, goals
   SIGNOFF PASS olt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lock, size, placement, structure, design, crossings, equiv, frozen
         lvs, grid, electrical, parasitics, corners, slack, macros, power
         coverage, bench, ir, exceptions, clocks, constrained, sdc, rtl
         routing, drc, gatesim, mutants, goals
   SIGNOFF PASS olt_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Figures
==========

The following table gives the main figures of both levels. Paths through the
SRAMs and the SRAM power are estimates, because their views are typical
only, and the drop is fed over the block's M7 supply pins.

=============================  ========================================  ========================================
Figure                         Base (olt)                                Final (olt_final)
=============================  ========================================  ========================================
Setup slack, func              +57.9 ps SS, +230.6 ps TT, +291.0 ps FF   +89.9 ps SS, +223.4 ps TT, +288.2 ps FF
Setup slack, shift at SS       +638.3 ps                                 +777.5 ps
Hold slack at FF               +12.8 ps func, +12.8 ps shift             +13.9 ps func, +13.9 ps shift
Clock latency and skew         272 ps, 52.4 ps skew                      293 ps, 39.9 ps skew
Port registers from the mean   32.8 ps (limit 55.6)                      23.2 ps (limit 55.6)
Clock-pin slew at TT           25.9 ps (limit 60)                        40.0 ps (limit 60)
Router violations              0                                         0
Static IR drop                 0.61% (limit 2.5%)                        0.62% (limit 2.5%)
Power, workload at TT          82.9 mW, 63.4 in SRAMs                    85.3 mW, 63.4 in SRAMs
Cells synthesized, placed      50,803, 58,583                            55,617, 64,296
Cell area, utilization         10,424 um2, 65.0%                         11,391 um2, 68.0%
Wire length                    793,335 um                                813,075 um
Mutants, all and control       86.7%, 80%                                86.7%, 80%
Lookup rate, latencies         900 M/s, 4 and 6 cycles                   900 M/s, 4 and 6 cycles
=============================  ========================================  ========================================

The final revision's frozen check holds its ports, pins, pin order and
outline against the base's final layout. Its equivalence check compares the
routed netlist with its own synthesized netlist, and its RTL check with the
patched RTL.

4. Own checks
=============

Both levels passed every own check on the layouts that r10 judged. The
base's ran in ``make signoff`` of the same layout (r09); the final
revision's in the same checkout after r10.

=============================  ==================  ==================
Check                          Base (olt)          Final (olt_final)
=============================  ==================  ==================
Equivalence, final netlist     pass                pass
Scan shift, 16 chains          pass                pass
Four-state run after reset     pass                pass
SLVT share (limit 28%)         0.0%                0.0%
Flops behind clock gates       99.4%               99.4%
Starting utilization           49.4% (49 +- 1)     53.9% (53 +- 1)
Idle / full-load cell power    5.5% (limit 15%)    5.4% (limit 15%)
Latencies (limits 5 and 7)     4 and 6 cycles      4 and 6 cycles
=============================  ==================  ==================

5. Not run
==========

The release bars (``signoff run --release``) were not run on either level.
The command refuses ``--release`` together with ``--record``, and a further
whole run of each level did not fit the session after r10.
