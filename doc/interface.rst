.. ==========================================================================
.. interface.rst
.. Ports, link protocols and register map
.. ==========================================================================

=================================================================
Khouribga-OLT Outstanding-Lookup Tracker: Interface Specification
=================================================================

1. Ports
========

The tracker meets the packet pipeline on its south edge, the four search
coprocessors on its north edge, and the register ring and scan on its west
edge. Its ports are listed in the following table, in the order in which they
appear in module ``olt``. The index k runs from 0 to 3, and the ports of the
issue links come first, link by link, followed by those of the result links.
Budgets are input and output delays against clk in ``func``, except where
another clock or mode is named.

=====================  =====  =====  ======  ======================  =====================================================
Port                   Dir    Width  Edge    Budget                  Meaning
=====================  =====  =====  ======  ======================  =====================================================
``clk``                in     1      south   clock                   core clock, 1.111 ns, enters at the centre
``rst_n``              in     1      south   asynchronous            core reset, active low
``ring_clk``           in     1      west    clock                   ring clock, 10 ns, asynchronous to clk
``ring_rst_n``         in     1      west    asynchronous            ring reset, active low
``scan_en``            in     1      west    4 ns in ``shift``       scan enable, 1 in ``shift`` and 0 in ``func``
``scan_in``            in     16     west    4 ns in ``shift``       scan chain inputs, bit i feeds chain i
``scan_out``           out    16     west    4 ns in ``shift``       scan chain outputs, bit i ends chain i
``req_valid``          in     1      south   445 ps                  request offered
``req_ready``          out    1      south   445 ps                  request taken when valid is high
``req_key``            in     160    south   445 ps                  search key
``req_table``          in     8      south   445 ps                  table ID, index into the table map
``req_tag``            in     16     south   445 ps                  flow tag, returned with the response
``rsp_valid``          out    1      south   445 ps                  response offered
``rsp_ready``          in     1      south   445 ps                  response taken when valid is high
``rsp_result``         out    128    south   445 ps                  search result, zero on an abandon
``rsp_tag``            out    16     south   445 ps                  flow tag of the request
``rsp_status``         out    8      south   445 ps                  completion code, coprocessor and retry count
``iss{k}_valid``       out    1      north   610 ps                  issue transfer on link k
``iss{k}_data``        out    180    north   610 ps                  issue payload
``iss{k}_credit``      in     1      north   610 ps                  one issue credit per cycle high
``res{k}_valid``       in     1      north   610 ps                  result transfer on link k
``res{k}_data``        in     176    north   610 ps                  result payload
``res{k}_credit``      out    1      north   610 ps                  one result credit per cycle high
``ring_in_valid``      in     1      west    4 ns against ring_clk   ring word present
``ring_in_data``       in     48     west    4 ns against ring_clk   ring word
``ring_out_valid``     out    1      west    4 ns against ring_clk   ring word present, one ring_clk cycle per word
``ring_out_data``      out    48     west    4 ns against ring_clk   ring word
=====================  =====  =====  ======  ======================  =====================================================

The north edge carries 1,440 pins, the south edge 342 and the west edge 133.
Every port except ``rsp_ready`` is registered in the block. A data port's
register takes or drives the pin directly, and a valid, ready or credit
port passes one gate that applies the synchronous reset. The scan outputs
are low in the RTL and connected by scan insertion.

Module ``olt`` has two parameters, given in the following table.

======================  =======  ==========  ==========================================
Parameter               Default  Range       Meaning
======================  =======  ==========  ==========================================
``ISSUE_QUEUE_DEPTH``   4        2 to 6      entries of each issue queue
``RESULT_CREDITS``      6        6 or more   credits granted on each result link
======================  =======  ==========  ==========================================

2. Request and Response Links
=============================

The request and response links are valid/ready links. A transfer takes place
at the rising edge of clk that ends a cycle in which valid and ready are both
high.

``req_ready`` is a register output and does not depend on ``req_valid`` in
the same cycle. The tracker takes the payload present in the transfer cycle
and places no other rule on the sender. Requests are taken and allocated in
order, so a request that waits for a staged context or for room in its
coprocessor's issue queue also holds back the requests behind it. Behind a
request that waits, the request path takes at most two more, and then holds
``req_ready`` low until the wait ends.

