.. ==========================================================================
.. r06_cell_growth.rst
.. Cell growth through the layout, causes and fixes
.. ==========================================================================

==========================================
r06: Cell growth from synthesis to routing
==========================================

1. Runs
=======

The r04 layout grew from 50,227 cells and 9,479 um2 at synthesis (flops
counted as scan flops) to 68,535 cells and 11,250 um2 routed, 36% more
cells and 19% more area. The flow of r04 was run again on six threads
(r06a) and reproduced it cell for cell. ``make cell_classes`` then sorted
the cells of each stage database by the step that added them. Four causes
were fixed, each judged at the clock-tree stage from the same database,
and the whole flow was run again (r06c, the flow of 7e8a452 on this
branch). Sign-off checked slack, electrical and clocks on the r06c layout.

.. image:: r06_cell_growth.png

2. Cell classes
===============

The following table gives the cells and their area (um2) of each class in
the r06a databases. Hold cells are classed by the ends that they reach:
scan inputs only (shift), functional ends fed from an input port, other
functional ends, and SRAM inputs.

===========================  ==============  ==============  ==============  ==============
Class                        Placed          Clock tree      Global route    Final
===========================  ==============  ==============  ==============  ==============
Synthesized cells            49,888 9,456    49,824 9,472    49,804 9,480    49,804 9,480
of which resized             3,406           6,739           6,391           6,391
Port buffers, in and out     1,895 166       1,907 139       1,907 141       1,907 141
Design repair buffers        180 16          178 15          183 16          183 16
Setup repair buffers         6,410 451       5,966 421       5,999 437       5,999 437
Hold, from input ports                       2,369 203       2,445 220       2,445 220
Hold, other functional                       8 1             112 8           112 8
Hold, shift                                  1,865 140       2,485 199       2,485 199
Hold, SRAM inputs                            12 1            18 1            18 1
Clock tree buffers                           4,925 669       4,925 669       4,925 669
Scan-enable tree             624 76          624 76          624 76          624 77
Tie cells                    33 1            33 1            33 1            33 1
Placed cells                 59,030 10,166   67,711 11,138   68,535 11,249   68,535 11,250
===========================  ==============  ==============  ==============  ==============

The synthesized cells include the resized ones at their new size, less
those that repair took out (423 by the final stage). The four hold cells
that reach both kinds of end are counted with the other functional ones.

3. Causes and fixes
===================

3.1 Placer repair passes
------------------------

Timing-driven global placement repairs twice on its way (at overflows of
0.3 and 0.18) and keeps what it adds. The first pass added 504 um2
(+5.3%) of buffers to a placement that was still far from legal, and
7,034 ``rebuffer`` cells stood in the placed database, about 6,000 of them
to the end. With ``-keep_resize_below_overflow 0`` the placer only weights
nets, and ``repair_design`` and ``repair_timing`` buffer the spread
placement: 2,177 design repair buffers and 220 setup repair buffers.

3.2 Two leaf buffers for each clock gate
----------------------------------------

Each of the 2,351 clock gates that synthesis inferred drives five or six
flops within a few microns (5.7 um median span). The tree aims at 37.5 ps
of slew at the registers, which an ICGx1 does not reach, and the gate sizes
were on the dont-use list. The tree therefore gave 1,974 gates two BUFx4
leaves of three flops each (4,717 leaf buffers, ``CTS-0016`` fanout
distribution 3:3561). With ICGx1 to ICGx5 free while
``clock_tree_synthesis`` runs, the gates are sized (mostly x2 and x3,
+57 um2) and drive their flops themselves.

.. code-block:: text

   before  Leaf buffers 4717
           Latency 286.2 - 307.4 ps, skew 21.1 ps, largest slew at a register 44.9 ps
   after   Leaf buffers 360
           Latency 231.2 - 255.9 ps, skew 24.7 ps, largest slew at a register 37.7 ps

3.3 Scan links between clock branches
-------------------------------------

