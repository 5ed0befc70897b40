.. ==========================================================================
.. r16_bench_survivors.rst
.. Bench monitors for the mutant survivors of r15
.. ==========================================================================

===================================================
r16: Bench monitors for the mutant survivors of r15
===================================================

1. Change
=========

The mutant draw of r15 left seven survivors on each revision. Four of them
hold a unit gate open or shut where Section 14.2 of the Specification says
otherwise, and the mutant runs, which read the flattened RTL without its
assertions, could not see that. One writes bit 5 of an S word as 1, which no
output uses. The testbench now binds a monitor into every ICG cell and every
S macro (``tb/olt_tb_monitors.sv``). It fails a run in the following cases.

- A unit or macro gate passes an edge in the idle run's measured window
  (7,755 to 16,643 ns) with ``scan_en`` low.
- The scanner's gate misses the edge that ends cycle 2 or 3 after a request
  transfer in cycle 0.
- An S macro is written with any of bits 5 to 0 set.

Each run prints how many of the 19 unit gates and 16 macro gates it found.
The RTL of both revisions was not changed.

2. Mutants
==========

The sign-off ran ``--only bench,coverage,mutants`` on each revision with the
monitors in place. The following table compares the draws with r15.

=========================  ============  ============  ============  ============
Draw                       r15 base      r16 base      r15 final     r16 final
=========================  ============  ============  ============  ============
All modules (bar 26)       27 of 30      29 of 30      27 of 30      29 of 30
Control logic (bar 14)     16 of 20      19 of 20      16 of 20      19 of 20
=========================  ============  ============  ============  ============

The five mutants that the monitors kill, each in its first failing run of
the base draw, are the following.

======  ========================================================  ===========  =====================================
Mutant  Change                                                    Run          Check
======  ========================================================  ===========  =====================================
16      ``g_bank[2].u_bank.u_sram_s.write_data[5]`` stuck at 1    ``latency``  S word written with bit 5 set
22      ``u_response_out.valid_register`` stuck at 1 in ``idle``  ``idle``     response gate open in the idle window
90      ``u_result.u_clock_gate.enable`` stuck at 1               ``idle``     result gate open in the idle window
93      ``u_timeout_scanner.wake`` stuck at 0 in ``idle``         ``latency``  scanner gate shut after a transfer
100     ``~idle`` stuck at 1 in ``u_response_out.gate_open``      ``idle``     response gate open in the idle window
======  ========================================================  ===========  =====================================

The final revision's draw holds the same mutants as 17, 24, 90, 93 and 100,
killed by the same checks in the same runs. Its survivors are 19 and 105.

Mutant 93 shuts the scanner's gate rather than holding it open. Its idle
term then ignores the wake, so the gate misses the edges that request busy
announces.

Two mutants survive on each revision. ``u_reissue.scanner_cancelled`` stuck
at 0 in ``entry_live`` needs a timeout push made in the cycle of its
lookup's completion, and then 64 reuses of the context while the reissue
unit is held, before the uncancelled entry acts on a later lookup. The bench
has no such sequence. The scanner's read cycle cannot be chosen from the
ports, and a held reissue unit with a small timeout lets the older held
lookups fill the reissue FIFO first. ``state == READ`` stuck at 1 in
``u_reissue.checking`` is the redundant term of r15 and is left to a formal
proof.

3. Gate Visibility
==================

The monitors bind by cell name (``ICGx1_ASAP7_75t_R``) and name a gate by its
instance, so they find all 35 gates in the RTL runs of the bench and coverage
checks, and in the mutant runs, where the flattened RTL keeps each ICG as a
cell with an escaped flat name. The gate-level runs flatten the synthesized
and final netlists, cells included, into plain latch and assign statements
(r15's ``gatesim/*/flat.sv`` holds no ICG cell), so no gate can be found
there and each run prints that the gate checks are not made. The macros stay
cells in those runs, and the S-word check is made.

In the base's gate-level check, all 44 runs on the synthesized netlist
passed (four starts of each of the 11 runs), each with the following note.

.. code-block:: text

   NOTE 556 ns gate monitor: no unit or macro clock gate unit_path found
     (0 other gate cells), so the gate checks are not made in this run

The word ``unit_path`` in that note was a slip of a variable rename, mended
after the run. The first gate-level check stopped at the final netlist for
want of the layout's DEF. A second one, with the DEF and the mended note, was
stopped unfinished with 40 of 44 runs passed on the synthesized netlist and
29 of 44 on the final netlist, none failed, each printing the note with
``cell`` in place of ``unit_path``. The final revision's gate-level check was
not started.

4. Run Times and Open Points
============================

The bench's runs took 6.8 s together on the base and 10.8 s on the final
revision (the simulator's own wall times), against the budget of 40 s.

The following were not run or not shown. The base's gate-level check was
not run to its end, and the final revision's was not started. The mended
note was built only in the stopped gate-level check, not by ``make bench``. No mutant was applied by hand to a copy of the RTL, because the
sign-off's mutant runs are that input for each of the five kills and keep
their command beside the log (``mutants/runs/NUMBER.log.cmd``).

5. Withdrawn
============

The monitors were taken out of the testbench again before release 1.2.
The sign-off's ``design`` check, which the runs above left out, does not
allow a bench that reaches inside the design, and both binds count as such,
as the following lines of a later CI run give.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 14 s
         fail bench/inside: 2 places where the bench reaches inside the design:
              tb/olt_tb_monitors.sv:248 bind ICGx1_ASAP7_75t_R, tb/olt_tb_monitors.sv:249 bind fakeram7_256x32

The bench may only drive and watch the block's ports. A unit gate held
open changes no port's value in any cycle, and bit 5 of the S word is never
read back to a port, so no test through the ports can kill those four. The
scanner's gate shut in the cycles after a request changed no port's value
in any run of the bench, and no run was found that would show it. They stay listed as survivors, with the reason. The figures of
Section 2 are those of the bench with the monitors, and do not hold for
the released bench.
