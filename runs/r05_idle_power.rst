.. ==========================================================================
.. r05_idle_power.rst
.. Idle power on the routed database of r04
.. ==========================================================================

==========================================
r05: Idle power with the clock tree, on r04
==========================================

1. Run
======

The idle figure of r04 (9.3%) was read on the placed database, which has no
clock tree. This run measured both windows on the routed layout of r04
(commit 01f2fdd) with the sign-off command's own power analysis: the final
netlist's simulated activity, parasitics extracted by the command, the TT
corner and the func mode. The full-load window is the workload run's
(6,515 to 28,735 ns) from the whole sign-off of r04. The idle window is the
idle run's (7,755 to 16,643 ns), in which both clocks run and no lookup is
outstanding, selected with the power run's variables of the sign-off
configuration.

.. code-block:: text

   signoff run signoff/olt.toml --only power -j 4 -D layout=<r04 layout> \
     -D power_run=test=idle,seed=1 -D power_from=idle_start_ns -D power_to=idle_end_ns
   figures: power_mw=68.98
   SIGNOFF PARTIAL olt (not signed off): 1 passed

2. Breakdown
============

The following table splits the standard-cell power of both windows by
class. Clock-tree buffers are the tree builder's cells and the SRAMs' clock
buffers, each with the switching of the net that it drives. The root side
is the part of the tree above the leaf clock gates, the gated side the leaf
buffers behind them. SRAM power (62.4 mW idle, 63.0 mW at full load) is left
out, and rests on the typical-only SRAM view, so it is an estimate.

=================================  =========  ============  ============
Class                              Cells      Idle (mW)     Full load (mW)
=================================  =========  ============  ============
Clock tree, root side              420        5.385         5.385
Clock tree, gated side             4,505      0.000         2.032
Clock gates                        2,351      0.708         1.369
Flops                              13,944     0.377         5.100
Other logic                        47,315     0.074         7.751
Leakage, all standard cells        n/a        0.033         0.029
Total standard cells               68,535     6.578         21.665
=================================  =========  ============  ============

Idle power is 30.4% of full load, twice the specification's 15%. 82% of it
is the root side of the tree, which drives the clock pins of about 2,350
leaf gates and keeps switching whatever the traffic.

3. Decision
===========

The clock structure changes (design review D2): unit gates near the clock
root, each with an enable registered a cycle early, put most leaf gates
behind a gate that closes in idle. The root side then only reaches the unit
gates, the port registers' leaf gates and the SRAMs' clock pins. The
classification above was made by instance name from the power report's
instance table; later runs use the project's own breakdown script.