The chains were stitched by location alone, and two links in three joined
flops behind different clock gates. Before hold repair at the fast corner,
1,784 of those links met hold by less than the 15 ps margin, against 2 of
the links inside one leaf net, whose slack was 23 ps or more (the scan
flop's own clock-to-output of about 39 ps). Each chain now takes the flops
of a gate one after another, the gates in the same bands and snake as
before.

3.4 Hold on the input ports
---------------------------

The port budgets count from the mean clock arrival at the registers, so an
input with a minimum delay of 0 misses hold by about 30 ps at every corner
(5% OCV on the late capture clock, 8 ps of uncertainty and the hold time).
These ends took about 2,400 buffers of two or three each. This is the
budget's, not the flow's, but the small-cell pattern of the dont-use list
also barred the HB delay cells. Freed for hold repair alone, one delay cell
does the work of two or three buffers, and hold repair turns many port
input buffers into delay cells.

3.5 Scan-enable slew
--------------------

Without the placer's passes the scan-enable tree had 407 buffers instead of
624, and sign-off found 20 clock-gate SE pins over the slew limit (worst
0.333 ns, limit 0.32 at SS). The ECO had grown drivers by the span of their
nets, because the timer read 140 ps there. That reading is an artifact: the
timer gives a net under case analysis no slew, and with the case on
``scan_en`` lifted it read 341 ps. The ECO now extracts the routed block,
lifts the case and grows every scan-enable driver with a load above 90% of
the limit to BUFx12f (six drivers). The final report checks the limits with
the case lifted too.

4. Results
==========

The following table gives the effect of each fix at the clock-tree stage,
after its repairs, against the same starting database, with the flow's
placement estimates at SS and FF.

===================================  =======  =========  ========  ========
Change at the clock-tree stage       Cells    Area um2   WNS (ps)  Hold (ps)
===================================  =======  =========  ========  ========
r04 flow                             67,711   11,138     +48.9     +15.0
Placer repair passes off             64,800   11,022     +51.7     +15.0
Clock gates sized, r04 placement     62,681   10,632     +27.9     +15.0
Chains by gate, r04 placement        66,565   11,053     +39.6     +15.0
All three                            58,795   10,401     +38.0     +15.1
All three and delay cells for hold   57,553   10,283     +38.0     +15.0
===================================  =======  =========  ========  ========

The following table compares the routed layouts. Sign-off figures are
marked (s), the others are the flow's own.

==================================  ====================  ====================
Figure                              r04 flow (r06a)       r06c
==================================  ====================  ====================
Setup slack, SS (s)                 +25.8 ps (r04)        +50.5 ps
Hold slack, FF (s)                  +9.8 ps (r04)         +12.3 ps
Clock latency, skew (s)             278 ps, 27.0 ps       231 ps, 43.6 ps
Port registers from the mean (s)    13.8 ps               23.8 ps (limit 55.6)
Clock-pin slew at TT (s)            29.9 ps               25.6 ps
Worst scan-enable slew at SS (s)    0.237 ns (r04)        0.266 ns (limit 0.32)
Setup, hold, extracted (flow)       +24.9 ps, +11.5 ps    +44.5 ps, +13.4 ps
Global route edges over reserve     1,630                 2,624
Router violations                   0                     0
Wire length                         767,311 um            791,024 um
Placed cells                        68,535                58,201
Cell area                           11,250 um2            10,334 um2
==================================  ====================  ====================

The following table gives the classes of the r06c final database.

===========================  ======  =========
Class                        Cells   Area um2
===========================  ======  =========
Synthesized cells            50,154  9,609
Port buffers, in and out     1,907   135
Design repair buffers        2,043   212
Setup repair buffers         1,126   88
Hold, from input ports       1,553   122
Hold, other functional       72      4
Hold, shift                  488     29
Hold, SRAM inputs            23      1
Clock tree buffers           397     84
Scan-enable tree             407     49
Tie cells                    31      1
Placed cells                 58,201  10,334
===========================  ======  =========

The growth from synthesis is now 16% in cells and 9% in area. Sign-off
read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.111 setup_slack_ns=0.05047 hold_slack_ns=0.01234

5. What was not checked
=======================

Only the slack, electrical and clocks groups of sign-off ran on r06c; drc,
lvs, equivalence, gate-level simulation, power and the rest did not.
``make scan-check`` passed on the r06c netlist (16 chains, 151 to 922
flops). The clock tree spends more skew on setup than before (43.6 ps
against 27.0), within its bound. Power was not measured on r06c, so the
effect of the smaller clock tree on the clock power is not known yet.
