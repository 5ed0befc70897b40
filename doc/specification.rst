.. ==========================================================================
.. specification.rst
.. Block specification with floorplan and clocking
.. ==========================================================================

=======================================================
Khouribga-OLT Outstanding-Lookup Tracker: Specification
=======================================================

1. Design
=========

The tracker takes one search request per cycle from the packet pipeline and
gives it a context ID out of 1,024, held in four banks of 256. It stores the
request in that bank and queues it for one of four search coprocessors.
Results come back out of order on four result links. Each is checked for CRC
and generation, matched to its context, and returned with the request's flow
tag on the response link. A timeout scanner reissues stale requests, and the
receive path reissues CRC-failed ones, each under a new generation.
Thresholds, the table map and the counters are reached over a daisy-chained
register ring in a slow clock domain that is asynchronous to the core.

The block is one flat level, named ``olt`` (top module ``olt``), in ASAP7 at
its SS, TT and FF corners. The allocation loop spans all four banks and every
link fans into every bank, so a partition boundary would cut the critical
loop. The ports, payloads and registers are specified in the Interface
Specification.

1.1 Throughput
--------------

The block sustains one request and one result per cycle with up to 1,024
lookups outstanding. The rate is set by minimum-size 400GbE packets, as the
following table derives.

==========================================  ==============================
Quantity                                    Value
==========================================  ==============================
Minimum frame on the wire                   64 + 8 + 12 = 84 bytes (672 bits)
Packet rate at 400 Gb/s                     400 / 672 = 595.2 Mpps
Searches per packet                         1.5
Lookup rate                                 892.9 M/s, taken as 893 M/s
Core clock                                  900 MHz (1.111 ns)
Lookups per cycle needed                    893 / 900 = 0.992
==========================================  ==============================

The issue-queue depth changes only the tolerance to coprocessor
backpressure, not the peak rate.

The testbench's workload run measures the rate near the full context count.
Its settings are given in the following table.

==========================  ==================================================
Setting                     Value
==========================  ==================================================
Registers after start-up    TIMEOUT 0x7FFF, TIME_PRESCALE 3, MAX_RESULT_AGE
                            0x1FF, table map at its reset values
Requests                    one offered in every cycle from start-up, random
                            table ID, tag held by no outstanding lookup
``rsp_ready``               high in every cycle
Issue credits               31 per endpoint from cycle 8, each returned in the
                            cycle after the issue that used it
Answers                     one per search with a good CRC, on its own link,
                            900 to 1,000 cycles after the issue (uniform), in
                            the order in which they fall due
Result credits              each used two cycles after it arrives
Fill                        1,500 cycles from the first rise of ``req_ready``
Measurement window          16,000 cycles
==========================  ==================================================

About 950 lookups are outstanding in the window. The run counts the requests
taken and the responses sent in the window, and each rate must be at least
893 M/s. It reports the request rate and the peak number of lookups
outstanding, counted at the ports as requests taken minus responses sent.

1.2 RTL Freeze
--------------

The RTL of the base revision is frozen at commit d9fdb39, the last change
being the reuse age and the cancelling of reissue entries that the protocol
models called for. The outline of Section 15.1 is fixed from the netlist of
that RTL. From then on an RTL change needs a reason from a report, a review
or a failing test.

2. Clocks and Modes
===================

The block has two clocks, listed in the following table.

============  ============  ===============  ===============  ==============================
Clock         Port          Period (func)    Period (shift)   Domain
============  ============  ===============  ===============  ==============================
clk           ``clk``       1.111 ns         10 ns            every unit except the ring node
ring_clk      ``ring_clk``  10 ns            10 ns            ring node, asynchronous to clk
============  ============  ===============  ===============  ==============================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz from their own ports. In ``func``, ``scan_en`` is 0.
Clock uncertainty is 35 ps for setup and 8 ps for hold in both modes.

The ring node and the register file meet in a four-phase handshake across the
domains. Its request and acknowledge pass through ``olt_synchronizer`` (two
flops), and the address and data that go with them are held stable while the
other side samples them. The core reset reaches the ring domain through an
``olt_reset_synchronizer`` of its own.

3. Units and Pipeline
=====================

Each unit is one module. The SRAMs, clock gates and synchronizers sit behind
wrappers, one module each (``olt_sram_256x64``, ``olt_sram_256x32``,
``olt_clock_gate``, ``olt_synchronizer`` and ``olt_reset_synchronizer``), and
each wrapper is counted in the unit that holds it. The flop and cell counts in
the following table come from the first synthesis (the run record r01), at an
issue-queue depth of 4. The cell counts include the 16 SRAM macros.

=======================  =======================  ==================================================  ======  ======
Unit                     Module                   Function                                            Flops   Cells
=======================  =======================  ==================================================  ======  ======
Request input            ``olt_request_in``       skid buffer, table-map lookup                       759     2,640
Allocator                ``olt_allocator``        free and quarantine bitmaps, find-first,            2,234   16,872
                                                  staged contexts, bank choice, bank write
Context bank x4          ``olt_bank``             four macros and their clock gates, slot             4       94
                                                  arbitration, read capture
Issue queue x4           ``olt_issue_queue``      queue entries of 180 bits, credit counter,          916     1,838
                                                  link register
Receive unit x4          ``olt_receive``          link register, CRC-32 check, CRC register,          915     2,640
                                                  buffer of ``RESULT_CREDITS`` - 2 entries
Result pipeline          ``olt_result``           link arbitration, context read, generation check    300     929
Response output          ``olt_response_out``     four-entry FIFO, link register                      775     2,123
Timeout scanner          ``olt_timeout_scanner``  start-up sequence, time counter, walk of the        115     1,059
                                                  state words
Reissue unit             ``olt_reissue``          reissue FIFO, context read, state update, abandon   350     1,063
Register file            ``olt_registers``        configuration, table map, counters                  1,859   4,397
Ring node                ``olt_ring_node``        ring word pass-through, handshake                   151     398
Top level                ``olt``                  logic between the units                             0       1,865
Total                                                                                                 13,889  49,628
=======================  =======================  ==================================================  ======  ======

The rows of the units that occur four times give one instance, rounded, so
the rows do not add up exactly to the totals.

The sizing parameter is ``ISSUE_QUEUE_DEPTH`` (2 to 6, default 4). Each step
moves about 720 flops and 1,600 cells. The depth is set, within its range, to
come nearest 50,000 cells. Depth 4 lies 372 cells under it and depth 5 about
1,230 over it, so the depth stays at 4. ``RESULT_CREDITS`` (default 6) sets
the credits of each result link (Interface Specification, Section 3.4).

3.1 Request Path
----------------

The request path takes 4 cycles from the transfer at the pins to the issue at
the pins, against a limit of 5. Cycle 0 is the cycle in which ``req_valid``
and ``req_ready`` are both high. The following table gives the stages.

=======  =====================================================  ==========================
Cycle    Work                                                   Loaded at the end
=======  =====================================================  ==========================
0        transfer at the pins                                   input register
1        table-map lookup                                       request stage register
2        allocation, bank write of A, B, C and S                issue-queue entry
3        queue head to the link                                 issue link register
4        ``iss{k}_valid`` high at the pin
=======  =====================================================  ==========================

A reissue takes the queue's write slot in the cycle that it claimed. An
allocation for the same coprocessor then waits one cycle.

3.2 Result Path
---------------

The result path takes 6 cycles from the result at the pins to the response at
the pins, against a limit of 7. Cycle 0 is the cycle in which ``res{k}_valid``
is high. The following table gives the stages.

=======  =====================================================  ==========================
Cycle    Work                                                   Loaded at the end
=======  =====================================================  ==========================
0        result at the pins                                     link register
1        CRC check                                              CRC register
2        arbitration among the four links, FIFO reservation     bank claim
3        context read of macros C and S, context-state lookup   SRAM output, state register
4        check and decision, FIFO write                         response FIFO entry
5        FIFO head to the link                                  response link register
6        ``rsp_valid`` high at the pin
=======  =====================================================  ==========================

Both figures hold without contention. They are the latencies that the
testbench's latency run measures, 4 cycles from request to issue and 6 from
result to response.

4. Memories
===========

Each bank holds four macros, addressed by the context's index (``ctx[7:0]``),
whose words are given in the following table. Macros A, B and C are
``fakeram_256x64`` and S is ``fakeram7_256x32``.

=======  ==========  ==================================================================
Macro    Bits        Contents
=======  ==========  ==================================================================
A        [63:0]      key[63:0]
B        [63:0]      key[127:64]
C        [63:32]     key[159:128]
C        [31:24]     table ID
C        [23:8]      flow tag
C        [7:6]       target coprocessor
C        [5:2]       local table number
C        [1:0]       zero
S        [31:16]     issue time
S        [15:10]     generation
S        [9:6]       retry count
S        [5]         reserved, written 0
S        [4:0]       zero
=======  ==========  ==================================================================

Each macro has one port, so a bank serves one operation a cycle. The kit's
model gives unknown read data in any cycle after one without a read, so read
data is used only in the cycle after its read.

Each macro is clocked through a gate of its own (Section 14.3). Its output
changes only at an edge that the gate passes. After a read the output holds
until that macro's next edge, which may come in the following cycle with the
chip enable low where the gate's enable is a superset. The kit's model then
gives unknown data, as it does without the gate. With no edge the output
holds, in the kit's model and in the testbench's. Every unit that reads a
macro takes the data in the cycle after the read, under a registered
read-owner flag, and registers what it keeps. No unit reads a macro's output
later than that, so the rule holds unchanged with the gated clock.

5. Bank-Slot Schedule
=====================

