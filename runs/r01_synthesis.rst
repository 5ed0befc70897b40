.. ==========================================================================
.. r01_synthesis.rst
.. First full synthesis and the issue-queue depth
.. ==========================================================================

=========================
r01: First full synthesis
=========================

1. Result
=========

The first synthesis of the whole RTL, at the SS corner with LVT and RVT
cells and inferred clock gates, gave 49,628 cells with ``ISSUE_QUEUE_DEPTH``
at its planned value of 4. The count includes the 16 SRAM macros and no scan
flops, which are swapped in after the floorplan. The following table lists
the units.

======================  ======  ======  ===========
Unit                    Cells   Flops   Clock gates
======================  ======  ======  ===========
Allocator               16,872  2,234   418
Register file           4,397   1,859   298
Receive unit (each)     2,640   915     155
Request input           2,640   759     127
Response output         2,123   775     130
Issue queue (each)      1,838   916     150
Top-level glue          1,865   0       0
Reissue unit            1,063   350     57
Timeout scanner         1,059   115     12
Result pipeline         929     300     50
Ring node               398     151     25
Bank (each)             94      4       0
Total                   49,628  13,889  2,337
======================  ======  ======  ===========

The standard-cell area is 8,154 um2, and 9,366 um2 once every flop is
counted as its scan twin. No SLVT cell is used.

2. Issue-queue depth
====================

Each step of ``ISSUE_QUEUE_DEPTH`` adds four entries of 180 bits, about 720
flops and 1,600 cells. Depth 4 lies 372 cells under 50,000 and depth 5 would
lie about 1,230 over it, so depth 4 is the nearest and is kept. No function
was padded or cut.

3. Differences from the plan
============================

The allocator is more than twice the plan's estimate, because it holds the
quarantine bitmap beside the free bitmap (2,048 flops together) and the
two 256-bit rotating find-first trees of each bank's staging. The register
file is about 20% under the plan's figure, since its table map reads through
one 256-to-1 multiplexer for the request path and one for the ring.
