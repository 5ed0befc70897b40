.. ==========================================================================
.. r14_sram_gates.rst
.. SRAM clock gates, first layouts and power
.. ==========================================================================

==========================================
r14: SRAM clock gates, first layouts
==========================================

1. Change
=========

Each of the 16 SRAM macros has its own clock gate beside its wrapper, with
the enables of the Specification, Section 14.3, decoded from registered
state in the cycle of the access. In the layout each gate is taken off the
clock for the tree build, moved beside its macro's clock pin, fed from the
input net of the nearest leaf buffer of the register tree, as the macros'
clock buffers were, and sized to ICGx5. The first layout kept the
synthesized ICGx1, which drove the 25 fF clock pin in 196 ps with a slew of
387 ps at SS and left the S macro's read path to the scanner at -84 ps after
the tree.

Both revisions were laid out from the branch of this change (commit
eb4b6a9 with the flow of release 1.0.1), with four threads rather than the
eight of ``make signoff``, so the layouts are trials and not the ones that a
clean checkout rebuilds. Sign-off ran slack on both and power in both
windows on both, each with ``--only``. The whole sign-off was not run.

2. Power
========

Power comes from the sign-off power analysis at TT on the routed database,
over the workload window (6,515 to 28,735 ns) and the idle window (7,755 to
16,643 ns). The macros' figures rest on their typical-only view and the
fixed figures of the specification, so they are estimates. The following
table compares the whole block with r10.

=================================  ==========  ==========  ==========  ==========  =========
Figure (mW)                        r10 base    r14 base    r10 final   r14 final   Limit
=================================  ==========  ==========  ==========  ==========  =========
Idle, whole block                  63.48       24.56       63.59       24.62       27
Full load, whole block             82.95       60.96       85.26       62.89       72 / 75
=================================  ==========  ==========  ==========  ==========  =========

The base's power by class is given in the following table. The standard
cells come from ``make power-breakdown``, which traces the clock network in
the layout, and the macros from ``scripts/macro_power.py``.

=================================  ==========  ==========  ==========  ==========
Class (mW)                         r10 idle    r14 idle    r10 full    r14 full
=================================  ==========  ==========  ==========  ==========
Clock tree buffers and wires       0.811       0.623       5.181       4.853
Clock gates                        0.071       0.073       2.068       2.236
Flops                              0.094       0.099       5.366       5.143
Other logic                        0.072       0.073       6.959       7.306
Standard-cell leakage              0.027       0.034       0.023       0.028
Macro clock pins                   38.740      0.000       38.927      17.332
Macro data pins                    0.000       0.000       0.764       0.402
Macro leakage                      2.062       2.062       2.062       2.062
Macro fixed figure                 21.600      21.600      21.600      21.600
=================================  ==========  ==========  ==========  ==========

Standard-cell idle power is 0.902 mW against 19.566 mW at full load, 4.6%.

3. Macro Activity
=================

Each macro's clock activity, the share of cycles in which its gate passes an
edge, was counted in the RTL bench run of each window (seed 1), beside its
chip enable. The gates opened exactly in the cycles of an access in both
windows, with no cycle of the superset, and the final revision gave the same
counts. The following table gives the shares and the base's clock-pin power
from the layout.

=========  ==================  ==================  =================  =================
Macro      Clock share, idle   Clock share, full   Clock pin, idle    Clock pin, full
=========  ==================  ==================  =================  =================
A, B       0%                  24.9 to 25.1%       0.000 mW           0.614 to 0.619 mW
C          0%                  49.8 to 50.2%       0.000 mW           1.218 to 1.228 mW
S          0%                  76.6 to 77.3%       0.000 mW           1.866 to 1.882 mW
=========  ==================  ==================  =================  =================

In the final revision's ``replica`` run the superset of A and B's gates
added about 1% of cycles over the whole run.

4. Timing
=========

Sign-off slack passed on both trials: setup +55.2 ps at SS and hold
+12.3 ps at FF on the base, setup +56.6 ps and hold +13.1 ps on the final
revision. The macros are clocked 123 ps ahead of the registers' mean at SS,
against 85 ps with their clock buffers. The base's worst path is still the
S macro's read data to the scanner's age check (``judge_stale``), at
+55.2 ps against +57.9 ps in r10, so no RTL change on that path was needed.
The following lines are the base's worst setup paths at SS.

.. code-block:: text

   0.0552 g_bank[3].u_bank.u_sram_s.u_macro -> u_timeout_scanner.judge_stale
   0.0758 g_bank[3].u_bank.u_sram_s.u_macro -> u_allocator.g_bank[3].ready_bits[0]
   0.0767 u_allocator.g_bank[0].last_index[7] -> u_allocator.clockgate$_35

5. Not Run
==========

- The whole sign-off, its own checks and the release bars were not run on
  the gated layouts, and the layouts were not built from a clean checkout
  at eight threads.
- The final revision's coverage and mutants were not run on the gated RTL.
- Gate-level simulation of the gated macros was run only as part of the
  power analysis.