``rsp_valid`` and the response payload come from the response link register.
Once ``rsp_valid`` is high they stay unchanged until the transfer.
``rsp_ready`` may change in any cycle. It drives the link register's load and
the FIFO pop without a capture flop, so a response is neither lost nor sent
twice when ``rsp_ready`` falls. Every request that is taken gets exactly one
response. Responses leave in any order, and the tag identifies them.

3. Issue and Result Links
=========================

3.1 Credits
-----------

The issue and result links are credit links without a ready signal. A
transfer is one cycle with valid high, and the sender may transfer only while
it holds a credit. Each cycle in which the credit signal is high returns one
credit. On an issue link the tracker sends and the coprocessor grants
credits. The tracker's credit counter holds at most 31 credits per link, so a
coprocessor must never have more than 31 granted and unused. On a result link
the coprocessor sends and the tracker grants ``RESULT_CREDITS`` credits per
link. They count the link register, the CRC register and the receive buffer,
which has ``RESULT_CREDITS`` - 2 entries. A result sent without a credit is a
protocol error, and its outcome is not defined.

Issues on one link leave in the order in which they entered the issue queue.
Results on the result links may return in any order and on any link. Each
result must reach the tracker young enough for the age limit of the
Specification, Section 7.4.

3.2 Issue Payload
-----------------

The issue payload ``iss{k}_data[179:0]`` is laid out as the following table
gives.

=============  ==========================================================
Bits           Field
=============  ==========================================================
[179:20]       key[159:0]
[19:16]        local table number, from the table map
[15:6]         context ID
[5:0]          generation
=============  ==========================================================

The context ID is {bank[1:0], index[7:0]}, with the bank in ``ctx[9:8]``. The
coprocessor returns the context ID and generation unchanged in its result.

3.3 Result Payload and CRC
--------------------------

The result payload ``res{k}_data[175:0]`` is laid out as the following table
gives.

=============  ==========================================================
Bits           Field
=============  ==========================================================
[175:48]       result[127:0]
[47:38]        context ID
[37:32]        generation
[31:0]         CRC-32 over bits [175:32]
=============  ==========================================================

The CRC is CRC-32/MPEG-2. Its polynomial is 0x04C11DB7, its initial value
0xFFFFFFFF, with no bit reflection and no final XOR. It is computed over the
144 bits ``res_data[175:32]`` taken most significant bit first, and the CRC
register after the last bit is the CRC field. Equivalently, it is the CRC of
the 18 bytes of bits [175:32] in big-endian order. The following table gives
check values.

==========================================================  ==============
Input                                                       CRC field
==========================================================  ==============
ASCII "123456789" (the standard check)                      0x0376E6E7
all 144 bits zero                                           0x4D0C2719
result 0x0123456789ABCDEF0011223344556677, ctx 0x2A5,       0xFD7CAFC5
gen 0x15
==========================================================  ==============

A result whose CRC field differs from the CRC of its other bits has failed
the CRC check, and it is handled as the Specification, Section 8.1, gives.

3.4 Credit Loops
----------------

The credit loop of a link runs from a transfer at the pins to the first cycle
in which its returned credit can carry the next transfer. A link carries one
transfer a cycle only when the sender's credits are at least the cycles of its
loop. The result loop is given in the following table for a coprocessor
endpoint that registers a credit and sends in the next cycle, with the
receive buffer empty.

=======  ==================================================================
Cycle    Step
=======  ==================================================================
0        result at the pins
1        link register
2        CRC register, head taken by arbitration
3        ``res{k}_credit`` high at the pin
4        endpoint's credit register
5        next result at the pins
=======  ==================================================================

The tracker's share of the loop is therefore 3 cycles and the loop 5.
``RESULT_CREDITS`` is 6 by default, one for each register that can hold a
result (Section 3.1), so it covers a loop of up to 6 cycles. A longer loop
needs it raised, which deepens the receive buffer. On an issue link the
tracker's share, from a credit at the pin to the next issue at the pin, is 2
cycles. A coprocessor that must take one issue a cycle grants at least as many
issue credits as the cycles of its whole issue loop.

3.5 Credits Around Reset
------------------------

