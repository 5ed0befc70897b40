.. ==========================================================================
.. r02_placement.rst
.. Placement on the designed floorplan
.. ==========================================================================

===============================
r02: Placement on the floorplan
===============================

1. Floorplan
============

The core is 248.40 x 124.20 um, exactly 2:1, with the die equal to the core.
The macros and their 2 um halos block 11,785 um2 and leave 19,066 um2 to
standard cells, so the scan-inserted cell area of 9,366 um2 gives a starting
utilization of 49.1%. The two macro groups stand flush with the south
corners, one bank a row, in mirrored pairs across 8 um pin channels with C
and S innermost.

.. image:: r02_placement.png

2. Runs
=======

Three placements were made while the RTL settled. Figures are at SS with 5%
OCV, 10% on the SRAMs, 35 ps of setup uncertainty and ideal clocks, with
scan flops and clock gates in.

r02a missed by 54 ps. The worst path ran from the reissue unit's context
register (``u_reissue.work_ctx[8]``) to ``u_response_out.free_slots``. The
bank-select bit drives the read multiplexers of all four banks across the
die and lost about 200 ps in its buffer tree. The second group was the
32-bit event counters of the register file (``counter[5][0]`` to
``counter[5][31]``, -43.7 ps).

r02b synthesized with 5% more late derate than the layout uses, on an RTL
whose result check still looked the context up in the 1,024-bit bitmaps in
the check cycle. The worst path ran from ``u_result.check_ctx[8]`` through
that lookup into the response FIFO entries (-106.2 ps).

r02c took the bitmap lookup one cycle earlier into the read cycle, with the
completions of that cycle bypassed, and added a setup repair step after
placement. The worst path is now the S macro's read data through the
generation compare to the response FIFO's reservation count.

.. code-block:: text

   Startpoint: g_bank[2].u_bank.u_sram_s.u_macro
   Endpoint: u_response_out.free_slots[2]$_SDFF_PP1_
                                 35.8   slack (MET)
   Startpoint: u_allocator.last_staged[5]$_SDFFE_PP1P_
   Endpoint: u_allocator.free_map[215]$_SDFFE_PP1P_
                                 44.6   slack (MET)

The allocation loop, the rotating find-first over 256 bits, is second with
44.6 ps to spare in 19 gates.

3. Figures
==========

The following table compares the first and the last placement.

=========================  ==========  ==========
Figure                     r02a        r02c
=========================  ==========  ==========
WNS (ps)                   -54.0       +35.8
TNS (ps)                   -332.8      0.0
Hold, ideal clocks (ps)    not read    +10.8
Cells after placement      not read    57,697
Cell area (um2)            not read    10,011
Bins over 100% (trial GR)  not read    3% of the die
=========================  ==========  ==========

The trial global route peaks at 121% of capacity near (221, 5) um, at the
mouth of the east group's outer channel. Detailed routing was not run in
these placements, so no DRC count exists yet.