Every operation on a bank takes its one slot for that cycle. The following
table lists the operations in order of priority.

=========  ===================================  ==============  ===============================================
Priority   Operation                            Macros          Decided
=========  ===================================  ==============  ===============================================
1          init write                           S               cycles 0 to 255 of the start-up sequence
2          result read                          C, S            claimed one cycle ahead by the result pipeline
3          reissue read, or reissue write       A, B, C, S / S  claimed one cycle ahead by the reissue unit
4          scanner read, claimed                S               claimed one cycle ahead by the scanner after
                                                                15 cycles without an idle slot
5          allocation write                     A, B, C, S      in the same cycle by the allocator
6          prefetch read                        S               in the same cycle by the bank
7          scanner read in an idle slot         S               in the same cycle by the bank
=========  ===================================  ==============  ===============================================

The claims are registered, and the allocator sees them as bank-busy at the
start of the cycle. The reissue unit does not claim a bank that the result
pipeline claims for the same cycle, and it tries again a cycle later.

The scanner asks the bank of the next context in its walk (Section 9) for a
read, and the bank gives it the slot in the same cycle when no other operation
takes it. Its reads in idle slots therefore never delay an allocation or a
refill. The scanner asks only while the reissue FIFO holds at most 4 of its 8
entries, which leaves room for the reads it has in flight. After 15 cycles in
which it asked without a read, the scanner claims its bank one cycle ahead
instead, for the first cycle that the result pipeline and the reissue unit
have not claimed, and that read goes ahead of the allocation and the prefetch.
Every pass of the scanner therefore ends, even when all 1,024 contexts are
outstanding, all are quarantined, or only one bank has free contexts. Section
9 bounds its length.

The allocator chooses, in round-robin order, among the banks that have no
claim and hold a ready staged context. A bank with no claim and no allocation
reads the state word of a staged context that waits for it (the prefetch).

6. Staged Contexts and the Allocation Loop
==========================================

An allocation writes all four macros of its bank in one cycle, so the context
and its generation must be known before it. Each bank therefore stages two
free contexts. A staged slot is filled by a find-first over the bank's free
bits that starts after the index last staged in that bank, and staging clears
the context's free bit. The prefetch reads the slot's state word, and the slot
keeps the generation that was read. An allocation takes the older ready slot
and writes the generation plus one, modulo 64. One allocation a cycle needs
one prefetch a cycle, and the second staged context lets a bank allocate again
while its refill waits for a slot.

A slot is ready once its state word is read and the reuse age has passed
since the issue time in that word, that is once (now - issue time) mod 2^16
>= REUSE_AGE, with REUSE_AGE = (MAX_RESULT_AGE >> 5) + 1 ticks (1 to 16).
The test is made on the read data and then on a registered copy of the low
five bits of the issue time, so the ready bit is a register at the start of
every cycle and stays set until the allocation. Section 7.5 gives the reason
for the wait. It stalls a bank only when both of its staged contexts were
issued in the last REUSE_AGE ticks, which happens when the bank has one or two
free contexts.

A staged context is still the bank's to allocate next, so all 1,024 contexts
remain usable and none is reserved. Because the find-first rotates, a context
is staged again only after the search has passed every other index of its
bank.

The allocation loop is the timing risk of the design. In one cycle the
registered claims, the round-robin choice among ready banks, the multiplexing
of the chosen index onto the SRAM address and the write enables must settle.
In the same cycle each bank's 256-bit free bitmap is updated by staging and by
frees, and its rotating find-first picks the next context to stage.
Pipelining the loop would cost a context per bank per cycle. The bitmaps sit
in the centre column between the macro groups, each bank's bitmap nearest its
own macros.

7. Context Protocol
===================

7.1 States
----------

Each context is in one of four states, held by the free bitmap, the
quarantine bitmap and the staged slots. The following table defines them.

============  =========  ===============  =========  ============================================
State         Free bit   Quarantine bit   Staged     Meaning
============  =========  ===============  =========  ============================================
FREE          1          0                no         available for staging
STAGED        0          0                yes        held by the allocator, ready or not
ALLOCATED     0          0                no         a lookup is outstanding
QUARANTINE    0          1                no         lookup finished, older results may be in flight
============  =========  ===============  =========  ============================================

The transitions are listed in the following table. The state word is written
only by the init pass, an allocation and a reissue.

============  ============  ==================================================================
From          To            Event
============  ============  ==================================================================
FREE          STAGED        find-first stages it
STAGED        ALLOCATED     allocation writes S = {now, generation + 1, retry 0}
ALLOCATED     ALLOCATED     reissue writes S = {now, generation + 1, retry + 1}
ALLOCATED     FREE          good result with retry count 0
ALLOCATED     QUARANTINE    good result with retry count above 0, or abandon
QUARANTINE    FREE          scanner finds (now - issue time) mod 2^16 >= MAX_RESULT_AGE
any           FREE          core reset
============  ============  ==================================================================

Frees and quarantine marks for one bank may come from the result pipeline,
the reissue unit and the scanner in one cycle, and all of them are applied.

7.2 Generation and Reissue
--------------------------

The generation (6 bits) increments at every issue, whether an allocation or a
reissue. An issue carries the context ID and its generation, and a result is
accepted only if it carries the current generation of an ALLOCATED context.
A reissue reads all four macros, then writes S with the generation plus one,
the current time and the retry count plus one. The cause of a reissue is not
stored in S, whose bit 5 is reserved. It stays in the reissue FIFO entry, which
gives the abandon code (Section 8.2). Before that write the reissue unit checks
again that the context is still ALLOCATED under the generation that it saw.
Between its read and its write the context is under reissue, and a result for
it is dropped as stale. The unit flags the context
from the cycle after its check through the cycle of its write. A result
checked in the cycle of the unit's read completes the lookup, and the unit's
check, which sees that completion, drops the entry. No result for the context
can be checked in the unit's check cycle, because its read would have needed
the bank slot of the unit's read.

The retry limit is the RETRY_LIMIT register (0 to 15). A lookup that is due
for reissue with a retry count at or above RETRY_LIMIT is abandoned instead.
It gets a response with an abandon code, and its context is quarantined. The
comparison holds when RETRY_LIMIT is lowered below the count of a lookup that
is being retried, so the 4-bit count never wraps.

7.3 Quarantine
--------------

A lookup that was reissued may still have older results in flight when it
completes, and so may an abandoned one. Its context is therefore not freed at
once but quarantined, and the scanner frees it once (now - issue time) mod
2^16 >= MAX_RESULT_AGE, the issue time being that of its last issue. No
result that is still due can then be younger than the quarantine. A lookup
that completes with retry count 0 had one search, whose answer has just
arrived, so its context is freed at once.

The quarantine mark is held in a 256-bit bitmap of flops per bank, beside the
free bitmap, and not in the state word. A state-word write at completion
would need a second bank slot in the result path, whereas a flop is set in
the cycle of the decision.

7.4 Time Base and Result Age
----------------------------

The time counter ``now`` has 16 bits and is cleared by a core reset. It
advances by one tick every TIME_PRESCALE + 1 core cycles, except that it holds
in every cycle in which the response FIFO is full and ``rsp_ready`` is low. A
stalled response link therefore does not age the contexts whose results are
already waiting in the block.

The age of a result is the number of ticks from the issue time written for
its search, at allocation or reissue, to its check in the result pipeline.
Time spent in the issue queue and in the receive buffers counts. Every result
must be checked at an age below MAX_RESULT_AGE. The largest value that the
registers can express is 511 ticks of 8 cycles, that is 4,088 cycles.

7.5 Exactness of the Generation Check
-------------------------------------

A stale result is taken for a current one only if its context has been issued
a multiple of 64 times since the result's own issue. One lookup has at most
16 issues, and a lookup with more than one issue, or an abandon, leaves its
context quarantined for MAX_RESULT_AGE ticks after its last issue. A lookup
that completes with retry count 0 frees its context at once, although a copy
of its answer may still be in flight. The reuse age of Section 6 covers this
case. Without a quarantine in between, at most 15 of the 64 issues that bring
the generation back are reissues, those of the lookup then outstanding. At
least 49 are therefore allocations, each at least REUSE_AGE ticks after the
issue before it, and 49 x ((MAX_RESULT_AGE >> 5) + 1) > MAX_RESULT_AGE. The
check is therefore exact for every result whose age is below MAX_RESULT_AGE.

8. Result and Reissue Decisions
===============================

8.1 Result Decisions
--------------------

The result pipeline decides in the cycle in which the S and C data arrive. The
following table gives the decision for the head result, in order.

====================================================  ===========================================================
Condition                                             Action
====================================================  ===========================================================
context not ALLOCATED, generation differs from S,     dropped, STALE_COUNT + 1 (and CRC_ERROR_COUNT + 1 if the
or context under reissue                              CRC failed)
CRC failed, generation matches, reissue FIFO          pushed {ctx, generation, cause CRC} to the reissue FIFO,
has room                                              CRC_ERROR_COUNT + 1
CRC failed, generation matches, reissue FIFO full     dropped, CRC_ERROR_COUNT + 1, CRC_DROP_COUNT + 1
CRC good, generation matches                          response {result, tag from C, code 0, link k, retry count
                                                      from S}, context freed (retry 0) or quarantined,
                                                      DONE_COUNT + 1
====================================================  ===========================================================

The state of the context is looked up in the read cycle from the registered
context ID, and the answer is registered with the completions, abandons and
expiries of that cycle applied. The decision therefore sees the same state as
a lookup in its own cycle would. No allocation can change the state in
between, because the result pipeline holds the bank in the read cycle. The
reissue unit and the scanner look up the state of the contexts that they read
in the same way.