After a core reset the tracker holds no issue credits. It counts issue credits
from cycle 8 of the start-up sequence (Specification, Section 10.4) and
ignores credit pulses before it. Each receive unit sends its
``RESULT_CREDITS`` initial credits one a cycle from cycle 8 (cycles 8 to 13 at
the default of 6), and then one for each freed slot. The coprocessor
endpoints are reset with the block and keep the same rules. They send their
initial issue credits one a cycle from cycle 8 and count result credits from
cycle 8. Results that arrive before
``req_ready`` first rises are dropped and their credits returned.

4. Response Status
==================

The field ``rsp_status`` is encoded as the following table gives.

=======  ====================  ==================================================================
Bits     Field                 Values
=======  ====================  ==================================================================
[1:0]    completion code       0 done, 1 abandoned after timeouts, 2 abandoned after CRC failures,
                               3 never used
[3:2]    coprocessor           link that answered, or for an abandon the target coprocessor
[7:4]    retry count           number of reissues of the lookup
=======  ====================  ==================================================================

An abandon's code follows the cause of the reissue-FIFO entry that was
abandoned (Specification, Section 8.2). On an abandon ``rsp_result`` is all
zero.

5. Register Ring
================

5.1 Ring Word
-------------

The ring word is 48 bits wide, with the fields given in the following table.

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
[47:45]    hop         nodes still to pass before the addressed one
[44]       write       1 for a write, 0 for a read
[43]       done        set by the node that answered
[42]       error       set with done when the access failed
[41:32]    address     register address in the node
[31:0]     data        write data, or read data in the answer
=========  ==========  ===================================================

5.2 Hop Addressing
------------------

A valid word with done = 0 and hop = 0 is for this node. Any other valid word
is forwarded, with hop decremented if done = 0, and unchanged if done = 1. A
forwarded word leaves on ``ring_out`` two ring_clk cycles after it arrives on
``ring_in``, through the input and output registers. One transaction is on the
ring at a time.

5.3 Handshake Seen From the Ring
--------------------------------

The node holds a word for itself and does not forward it. It raises
``request``, with the write bit, address and write data held stable, to the
register file in the core domain, which synchronizes it, performs the access
and raises ``acknowledge`` with the read data and error. The node synchronizes
``acknowledge``, sends the word on with done = 1, the error bit, and the read
data for a read or the data unchanged for a write, and drops ``request``. The
register file drops ``acknowledge`` when it sees ``request`` low. While clk
runs the answer leaves within 8 ring_clk cycles of the word's arrival.
clk may stop only while no lookup is outstanding and no transfer or credit is
in flight. A word for this node that arrives meanwhile is answered once clk
runs again.

The register file also holds ``acknowledge`` high while the core is in reset,
and after the reset until it has seen the synchronized ``request`` low. It
serves a request only while ``acknowledge`` is low, so a request that was high
during a core reset is never served. When the reset raises ``acknowledge``
from low, it flags the acknowledge as a refusal, and the node answers its word
with done = 1, error = 1 and the data unchanged. The node never withdraws a
raised ``request``, so every raised request ends with the register file's
acknowledge, and a word is answered without an error only when the register
file has performed it.

A word for this node that reaches ``ring_in`` in the ring_clk cycle before
the previous answer appears on ``ring_out``, or later, is taken. One that
arrives earlier is answered at once with done = 1 and error = 1 and has no
effect. The node raises ``request`` for a word that it takes only after it has
seen the previous ``acknowledge`` low.
No register is cleared on read, so a repeated access is harmless.

5.4 The Ring During Resets
--------------------------

The node sees a core reset through a two-flop synchronizer, from the second
rising ring_clk edge after ``rst_n`` falls, or the third if the fall is within
the synchronizer's setup window. It sees the end of the reset four or five
edges after ``rst_n`` rises, after the core does. While the node sees the
reset, it answers a word for itself at once, on the forwarding timing of
Section 5.2, with done = 1 and error = 1 and the data unchanged, and raises no
request. A word that it holds without a raised ``request`` is answered in the
same way. A word whose ``request`` is raised is answered when the register
file acknowledges it (Section 5.3): with an error if the reset refused it, and
as performed if the register file served it before the reset or after it. A
write performed before the reset is lost with it, and every register holds
its reset value once the reset ends. A word that arrives around a core reset
is therefore answered once, either with an error or as performed, and which of
the two is free.

