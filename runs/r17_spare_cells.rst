.. ==========================================================================
.. r17_spare_cells.rst
.. Spare-cell layouts, their sign-off and release 1.2
.. ==========================================================================

=============================================================
r17: Spare-cell layouts, whole sign-off and release bars
=============================================================

1. Change
=========

Both levels now carry the 89 spare clusters of the Specification, Section
21, inserted after global placement and chain stitching, held and marked
dont_touch. The first layouts put the north band's rows at 93 and 111 um
and the centre column's at 17 to 77 um, and the census failed its
distance bound on both levels, as the following lines of the base give.

.. code-block:: text

   FAIL  distance   worst 27.03 um to an increment spare from u_reissue._1971_ (bound 24 um)
         146 cells beyond, at the south edge x 70-80 and 170-180 um and the north edge y >= 120 um

The cells beyond the bound were port buffers and the logic behind them, at
the die's south and north edges, where no row of sites came within reach.
In the crowded rows under the north pins the final revision's cluster at
(105, 116) also spread over 10.9 um, because each cell slid along its row
past the port cells. The rows now stand 10 um from the south edge and 9 um
from the north edge, and each cell takes the free site nearest its
cluster's site over the 13 rows around it, within the plan's radius of
5 um. The distance bound was set to 25 um, the grid's 20 um and the
radius (Specification, Section 21.3).

2. Census
=========

The ``spare-census`` check on each level's routed DEF gives the following
figures. Every planned cluster is whole, with its planned masters, every
spare input is on its cluster's tie-low net, no spare output is connected,
and no spare pin is on a net with logic or a port, so none is on a scan
chain or a clock net.

==================================  ======================  ======================
Figure                              Base (olt)              Final (olt_final)
==================================  ======================  ======================
Clusters, cells                     89, 1,246               89, 1,246
Logic and flops, tie cells          1,068, 178              1,068, 178
Spare area                          166.1 um2               166.1 um2
Share of routed standard cells      2.01% of 61,839         1.89% of 66,043
Share of standard-cell area         1.54% of 10,776 um2     1.43% of 11,622 um2
Largest offset from its site        1.47 um                 1.55 um
Worst distance to a spare           22.06 um                21.98 um
Starting utilization                49.4%                   54.0%
Placed, without / with spares       52.4% / 53.2%           57.0% / 57.9%
==================================  ======================  ======================

The standard-cell counts leave out fill, taps and macros. The starting
utilization is measured on the scan-inserted netlist, which has no spares,
as in r15. The census failed once on each of its bad inputs, on both
levels: with cluster ``spare_x165_y070`` taken out (``FAIL clusters 88 of
89 planned clusters whole``), and with the input of
``spare_x085_y030_nand_0`` moved onto the clock root net (``FAIL inputs
tied``). The first bad inputs named clusters of the first grid, which the
moved grid no longer had, so they failed as unreadable DEF. They now name
clusters of this grid, and each must give its own FAIL line.

The pictures mark the spares in green over the routed cells, wires and
fill hidden (base first).

.. image:: r17_olt.png

.. image:: r17_olt_final.png

3. Runs
=======

A clean clone of commit d5fd3a1 ran ``make -j2 signoff
SIGNOFF_FLAGS=--record`` at four threads, which rebuilt both layouts from
synthesis, ran the whole sign-off of each level with its figures
recorded, the idle window's power and the own checks. The verdicts are
given in the following table.

==============================  ==============================  ==============================
Run                             Base (olt)                      Final (olt_final)
==============================  ==============================  ==============================
Whole sign-off, ``--record``    SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
Own checks                      12 passed, 0 failed             12 passed, 0 failed
Release bars, ``--release``     SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
==============================  ==============================  ==============================

The base's run took 5,261 s and the final revision's 8,329 s. The release
bars then ran on a third clean clone, of commit 688cd43, whose layout
inputs are those of d5fd3a1. It rebuilt both layouts with ``make gds
final-gds`` at four threads (Section 4), and ran ``signoff run
signoff/NAME.toml --release -j 7`` for each level, with an ``--out`` of
its own, the two side by side and nothing else on the machine. The base's
run took about 61 minutes and the final revision's about 95. The last
lines of the final revision's run are the following.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 5508 s
   PASS  mutants      2 of 2 items passed, 5734 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS olt_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base gave ``SIGNOFF PASS olt: 29 passed`` with ``record`` at 28 of 28
