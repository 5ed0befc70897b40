.. ==========================================================================
.. design_review.rst
.. Review findings, fixes and the tests covering them
.. ==========================================================================

=======================================================
Khouribga-OLT Outstanding-Lookup Tracker: Design Review
=======================================================

1. Findings
===========

The plan of the tracker was reviewed before design work by working concrete
cases through it, and each finding was shown with a failing case. Findings R1
to R13 come from that review. Cases S1 to S3 come from a second review, made
after the context protocol and the start-up sequence were detailed. Cases D1
to D5 come from a review of the first signed-off layout and of its measured
figures. The plan
was fixed as listed, and the Specification states the result.

Tests are named by the testbench's ``+test`` argument. The cycle model and
the message model are the protocol models of the Specification, Section 11.
The placement run is the layout flow through global placement, and sign-off
timing is the routed timing at every corner. Every finding is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With one staged context a bank, results that take a bank's slot in
       the two cycles after it allocates leave no bank ready, which gives 0.90
       to 0.98 allocations a cycle against the 0.992 needed.
     - High
     - Each bank stages two free contexts with their state words and refills
       them in any idle slot of its own.
     - ``workload``, ``one_coprocessor``, cycle model
   * - R2
     - With the next round-robin bank claimed by a result and a third by the
       prefetch, a scanner claim on the only other bank with a staged context
       stops allocation in about 6% of cycles at full load.
     - High
     - The scanner reads in a slot that no other operation of its bank
       takes in that cycle, and claims an allocator's bank only after 15
       cycles without one (first refined by S1, now as in K1).
     - ``errors`` with the scanner busy, cycle model
   * - R3
     - Four result credits cover four of the six cycles of the credit loop,
       so a table map that sends every table to one coprocessor carries only
       0.67 results a cycle on that link.
     - High
     - ``RESULT_CREDITS`` (default 6) counts the four buffer entries and the
       link and CRC registers. The Interface Specification states the loop,
       the rule that credits cover its cycles, and the credits after reset.
     - ``one_coprocessor``
   * - R4
     - A reset with 600 contexts allocated leaves free-bitmap groups behind
       closed gates unclocked, so the scanner later reissues keys from before
       the reset, and a unit enable that resets to off leaves its unit unknown.
     - High
     - The synchronized core reset is ORed into every clock-gate enable,
       after any enable register, so gated flops take the reset at the same
       edge as the others.
     - ``resets``, four-state simulation after reset
   * - R5
     - The init pass writes one generation, so a result issued before a core
       reset matches a context allocated after it at generation 1 and goes
       out with a new request's tag.
     - High
     - After the init pass the tracker drains, granting credits and dropping
       every result, before ``req_ready`` rises (length set by S3).
     - ``resets``
   * - R6
     - Holding ``rsp_ready`` low for longer than the timeout lets the scanner
       reissue the waiting lookups, whose answers then fail the generation
       check, so correct lookups are reported as abandoned.
     - High
     - The time counter holds while the response FIFO is full and
       ``rsp_ready`` is low.
     - ``backpressure``
   * - R7
     - With a captured ``rsp_ready``, a neighbour that drops ready while the
       link register holds response A sees A replaced by B, so A is lost.
     - Medium
     - ``rsp_ready`` drives the link register's load and the FIFO pop
       directly, without a capture flop.
     - ``backpressure``
   * - R8
     - Lowest-index reuse runs a bank's context 0 through 64 generations in
       about 13,000 cycles, so results flushed late by a coprocessor that
       stalled for 20 us match the current holder about one time in 64.
     - Medium
     - The find-first rotates from the last staged context, a reissued or
       abandoned context is quarantined for the maximum result age, and the
       Specification states the age up to which the check is exact.
     - ``errors``, message model
   * - R9
     - A late result on an idle link whose receive unit sits behind a closed
       unit gate is never captured, and after four such results the link has
       no credits left.
     - Medium
     - Port input registers are not behind unit gates. They sit on leaf gates
       enabled straight from their own valid pin.
     - ``errors``, ``idle``
   * - R10
     - A ring read for this node during a core reset waits for the register
       file, which answers only after the release, so the whole ring stops.
     - Medium
     - While the core is in reset the node answers at once with done and
       error set. The ring word gains an error bit and a 3-bit hop count.
     - ``resets``
   * - R11
     - Coprocessor 0's queue and receive unit need about 1,010 um2 in a north
       band of about 1,580 um2, 64% local density at depth 4 and 75% at depth
       6 before tree, hold and repair buffers.
     - Medium
     - Only the link registers, CRC and credit logic stay under the pins. The
       queue entries and receive buffers go to the top of the centre column,
       and utilization is counted over the core less the macros and halos.
     - placement run, floorplan check in CI
   * - R12
     - The result path registered its bank claim one cycle ahead but
       arbitrated among the links in the read stage, so the claim had no
       winner to use.
     - Medium
     - Arbitration moves to the stage after the CRC check, where the claim is
       registered, and the path stays at 6 cycles.
     - ``latency``
   * - R13
     - The budgets allowed 90 ps for flop clock to output and setup, where
       the LVT scan flop takes about 110 ps at SS, so every budget was about
       20 ps too generous.
     - Medium
     - The budget table is recomputed with 110 ps. A further claim, that
       insertion delay eats the coprocessor output budget, needs no fix,
       because port delays count from the mean clock arrival.
     - placement run, sign-off timing
   * - S1
     - The scanner could never run once too few banks held staged contexts,
       for example with all 1,024 lookups outstanding and their answers lost,
       with all contexts quarantined, or with free contexts only in bank 0
       while it is the allocator's next choice, so lost lookups hung the
       block.
     - High
     - After 15 cycles without a slot for its read, the scanner claims its
       bank a cycle ahead, over the allocation and the prefetch, still
       yielding to result and reissue claims, so every pass ends, in about
       17,400 cycles at most for 1,024 allocated contexts (rule of K1).
     - ``review``, cycle model
   * - S2
     - A CRC failure that met a full reissue FIFO stalled the result
       pipeline, while the reissues waited for issue credits that the
       coprocessors return only as their results drain, closing a deadlock
       loop between results and issues.
     - High
     - The CRC-failed result is dropped and counted in CRC_DROP_COUNT, and its
       context is left to the timeout scanner. Results never wait for issue
       capacity.
     - ``review``, message model
   * - S3
     - The drain after a core reset lasted the maximum result age at its
       reset value, so with a larger age or prescale set before the reset, a
       result issued before it could match a context allocated after it.
     - High
     - The drain is a constant 4,096 cycles, which covers the largest age
       that the maximum-result-age register and the prescale can express
       (511 x 8 = 4,088 cycles).
     - ``review``, ``resets``
   * - D1
     - The idle power share (9.3%) was read on the placed database, which has
       no clock tree, although in idle the tree is most of what switches.
     - High
     - Idle and full-load power are measured by the sign-off power analysis
       on the routed database, with its clock tree and extracted parasitics,
       in the idle and workload windows. On the layout of r04 idle was 30.4%
       of full load, 82% of it in the root side of the tree.
     - r05, ``idle-power`` check in ``make signoff``
   * - D2
     - With one unit gate only, the root side of the tree drives about 2,350
       leaf gates and keeps switching in idle, so idle power is twice the
       specification's 15% of full load.
     - High
     - Every unit has a gate near the root, with an enable registered a cycle
       early, and the port input registers stay on leaf gates of the root
       clock (Specification, Section 14).
     - ``idle``, gate assertions in every run, r08
   * - D3
     - The state word's last-cause bit was written at every reissue and never
       read, so it served no function and no test could see it.
     - Medium
     - The bit is reserved and written 0. The abandon code keeps taking its
       cause from the reissue FIFO entry.
     - ``errors``, ``review``
   * - D4
     - Cell area grew by 20% through the layout (50,227 cells synthesized,
       68,535 routed), which leaves little room for the final revision in
       the same outline.
     - Medium
     - The breakdown by class (r06) showed four flow faults: the placer's own
       repair buffers kept from an unspread placement, two leaf buffers
       behind nearly every leaf gate because the gates could not be sized,
       scan chains that crossed clock branches and so needed shift hold
       buffers, and delay cells barred from hold repair. Each was fixed in
       the flow, which took the routed cells from 68,535 to 58,201.
     - r06
   * - D5
     - Some figures of the README's table named no run or commit, the mutant
       score among them.
     - Low
     - Every figure of the table names its run and commit.
     - README

