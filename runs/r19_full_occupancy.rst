.. ==========================================================================
.. r19_full_occupancy.rst
.. Request rate near full occupancy and the ring node's core reset
.. ==========================================================================

=====================================================================
r19: Request rate near full occupancy and the ring node's core reset
=====================================================================

1. Faults
=========

Two faults of the RTL were mended in both revisions after release 1.2.

Near the full context count the block fell short of its rate. With a
request offered in every cycle, 31 issue credits on each link and every
search answered 900 to 1,000 cycles after its issue, about 960 lookups are
outstanding and the block took 0.983 requests a cycle (885 M/s) against
the 0.992 of the Specification, Section 1.1. The scanner walks one bank
for about 1,000 cycles and, at this occupancy, finds almost every context
ALLOCATED, so it claimed that bank in about one cycle in four. Its claim
rule protected only the allocator's next round-robin bank and a refill
visible in the claim cycle, so it took slots that the bank's refills
needed. That bank then allocated less, the other three allocated more
than their 256 contexts allow within one round trip, and one of them held
no staged context in most cycles without an allocation.

The ring node used the asynchronous assertion of the core reset as data.
The ring domain's copy of the core reset (``u_core_in_reset``) rises with
``rst_n`` and entered ``take``, ``refuse``, ``abort`` and ``complete``,
which drive ``state``, ``ring_request``, ``held`` and the output
registers. At a ring_clk edge within the setup window these flops can
decide differently, and the node is not reset by a core reset, so it kept
the mixed state.

2. Fixes
========

The scanner asks its bank for a read, and the bank gives it the slot in
the same cycle at the lowest priority, when no init write, claim,
allocation or prefetch takes it (``select_idle_scan``). After 15 cycles
without such a slot it claims the bank one cycle ahead, over the
allocation and the prefetch, still yielding to result and reissue claims
and to a reissue FIFO of more than 4 entries. Each read thus comes within
17 cycles beyond those, and a pass over 1,024 allocated contexts within
17 x 1,024 cycles (Specification, Sections 5 and 9). The previous claim
rule and the allocator outputs that only it read are removed, and the S
macro's gate takes the scanner's request as a term.

The core-reset copy now passes a two-flop synchronizer
(``u_core_in_reset_sync``) before the ring node. The node withdraws a word
only in WAIT_LOW, before it raises ``request``; a raised request always
ends with the register file's acknowledge. When a core reset raises
``acknowledge`` from low, the register file sets ``ring_refused`` with it,
and the node answers its word with done 1, error 1 and the data unchanged.
Such a request is never served, because ``acknowledge`` stays high until
the request is seen low. The read data and error lost their reset, so they
change only as ``acknowledge`` rises. The crossing entries of both sign-off
configurations name the refusal and the further synchronizer (Interface
Specification, Sections 5.3 and 5.4; Specification, Section 10.1).

3. Tests
========

The workload run of the testbench now holds the block near its full
context count, with the settings of the Specification, Section 1.1, and
fails when the request or the response rate is below 893 M/s. It prints
the peak number of lookups outstanding at the ports. On the RTL before the
mend (commit 71db652) it failed on both revisions, and on the mended RTL
it passes, as the following table gives.

==============================  ==================  ==================  ==================
Run                             Requests (M/s)      Responses (M/s)     Peak outstanding
==============================  ==================  ==================  ==================
Before the mend, both levels    887.77              887.94              966
After the mend, base            900.09              899.81              975
After the mend, final           900.09              899.81              975
==============================  ==================  ==================  ==================

The figures after the mend are those of the sign-off's bench runs of
Section 4, 16,000 requests and 15,995 responses in the window of 16,000
cycles.
A first trial, in a copy of the bench with the same settings that was not
kept, gave 884.73 requests per us before the mend, and 16,000 requests and
15,995 responses in 16,000 cycles at 971 to 976 outstanding after it. Every
other run of the bench passed on the mended RTL in that trial.

``make ring-reset-split`` (``-final`` for the final revision) builds two
copies of the block that differ only in whether ``rst_n`` falls 1 ps before
or 1 ps after ring_clk edge E, and after E copies the first one's values
into a chosen part of the second one's ring_clk flops. E runs over every
edge of a write and of a read, and the flops are split one register and
one bit at a time. A yosys query lists the ring_clk flops afresh from the
RTL. Before the mend it failed 81 of 174 cases on each revision, among them
the write that left with done 0 and the request left high. After the mend
it passes on both, 0 of 74 cases failed. ``make ring-reset-split-bad``
runs it on two bad copies, where it must fail: one whose node takes the
core reset without the synchronizer (37 of 104 cases failed) and one whose
register file never sets the refusal (12 of 74 failed).

