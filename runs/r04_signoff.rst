.. ==========================================================================
.. r04_signoff.rst
.. Whole sign-off of the ECO layout
.. ==========================================================================

=================================
r04: Whole sign-off after the ECO
=================================

1. Run
======

The whole sign-off ran on the layout of commit 01f2fdd (RTL frozen at
d9fdb39, scan-enable ECO in), in the func and shift modes at SS, TT and FF,
with parasitics extracted by the command itself. It took 41 minutes on
eight cores and wrote runs/signoff.csv.

.. image:: r04_signoff.png

Every check that ran passed except the mutant bar over all modules, which
stands in the pending list. The verdict line was written before that row
existed.

.. code-block:: text

   PASS  size, placement, structure, design, grid, crossings, lvs, coverage,
         equiv, macros, bench, parasitics, electrical, slack, corners, rtl,
         routing, gatesim, power, drc, ir, clocks, constrained, sdc, goals
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL olt (not signed off): 27 passed; failed: mutants

2. Figures
==========

The following table gives the main figures of the run. Paths through the
SRAMs are estimates, because their timing views are typical only, and the
drop is fed over the block's M7 supply pins.

=============================  ===================================================
Figure                         Value
=============================  ===================================================
Setup slack, func              +25.8 ps at SS, +193.6 at TT, +261.7 at FF
Setup slack, shift             +634.5 ps at SS
Hold slack                     +9.8 ps (shift, FF), +11.9 ps (func, FF)
Clock latency and skew         278 ps mean at SS, 27.0 ps skew
Port registers from the mean   13.8 ps at SS (limit 55.6 ps)
Clock-pin slew                 29.9 ps at TT (limit 60 ps)
Router violations, DRC deck    0 and 0
Static IR drop                 0.61% on VDD, 0.61% on VSS (limit 2.5%)
Power, workload at TT          84.7 mW, of which 63.0 mW in the SRAMs
Cells placed, cell area        68,535 and 11,250 um2, 67.6% of the core
Wire length                    767,351 um, M2 to M7
=============================  ===================================================

The setup slack at SS runs from the S macro's read data into the staged
slot's ready bit, through the reuse-age compare:

.. code-block:: text

   Startpoint: g_bank[0].u_bank.u_sram_s.u_macro
   Endpoint: u_allocator.slot_ready[1]$_SDFFE_PP0P_
                                           0.0258   slack (MET)

Hold at FF is tightest from a scan input in the shift mode (+9.8 ps) and on
the issue-queue paths in the func mode (+11.9 ps).

3. What was not checked
=======================

The drop is fed at the block's supply pins, not at the chip's bumps, which
the chip's grid gives. Idle power is not a figure of the command; the
project's own estimate (9.3%) reads the activity of the final netlist on the
placed database, without the clock tree.