items. The release runs' figures equal those of the recorded runs, so
commit 688cd43 is release 1.2.

The bench of this commit is that of release 1.1. The monitors of r16 had
been merged after it and taken out again, because the sign-off's
``design`` check rejects them (r16, Section 5). A CI run of commit ea6af56,
which holds that bench again, the spare census of the placed layout and
the reissue proofs, passed in 34 minutes.

4. Rebuild
==========

The layouts were built four times from the same layout inputs: by the
clean clone of d5fd3a1 above, by a second clean clone, of commit ea6af56,
and by the release clone of 688cd43, both with ``make gds final-gds`` at
four threads, and before all three in a working folder whose synthesis,
floorplan, grid and scan stages came from the clean build of release 1.1,
since their inputs had not changed. The four builds' DEF and GDS are
equal, as the following SHA-256 sums give.

==========================  ====================================================================
File                        SHA-256, all four builds
==========================  ====================================================================
``olt/final.def``           09ac06a8639f751c9423de892b32fbbf310b40a79a7bc608fe85663e1fa4ec0c
``olt/final.gds``           1d1aae8c16d0edd2628a30ac1d1d779f347a85ef0156bae3f6fc48b446e4c39f
``olt_final/final.def``     f99c344bf4d80078114a20b152f48c2b59e9f332d0b15cf60cc847d128429413
``olt_final/final.gds``     f4934598df8eaf5b0ae678497e3373c87a5b96ef702be4049774e4db4f79bccc
==========================  ====================================================================

The GDS is now written without a time stamp, so equal layouts give equal
bytes. The commits after d5fd3a1 change no input of the layout stages.

5. Figures
==========

The main figures against r15 (release 1.1, no spares) are given in the
following table.

==============================  ==========  ==========  ==========  ==========
Figure                          r15 base    r17 base    r15 final   r17 final
==============================  ==========  ==========  ==========  ==========
Setup slack, SS func (ps)       +54.9       +79.7       +47.8       +93.4
Hold slack, FF (ps)             +13.3       +10.7       +12.6       +12.7
Port registers from mean (ps)   33.4        31.1        26.2        27.6
Clock-pin slew at TT (ps)       25.6        30.9        34.4        25.4
Cells, routed                   60,241      61,839      65,105      66,043
Cell area (um2)                 10,509      10,776      11,475      11,622
Power, workload (mW)            60.93       61.92       62.79       61.99
Idle power, whole block (mW)    24.56       24.66       24.61       24.56
Idle / full, standard cells     4.6%        4.9%        4.4%        4.4%
Static IR drop                  0.56%       0.52%       0.82%       0.52%
Mutants, all / control          90.0 / 80%  90.0 / 80%  90.0 / 80%  90.0 / 80%
==============================  ==========  ==========  ==========  ==========

The spares draw 0.17 uW on the base in either window, all of it leakage,
as the own power checks give them apart. The changes in timing and power
come from the placement that moved around the clusters, not from the
spares' own loads, which hang on their tie nets alone.

6. Hand-off
===========

``make handoff`` built both revisions' views on the layouts of the working
folder, whose DEF and GDS equal the clean clone's. Every read-back and
every model comparison passes on both revisions, in both modes at SS, TT
and FF. The SDC read-back first failed on the spare flops' clock pins,
which check_setup lists as unclocked, and now counts the planned spares'
pins apart. ``make handoff-bad-inputs`` ran on both revisions' views, and
each of its eight bad inputs failed its check. ``make bad-inputs`` ran on
both levels in the release clone of 688cd43, each on its routed netlist
and DEF with the SS parasitics and activity of its release run. Every own
check failed on its bad input on both levels, the macro activity check
with 16 misses of the gate rules over 16 macros. On the final revision
the idle power check first failed for the wrong reason, because its two
canned reports judge the base's layout and the target named the final's.
The target now names the base's layout for it, as it did for the block
power check, and the check then failed on its planted fault (30.4% of
full load against 15%). This change of the target came after release 1.2.
On the final revision the four-state bad input's first error is an
assertion of the outstanding counter, which the unreset FIFO count
reaches, and the unknown control outputs follow.

7. Open Points
==============

The release bars passed on both levels (Section 3). The scanner's
same-cycle cancel has no test in release 1.2, and five mutants survive
that only a monitor inside the design could kill (r16). The figures that rest on the SRAMs' typical view
are estimates.