``make bench-timeout-push-mutant`` still fails on its bad input with the
sequence's own message, so ``messages_cancel_at_timeout_push`` still
reaches the scanner's push in a completion cycle with the new schedule.
The reissue proofs (``make formal-reissue``, ``-final`` and ``-bad``) pass
with the harness's new bank ports.

4. Layouts and Sign-off
=======================

Both layouts are new runs from synthesis, made by ``make gds final-gds`` at
four threads in a working folder with an empty build, at commit a28df35,
whose layout inputs are those of the commits after it. No ECO or
metal-only change was made, so no such script was added. The router
reported no violation on either level. The whole sign-off with the figures
recorded ran at commit 0a5fa33 (``make signoff SIGNOFF_FLAGS=--record
THREADS=12``), one level after the other, on these layouts. The verdicts
are given in the following table.

==============================  ==============================  ==============================
Run                             Base (olt)                      Final (olt_final)
==============================  ==============================  ==============================
Whole sign-off, ``--record``    SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
Own checks                      12 passed, 0 failed             12 passed, 0 failed
==============================  ==============================  ==============================

The base's run ended with the following lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  gatesim      22 of 22 items passed, 1258 s
   PASS  clocks       16 of 16 items passed, 1701 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS olt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pictures show the routed layouts (base first).

.. image:: r19_olt.png

.. image:: r19_olt_final.png

The main figures against r17 (release 1.2) are given in the following
table.

==============================  ==========  ==========  ==========  ==========
Figure                          r17 base    r19 base    r17 final   r19 final
==============================  ==========  ==========  ==========  ==========
Lookup rate, workload (M/s)     900         900         900         900
Peak outstanding, workload      about 60    975         about 60    975
Setup slack, SS func (ps)       +79.7       +55.8       +93.4       +52.0
Hold slack, FF (ps)             +10.7       +13.1       +12.7       +13.4
Port registers from mean (ps)   31.1        23.5        27.6        24.1
Cells, synthesized              50,783      51,131      55,670      55,619
Cells, routed                   61,839      61,759      66,043      67,509
Cell area (um2)                 10,776      10,759      11,622      11,765
Power, workload (mW)            61.92       61.71       61.99       64.22
Idle power, whole block (mW)    24.66       24.52       24.56       24.78
Idle / full, standard cells     4.9%        4.3%        4.4%        5.0%
Static IR drop                  0.52%       0.53%       0.52%       0.58%
Mutants, all / control          90.0 / 80%  93.3 / 80%  90.0 / 80%  90.0 / 80%
==============================  ==========  ==========  ==========  ==========

The workload window moved with the workload (6,515 to 24,291 ns, 16,000
cycles), so the power figures at full load are those of the new window.
The setup slack fell by about 24 ps on the base. Its worst path runs from
bank 0's S macro through the reuse-age test into a staged slot's ready bit
(``u_allocator.g_bank[0].ready_bits[1]``), so it rests on the SRAMs'
typical view and is an estimate. On the base the surviving mutants
are those of r18 (two of all modules, four of control logic), and the
scanner's push cancelled in its own cycle is caught. On the final revision
that mutant still survives, as in r18, beside the same port-blind and
equivalent survivors. The final revision's run ended with ``SIGNOFF PASS
olt_final: 29 passed``. Its full-load power rose by 2.2 mW against r17,
all of it in the standard cells.

5. Hand-off
===========

``make handoff-views`` and ``handoff-checks`` built and read back both
revisions' views of these layouts. Every read-back passes on both. The
model comparisons pass on the base in both modes at SS, TT and FF. On the
final revision they pass at TT and FF, and at SS one arc in each mode is
more pessimistic than the block by more than the 8 ps tolerance, as the
following line gives.

.. code-block:: text

   iss3_credit rise max to clk: model -39.14 ps, block -49.81 ps, off by +10.67

The model writer's figure lies on the safe side, as the three arcs of r13
did, and the cause was not traced, so the comparison stays failing.

6. Open Points
==============

The request rate near full occupancy was measured by the sign-off at the
default parameters. Copies of the RTL and bench with ``ISSUE_QUEUE_DEPTH``
2, and with ``RESULT_CREDITS`` 8, built on the mended RTL and not kept, gave
900.09 requests and 899.81 responses per us at 975 outstanding each; depth
6 was not run. The workload run no longer times a lookup out, since TIMEOUT is
0x7FFF, so the scanner finds no stale context there; the ``errors``,
``review`` and ``protocol`` runs time lookups out. The run's fill is a
fixed 1,500 cycles, and nothing bounds the peak it prints. The ring
reset-split test splits single registers and single bits, not other groups
of flops, at one reset length and one clock phase, and reads the core's
TIMEOUT register from inside the design. The figures that rest on the
SRAMs' typical view are estimates.