A result never waits for reissue capacity. A CRC-failed result that finds the
reissue FIFO full is left to the timeout scanner, so no loop can form between
results and issues. A response FIFO entry is reserved at arbitration, and a
link is granted only when an entry is free after the reservations, or two
while the reissue unit waits (Section 8.2). The result pipeline therefore
never overflows the FIFO.

8.2 Reissue Decisions
---------------------

The reissue FIFO holds 8 entries of {ctx, generation, cause}. The reissue
unit takes the head entry out of the FIFO when it claims the bank for its
read, so 8 more entries can wait behind a reissue that waits for queue room.
The result pipeline and the scanner may both push in one cycle, and the push
of the result pipeline enters first. A timeout push that finds the FIFO full,
after that push, is dropped without a count. Its context stays ALLOCATED and
stale, and the scanner finds it again on its next pass.

When a lookup completes in the result pipeline or is abandoned, every entry
for its context is cancelled, including one pushed in the same cycle. The
reissue unit pops a cancelled head entry without a read, in any state. The
FIFO has no age bound, because the reissue unit can wait for issue-queue room
as long as a coprocessor withholds credits, so an entry left in place could
outlast 64 reuses of its context and then act on a lookup that never failed.

For the head entry the reissue unit claims the bank, reads A, B, C and S, and
then decides as the following table gives.

====================================================  ===========================================================
Condition                                             Action
====================================================  ===========================================================
context not ALLOCATED, or S generation differs        entry dropped
retry count at or above RETRY_LIMIT                   abandon with response {result 0, tag, code 1 for a timeout
                                                      or 2 for a CRC failure, target coprocessor, retry count},
                                                      context quarantined, ABANDON_COUNT + 1
otherwise                                             reissue once the target's issue queue has room: S and the
                                                      queue entry {key, local table, ctx, generation + 1}
                                                      written in one cycle, TIMEOUT_COUNT + 1 for a timeout
====================================================  ===========================================================

While the reissue unit waits for one coprocessor's queue, the reissues and
timeouts of every link wait with it.

The response FIFO entry for a possible abandon is reserved before the read.
The reissue unit reserves only while two or more entries are free, which
leaves one for the result pipeline. While it has an entry to start and fewer
than two entries are free, it waits and raises a registered flag, and the
result pipeline then grants a link only while two or more entries are free.
The reissue unit therefore cannot starve under a steady stream of results.

9. Timeout Scanner
==================

The scanner walks indices 0 to 255 of bank 0, then banks 1, 2 and 3, and
starts again. It reads the state word in the slots that the claim rules of
Section 5 give it. Contexts whose free bit was set in the previous cycle are
skipped without a read. On the read data it acts as the following table
gives.

=============  =====================================================  ================================================
State          Condition                                              Action
=============  =====================================================  ================================================
ALLOCATED      (now - issue time) mod 2^16 > TIMEOUT                  push {ctx, generation, cause timeout} into the
                                                                      reissue FIFO
QUARANTINE     (now - issue time) mod 2^16 >= MAX_RESULT_AGE          free the context
=============  =====================================================  ================================================

The scanner stops during the start-up sequence and while no context is
ALLOCATED or QUARANTINED. TIMEOUT acts as at most 0x7FFF (Interface
Specification, Section 6), so a stale context is found as long as a pass
takes fewer than 32,768 ticks. The rule of Section 5 gives each read within
17 cycles: 15 cycles asking for an idle slot, the cycle of the claim and the
cycle of the claimed read, besides the cycles in which result or reissue
claims hold its bank or the reissue FIFO holds more than 4 entries. A pass
over 1,024 allocated contexts therefore takes at most 17 x 1,024, about
17,400 cycles beyond those, within the bound above at the fastest tick and
well inside the 16-bit wrap of the time counter. At the full rate of Section
1.1 the result reads, allocations and prefetches take about three slots in
four of each bank, so the walk gets about one read in four cycles, and a pass
takes about 4,100 cycles.

10. Resets and Start-up
=======================

10.1 Core Reset
---------------

``rst_n`` is asserted asynchronously and released through
``olt_reset_synchronizer`` (two flops) in the clk domain. Every other flop
uses the synchronized reset synchronously, or has no reset if it holds only
data or the ring handshake's refusal. ASAP7 has no scan flop with an asynchronous reset, so the reset
synchronizer flops are the only flops with one, and the only flops left off
the scan chains.

A core reset alone clears every context, queue, buffer, credit counter,
counter and configuration register, the table map and the time counter, and it
returns the core side of the ring handshake to its idle state with
``acknowledge`` high. An ``acknowledge`` that the reset raises from low
carries a refusal, which the ring node answers with an error (Interface
Specification, Section 5.3). The refusal is set while ``acknowledge`` is low
and cleared only by an access performed outside the reset, at the edge that
raises ``acknowledge``. The reset's assertion therefore reaches the decision
of only one of the two flops at any edge: that of ``acknowledge`` while no
access is performed, and that of the refusal at the edge of an access, where
``acknowledge`` rises in either case. The reset does not clear the SRAMs,
which the init pass rewrites, and it does not touch the ring node.

In the ring_clk domain a second ``olt_reset_synchronizer`` sets its copy of
the core reset as ``rst_n`` falls and clears it two ring_clk edges after
``rst_n`` rises, so no core reset is missed. The ring node decides on that
copy in several flops, so it reaches the node through a two-flop
``olt_synchronizer``, and no ring_clk flop but the synchronizer's first
samples the asynchronous assertion. While the node sees the reset, it answers
every word addressed to it at once, with ``done`` and ``error`` set, so the
ring never waits on a core in reset. The ports during a reset are given in
the Interface Specification, Section 8.

The synchronized reset is ORed into the enable of every clock gate that has
flops behind it, after any enable register, so a flop behind a closed gate
takes its reset at the same edge as an ungated one.

10.2 Ring Reset
---------------

``ring_rst_n`` is asserted asynchronously and released through
``olt_reset_synchronizer`` in the ring_clk domain. A ring reset alone clears
the ring node and its ring-domain synchronizers, and nothing in the core. The
registers keep their values. A word that the node held is lost, and a write
that it carried may or may not have taken effect. No register is cleared on
read, so the ring master can repeat the access.

10.3 Minimum Reset Lengths
--------------------------

Each reset must be long enough to clear every pipeline and handshake behind
it while it is still asserted. The count includes the synchronizer's two
stages, so it does not rest on the asynchronous assertion alone. The
following table derives the minimum of ``rst_n``, counted in clk cycles with
clk running.

===========================================================  ==========
Step                                                         clk cycles
===========================================================  ==========
Fall of ``rst_n`` within a setup window, taken an edge late   1
Reset synchronizer, two stages                               2
Edge at which every flop, gated or not, takes its reset      1
Minimum ``rst_n`` low time                                   4 (4.44 ns)
===========================================================  ==========

The core side of the ring handshake takes its reset state at the same edge.
The ring domain's copy of the core reset is set asynchronously and held for
two ring_clk edges after the release, so the length of ``rst_n`` does not
depend on ring_clk.

The following table derives the minimum of ``ring_rst_n``, counted in
ring_clk cycles with both clocks running.

===========================================================  ==============
Step                                                         ring_clk cycles
===========================================================  ==============
Reset synchronizer, two stages                               2
Edge at which the ring node takes its reset and drops        1
``request``
Core side sees ``request`` low and drops ``acknowledge``     1
(two clk synchronizer stages and one register, 3.3 ns)
Minimum ``ring_rst_n`` low time                              4 (40 ns)
===========================================================  ==============

The last step is needed because the reset clears the node's synchronized copy
of ``acknowledge`` to low. The core must have dropped its own before the node
can raise ``request`` again, or a new word would be answered by the old
acknowledge.

10.4 Start-up Sequence
----------------------

Cycle 0 is the first clk cycle in which the synchronized core reset is low.
It begins with the second rising edge of clk after ``rst_n`` rises, one edge
for each synchronizer stage, or the third if the rise falls within the
synchronizer's setup window. The following table gives the sequence.

=================  ===================================================================
Cycles             Action
=================  ===================================================================
0 to 255           init pass, each bank writes S = 0 at index = cycle, all four at once
from 7             credit enable high inside the block, for the receive units and issue
                   queues, whose credit port registers act from the next cycle
8 to 13            each receive unit sends its 6 initial result credits, one a cycle
                   (cycles 8 to 7 + ``RESULT_CREDITS`` in general)
from 8             issue credits are counted, earlier credit pulses are ignored
256 to 4,351       drain, every arriving result is dropped and counted as stale
from 4,352         the request path may take requests, and ``req_ready``, a register
                   output, rises in cycle 4,353
=================  ===================================================================

Out of reset the free bitmaps are all ones, the quarantine bitmaps all zero
and the staged slots empty. The init pass writes generation 0 everywhere, so
the first allocation of every context after a reset has generation 1. A result
issued before the reset could therefore match a context allocated after it.
The drain prevents this. It lasts a constant 4,096 cycles, which covers the
largest result age that MAX_RESULT_AGE and TIME_PRESCALE can express (511 x 8
= 4,088 cycles), whatever their values. During the drain every context is
free or staged, so the normal stale rule drops each result and its credit is
returned. The coprocessor endpoints are reset with the block and keep the same
credit rules (Interface Specification, Section 3.5).

11. Protocol Models
===================