2. Final Revision
=================

The plan of the final revision, replica reissue, was reviewed against the
requirements and the base as built, by working concrete cases through it.
Findings F1 to F3 come from that review, and the plan was fixed as listed.
The counter accounting, the results that change no counter, the sum of the
counters against OUTSTANDING, the counter width and the size estimate were
worked through in the same review and held. Findings N1 to N3 came up while
the Specification, Section 20, and the replica message model were written.

The base runs on the final RTL are the runs of the base testbench, unchanged
except for the register-map checks, and ``replica`` is the final revision's
own run. The replica message model and its fault runs are described in the
Specification, Section 20.9. Every finding is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The base testbench accepts only the base's address ranges and expects
       an error on a write to any other address, the replica map's and the
       new counters' included. On the final RTL such a write succeeds, so the
       base runs fail at their first register check, and the claim that they
       pass unchanged has nothing behind it.
     - High
     - The final revision's testbench updates the mapped and writable
       ranges, the reset values and the probe addresses. Every other base run
       is unchanged.
     - the base runs on the final RTL, all passing
   * - F2
     - The candidates were the map's bits and the current target. Table 5 has
       home 1 and replica 0. A lookup times out and moves to 0, and the map
       entry is then cleared. Its later timeouts still go to 0, which no
       longer holds the table, until it is abandoned, and it never returns
       home.
     - High
     - The allocation stores the home in C's spare bits [1:0], the reissue
       keeps it, and the candidates are the map's bits ORed with the home.
     - ``replica`` (withdrawn replica, all-zero map), case
       ``final_replica_withdrawn``, replica model fault 2
   * - F3
     - A full queue could win the choice. A slowed coprocessor's queue holds
       four issues whose lookups timed out and moved away, so its count is 0
       while its queue is full. A CRC-failed lookup on its replica chooses
       it, and the reissue unit waits thousands of cycles behind the stale
       issues. The reissue FIFO fills, CRC failures are dropped, the scanner
       stops claiming, and nothing is freed.
     - High
     - The choice is made in the cycle of the reissue write among the
       candidates whose queue has room, and again in every cycle while none
       has. The claim covers the queue of every candidate.
     - ``replica`` (slowed coprocessor with a full queue), replica model
       fault 3 and its liveness check
   * - N1
     - Issues left in a slowed coprocessor's queue after their lookups moved
       away are still sent. If it answers them later than the maximum result
       age, a context issued 64 times since can match the answer, as the
       replica model shows with a search held in a stalled queue.
     - Medium
     - None in the design. The limit of the Specification, Section 7.4,
       binds every coprocessor, slowed ones included, and Section 20.9 states
       it for replica use. The ``replica`` run keeps its slowed
       coprocessor's answers within the maximum result age.
     - replica model, ``replica`` (slowed coprocessor)
   * - N2
     - Besides the ranges of F1, the base testbench copies a write to any
       address from 0x100 up as six bits and restores registers to base reset
       values, and the base case ``table_map_rewrite`` writes 0x205, which is
       the replica map entry of table 5 on the final RTL.
     - Medium
     - The final revision's testbench masks the replica map to four bits and
       restores it to 0. The case has no reissue, so its expected responses
       hold on the final RTL.
     - ``cases`` on the final RTL
   * - N3
     - The message model of Section 11 of the Specification may reset the
       core at any step, and a reset frees every context. Its liveness check
       that every context can be freed again is therefore met by a reset
       alone, and shows nothing about the protocol.
     - Low
     - Open for the base's model, which is left as it is. The replica
       model's liveness run has no core reset, and its liveness checks
       failed on fault 3 as they should.
     - replica model ``olt_replica_live``