During a ring reset ``ring_out_valid`` is low and ``ring_in`` is ignored. A
word that the node held when the ring reset asserted is lost, and a write that
it carried may or may not have taken effect.
After a ring reset, ``ring_in`` is taken from the ring_clk cycle that begins
with the second rising edge after ``ring_rst_n`` rises, or the third if the
rise falls within the synchronizer's setup window. An earlier word is lost.

6. Register Map
===============

The register file is reached through the ring with a 10-bit address and
32-bit data. The registers are listed in the following table.

===============  =================  ======  =======  =============  ====================================================
Address          Name               Access  Bits     Reset          Meaning
===============  =================  ======  =======  =============  ====================================================
0x000            ID                 RO      [31:0]   0x4F4C5401     block identifier and revision
0x001            TIMEOUT            RW      [15:0]   0x0400         timeout threshold in ticks
0x002            RETRY_LIMIT        RW      [3:0]    3              reissues allowed per lookup
0x003            TIME_PRESCALE      RW      [2:0]    0              time counter advances every TIME_PRESCALE + 1
                                                                    cycles
0x004            MAX_RESULT_AGE     RW      [8:0]    0x100          maximum result age in ticks
0x010            REQUEST_COUNT      RO      [31:0]   0              requests taken
0x011            DONE_COUNT         RO      [31:0]   0              responses with code done
0x012            ABANDON_COUNT      RO      [31:0]   0              responses with an abandon code
0x013            TIMEOUT_COUNT      RO      [31:0]   0              reissues after a timeout
0x014            CRC_ERROR_COUNT    RO      [31:0]   0              results that failed the CRC check, all of them
0x015            STALE_COUNT        RO      [31:0]   0              results dropped as stale
0x016            CRC_DROP_COUNT     RO      [31:0]   0              CRC-failed results dropped on a full reissue FIFO
0x017            OUTSTANDING        RO      [10:0]   0              contexts now ALLOCATED
0x100 to 0x1FF   TABLE_MAP[i]       RW      [5:0]    see Section 7  coprocessor and local table of table ID i
===============  =================  ======  =======  =============  ====================================================

Unused bits read 0 and ignore writes. An access to an unmapped address, or a
write to a read-only register, is answered with done = 1 and error = 1 and
changes nothing. A read that the register file answers with an error carries
data 0. Only bits [15:0] of the write data are used, because no writable field
is wider.

The counters are 32 bits wide and wrap. A result dropped as stale counts in
STALE_COUNT whether or not its CRC failed, and a failed one also counts in
CRC_ERROR_COUNT. A CRC failure that is passed to the reissue unit counts only
in CRC_ERROR_COUNT, and its reissue counts nothing more.

TIMEOUT reads back as written, and a value of 0x8000 or more acts as 0x7FFF.
The use of each register is specified in the Specification, Sections 7 to 9.

The final revision adds the registers of Section 10.1 and reads ID as
0x4F4C5402.

7. Table Map
============

The table map has one entry for each table ID, at ring address 0x100 + ID.
Each request reads the entry of its ``req_table`` in the second cycle of the
request path, and the entry's fields are given in the following table.

=======  =====================  ===============================================
Bits     Field                  Use
=======  =====================  ===============================================
[5:4]    coprocessor            issue link k that receives the lookup
[3:0]    local table number     sent in the issue payload
=======  =====================  ===============================================

Entry i resets to coprocessor i mod 4 and local table (i / 4) mod 16, so
entry 0x25 resets to 0x19 (coprocessor 1, local table 9). The coprocessor and
local table are stored with the lookup at allocation, so every reissue of a
lookup goes to the same coprocessor under the same local table.

8. Ports During Resets
======================

No port accepts a transfer while the logic behind it is in reset. The
outputs ``req_ready``, ``rsp_valid``, ``iss{k}_valid`` and ``res{k}_credit``
are masked combinationally by the core reset, which asserts asynchronously
with ``rst_n``, and ``ring_out_valid`` is masked in the same way by the ring
reset. No transfer therefore completes at the first clock edge of a reset.
The following table gives each port's behaviour from the assertion of a core
reset until the point named.