The replay rules of the context protocol are model-checked in Murphi. The
message model has two contexts and one coprocessor whose channel reorders,
delays and duplicates results, with a generation narrow enough to wrap, the
quarantine and a core reset. A message that a state does not expect is an
error. The cycle model follows the bank-slot schedule cycle by cycle, with its
staged contexts, in which the scanner, the result pipeline and the reissue
unit read a state word and write it later. It has all the tables and only the
stalls and bypasses that this specification states. Both check that each
request gets exactly one response with its own result, that no context is lost
or held twice, and that nothing deadlocks. The cycle model measures no rate.
The sustained rate, with results and the scanner active, is measured by the
testbench's workload run (Section 1.1).

12. Protocol Model Results
==========================

Each model has a fault switch that takes one rule out of the protocol, and
``make model-faults`` requires every fault to be found with an error trace.
The models found four rules of the first protocol that fail, those of the
reuse age, the cancelling of entries at completion, the dropped timeout push
and the scanner's patience, and the design takes them from there. The other
faults remove rules of the decisions that the models fixed. A context held in
a staged slot is not ALLOCATED. The result, reissue and scanner decisions use
the bitmaps and staged slots at the start of their decision cycle, so that a
completion in the cycle of their read is seen. A result checked between the
reissue unit's read and its write, both included, is stale (Section 7.2).

Each counterexample is repeated at the ports by a directed sequence of the
testbench's ``protocol`` run, which prints the sequence's name when it
starts. A sequence builds the situation of its trace with 1,024 contexts and
64 generations, for example by holding every context but one with lookups
whose answers are lost, and checks that every lookup gets exactly one response
with its own result and that the copies and late answers count as stale. The
faults and their sequences are listed in the following table.

============  ==============================  ============================================  =====================================
Fault         Rule (section)                  Failure found without it                      Sequence
============  ==============================  ============================================  =====================================
messages 1    generation check (7.2)          a copy of an answer completes a later lookup  ``messages_generation_check``
messages 2    stale while under reissue       an answer completes a lookup whose reissue    ``messages_reissue_in_work``
              (7.2)                           is under way
messages 3    drain of 4,096 cycles (10.4)    an answer from before a core reset matches    ``messages_drain_length``
                                              the first lookup after it
messages 4    result age below                the same, with an answer older than the       ``messages_result_age``
              MAX_RESULT_AGE (7.4)            age limit
messages 5    reuse age of a staged           a copy of an answer matches its context       ``messages_reuse_age``
              context (6)                     after 64 quick reuses, when the bank has one
                                              free context
messages 6    entries cancelled at            a reissue entry of a completed lookup acts    ``messages_cancel_at_completion``,
              completion (8.2)                on a later lookup of the same context         ``messages_cancel_at_timeout_push``
messages 7    quarantine (7.3)                a late answer of a reissued lookup matches    ``messages_quarantine_wait``
                                              a later lookup of its context
bank cycle 1  staged context not              a copy of an answer completes a lookup        ``bank_cycle_staged_slot``
              ALLOCATED (7.1)                 whose context is staged again
bank cycle 2  stale while under reissue       the reissue unit writes a context that a      ``bank_cycle_under_reissue``
              (7.2)                           result completed between its read and write
bank cycle 3  timeout push dropped when no    CRC pushes fill the room kept for the         ``bank_cycle_scanner_room``
              room (8.2)                      scanner's reads in flight, and the reissue
                                              FIFO overflows
bank cycle 4  scanner claims after 15         allocations and prefetches take the slot      ``bank_cycle_scanner_patience``
              cycles without a read (5)       that the scanner asks for in every cycle
bank cycle 5  decision on the state at the    a second copy read in the cycle of the        ``bank_cycle_decision_state``
              start of its cycle (8.1)        first one's decision completes the lookup
                                              again
============  ==============================  ============================================  =====================================

A sequence cannot place an event inside the block in a chosen cycle, such as
a scanner read, so the timing at the ports stands in for it. In
``bank_cycle_under_reissue`` the reissue follows a CRC failure, and a good
copy of the failed answer arrives 1 to 12 cycles after it, which covers both
sides of the reissue unit's read. In ``messages_reissue_in_work`` and
``messages_cancel_at_completion`` the reissue unit is held by a reissue that
waits for room in a coprocessor's full issue queue.

In ``messages_cancel_at_timeout_push`` the scanner's timeout push must fall in
the completion cycle of its own lookup. One scanner pass times out 28 lookups
that lost their first answer, placed eight contexts apart in bank 0, and
reissues them. Each reissue is answered close to a pass later, one cycle
earlier for each lookup further on in scan order, so that the next pass reads
the lookups from about 16 cycles before to about 15 cycles after their
completions. The reissue unit is held by then. An entry left live by the push
in the completion cycle would take the room of one of eight CRC failures that
follow, so CRC_DROP_COUNT must not move. The sequence runs eight times, once
for each FIFO entry, with zero to seven more lookups in bank 1 that time out in
the first pass and move the write pointer of that push on by one entry each
time.

The ring node under a core reset that falls within the setup window of a
ring_clk edge E is tested apart from the testbench by ``make
ring-reset-split`` (``ring-reset-split-final`` for the final revision). Two
copies of ``olt`` run the same stimulus, one taking ``rst_n`` 1 ps after E and
the other 1 ps before it. After E a chosen set of the second copy's ring_clk
flops takes the first copy's values, as if those flops had seen the reset an
edge late. Every register on ring_clk is listed from the RTL at each build,
and each one that differs between the copies, and each differing bit of a
wider one, is taken late alone and early alone. E runs over every edge from
the arrival of a write of TIMEOUT, or of a read of ID, to one edge past its
answer. The reset lasts 8 clk cycles and is followed by five reads of ID and
one of TIMEOUT. Every word must be answered exactly once, with done set,
within 16 ring_clk cycles, twice the bound of the Interface Specification,
Section 5.3. The reads of ID must return the block identifier without error.
A write answered without error must have been performed, one answered with an
error must not be performed after the reset, and TIMEOUT must read as the
write left it.

The register file under a core reset that falls within the setup window of a
clk edge k is tested by the same runs. A write of TIMEOUT with 0x1234 and a
read of ID are followed by a read of TIMEOUT whose data field is 0xA5A5A5A5,
and k runs over every clk edge from the first after its ``request`` rises to
the one that raises ``acknowledge``. Every core flop whose data or enable
input the reset's assertion reaches is listed from the RTL at each build and
split as above, and so are the words of such a memory and the flops behind
each clock gate together. The reset lasts 8 clk cycles and is followed by a
read of TIMEOUT and five reads of ID. The swept read must be answered once
with done set, either with an error and its data unchanged or without one and
with the value that TIMEOUT held at the access. The later reads must return
0x400 and the block identifier without error.

13. Scan
========

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds the ring domain alone, so no chain crosses clocks. The core-domain flops
are spread evenly over chains 1 to 15, about 915 flops each by the first
synthesis. Flops are swapped for SDFH scan flops after the floorplan and
stitched after global placement. Each chain takes a horizontal band of the
die, runs east through its lower half and back west through its upper half,
and takes the flops behind one clock gate one after another, so that only
the steps from gate to gate need hold repair. Scan flops have only a QN
output, so each flop inverts the shifted data. The reset synchronizer flops
and the spare flops of Section 21 are the only flops off the chains. Every clock gate's test enable is driven by
``scan_en``, so gated flops shift.

14. Clock Gating
================

At least 90% of flops, the spare flops of Section 21 apart, sit behind clock
gates (ICG cells behind
``olt_clock_gate``, test enable on ``scan_en``). Gating has two levels. A unit
gate near the clock root stops a whole unit while it has no work, and leaf
gates inside the unit cover its register groups. Each SRAM macro has a gate
of its own besides. In idle, with both clocks running and no lookup
outstanding, every unit gate and every macro gate is closed. The clock then
switches only on the trunk to the gates and at the registers that must run,
which Section 14.5 lists.

14.1 Leaf Gates
---------------

Leaf gates are inferred by synthesis from register enables. They cover
register groups such as each queue and buffer entry, each table-map entry,
each staged slot and each 16-bit group of the free and quarantine bitmaps.
A leaf gate takes its clock from its unit's gate, or from the root clock for
the registers of Section 14.4.

14.2 Unit Gates
---------------

Each unit gate is an ``olt_clock_gate`` inside its unit, fed by an enable
register on the root clock. The following table lists the gates by instance
under ``olt``, with the flops behind each, counted from the RTL.

==============================================  ===========================================  ======  ================================================
Instance                                        Flops behind the gate                        Flops   Enable terms
==============================================  ===========================================  ======  ================================================
``u_request_in.u_clock_gate``                   skid buffer, stage register, ready           574     input register valid, stage valid, skid buffer
                                                register                                             not empty, ready low, transfer at the pins
``u_allocator.g_bank[b].u_clock_gate`` x4       bank b's free and quarantine bitmaps,        570     a staged slot not ready, allocator wake
                                                staged slots, find-first pointer, and the
                                                read-owner flags of ``g_bank[b].u_bank``
``u_allocator.u_clock_gate``                    round-robin pointer, outstanding count,      18      any bank gate's terms, any bank gate open
                                                quarantine flag, state query answers
``g_issue[k].u_issue_queue.u_clock_gate`` x4    queue entries, pointers, fill level,         914     queue not empty, link register valid, credit
                                                credit counter, issue link register                  at the pin, issue wake k
``g_receive[k].u_receive.u_clock_gate`` x4      result buffer, head register, credit         738     link register, buffer or head valid, credits
                                                return                                               not started or owed, credit register set,
                                                                                                     ``res{k}_valid`` at the pin
``u_result.u_clock_gate``                       arbitration, read and check stages           300     a bank claim, result wake
``u_response_out.u_clock_gate``                 response FIFO, reservations, response        776     FIFO not empty, reservations, link register
                                                link register                                        valid, response wake