3. Hand-off Review
==================

Release 1.0 was read as the chip's integration team reads a hand-off, and
``make signoff`` was run once from a clean checkout of it. Findings H1 to H4
come from that reading. Every finding is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The release bars of the sign-off command were not run on either
       level, because the command refuses them together with the recording
       of figures, so the release rested on a run that could still leave an
       item open.
     - High
     - The two are run apart on the same layouts: first the whole sign-off
       with the figures recorded, then the release bars on each level.
     - r13
   * - H2
     - The integration notes gave the static drop, the insertion delays and
       shortest periods, the input pin capacitances and the estimates from
       the layout of r04, before the unit clock gates, so a chip team would
       time and floorplan against a block that is not shipped.
     - High
     - Every figure table of the notes is generated from the hand-off build
       and the sign-off reports of the shipped layouts, for each revision
       where the two differ, and names its run. A check fails when the
       committed tables differ from the build.
     - r13 hand-off build, ``integration-tables-check``
   * - H3
     - With ``scan_en`` held at 1 on the port, the kit's clock gate cells
       drop their only GCLK arc that passes a rising edge, so OpenSTA with
       the kit's Liberty clocked none of the gated flops in shift. The
       delivered shift SDC left every chain step behind a gate untimed, no
       shift model was delivered, and the read-back counted SI and D pins
       together.
     - Medium
     - The shift constraints hold the scan flops' SE pins instead of the
       port and budget ``scan_en`` at the clock gates. The read-back counts
       SI and D pins apart and fails on any unclocked SI pin. Shift models
       at SS, TT and FF are delivered and compared with the block's own
       shift timing.
     - r11, ``handoff-check-sdc-shift``
   * - H4
     - In the final revision 232 ports had a cell more than 10 um from the
       pin (the output buffer of ``rsp_result[49]`` 79 um away) and 61 had
       more than 5 fF on the pin's net. In both revisions most data-port
       registers stood far from their pins (up to 151 um), and the scan
       ports' hold and slew buffers up to 102 um. Timing-driven placement
       had spread the registers along late paths, repair moved the output
       buffers after them, and pins on grid straps moved only after
       placement.
     - High
     - The bound is in the Specification, Section 15.6, and the
       ``port-wires`` check holds every layout to it. The flow buffers the
       ports before placement and places buffers and registers on free sites
       at their pins, held through repair, moves pins off the straps before
       placement, gives every scan pin and ``scan_en`` a buffer at the pin,
       and puts the clock roots at their pins.
     - r12, ``port-wires`` in ``make signoff``

