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
with ``--record``. While the recorded runs went on, the clone took commit
f3b9386 for the hand-off, which changes only the hand-off read-back and
documents, so both runs read the same sign-off inputs.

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
Whole sign-off, ``--record``    SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
Release bars, ``--release``     SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
Own checks                      9 passed, 0 failed              9 passed, 0 failed
==============================  ==============================  ==============================

The release runs ended with the following lines.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  slack        42 of 42 items passed, 615 s
   PASS  clocks       16 of 16 items passed, 2454 s
   PASS  mutants      2 of 2 items passed, 2605 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS olt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       4 of 4 items passed, 338 s
   PASS  slack        42 of 42 items passed, 617 s
   PASS  clocks       16 of 16 items passed, 2881 s
   PASS  mutants      2 of 2 items passed, 3600 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS olt_final: 30 passed; not applicable: antenna, rebuilt, levels, faults


3. Figures
==========

The main figures against r10 are given in the following table.

==============================  ==========  ==========  ==========  ==========
Figure                          r10 base    r13 base    r10 final   r13 final
==============================  ==========  ==========  ==========  ==========
Setup slack, SS func (ps)       +57.9       +69.8       +89.9       +87.5
Hold slack, FF (ps)             +12.8       +2.5        +13.9       +13.1
Port registers from mean (ps)   32.8        37.8        23.2        19.8
Clock-pin slew at TT (ps)       25.9        25.6        40.0        25.7
Cells, routed                   58,583      61,815      64,296      66,591
Cell area (um2)                 10,424      10,689      11,391      11,621
Power, workload (mW)            82.95       84.32       85.26       86.15
Idle power, whole block (mW)    63.48       63.54       63.59       63.62
Idle / full, standard cells     5.5%        5.4%        5.4%        5.4%
Static IR drop                  0.61%       0.61%       0.62%       0.61%
Mutants, all / control          86.7 / 80%  86.7 / 90%  86.7 / 80%  86.7 / 80%
Port wires, first cell (um)     102.3       3.2         79.2        3.2
Port wires, data register (um)  150.6       20.8        139.7       20.8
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
