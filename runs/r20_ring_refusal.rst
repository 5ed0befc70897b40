.. ==========================================================================
.. r20_ring_refusal.rst
.. The ring refusal decided in one flop, both revisions laid out anew
.. ==========================================================================

=========================================
r20: The ring refusal decided in one flop
=========================================

1. Fault
========

The register file decided whether an ``acknowledge`` was a refusal in a
flop of its own, ``ring_refused``, set under the core reset only while
``ring_acknowledge`` was 0. The core reset asserts asynchronously as
``rst_n`` falls, so at a clk edge within the setup window both flops took
it or missed it independently. Where ``ring_acknowledge`` took the reset
and ``ring_refused`` did not, acknowledge was already 1 at the next edge and
the refusal was never set. The ring node then answered a read that the
register file never performed without an error and with the previous
access's read data.

2. Fix
======

``ring_refused`` has no reset. It is set while ``acknowledge`` is low and
cleared only by an access performed outside the reset (``busy & !reset``),
at the edge that raises ``acknowledge``. At an edge without an access the
reset's assertion reaches ``ring_acknowledge`` alone, since the flag's next
value does not depend on the reset there. At the edge of an access it
reaches the flag alone, since ``acknowledge`` rises there in either case,
and the read data and error change there whatever the reset does. An access
performed while the reset is asserted is answered as refused. A reading of
the RTL's reset branches found no other flop whose reset value depends on
state. The crossing entries of both sign-off configurations state the
refusal's crossing as it now is. The change is commit 17dbdb4, in both
revisions (the final revision's patch applies to it unchanged).

3. Tests
========

``make ring-reset-split`` (``-final`` for the final revision) now splits
the core as well as the ring node. A yosys query lists afresh from the RTL
every core flop, on clk or behind a clock gate, whose data or enable input
the reset's assertion reaches: 423 registers and 27 memories behind 35
gates on the base, and 443 and 28 on the final revision. After a write of
TIMEOUT with 0x1234 and a read of ID, a read of TIMEOUT whose data field is
0xA5A5A5A5 is sent. ``rst_n`` falls 1 ps before clk edge k in one copy of
the block and 1 ps after it in the other, for every k from the first clk
edge after ``request`` rises to the edge that raises ``acknowledge`` (k =
+0 to +3 in both revisions). The cases are all early, all late, each
differing register late alone and early alone, each differing bit, and the
flops behind each clock gate late together. The reset lasts 8 clk cycles,
and a read of TIMEOUT and five reads of ID follow. The swept read must be
answered once, with an error and its data unchanged or without one and with
TIMEOUT's value at the access. The ring-edge cases of r19 are unchanged.

The following table gives the failed cases, ring edges and core edges
apart.

==============================================  ==============  ================
RTL                                             Ring edges      Core edges
==============================================  ==============  ================
Before the mend (6a99491), base                 0 of 74         6 of 1,009
Before the mend (6a99491), final                0 of 74         6 of 1,009
After the mend, base                            0 of 74         0 of 1,003
After the mend, final                           0 of 74         0 of 1,003
Bad input: refusal set under the reset          0 of 74         6 of 1,009
Bad input: refusal never set                    12 of 74        750 of 1,001
Bad input: node without the synchronizer        37 of 104       0 of 1,003
==============================================  ==============  ================

Before the mend the six failures are those of ``ring_acknowledge`` early
alone and ``ring_refused`` late alone at k = +0, +1 and +2. In each the read
was answered without an error and never performed, with the previous ID
read's data (0x4F4C5401, or 0x4F4C5402 on the final revision), or with
0x1234 in one case at k = +2. After the mend every case at k = +0 to +2 is
refused with the data unchanged, and at k = +3, the edge of the access,
124 cases are served before the reset (0x1234) and 128 refused. The first
bad input is the refusal flop of 6a99491 put back into the mended RTL
(``make ring-reset-split-bad`` runs all three). The three targets take
about four minutes at four threads.

The bench's check that no clk edge lies within 5 ps of a split ring edge
never ran before, because its process woke on no clk edge in the
simulator. It now runs on both edges, and was seen to fail with the ring
clock's phase moved onto the clk edges, in a copy that was not kept.

``make bench-timeout-push-mutant`` still fails on its bad input with the
sequence's own message (CRC_DROP_COUNT moved from 0 to 1) on the mended
RTL.

4. Layouts and Sign-off
=======================

Both layouts are new runs from synthesis, made by ``make gds final-gds`` at
four threads in a working folder with an empty build, at commit 17dbdb4,
whose layout inputs are those of the commits after it. No ECO or
metal-only change was made, so no such script or patch exists for these
layouts. The router reported no violation on either level. The whole
sign-off with the figures recorded ran at commit cfa3251 (``make signoff
SIGNOFF_FLAGS=--record THREADS=11``), one level after the other, on these
layouts. The verdicts are given in the following table.

==============================  ==============================  ==============================
Run                             Base (olt)                      Final (olt_final)
==============================  ==============================  ==============================
Whole sign-off, ``--record``    SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
Own checks                      12 passed, 0 failed             12 passed, 0 failed
==============================  ==============================  ==============================

The final revision's run ended with the following lines.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2188 s
   PASS  sdc          21 of 21 items passed, 2193 s
   PASS  constrained  19 of 19 items passed, 2193 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS olt_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The pictures show the routed layouts (base first).

.. image:: r20_olt.png

.. image:: r20_olt_final.png

The main figures against r19 are given in the following table.

==============================  ==========  ==========  ==========  ==========
Figure                          r19 base    r20 base    r19 final   r20 final
==============================  ==========  ==========  ==========  ==========
Lookup rate, workload (M/s)     900         900         900         900
Peak outstanding, workload      975         975         975         975
Setup slack, SS func (ps)       +55.8       +28.6       +52.0       +87.6
Hold slack, FF (ps)             +13.1       +11.7       +13.4       +13.0
Port registers from mean (ps)   23.5        32.1        24.1        27.7
Clock-pin slew, TT (ps)         25.4        32.3        25.7        25.9
Cells, synthesized              51,131      50,647      55,619      55,523
Cells, routed                   61,759      61,893      67,509      66,483
Cell area (um2)                 10,759      10,740      11,765      11,709
Power, workload (mW)            61.71       61.54       64.22       63.87
Idle power, whole block (mW)    24.52       24.56       24.78       24.68
Idle / full, standard cells     4.3%        4.5%        5.0%        4.6%
Static IR drop                  0.53%       0.60%       0.58%       0.54%
Mutants, all / control          93.3 / 80%  93.3 / 80%  90.0 / 80%  90.0 / 80%
==============================  ==========  ==========  ==========  ==========

The base's setup slack fell by 27 ps. Its worst path is now the carry of
event counter 6 in the register file (``u_registers.counter[6][1]`` to
``[31]``), a chain of about twenty gates in the standard cells alone. The final revision's worst path
runs from bank 0's S macro into a staged slot's ready bit, so it rests on
the SRAMs' typical view and is an estimate. The surviving mutants are
those of r19 on both levels. The SRAMs' gate shares in the workload and
idle windows equal those of r19 to the hundredth of a point.

5. Hand-off
===========

``make handoff-views handoff-checks`` built and read back both revisions'
views of these layouts. Every read-back passes on both, and every model
comparison passes on both revisions in both modes at SS, TT and FF. The
final revision's SS miss of r19 (the setup arc of ``iss3_credit``) does
not appear on these views, and its cause was not traced. ``make
handoff-bad-inputs`` ran on the views of both revisions, and each of its
eight bad inputs failed its check, for example the following.

.. code-block:: text

   ok    handoff-check-model-func-SS on model_setup_shifted: FAIL  model comparison func SS: 1 misses among 7576 port figures (tolerance 8 ps) and 1915 pin capacitances (tolerance 0.01 fF)

The integration notes' figure tables were generated from these views and
sign-off reports (``make integration-tables RUN=r20``).

6. Open Points
==============

The split test reaches inside the design to judge and to find its edges:
it reads ``busy`` and the reset in the register file, ``ring_request``,
``ring_acknowledge`` and the scanner's start-up state, and it writes the
split copy's flops. Its check that a read served after the reset returns
TIMEOUT's reset value is never reached, because no request raised before a
reset is served after it. No memory differs between the copies at any
swept edge, so the memories' word splits never run. The clock gates'
latches are not split themselves: a gate that misses the reset is taken
as its flops going late together, which holds where the gate's enable is
low but for the reset. Only the read of TIMEOUT is swept over clk edges,
not a write, and only from the rise of ``request`` to the rise of
``acknowledge``. No case splits a ring edge and a clk edge together, and
beyond all early and all late only single registers, single bits or one
gate's flops are split, at one reset length. The bench is built with
Verilator's warning of a second driver turned off, since it writes the
design's flops from a block of its own.

The ports that the core reset masks combinationally (``req_ready``,
``rsp_valid``, ``iss{k}_valid`` and ``res{k}_credit``, Interface
Specification, Section 8) fall as ``rst_n`` falls, so a neighbour that is
not reset with the block can see them change inside its own setup window.
This was found by reading the RTL and was not changed. The figures that
rest on the SRAMs' typical view are estimates.