4. Release 1.1 Review
=====================

Release 1.1 was read for how well its base layers prepare a later fix in
metal alone, and its testbench for the mutants that survived its last
draw. Findings J1 to J4 come from that reading. Every finding is listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - Release 1.1 has no spare cells. A functional fix found after its
       base layers are committed would need a respin of every layer.
     - High
     - The Specification, Section 21, plans 89 clusters of 14 spare cells
       on a grid over the standard-cell area, denser over the control
       units, with a distance bound from every logic cell. The layout
       inserts them after global placement, held and dont_touch, and the
       ``spare-census`` check holds each routed layout to the plan. The
       own checks count the spares apart.
     - r17 (whole sign-off and release bars of release 1.2),
       ``spare-census`` in ``make signoff``
   * - J2
     - Four mutants that keep a unit gate open, where the Specification
       says it is closed, or shut it where its unit has no need of the
       clock, survived on both levels: the testbench checks function
       only, and the mutant runs hold none of the RTL's assertions.
     - Medium
     - The sign-off allows the bench to watch the block's ports only. A
       gate held open changes no port's value, so three cannot be killed,
       and the scanner's gate shut after a request changed none in any run
       of the bench. Monitors bound to the gate
       cells killed all four in a trial, but a bench that reaches inside
       the design fails the sign-off's ``design`` check, so they were
       taken out. The gates' assertions in the RTL still check the gate
       rules in every RTL run, and the survivors stay listed.
     - r16
   * - J3
     - Three more mutants survived on both levels: the scanner's push
       cancelled in the cycle it is made, which the testbench never made,
       reserved bit 5 of the S word stuck at 1, which nothing read, and
       ``state == READ`` stuck at 1 in the reissue unit, believed
       redundant but not proven.
     - Medium
     - A proof of the reissue unit with the banks and the allocator
       (``make formal-reissue`` and ``formal-reissue-final``) shows that
       ``checking`` always equals the banks' read-data flag, so the term is
       redundant and its mutant equivalent. Bit 5 of the S word is never
       read back to a port, so no test through the ports can see it, and
       a check at the macro pins fails the ``design`` check as in J2, so
       it stays listed. After release 1.2 the protocol run gained
       ``messages_cancel_at_timeout_push``, whose sweep puts a timeout push
       in its lookup's completion cycle and sees a live entry as a CRC
       drop behind a held reissue. It kills the mutant on the base. On the
       final revision the reissues queue and the sweep misses, so the
       mutant stays listed there.
     - r16, r18, ``formal-reissue``
   * - J4
     - The README's first paragraph still named release 1.0.1 after
       release 1.1 had been made.
     - Low
     - The README opens with the current release, and its table gives
       every figure with its run and commit.
     - README

