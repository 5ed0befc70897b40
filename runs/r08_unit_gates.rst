.. ==========================================================================
.. r08_unit_gates.rst
.. Unit clock gates near the root, idle power and routing
.. ==========================================================================

=====================================================
r08: Unit clock gates near the root, and idle power
=====================================================

1. Runs
=======

The RTL gained a unit gate for every unit (19 in all, Specification,
Section 14), with enables registered a cycle early, because r05 measured idle
power at 30.4% of full load. Three layouts of the gated RTL were made.

- r08a: the gated RTL (commit 6130999) through the flow of r04. Sign-off ran
  slack, electrical, clocks and power in both windows on it.
- r08b: the same RTL through the flow of r06 (fewer repair buffers, sized
  leaf gates, chains grouped by gate). Detailed routing stopped with 1,728
  violations.
- r08c: r08b with soft placement blockages over the whole pin channels
  (commit 76cf5cd). Sign-off ran slack, electrical, clocks and power in both
  windows on it.

Power comes from the sign-off power analysis on the routed database with
extracted parasitics, at TT in the func mode: the workload run's window
(6,515 to 28,735 ns) and the idle run's window (7,755 to 16,643 ns), in which
both clocks run and no lookup is outstanding. SRAM power is left out and
rests on the typical-only SRAM view.

2. Idle Power
=============

The following table compares the standard-cell power of the three measured
layouts. The classes of r08c come from ``make power-breakdown``, which traces
the clock network in the layout.

================================  ============  ============  ============
Figure                            r04 (r05)     r08a          r08c
================================  ============  ============  ============
Unit gates                        1             19            19
Idle, standard cells (mW)         6.578         1.175         1.075
Full load, standard cells (mW)    21.665        24.246        19.597
Idle share of full load           30.4%         4.8%          5.5%
Clock tree in idle (mW)           5.385         0.938         0.811
Clock gates in idle (mW)          0.708         0.057         0.071
================================  ============  ============  ============

In idle the root side of the tree now reaches only the 19 unit gates, about
160 leaf gates of port registers, the enable registers, the time base and
the ring handshake. The limit of 15% is met with a margin of about 9 points.
Full load rose in r08a because the unit gates add a level to the tree, and
fell in r08c with the smaller tree of r06.

3. Routing of r08b
==================

With the placer's own repair passes off (r06), 1,066 cells went into the
4 um free strip of the west group's C-S pin channel, against 561 in r08a.
Their wires to the centre column cross the S macros on M6, and global
routing overflowed there (136% near x = 66 um). Detailed routing left 1,728
violations, all between x = 60 and 76 um:

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
     fill, up to 142% near (66.1, 25.1) um.
   Violations left: 567 Short on M6, 486 Lef58EolKeepOut on M6,
     174 Lef58SpacingEndOfLine on M6, 71 Lef58EolKeepOut on M4, ...

The soft blockages that kept the placer out of the channel mouths now cover
the whole channels. Repair and hold buffers may still go there. r08c then
routed with no violation.

4. Timing and Clocks
====================

The following table gives sign-off's figures for r08a, against r04. Those of
r08c, which is the layout that the whole sign-off r10 judged, are in r10.

=============================  ============  ============
Figure                         r04           r08a
=============================  ============  ============
Setup slack, SS (ps)           +25.8         +79.1
Hold slack, FF (ps)            +9.8          +10.8
Clock latency (ps)             278           365
Clock skew (ps)                27.0          36.2
Port skew (ps)                 13.8          20.2
Clock-pin slew, TT (ps)        29.9          23.5
=============================  ============  ============

The unit gates add one gate to every register's clock path, which raised
latency by 87 ps and skew by 9 ps. The tree builder balances the branches
behind the unit gates against the ungated port registers, and port skew
stays well inside the clocks check's bound of 5% of the period.
