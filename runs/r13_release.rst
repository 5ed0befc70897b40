.. ==========================================================================
.. r13_release.rst
.. Whole sign-off and release bars of release 1.0.1
.. ==========================================================================

=====================================================
r13: Whole sign-off and release bars, release 1.0.1
=====================================================

1. Runs
=======

A clean clone of commit 5026931 ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` with eight threads, which rebuilt both layouts,
ran the whole sign-off of each level with its figures recorded, the idle
window's power and the own checks. The release bars ran afterwards on the
same layouts, as ``signoff run signoff/NAME.toml --release`` with an
``--out`` of their own, because the command refuses ``--release`` together
with ``--record``. Between the two the clone took commit f3b9386, which
changes only the hand-off read-back and documents, so the sign-off's
inputs are the same.

Two attempts came first. The first, at commit 0900450, was stopped when
the sign-off netlist reader failed on a net that shared its name with its
buffer (fixed in 6ad28ff). The second, at 6ad28ff, failed ``constrained``
and ``exceptions`` on the base, on the false paths of the shift
constraints (r11, Section 5), and was stopped.

In the third attempt, at 5026931, the machine ended the final revision's
whole run early, when other runs shared its memory, so the final
revision's idle power own check had no report. That run was repeated on
the same layouts with fewer runs beside it, followed by the idle window's
power and the final revision's own checks.

2. Verdicts
===========

The verdicts are given in the following table.

==============================  ==============================  ==============================
Run                             Base (olt)                      Final (olt_final)
==============================  ==============================  ==============================
Whole sign-off, ``--record``    SIGNOFF PASS, 28 passed         @@F_RECORD@@
Release bars, ``--release``     @@B_RELEASE@@                   @@F_RELEASE@@
Own checks                      9 passed, 0 failed              @@F_OWN@@
==============================  ==============================  ==============================

3. Figures
==========

The main figures against r10 are given in the following table.

==============================  ==========  ==========  ==========  ==========
Figure                          r10 base    r13 base    r10 final   r13 final
==============================  ==========  ==========  ==========  ==========
Setup slack, SS func (ps)       +57.9       +69.8       +89.9       @@F_SETUP@@
Hold slack, FF (ps)             +12.8       +2.5        +13.9       @@F_HOLD@@
Port registers from mean (ps)   32.8        37.8        23.2        @@F_PORT@@
Clock-pin slew at TT (ps)       25.9        25.6        40.0        @@F_SLEW@@
Cells, routed                   58,583      61,815      64,296      @@F_CELLS@@
Cell area (um2)                 10,424      10,689      11,391      @@F_AREA@@
Power, workload (mW)            82.95       84.32       85.26       @@F_POWER@@
Idle power, whole block (mW)    63.48       63.54       63.59       @@F_IDLE@@
Idle / full, standard cells     5.5%        5.4%        5.4%        @@F_IDLEPCT@@
Static IR drop                  0.61%       0.61%       0.62%       @@F_IR@@
Mutants, all / control          86.7 / 80%  86.7 / 90%  86.7 / 80%  @@F_MUT@@
Port wires, first cell (um)     102.3       3.2         79.2        @@F_PW1@@
Port wires, data register (um)  150.6       20.8        139.7       @@F_PW2@@
==============================  ==========  ==========  ==========  ==========

The port cells now stand at the pins (r12), which added about 3,200 cells
(buffers at the pins and hold cells of the input registers) and took the
port registers' mean offset from 32.8 to 37.8 ps, within the limit of
55.6 ps. The base's worst setup path is again in the allocator's
find-first, from ``free_bits[128]`` to ``free_bits[63]`` of bank 3. Its
worst hold path is the input register of a result link at its pin, as the
following lines give, so the hold margin of the port registers is thin.

.. code-block:: text

   0.0025 res1_data[35] (input port clocked by clk) -> g_receive[1].u_receive.link_data[35]
   0.0044 res0_data[155] (input port clocked by clk) -> g_receive[0].u_receive.link_data[155]
   0.0054 res0_data[7] (input port clocked by clk) -> g_receive[0].u_receive.link_data[7]

4. Hand-off
===========

``make handoff`` built both revisions' views on these layouts, with the
shift models of r11, and ``make handoff-bad-inputs`` ran on both. Every
read-back passes on both revisions. The model comparisons pass on the base
in both modes at every corner. On the final revision they pass at TT and
FF, and at SS three figures in each mode are more pessimistic than the
block by more than the 8 ps tolerance, as the following lines give.

.. code-block:: text

   iss2_credit rise max to clk: model 15.27 ps, block 5.73 ps, off by +9.54
   rsp_ready rise min to clk: model 148.44 ps, block 139.85 ps, off by +8.59
   rsp_ready fall min to clk: model 142.37 ps, block 133.91 ps, off by +8.46

The model writer's figures lie on the safe side, and the cause was not
found, so the comparison stays failing for these three arcs.

The bad input ``model_output_load_dropped``, which takes the output pins'
own capacitance out of a model, no longer makes the comparison fail on the
base, and on the final revision the comparison fails on the good views
already. With the port buffers at the pins, the largest output pin
capacitance is 0.88 fF on the base and 0.94 fF on the final revision
(16.8 fF before), and leaving it out moves no figure by 8 ps. That bad
input is listed as a miss. The comparison still fails on its other bad
input, ``model_setup_shifted``, on both revisions.

5. Not Run
==========

- The release bars of each level were run once, on these layouts only.
- The shift models were read only by OpenSTA and the layout tool.
