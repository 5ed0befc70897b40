.. ==========================================================================
.. r18_timeout_push.rst
.. Bench sequence for the scanner's push at completion
.. ==========================================================================

========================================================
r18: Bench sequence for the scanner's push at completion
========================================================

1. Change
=========

The Specification, Section 8.2, cancels every reissue FIFO entry of a
lookup that completes, one pushed in the same cycle included. The mutant
that leaves the timeout scanner's push live in its lookup's completion
cycle survived every draw since r15, because no sequence of the bench made
that push. The protocol run now holds ``messages_cancel_at_timeout_push``,
added after release 1.2. It times out 28 lookups that lost their first
answer, eight contexts apart in bank 0, in one scanner pass, and answers
each reissue close to a pass later, one cycle earlier for each lookup
further on in scan order. The next pass then reads them from about 16
cycles before to about 15 cycles after their completions, so one read
falls in a completion cycle. A reissue held by coprocessor 0's full queue
holds the reissue unit by then. A live entry left by that push takes the
room of one of eight CRC failures that follow, and CRC_DROP_COUNT moves.
The RTL of both revisions was not changed.

2. First Draw
=============

The first version ran the sweep once. It passed on the RTL and failed on a
copy of the reissue unit whose timeout pushes were never cancelled as they
were written, but the sign-off's ``--only lock,design,bench,mutants`` run
of commit 3a22a6a still listed the mutant as a survivor on the base, as
the following line gives.

.. code-block:: text

   note: survivor 3 (all): rtl/olt_reissue.sv:160: u_reissue.scanner_cancelled stuck at 0 in '~scanner_cancelled', in the logic of u_reissue.entry_live

The sign-off's mutant changes one of the eight uses of
``scanner_cancelled`` in its flattened netlist, the one that writes FIFO
entry 0, and the push in the completion cycle had been written to another
entry. The sequence now runs eight times, with zero to seven more lookups
in bank 1 that time out in the first pass behind the swept ones, which
moves the write pointer of that push on by one entry each run. Their
reissues are answered while the scanner reads bank 2, so their result
claims hold none of its reads. The bad input of ``make
bench-timeout-push-mutant`` now leaves entry 0 alone uncancelled.

3. Results
==========

The sign-off's ``--only lock,design,bench,mutants`` ran on a clean clone
of commit ab4095a for each level, at five threads each. The bench passed
on both levels, 15 of 15 runs on the base and 16 of 16 on the final
revision, and the protocol run now takes 222,807 cycles on the base RTL
(248 us of its 300 us watchdog). The mutant draws are given in the
following table.

==========================  ============  ============  ============  ============
Draw                        r17 base      r18 base      r17 final     r18 final
==========================  ============  ============  ============  ============
All modules (bar 26)        27 of 30      28 of 30      27 of 30      27 of 30
Control logic (bar 14)      16 of 20      16 of 20      16 of 20      16 of 20
Scanner push at completion  survived      caught        survived      survived
==========================  ============  ============  ============  ============

On the base the mutant is now caught by the protocol run. On the final
revision it survives. There the first pass's 28 reissues leave the pins
over a spread of 27 cycles, against one offset on the base, as the
following lines of the base's and then the final revision's protocol runs
with the mutant give.

.. code-block:: text

   NOTE 71166772 ns protocol: 28 swept lookups reissued 63835 to 63835 cycles after the scanner's pass start
   NOTE 71197880 ns protocol: 28 swept lookups reissued 63836 to 63863 cycles after the scanner's pass start

The final revision's reissue of one swept lookup takes about a cycle
longer than the eight cycles between their timeout pushes, so the
reissues queue and each one leaves later than the one before by about a
cycle more. Each answer delay counts from its reissue, so the completions
slip by the same amount, the difference between the scanner's read and
the completion stays near constant, and the sweep never crosses zero. A
wider spacing of the swept lookups, so that the final revision's reissues
do not queue, should mend it. It was not tried in a sign-off run.

``make bench-timeout-push`` passed on the base RTL (117,424 cycles, eight
runs of the sequence), and ``make bench-timeout-push-mutant`` failed as
it must, in the eighth run, with the following line.

.. code-block:: text

   ok    timeout_push on tests/cases/reissue_scanner_uncancelled.sed: BENCH FAIL 129498300 ns timeout_push: CRC failures behind the swept timeout pushes: register 016 moved from 0 to 1, expected 0 more

4. Open Points
==============

Release 1.2 (688cd43) does not hold this sequence, and its release bars
ran with the bench of release 1.1. The whole sign-off, its gate-level runs
included, was not run with the new bench, and ``runs/signoff.csv`` keeps
r17's figures. In two of the eight runs three or two swept lookups land
outside bank 0, so the write pointer of the push in the completion cycle
moves on by other than one entry there, and that every entry is reached
is not shown for entries other than 0. The final revision's survivor
stays listed with the cause above.

In a trial build with an internal probe (not committed), the swept
lookups placed 16 contexts apart over banks 0 and 1 reached the case on
both revisions, once each, in a single run of the sweep. That version was not combined with the eight runs for the FIFO
entries, and no sign-off run used it.

The sequence shows no sign at the ports that it met the case, so a miss
passes silently on the RTL, and only ``make bench-timeout-push-mutant``
tells. TIMEOUT is lowered at a time estimated from the first issue, with
about 300 cycles of margin. If it falls elsewhere, the one-pass check
fails the run on a good design too. Only the completion half of
``scanner_cancelled`` is reached: a timeout push in the cycle of its
lookup's abandon is made by no sequence.