=====================  ============================================  ==================================================
Port                   During a core reset                           Until
=====================  ============================================  ==================================================
``req_ready``          low                                           the drain ends (Specification, Section 10.4)
``rsp_valid``          low                                           the first response
``iss{k}_valid``       low                                           the first allocation for which a credit is held
``iss{k}_credit``      ignored                                       issue credits are counted (Section 3.5)
``res{k}_credit``      low                                           the initial result credits (Section 3.5)
``res{k}_valid``       ignored                                       the release, after which results are dropped
                                                                     until the drain ends
``ring_out_valid``     words for this node answered with an error    the node sees the core reset end (Section 5.4)
=====================  ============================================  ==================================================

A ring reset alone leaves every core port working. During it
``ring_out_valid`` is low, and ``ring_in`` is ignored until the cycle given in
Section 5.4.

9. Collisions and Their Outcomes
================================

Where two events can meet on one context, resource or register, the outcome is
given in the following table, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A result and a reissue or abandon on one context
     - The bank serves the two reads in turn. If the result is read first, it
       completes the lookup and the reissue unit drops the entry at its
       re-check. If the reissue is read first, the result is dropped as stale
       and the reissued search answers the lookup. Which is read first is
       free, and the lookup gets exactly one response either way.
   * - Two results for one context (duplicate)
     - The first good copy that matches completes the lookup. A later copy
       finds the context free, staged, quarantined or under a new generation,
       and is dropped as stale, within the bound of the Specification,
       Section 7.5.
   * - Results on several links in one cycle
     - The result pipeline takes one result a cycle in rotating order among
       the links, and the others wait in their buffers. The order among links
       is free.
   * - An allocation and a free in one bank cycle
     - Both take effect. The freed context can be staged from the next cycle
       on.
   * - An allocation and a reissue for one issue queue in one cycle
     - The reissue takes the queue's write slot, and the allocation waits one
       cycle, so the reissue leaves first.
   * - A CRC push and a timeout push into the reissue FIFO in one cycle
     - Both are taken when the FIFO has room for both, the CRC push first.
       Otherwise the timeout push is dropped, as the Specification, Section
       8.2, gives.
   * - A completion or abandon of a lookup whose context has entries in the
       reissue FIFO
     - The entries are removed, one pushed in the same cycle included, and
       cause no reissue or abandon (Specification, Section 8.2).
   * - A new request while every staged context of the bank was issued
       within the reuse age
     - The bank allocates only once the reuse age has passed (Specification,
       Section 6). The request waits meanwhile if no other bank can
       allocate.
   * - A CRC failure meeting a full reissue FIFO
     - The result is dropped and counts in CRC_ERROR_COUNT and
       CRC_DROP_COUNT. Its context stays ALLOCATED and is reissued after its
       timeout. Results never wait for reissue capacity.
   * - Simultaneous pushes into the response FIFO
     - A result and an abandon both enter, the result first. Each push holds
       an entry reserved earlier, so the FIFO never overflows.
   * - A ring write to a table-map entry that requests are using
     - Requests that read the entry before the cycle of the write use the old
       value, and later ones the new value. Which requests those are is free,
       because ring_clk is asynchronous. Lookups already allocated keep their
       coprocessor and local table.
   * - A ring write to TIMEOUT, RETRY_LIMIT, TIME_PRESCALE or MAX_RESULT_AGE
       with lookups outstanding
     - The new value applies to every decision after the write, including
       those on contexts already allocated or quarantined. Lowering
       MAX_RESULT_AGE or TIME_PRESCALE can free a quarantined context before
       its older results are due.
   * - A ring read of a counter in a cycle in which it counts
     - The value before or after the count is returned. The order is free.
   * - A ring access during a core reset
     - Answered at once with done and error set and no effect, as Section 5.4
       gives.
   * - A ring access during a ring reset
     - The word is lost, as Section 5.4 gives.
   * - A result arriving during the init pass or the drain
     - Dropped as stale and counted in STALE_COUNT, and its credit is
       returned.
   * - A result or credit arriving during a core reset
     - Ignored. The coprocessor endpoint is reset with the block and counts
       its credits afresh.
   * - A full response FIFO with ``rsp_ready`` low
     - The time counter holds, so the stall causes no timeout or abandon.

10. Final Revision
==================

This section holds for the final revision (``olt_final``) only. Its ports and
payloads are those of the base, and Sections 1 to 9 hold for it except as
given here. The replica reissue itself is specified in the Specification,
Section 20.