``u_reissue.u_clock_gate``                      reissue FIFO, control, reissue registers,    358     FIFO not empty, state not IDLE, reissue wake
                                                claims
``u_registers.u_clock_gate``                    table map, configuration, counters, read     1,825   access start, register wake
                                                data
``u_timeout_scanner.u_clock_gate``              walk, bank claim, age check                  79      scanner active, claim or read in flight, check
                                                                                                     valid, scanner wake
==============================================  ===========================================  ======  ================================================

A unit's enable register is loaded in cycle t with the OR of the unit's own
terms and its wake, and its gate then passes the clock edge that ends cycle
t + 1. The own terms are the unit's state that still has work, such as a
non-empty FIFO. Where the unit sits behind a port register, they also include
the transfer at the pins that loads that register. The wake terms announce
work that other units hand over in cycle t + 1. The following table gives
them. Each is decoded from registers of the unit that causes the work, so the
enable paths stay off the allocation loop.

=============  ===========================================================  ===================================================
Wake           Terms in cycle t                                             Work announced for cycle t + 1
=============  ===========================================================  ===================================================
allocator      request busy, receive busy, result claim, reissue busy,      allocation, result claim, read and release,
               scanner busy                                                 reissue read and abandon, scanner read and expiry
issue k        request busy, reissue unit in WAIT or WRITE for k            allocation write, reissue write
result         receive busy                                                 a valid head register, arbitration
response       receive busy, result claim, result check, reissue busy,      reservation, response push, release
               scanner busy
reissue        result claim, result check, scanner busy                     CRC and timeout pushes, completions
registers      transfer at the request pins, result claim, reissue busy     counter pulses
scanner        request busy, quarantine bitmaps not empty                   first ALLOCATED or QUARANTINED context
=============  ===========================================================  ===================================================

The terms are defined as follows. Request busy is a valid input register,
stage register or skid buffer entry. Receive busy is a valid link register,
buffer entry or head register in any receive unit. Result claim is the result
pipeline's registered bank claim, and result check its read data arriving
from a bank. Reissue busy is a non-empty reissue FIFO or a state other than
IDLE. Scanner busy is an active scanner, a claim or read in flight, or a valid
age check.

Each term follows from the pipelines of Sections 3, 5 and 8. An allocation in
t + 1 needs a request in the stage register, which is loaded only from the
input register or the skid buffer. A head register valid in t + 1 comes from
the link register, the buffer or the head register itself. A result is
checked in the cycle after its bank claim, so the claim announces the
release, the response push and the counters. A reissue write follows WAIT or
WRITE for the same target. A push into the reissue FIFO in cycle t shows as
a non-empty FIFO in t + 1, so the result check and the scanner's check also
announce the reissue unit's read and its reservation of a response entry.
Work in cycle t itself keeps a gate open for one more cycle, which covers the
state that this work leaves behind. A unit gate therefore closes one cycle
after its unit's last work.

The scanner's wake also keeps its gate open at every allocation. The walk
samples the free bits of its group at every edge of its gated clock, so the
sample that a skip uses never predates an allocation.

14.3 Macro Gates
----------------

The macro model charges the energy of its clock pin at every edge, whatever
its chip enable, so an ungated macro draws the same clock power in idle as
at full load. Each of the 16 macros therefore takes its clock from an
``olt_clock_gate`` of its own, beside its wrapper in ``olt_bank``
(``u_clock_gate_a`` to ``u_clock_gate_s``), with its test enable on
``scan_en``. The layout places each gate at its macro and feeds it from the
leaf level of the register tree.

A macro gate passes the edge that ends the cycle of its macro's access, so its
enable is decoded in that cycle, unlike a unit gate's. It is decoded from
registers only and must settle before the rising edge at the gate, like a
flop's input. The terms are defined as follows, for bank b.

==================  ===========================================================
Term                Definition
==================  ===========================================================
init write          the init pass of the start-up sequence, low during reset
result claim        the result pipeline's registered claim of bank b
reissue claim       the reissue unit's registered claim of bank b
reissue read        the reissue unit in READ with a claim
scanner claim       the scanner's registered claim of bank b
scanner request     the scanner asking bank b for a read in an idle slot
bank choice         a request in the stage register, and bank b the allocator's
                    round-robin choice among the banks that hold a ready staged
                    context and have no claim
prefetch wait       a staged slot of bank b that waits for its state word
==================  ===========================================================

The following table gives each macro's enable, the accesses of Section 5 of
which it is a superset, and the reason.

=======  ==============================  ================================  ==========================================
Macro    Gate enable                     Superset of                       Reason
=======  ==============================  ================================  ==========================================
A, B     bank choice, or reissue claim   allocation write: open also when  the grant qualifies the choice with the
         with reissue read               the request's issue queue has no  queue room, and the chip enable then
                                         room                              passes the bank's slot priority, so both
                                                                           settle late in the allocation loop
C        as A and B, or result claim     as A and B                        as A and B
S        init write, result claim,       allocation write as A and B, and  as A and B, and a reissue write claim
         reissue claim, scanner claim,   a reissue write claim whose       that finds its queue full is rare, so the
         scanner request, bank choice,   queue filled in the claim cycle   claim alone stands for the reissue
         or prefetch wait
=======  ==============================  ================================  ==========================================

Every other access is covered exactly. A prefetch read is a waiting slot in a
bank with no claim and no allocation, a scanner read in an idle slot is a
request to a bank with no other access, and a claimed or allocating bank's S
gate is open through its other terms. The gate's clock pin sits on the leaf
level, ahead of the macro's own pin, so an enable taken from the grant or the
chip enable would leave less time than the chip enable has. The bank choice
is decoded from the stage register, the ready bits of the staged slots, the
registered claims and the round-robin pointer, and stops before the grant.

The core reset is not ORed into a macro gate's enable, because no flop sits
behind it. The claims clear and the init write is held low while the reset
is asserted, so the macro gates are closed then, and the S gates open with
the init pass in cycle 0 of the start-up sequence.

In idle no request waits, no bank is claimed and every staged slot holds its
state word, so every macro gate is closed. Each macro gate has two assertions
beside it, which the testbench runs. The gate must pass the edge that ends
every cycle in which its macro's chip enable is high. It must not pass the
edge that ends a cycle in which its bank is idle and ``scan_en`` is low. A
bank is idle when it has no init write, no result, reissue or scanner claim,
no scanner request, no request in the stage register and no staged slot that
waits for its prefetch. Both assertions are off while the core reset is asserted.

14.4 Port Registers
-------------------

Arrivals at the ports cannot be predicted a cycle ahead, so the port input
registers of the request, the result links and the issue credits are not
behind unit gates, and neither is the ring node's input register. They sit on
the root clock (ring_clk for the ring node). The data registers have leaf gates
enabled straight from their own valid pin, and the valid and credit flops are
not gated. The unit behind a port register takes the same pin into its own
enable terms, so its gate is open in the cycle after the port register loads.

The core side of the ring handshake also stays on the root clock, that is the
request synchronizer, the handshake flops and the access sample. A ring
request crosses asynchronously and cannot be announced a cycle ahead. The
access start loads the access sample, and it also opens the register file's
gate for the next cycle, in which the register is written or read.

14.5 Reset and Idle
-------------------

The synchronized core reset is ORed into every unit gate's enable after the
enable register, and into every leaf gate's enable through the flops' reset.
Every flop therefore takes its reset at the same edge, whether its gate was
open or not, and the minimum reset length of Section 10.3 holds unchanged.
The enable registers reset to open, except the scanner's, whose unit has no
work during the start-up sequence. A unit gate is therefore open in the first
cycle after the reset, and the start-up sequence and drain run with the
gates open as their work requires.

In idle every unit gate and every macro gate is closed. The root clock then
reaches only the 16 macro gates, the 19 enable registers, the port input registers (13 valid and credit flops, and
the leaf gates of their data registers), the time base (``now`` and its
prescaler, which must advance in idle), the leaf gates of the start-up
sequence, and the register file's request synchronizer, handshake flops and
access sample. The ring node keeps ring_clk. Idle standard-cell power must
stay at or under 15% of full load (Section 18).

Each unit gate has two assertions beside it, which the testbench runs. The
gated clock must pass every edge while ``scan_en`` is high. It must not pass
the edge that ends cycle t + 1 when its unit was idle in cycle t (no own terms
and no wake, reset low) and ``scan_en`` stays low.

15. Floorplan and Clocking
==========================

15.1 Outline
------------

The outline is a 2:1 rectangle with its long edges north and south. Starting
utilization is the standard-cell area of the scan-inserted netlist over the
core area left to standard cells, that is the core less the macros and their
halos. The outline is fixed at RTL freeze for 49%, from the frozen netlist,
and the die equals the core. The following table derives it from the cell
area of the frozen RTL's synthesis, with every flop counted as its scan flop
(the run record r03).

==================================  ===============================================================
Quantity                            Value
==================================  ===============================================================
Macro area                          12 x 702.2 + 4 x 351.1 = 9,831 um2
Macro group                         74.52 x 86.16 um (two rows of 42 um with a 2.16 um gap), or
                                    76.52 x 88.16 um with 2 um halos on its inner sides
Macros and halos                    2 x (76.52 x 88.16 - 2 x 4 x 88.16) = 12,081 um2, the middle
                                    4 um of each pin channel being free of halos
Standard-cell area                  9,479 um2 with scan flops
Core area at 49%                    9,479 / 0.49 + 12,081 = 31,426 um2
Core height                         (31,426 / 2)^0.5 = 125.4 um, rounded to whole row pairs of
                                    0.54 um: 125.28 um
