.. ==========================================================================
.. r03_first_pass.rst
.. First full pass to GDS and the first whole sign-off
.. ==========================================================================

=========================================
r03: First full pass and whole sign-off
=========================================

1. Layout
=========

The frozen RTL (50,243 cells, 13,944 flops) was taken through the whole
flow: floorplan at 49.1% starting utilization on a 250.56 x 125.28 um core,
grid, scan swap, placement, stitching into 16 chains, clock tree, global and
detailed routing, fill and the GDS. The full flow takes about five minutes
on eight threads.

.. image:: r03_first_pass.png

An earlier routing on the first floorplan ended with 6 router markers and
one short, all where the upper macro row touched the lower one: the
read-data pins of macros A and B lie 48 nm inside their south edge, and no
legal M4 wire reached them. The upper row now stands 2.16 um higher, and
detailed routing ends with no violation.

The following table gives the flow's own figures at each stage, at SS with
5% OCV and estimated wires until the detailed route.

===========================  ==========  =========  ====================================
Stage                        Setup (ps)  Hold (ps)  Other
===========================  ==========  =========  ====================================
Placement, after repair      +24.2       not read   64% of the core
Clock tree, after repair     +48.9       +15.0      67% of the core, skew 23.5 ps at SS
Global route, after repair   +17.3       +13.0      no edge over its real track count
Detailed route               not read    not read   0 violations
===========================  ==========  =========  ====================================

2. Whole sign-off
=================

The whole sign-off ran on that layout in both modes at SS, TT and FF. The
following lines are from its report.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        14 of 14 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst rebuffer421/A 0.3534 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed

The run was stopped after these checks to judge the ECO below instead, so
drc, power, ir, gatesim, mutants, clocks, routing, goals and record have no
figure from it. The crossing entry for the ring handshake had named the
ring node's output nets; a run before this one showed that the qualified
data leaves the held word register, and the entry now names it.

3. Slew repair by ECO
=====================

All six pins over the slew limit are loads of one scan-enable net, driven by
a BUFx2 over about 150 um. Scan enable is constant in both modes, so no
repair timed its tree, and the flow's timer read 164 ps at the worst pin
where sign-off read 353 ps. The ECO stage on the routed database grows every
scan-enable buffer whose net spans more than 60 um to BUFx6f (17 buffers),
legalizes, and routes the touched nets again. A sign-off of electrical,
slack and placement on the result passed (13 of 13, 42 of 42 and 4 of 4).