5. Release 1.2 Findings
=======================

Release 1.2 was run with the block near its full context count, and with a
core reset whose assertion meets a ring_clk edge within the ring node's setup
window, or a clk edge within the register file's. Findings K1 to K3 come from
those runs. Every finding is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - With answers 900 to 1,000 cycles after each issue, about 960
       lookups were outstanding and the block took 0.983 requests a cycle
       (885 M/s) against the 0.992 needed. The scanner dwells about 1,000
       cycles on one bank and claimed it in about one cycle in four, taking
       slots that its refills needed. That bank then allocated less, and
       the other three ran out of free contexts within a round trip.
     - High
     - The scanner asks its bank for a read and gets the slot only when no
       other operation takes it in that cycle (Specification, Section 5).
       After 15 cycles without one it claims the bank a cycle ahead, so
       every pass still ends. The workload run holds about 950 lookups
       outstanding and measures the rate there.
     - ``workload``, r19
   * - K2
     - The ring domain's copy of the core reset asserted with ``rst_n`` and
       entered the ring node's decisions in several flops. At an edge
       within their setup window they could split: the write in hand left
       the node with done 0, and ``ring_request`` stayed high, so later
       words waited or were refused until a ring reset.
     - High
     - The copy passes a two-flop synchronizer before the node. The node
       withdraws a word only before it raises the request, and the register
       file flags an acknowledge raised by the reset as a refusal, which
       the node answers with an error (Interface Specification, Sections
       5.3 and 5.4).
     - ``make ring-reset-split``, r19
   * - K3
     - The register file set the refusal under the core reset only while
       ``acknowledge`` was low, in a flop apart from ``acknowledge``. With
       ``rst_n`` falling in the setup window of a clk edge after the
       request rose and before the access started, ``acknowledge`` could
       rise while the refusal stayed 0, and a read that was never
       performed was answered without an error and with the previous
       access's data.
     - High
     - The refusal has no reset. It is set while ``acknowledge`` is low and
       cleared only by an access performed outside the reset, so the
       reset's assertion reaches only one of the two flops at any edge
       (Specification, Section 10.1).
     - ``make ring-reset-split``, r20