Core and die outline                250.56 x 125.28 um = 31,390 um2
Left to standard cells              31,390 - 12,081 = 19,309 um2
Starting utilization                9,479 / 19,309 = 49.1%
==================================  ===============================================================

The gap between the two macro rows of a group is needed because the read-data
pins of macros A and B lie 48 nm inside their south edge. With the rows
touching, no legal M4 wire reached them.

15.2 Macro Placement
--------------------

The macros (16.72 x 42 um and 8.36 x 42 um) are placed unrotated, flush with
the core's south corners, in two groups. Banks 0 and 1 form the west group and
banks 2 and 3 the east group, one bank a row. In each row the macros stand in
mirrored pairs whose pin edges (left edge, M4) face a shared channel of about
8 um. C and S form the inner pair, nearest the centre column. With its halos a
group takes 76.52 x 86 um, which leaves a north band of 38.2 um and a centre
column of 95.4 um. Soft blockages keep the mouths of the channels clear.

15.3 Placement Regions
----------------------

The centre column holds the request input, the allocator with its bitmaps,
the result pipeline, the response output, the scanner and the reissue unit.
The north band holds each coprocessor's link registers, CRC and credit logic
below its own pins, coprocessor 0 to the west. The issue-queue entries and
receive buffers sit at the top of the centre column, because the band over
the macro groups is too small for them. The ring node sits beside its pins on
the west edge.

15.4 Pins
---------

The pins are placed by edge and layer as the following table gives.

=======  ===========  ================================================================
Edge     Layers       Pins
=======  ===========  ================================================================
North    M5, M7       issue and result links, coprocessor 0 westmost (1,440 pins)
South    M5, M7       request and response links, ``clk`` and ``rst_n`` at the centre
                      (342 pins)
West     M4, M6       register ring, scan, ``ring_clk`` and ``ring_rst_n`` (133 pins)
=======  ===========  ================================================================

Each coprocessor's pins are placed in its quarter of the north edge, 1 um
clear of the quarter's ends. A pin that lands on a grid strap then moves
along its edge to the nearest clear track, which takes six pins of
coprocessors 0 and 1 up to 0.5 um past their quarter's end. Every
coprocessor's pins still lie west of the next one's, and no pin stands more
than 1 um past its quarter.

15.5 Clock Tree
---------------

The clock enters at the centre of the south edge, and its trunk runs up the
centre column with the unit gates beside it. Port delays count from the mean
clock arrival at the registers, so the tree's insertion delay cancels. The
port registers must stay close to that mean, and the tree is balanced to hold
them there. The ring clock enters on the west edge and serves the ring node
alone.

15.6 Port Wires
---------------

A neighbour that abuts the block times its side of each port against the
budgets of Section 17 with a short wire at the boundary. The block's own wire
on the port's net, from the pin to the first cell, adds to that side. On an
input it loads the neighbour's driver, and on an output it loads the block's
port buffer together with the top's wire. The wire on each port's net is
therefore held to 5% of the 445 ps budget, the share that Section 17 gives to
variation, as the following table derives. The neighbour's driver is taken to
be as weak as the block's smallest port buffer.

==========================================  ================================================
Quantity                                    Value
==========================================  ================================================
Share of the 445 ps budget                  5%, 22 ps
Smallest port buffer (BUFx2) at SS          3.2 ps/fF of its own delay, 4.2 ps/fF with the
                                            slower edge (Integration Notes, Section 5.2)
Capacitance of a port's net                 22 / 4.2 = 5.3 fF, taken as 5 fF
Extracted wire capacitance                  about 0.2 fF/um
Farthest cell on a port's net               10 um, or 2 fF routed straight, which leaves
                                            room for a detour of 2.5 times
==========================================  ================================================

Every port's net holds one cell, a buffer beside the pin. Each data port's
register stands behind that buffer, with only the input's hold cells
between them, so that the part of the port path inside the block is short
and the same for every bit. The bounds are given in the following table.
Distance is the Manhattan distance from the centre of the pin to the
centre of the cell pin. Capacitance is the net's total in the sign-off
extraction, wire and coupling without pins.

====================================================  ==========  ==========  ========
Ports                                                 First cell  Port's net  Register
====================================================  ==========  ==========  ========
Data ports                                            10 um       5 fF        25 um
Valid, ready and credit ports, resets, ``rsp_ready``  10 um       5 fF        reported
Scan ports and ``scan_en``                            10 um       5 fF        reported
``clk``, ``ring_clk``                                 10 um       5 fF        none
====================================================  ==========  ==========  ========

The data ports are the key, table, tag, result, status and link data
buses and the ring's data, each bit with a register of its own.

The register bound of 25 um follows from the densest pin group, the 360
pins of the first issue and result links within 22 um of the north edge.
Their buffers, registers and hold cells need that depth at the densities
that leave room for repair.

The valid, ready and credit registers pass one gate, which applies the
synchronous reset, and they also steer their unit's control logic in the
same cycle, so they are placed for that logic's timing, and the distance is
reported only. The reset synchronizers take the reset pins at their set
inputs. Each ``scan_in[i]`` reaches the first flop of its chain and each
``scan_out[i]`` leaves its last flop. The chains are shared out over
horizontal bands of the whole die (Section 13) and start and end at its
west edge, while the scan pins stand together on that edge, so a chain's
ends lie up to 200 um from its pins. Shift runs at 100 MHz, with 4 ns of
budget at each port, and the buffer at each scan pin drives that wire, so
its length is reported only. A clock's root buffer stands at its pin, and
the delay to the registers cancels in the port delays (Section 15.5).

16. Power Grid and Layers
=========================

Signals and supplies stay within M1 to M7. The grid uses the M1 and M2 rails,
straps on M5 and M6, and straps on M7 that are the block's supply pins. The
macros' M4 supply stripes join M5 straps in a macro grid. Static IR drop is
at most 2.5% on each rail. The analysis takes 1.5 mW for each 256x64 macro and
0.9 mW for each 256x32 macro, 21.6 mW in all.

17. Timing Budgets
==================

Setup budgets are derived at SS, 0.63 V and 100 C, with 5% OCV on cells and
nets and 10% on the SRAMs, whose view is typical only. The LVT scan flop
(SDFHx1) takes about 75 ps from clock to output and 35 ps of setup at SS, 110
ps together. An RVT flop needs about 30 ps more. The SRAM figures (240 ps
clock to output, 55 ps setup) rest on the typical view and are estimates. The
following table gives the logic and wire left on each kind of path in
``func``.

================================  ===============================  =================
Path                              Derivation (ps)                  Logic and wire
================================  ===============================  =================
Register to register              (1111 - 35 - 110) / 1.05         920 ps
Request or response input         (1111 - 445 - 35 - 35) / 1.05    568 ps
Request or response output        (1111 - 445 - 35 - 75) / 1.05    530 ps
Coprocessor input                 (1111 - 610 - 35 - 35) / 1.05    410 ps
Coprocessor output                (1111 - 610 - 35 - 75) / 1.05    372 ps
SRAM read to register             (1111 - 35 - 240 - 35) / 1.05    763 ps
Register to SRAM input            (1111 - 35 - 75 - 55) / 1.05     901 ps
Ring input                        (10000 - 4000 - 35 - 35) / 1.05  5,648 ps
Ring output                       (10000 - 4000 - 35 - 75) / 1.05  5,610 ps
================================  ===============================  =================

Every port is registered at the block's edge (Section 15.6), except
``rsp_ready``. It drives
the response link register's load and the FIFO pop directly within its 445 ps
budget, because a captured ready would lose the response on the link in the
cycle that ready falls. The SRAMs need about 60 ps
of hold on every input at every corner, so room is left for hold buffers in
the pin channels. Placed timing at SS, with scan flops, clock gates, OCV and
uncertainty in, must be within 5% of the period (56 ps) before the floorplan
is frozen.

18. Cell Mix and Idle Power
===========================

SLVT cells are at most 28% of cells, which rules out SLVT flops throughout.
Idle standard-cell power, with both clocks running and no lookup outstanding,
must be at most 15% of the full-load figure measured with the workload's
activity. The clock gating of Section 14 serves this limit.

The whole block, macros included, must draw at most 27 mW in idle and at
most 72 mW at full load (75 mW in the final revision), by the sign-off power
analysis at TT on the routed layout over the testbench's idle and workload
windows. The macro gates of Section 14.3 serve these limits. The macro model
charges 1.345 pJ at each clock transition, whatever the chip enable, so a
macro whose clock runs in every cycle draws 2 x 1.345 pJ x 900 MHz = 2.42 mW,
and the 16 macros 38.7 mW. The following table derives the macros' clock
power with the gates, from the share of cycles in which each kind of gate
was open in the testbench's windows (the activity of the sign-off power
analysis of ``test=workload`` and ``test=idle``, seed 1, on the base's
layouts of r19 and r20, which gave the same shares). The figures rest on
the typical-only macro view and are estimates.

===============  ======  ===================  ===================  ==================
Macro            Count   Open, workload       Open, idle           Clock power,
                                                                   workload
===============  ======  ===================  ===================  ==================
A, B             8       25%                  0%                   4.8 mW
C                4       50%                  0%                   4.8 mW
S                4       81%                  0%                   7.8 mW
All              16      45% on average       0%                   17.5 mW, from
                                                                   38.7 mW
===============  ======  ===================  ===================  ==================

The gates thus remove about 21.2 mW at full load and all of the 38.7 mW in
idle. In the workload window each gate was open in exactly the cycles of its
macro's accesses, because no request waited on a full issue queue there.

19. Final Revision
==================