10.1 Added Registers
--------------------

The final revision maps the registers of the following table, besides those
of Section 6.

===============  =================  ======  =======  ===========  ========================================================
Address          Name               Access  Bits     Reset        Meaning
===============  =================  ======  =======  ===========  ========================================================
0x000            ID                 RO      [31:0]   0x4F4C5402   block identifier and revision, final revision
0x018            OUTSTANDING_0      RO      [10:0]   0            lookups ALLOCATED whose latest issue went to link 0
0x019            OUTSTANDING_1      RO      [10:0]   0            the same for link 1
0x01A            OUTSTANDING_2      RO      [10:0]   0            the same for link 2
0x01B            OUTSTANDING_3      RO      [10:0]   0            the same for link 3
0x200 to 0x2FF   REPLICA_MAP[i]     RW      [3:0]    0            bit k set: coprocessor k holds table ID i
===============  =================  ======  =======  ===========  ========================================================

The rules of Section 6 apply to them. Unused bits read 0 and ignore writes,
and a write to OUTSTANDING_0 to OUTSTANDING_3 is answered with done = 1 and
error = 1 and changes nothing. The unmapped addresses of the final revision
are 0x005 to 0x00F, 0x01C to 0x0FF and 0x300 to 0x3FF. A core reset clears
the replica map and the four counters, and a ring reset touches neither.

The counters are not cleared on read. While no lookup is in flight,
OUTSTANDING_0 to OUTSTANDING_3 add up to OUTSTANDING, and OUTSTANDING_k equals
the number of lookups without a response whose latest issue was on
``iss{k}``. The four counters and OUTSTANDING are read in separate ring
accesses, so the sum holds between the reads only while traffic is stopped.

10.2 Reissue Steering
---------------------

The first issue of a lookup goes to the coprocessor of its table map entry,
its home, as in Section 7. A reissue goes to one of the candidates, the
coprocessors whose bit is set in the replica map entry of the lookup's table
ID, and the home. It carries the same key and local table number as the first
issue, a new generation and the same context ID. Among the candidates whose
issue queue has room, the one with the smallest OUTSTANDING_k is chosen, a
tie going to the home and then to the lowest k. A reissue is never sent on a
link that is not a candidate when it is pushed.

The following rules hold at the ports and can be checked from them.

* With every replica map entry zero, every reissue goes to the home, and the
  final revision's ports behave as the base's.
* A lookup moved to a replica whose bit is later cleared goes back to a
  candidate, the home if no other bit is set, at its next reissue.
* A coprocessor that withholds issue credits until its issue queue is full
  receives no reissue while the queue stays full, whatever its count, and a
  reissue waits only while every candidate's queue is full.
* A result from a coprocessor to which the lookup was issued before a move
  carries an older generation. It is dropped as stale, counted in
  STALE_COUNT, and returns its result credit.
* A done response reports in ``rsp_status[3:2]`` the link of the good result.
  An abandon reports the link of the lookup's latest issue, not the home.
  The retry count counts every reissue, moves included.

The counts used for a choice may be a cycle old, and a map write takes
effect in the core at a time set by the ring handshake. A check of the choice
therefore holds for reissues made while no other lookup is allocated,
completed or reissued, or where the winning count is smaller than every
other candidate's by at least 3. A reissue issued after the answer to a map
write has left the ring node uses the new entry, and one issued before the
write's word reached the node uses the old entry.

10.3 Collisions of the Final Revision
-------------------------------------

The following table adds the collisions of the final revision to those of
Section 9.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A ring write to a replica map entry while a reissue of that table
       waits for queue room
     - The push uses the entry as it stands in the cycle of the push, so a
       cleared bit is never used after the cycle of the write.
   * - A ring write to a table map entry with lookups of that table
       outstanding
     - Their home stays the coprocessor given at their allocation.
   * - An allocation into a queue that a reissue has claimed
     - The allocation waits one cycle. The reissue claims the queues of all
       its candidates, so with a replica map entry set more than one queue
       can be held for that cycle.
   * - A ring read of OUTSTANDING_k in a cycle in which it changes
     - The value before or after the change is returned.
   * - A core reset with counts not zero
     - Every count reads 0 after the reset, as OUTSTANDING does.