The final revision (``olt_final``) adds replica reissue, about 8% more logic.
A 256 x 4-bit replica map in the register file names, for each table ID, the
coprocessors that hold the table under the same local table number. A reissue
goes to the replica with the fewest lookups outstanding, counted by four
per-coprocessor counters. The change touches issue steering beside the
allocator. The final revision reuses the base's outline, pins, macro places
and power grid at about 53% utilization, and every target of this
specification is unchanged. Section 20 specifies the replica reissue.

20. Replica Reissue
===================

In the final revision a reissue need not go back to the coprocessor that
timed out or failed. A replica map in the register file names, for each table
ID, the coprocessors that hold the table under the same local table number.
The reissue unit sends each reissue to the candidate with the fewest lookups
outstanding, from four counters kept beside the allocator. The allocation,
the request path and the result path are as in the base, and the first issue
of every lookup still goes to the coprocessor of the table map. The registers
are listed in the Interface Specification, Section 10.

20.1 Replica Map and Home
-------------------------

The replica map holds 256 entries of 4 bits, one for each table ID, reset to
0. Bit k of entry i set means that coprocessor k holds table i. It is
written over the ring and read only by the reissue unit.

The home of a lookup is the coprocessor that the table map gave it at
allocation, and its target is the coprocessor of its latest issue. Both are
held in macro C, whose word of Section 4 changes as the following table
gives. The other fields are unchanged.

=======  ==========  ===============================================================
Macro    Bits        Contents
=======  ==========  ===============================================================
C        [7:6]       target, the coprocessor of the latest issue
C        [1:0]       home, the table map's coprocessor at allocation
=======  ==========  ===============================================================

The allocation writes the table map's coprocessor into both fields. A
reissue to another coprocessor rewrites C in the bank slot of its S write,
with the new target and every other field as its own read of C returned it,
so the home, the table ID and the local table number never change. A rewrite
of C with an unchanged target has no effect and is allowed. A later write of
the table map does not change the home of a lookup already allocated.

20.2 Outstanding Counters
-------------------------

Four 11-bit counters, ``count[0]`` to ``count[3]``, hold at the start of
every cycle the number of ALLOCATED contexts whose target is k. They change
in the cycles in which OUTSTANDING changes, and in the cycle of a reissue
that moves a lookup, as the following table gives.

==============================================  ============  ============================================
Event                                           Cycle         Change
==============================================  ============  ============================================
allocation                                      request       ``count[home]`` + 1
                                                cycle 2
reissue from target o to target n, n not o      reissue       ``count[o]`` - 1, ``count[n]`` + 1
                                                write
reissue with an unchanged target                reissue       none
                                                write
completion in the result pipeline               decision      ``count[target]`` - 1, the target from
                                                              the result's own read of C
abandon                                         reissue       ``count[target]`` - 1, the target from
                                                check         the reissue unit's read of C
core reset                                                    every counter cleared
==============================================  ============  ============================================

Stale, duplicate and CRC-failed results, CRC drops, timeout pushes, reissue
entries that are dropped or cancelled, quarantine and its expiry change no
counter. The counter decremented at a completion is the target in C, not the
link on which the result arrived.

In one cycle a counter can take an allocation, a completion, and either a
reissue move in or out or an abandon, and all of them are applied, so it
changes by -2 to +2. A reissue write and an abandon never fall in one cycle,
because the reissue unit makes them in different states. Because the counters
change in the same cycles as OUTSTANDING, their sum equals OUTSTANDING at the
start of every cycle.

No counter underflows. A completion and a reissue move of the same context
never fall in one cycle, and a completion always reads C after the latest
rewrite. A result checked between the reissue unit's read and its write,
both included, is stale (Section 7.2), and the C read of a result and the C
write of a reissue need the same bank slot. Every decrement therefore falls
on the counter that holds the context.

20.3 Candidates and Choice
--------------------------

The candidates of a reissue are the bits of the replica map entry of its
table ID, ORed with its home. The current target is not a candidate of its
own, so a lookup returns home once its replica is withdrawn, and an all-zero
map sends every reissue home, exactly as the base does.

The reissue unit reads the map entry with the table ID from its read of C,
in a stage added after its check. The choice is then made in the cycle of
the reissue write and queue push, among the candidates whose issue queue has
room in that cycle, as follows:

* the candidate with the smallest count wins,
* a tie goes to the home if it is among the tied candidates,
* otherwise to the tied candidate of lowest index.

The counts may be those of the start of the push cycle or of the cycle
before it, which allows a registered copy. The lookup being reissued counts
on its current target, so with otherwise idle candidates it leaves that
target at every reissue, and its home wins a tie only against a replica that
carries another lookup.

As in the base, the reissue unit claims its queue write slot one cycle ahead,
in a register, so that nothing of the choice enters the allocation loop. The
claim covers the queue of every candidate, and it is made only in a cycle in
which at least one candidate's queue has room and the result pipeline does
not claim the context's bank for the next cycle. An allocation into any
claimed queue waits that one cycle. With an all-zero map only the home is
claimed, as in the base.

A queue can fill in the claim cycle through an allocation. When no candidate
has room in the push cycle, the unit writes neither the bank nor a queue,
returns to waiting, and claims and chooses again in a later cycle. A full
queue is never chosen, even while its count is the smallest because the
issues that fill it belong to lookups that have moved away.

20.4 Map Writes in Flight
-------------------------

A push in cycle t uses the map entry as it stands at the start of cycle t. A
ring write in cycle w therefore acts on every push from cycle w + 1 on,
including the push of a reissue that read the map before the write and has
been waiting since. A registered copy of the entry must take a write to that
entry in the cycle of the write, and the queue claim must use the same value
as the choice. Lookups outstanding on a coprocessor whose bit is cleared stay
there until their next reissue, which goes elsewhere.

20.5 Responses After Moves
--------------------------

A response reports the coprocessor as the following table gives. The codes
and the retry count are as in the base.

======================  ==============================================================
Response                ``rsp_status[3:2]``
======================  ==============================================================
done                    the link on which the good result arrived, which with
                        endpoints that answer on their own link is the target
abandon                 the target in C, the coprocessor of the latest issue, not the
                        home
======================  ==============================================================

The retry count counts every reissue, moves included. An answer to an issue
made before a move carries an older generation and is dropped as stale.

20.6 Unchanged
--------------

The final revision adds no port and no payload field. The request latency of
4 cycles and the result latency of 6 cycles, the allocation loop, the
bank-slot schedule, the reissue FIFO and its cancelling, the scanner and the
start-up sequence are as in the base. The changes are the home in the
allocation's C word, the counters, the map read and choice in the reissue
unit with its C write, and the registers. A reissue with replicas holds the
queues of all its candidates for one cycle, where the base holds one, so it
can delay an allocation for a coprocessor that it does not use.

20.7 Size
---------

The additions were first estimated in the following table, before the final
revision was synthesized. The replica map is scaled from the table map of
the first synthesis (the run record r01), at 2.4 cells a bit with write
decode, leaf gates and read.

==========================================  ===========================  ==================
Addition                                    Derivation                   Cells, estimated
==========================================  ===========================  ==================
Replica map                                 1,024 bits x 2.4             2,450
Four 11-bit counters, -2 to +2 a cycle      4 x 11 flops and adders      300
Choice, claim and held fields of C          30 flops, compare of four    550
                                            counts
C write data from the reissue unit          64-bit select into 4 banks   400
Register decode and read of the counters                                 300
Total                                                                    4,000 (8%)
==========================================  ===========================  ==================

Synthesis of the final revision gives 55,633 cells against the base's
50,819 (9.5% more), with 15,074 flops and 2,630 clock gates. About 1,850 of
the added cells are the replica map and its decode, 300 the counters and 400
the reissue unit and the banks' C write path. The rest is a different
optimization of unchanged logic, mostly in the allocator and the top level.
The scan-inserted netlist fills the base's outline at 53.9% starting
utilization (the run record r10).

20.8 Clock Gating of the Additions
----------------------------------

The additions follow Section 14. The 1,024 replica-map flops sit behind the
register file's unit gate, each 4-bit entry on a leaf gate enabled by its
own ring write. The reissue unit's lookup stage, its copy of the map entry
and its registered count comparisons sit behind the reissue unit's gate,
which stays open in every state but IDLE, so a wait for queue room keeps it
open. The four counters run on the allocator's common gated clock, which is
open in every cycle that changes OUTSTANDING (allocation, completion,
abandon and reissue push). The issue-queue wake of Section 14.2 names every
candidate of the reissue in the next cycle, including one that a map write
of the current cycle adds, so that the winning queue's gate is open at the
push. Of the final revision's flops, 99.4% sit behind clock gates.

The C write of a reissue opens macro C's gate through the reissue claim of
its bank, as the S write does in the base (Section 14.3). C's gate enable is
therefore the bank choice, the result claim or the reissue claim, a superset
of the C accesses by the same reasoning.

20.9 Protocol Model of the Final Revision
-----------------------------------------

The replica message model extends the message model of Section 11 with a
second coprocessor, each with an issue queue of one entry that it empties
into a shared result channel. Each context holds its home and target as in
macro C, a counter is kept for each coprocessor, and the replica map may be
written at any step. A reissue is pushed to any candidate whose queue has
room at the push. Because the choice is free among them, the model covers
counts sampled at any earlier time, and the order of the choice (fewest
outstanding, home, lowest index) is left to the reference model and the
testbench.

Besides the properties of Section 11, the model checks that no counter
underflows or overflows, that each counter equals the number of ALLOCATED
contexts whose target is its coprocessor, that the counters add up to the
ALLOCATED contexts, that a reissue goes only to the home or to a coprocessor
whose map bit is set at the push, and that the current search of an
ALLOCATED context sits in its target's queue. Its liveness checks are that
every context can be freed again and that the reissue unit can always go
idle, which with a stalled home may take a map write. The liveness run has no core
reset, which would otherwise reach both goals at once.

To stay within five minutes on two threads, each of the three runs of the
following table leaves something out. Every run leaves out the core reset and
the drain, issue credits and the coprocessor buffer, which the message model
of Section 11 covers, and every home but coprocessor 0, so coprocessor 1
serves only as a replica. The maximum result age is 2 ticks. The figures
come from ``make model`` on two threads.

==========================  =====================================================  ==========  ========
Run                         Configuration                                          States      Time
==========================  =====================================================  ==========  ========
``olt_replica``             retry limit 2, one channel slot                        2,224,074   63 s
``olt_replica_duplicates``  retry limit 1, two channel slots with duplicates and   2,483,810   112 s
                            reordering
``olt_replica_live``        retry limit 1, one channel slot, a coprocessor that    3,542,918   197 s
                            may stop taking issues for good, liveness
==========================  =====================================================  ==========  ========

No run found an error. Each fault of the following table was put into the
model and found, with the counterexample given as a sequence at the ports
for table T, with home 0. The fault of F3 is found by the liveness run, in
314 s, and the others within a second.

=========================================  ===============================  ==========================================================
Fault                                      Check that fails                 Sequence at the ports
=========================================  ===============================  ==========================================================
Candidates are the map and the current     reissue to neither the home      REPLICA_MAP[T] = 0x2. A request on T is issued on
target (F2)                                nor a replica                    ``iss0`` and not answered, and its timeout reissues it on
                                                                            ``iss1``. REPLICA_MAP[T] = 0. ``res1`` answers with a CRC
                                                                            failure, and the reissue goes to ``iss1``, not ``iss0``.
Choice fixed at the reissue read, the      the reissue unit can go idle     Coprocessor 0 stops taking issues with an issue in its
unit then waiting for that queue (F3)                                       queue. A request on T fails its CRC, and the reissue
                                                                            unit reads it and chooses ``iss0``. After
                                                                            REPLICA_MAP[T] = 0x2 the reissue still waits on the
                                                                            full queue of ``iss0``, although ``iss1`` has room.
C not rewritten at a move                  counter equals the contexts on   A request on T fails its CRC on ``res0`` and is reissued
                                           its coprocessor                  on ``iss0``. REPLICA_MAP[T] = 0x2, the lookup times out
                                                                            and moves to ``iss1``. Its completion then takes one
                                                                            from OUTSTANDING_0, which reads 0x7FF, and OUTSTANDING_1
                                                                            stays at 1.
Map read once at the reissue read          reissue to neither the home      REPLICA_MAP[T] = 0x2. A request on T times out, the
                                           nor a replica                    reissue unit reads the lookup, and REPLICA_MAP[T] = 0
                                                                            is written before the push, which still goes to
                                                                            ``iss1``.
No generation check                        response carries the result of   A copy of an answer completes a later lookup of the same
                                           another lookup                   context, as in the message model of Section 11.
=========================================  ===============================  ==========================================================

The model also found a limit of use. A coprocessor that stops taking issues
keeps the issues of lookups that have since moved away. If such an issue is
later sent and answered after the maximum result age, its context may have
been issued 64 times since and the answer can match a later lookup. In the
model, whose generation has 4 values, a search held in a stalled queue
matches its context's generation after three reallocations. The limit of Section 7.4 therefore binds every
coprocessor, and a slowed coprocessor must answer within the maximum result
age like the others. The model keeps the searches of a stalled coprocessor
from being sent.

21. Spare Cells
===============

The base layers of both levels carry spare cells, so that a functional fix
found after the base layers are committed can be wired in metal alone, on
cells that are already placed. The spares stand in clusters of 14 cells on
a grid over the standard-cell area, with extra clusters over the control
units, where a late change is likeliest. Both levels carry the same 89
clusters on the same sites, since they share the outline and the macro
places.

21.1 Cluster Mix
----------------

A late fix in this design is most often a compare or increment slice of a
counter, a select between two sources, a gate on an enable or a valid, a
register bit, or a buffer that repairs a path after the change. The mix
covers each of these with the cells that synthesis and repair use most for
them in the routed base netlist of r15: SDFHx1 for 11,927 of the 13,957
flops, INVx1 as the commonest gate (5,905), FAx1 in the counters and
compares (1,195), XOR2x2 and XNOR2x2 in the generation and CRC compares
(831), AND2x2, NOR2x1 and NAND2x1 on enables and valids (2,064), and BUFx3
and BUFx4 as repair buffers (3,805). The complex gates that synthesis
prefers (AO32, OA332, AO221) are too specific for a fix, so the cluster has
one AO22 and one OA21, which build a select or an enable with one inverter.
Each cluster holds the cells of the following table.

============  ======================  =====  ==========================================
Function      Cell                    Count  Use in a fix
============  ======================  =====  ==========================================
register      SDFHx1_ASAP7_75t_R      2      a register bit (Section 21.4)
compare       XOR2x2_ASAP7_75t_R      1      a bit of an equality compare
increment     FAx1_ASAP7_75t_R        1      a counter slice, as a full or half adder
select        AO22x1_ASAP7_75t_R      1      a select between two sources
complex       OA21x2_ASAP7_75t_R      1      an enable qualified by two terms
nand          NAND2x1_ASAP7_75t_R     1      a gate on an enable or a valid
nor           NOR2x1_ASAP7_75t_R      1      a gate on an enable or a valid
and           AND2x2_ASAP7_75t_R      1      a gate on an enable or a valid
inverter      INVx1_ASAP7_75t_R       2      a select's inverse, a polarity
buffer        BUFx4_ASAP7_75t_R       1      repair of a path that the fix lengthens
tielo         TIELOx1_ASAP7_75t_R     1      holds every input of the cluster at 0
tiehi         TIEHIx1_ASAP7_75t_R     1      free, a constant 1 for the fix
============  ======================  =====  ==========================================

A cluster takes 1.866 um2 and 6.91 um of row, laid over two rows. Every
cell is RVT, which keeps the spares' leakage low and adds nothing to the
SLVT share.

21.2 Count and Sites
--------------------

The clusters stand on the sites of the following table, each region a grid
of x lines times y lines. The centre column and the north band hold a grid
of 20 um pitch. Each macro group's two pin channels hold a column of four
clusters, because repair places buffers there. The extra sites, offset by
half a pitch, lie over the control units as the placement of r15 put them:
the allocator, the reissue unit with the final revision's replica choice,
the scanner and the response output in the centre column, and issue
steering, the result unit and the register ring in the north band west of
x = 215 um.

===============  ===========================  ============  ========
Region           x lines (um)                 y lines (um)  Clusters
===============  ===========================  ============  ========
North band       5 to 245, pitch 20           97, 116       26
Centre column    85 to 165, pitch 20          10 to 70, 20  20
Pin channels     20.72, 62.16, 188.4, 229.84  11 to 77, 22  16
Control, north   15 to 215, pitch 20          106           11
Control, centre  95 to 155, pitch 20          20 to 80, 20  16
All                                                         89
===============  ===========================  ============  ========

The 89 clusters hold 1,246 cells (1,068 logic and flops, 178 tie cells) in
166 um2, about 2% of each level's routed standard cells and under 3% of its
cell area. The plan is kept in the layout's spare plan table, which the
layout and the census both read.

21.3 Distance Bound
-------------------

From every placed logic cell to the nearest spare of each function, the
Manhattan distance between cell centres is at most 25 um. The grids of
Section 21.2 put every point of the open areas within 20 um of a site, and
each cell of a cluster stands within 5 um of its site, the plan's cluster
radius. The bound keeps a fix's new wire to about 5 fF at 0.2 fF/um, which
adds about 20 ps at SS behind the weakest spare (4.2 ps/fF, Section 15.6)
and fits in the setup slack that the control units' paths keep. A longer
path can take the cluster's BUFx4.

21.4 Spare Flops
----------------

The spare flops are SDFHx1 scan flops, as the design uses, with their clock,
data, scan-enable and scan-in pins on the cluster's tie-low net. They are
on no chain, so the chains and their shift length are those of Section 13.
A change that needs a register bit cuts the flop's clock pin from the tie
net and wires it to the leaf clock net of the registers it joins: the
output of the leaf gate that clocks them, or of the unit gate for
registers without one. The flop then sits behind that gate, and the fix
takes the gate's enable. A spare flop that is used stays off the chains,
which leaves one flop unscanned, or joins its band's chain by a cut of one
chain net, which lengthens that chain, about 915 flops, by one shift cycle.

21.5 Placement and Protection
-----------------------------

The clusters are inserted after global placement and chain stitching, each
cell on the free legal site nearest its cluster's site, and held there.
Every spare and every tie net is marked dont_touch, so repair, the clock
tree, hold repair, routing, fill and the ECO stage neither move, size nor
remove them. Every spare is in the GDS, the DEF and the netlist. The own
checks that count flops and cells (clock gating, SLVT share, scan shift,
starting utilization and power) count the spares apart and say so. The
starting utilization of Section 15.1 is measured as before on the
scan-inserted netlist, which has no spares.

21.6 Metal-Only Changes
-----------------------

A metal-only change keeps the base layers of the routed database of the
release it starts from: every cell, spares, taps and fillers included, with
the same master, place and orientation, and the wells, diffusion, poly, V0
and M1 with them. It may change the signal wires on M2 to M7 and the vias
V1 to V6, but no shape of the supply grid (the M1 and M2 rails and the M5,
M6 and M7 straps). The outline, the pins and their shapes are frozen.

