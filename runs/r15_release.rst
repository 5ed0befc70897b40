.. ==========================================================================
.. r15_release.rst
.. Whole sign-off and release bars of release 1.1, SRAM clock gates
.. ==========================================================================

======================================================================
r15: Whole sign-off and release bars, release 1.1 (SRAM clock gates)
======================================================================

1. Runs
=======

Release 1.1 clocks each SRAM macro through a gate of its own
(Specification, Section 14.3). Its layouts were made with four threads,
the count of the trial layouts of r14, which is now the default.

A first clean clone, at commit c95792f (the gated RTL and its flow,
merged with release 1.0.1), ran ``make -j2 signoff SIGNOFF_FLAGS=--record``.
The base gave SIGNOFF PASS (28 passed) with every own check passing. The
final revision failed ``electrical``, as the following lines give, and its
run was stopped before the end, so its other figures are not used.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1866 s
         fail slew/func/SS: 2 pins over; worst g_issue[3].u_issue_queue.u_clock_gate.u_cell/SE 0.3474 ns
               (at most 0.32), u_result.u_clock_gate.u_cell/SE 0.3416 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst g_issue[3].u_issue_queue.u_clock_gate.u_cell/SE 0.3237 ns
               (at most 0.32)

Both pins hang on one scan-enable net, which the ECO stage had already
sized to BUFx12f: 64 SE pins on 270 um of wire, and four unit gates 67 to
108 um from the driver. The layout tool's extraction read 254 ps at the
worst pin, against sign-off's 348 ps on the same layout; the driver's own
output slew was 149 ps in sign-off's parasitics, so the far branches'
wires carried the rest, and a larger driver could not help. The ECO stage
now moves each scan-enable load that still reads more than 60% of the
limit after sizing, and stands 25 um or more from its driver, behind a
BUFx4f at the driver, one for each group within 20 um (commit 39f1ca9). A
first version that also moved the near groups added 93 buffers and made
the tree slower (264.5 ps at its worst), and was dropped.

The new stage was run on that layout's routed database, followed by the
finishing stage and the GDS, and sign-off's ``electrical`` alone
(``--only electrical``) then passed 13 of 13 items, with a worst slew of
234.6 ps at ``u_allocator.clockgate$_274/SE`` at SS.

A second clean clone, at commit 1c02eee, then ran ``make -j2 signoff
SIGNOFF_FLAGS=--record``, which rebuilt both layouts, ran the whole
sign-off of each level with its figures recorded, the idle window's power
and the own checks. The ECO stage added 36 buffers on each level; the
final revision's ECO gave the same report as the validation above. The
release bars ran afterwards on the same layouts, as ``signoff run
signoff/NAME.toml --release`` with an ``--out`` of their own. The final
revision's first release run was stopped unfinished at the end of a
session, after 21 checks had passed and none had failed. It was run again
on the same layouts and database, alone on the machine, and passed, as the
following lines give.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 6590 s
   PASS  mutants      2 of 2 items passed, 6985 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS olt_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. Verdicts
===========

The verdicts are given in the following table.

==============================  ==============================  ==============================
Run                             Base (olt)                      Final (olt_final)
==============================  ==============================  ==============================
Whole sign-off, ``--record``    SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
Release bars, ``--release``     SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
Own checks                      11 passed, 0 failed             11 passed, 0 failed           
==============================  ==============================  ==============================

3. Figures
==========

The main figures against r10 (before the macro gates) and r13 (release
1.0.1) are given in the following table.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          r10 base    r13 base    r15 base    r13 final   r15 final
==============================  ==========  ==========  ==========  ==========  ==========
Setup slack, SS func (ps)       +57.9       +69.8       +54.9       +87.5       +47.8
Hold slack, FF (ps)             +12.8       +2.5        +13.3       +13.1       +12.6
Port registers from mean (ps)   32.8        37.8        33.4        19.8        26.2
Clock-pin slew at TT (ps)       25.9        25.6        25.6        25.7        34.4
Cells, routed                   58,583      61,815      60,241      66,591      65,105
Cell area (um2)                 10,424      10,689      10,509      11,621      11,475
Power, workload (mW)            82.95       84.32       60.93       86.15       62.79
Idle power, whole block (mW)    63.48       63.54       24.56       63.62       24.61
Idle / full, standard cells     5.5%        5.4%        4.6%        5.4%        4.4%
Static IR drop                  0.61%       0.61%       0.56%       0.61%       0.82%
Mutants, all / control          86.7 / 80%  86.7 / 90%  90.0 / 80%  86.7 / 80%  90.0 / 80%
==============================  ==========  ==========  ==========  ==========  ==========

The base's worst setup path is again the S macro's read data to the
scanner's age check, as in r10 and r14, and the macros' gates did not need
an RTL change on it. The following lines are the base's worst setup paths
at SS in the func mode.

.. code-block:: text

   0.0549 g_bank[3].u_bank.u_sram_s.u_macro -> u_timeout_scanner.judge_stale$_DFFE_PP_
   0.0734 g_bank[3].u_bank.u_sram_s.u_macro -> u_allocator.g_bank[3].ready_bits[1]$_SDFFE_PP0P_
   0.0748 g_bank[3].u_bank.u_sram_s.u_macro -> u_allocator.g_bank[3].ready_bits[0]$_SDFFE_PP0P_
   0.0803 u_result.read_ctx[8]$_DFFE_PP_ -> u_allocator.result_query_allocated$_DFF_P_
   0.0841 g_bank[3].u_bank.u_sram_s.u_macro -> u_timeout_scanner.judge_expired$_DFFE_PP_

On the final revision the worst setup path is a register-map counter's
carry (``u_registers.counter[2][1]`` to ``counter[2][31]``, +47.8 ps),
and the S macro's read to the scanner's age check follows at +58.4 ps.

The base's hold margin is +13.3 ps at FF, against +2.5 ps in r13, where
the input registers of the result links were the worst.

4. Power by Class
=================

The base's power by class is given in the following table, from ``make
power-breakdown`` on the sign-off power runs of both windows (standard
cells, the clock network traced in the layout) and ``make macro-power``
(macros). The macro figures rest on the typical-only view and the fixed
figures of the specification, so they are estimates.

=================================  ==========  ==========  ==========  ==========
Class (mW)                         r10 idle    r15 idle    r10 full    r15 full
=================================  ==========  ==========  ==========  ==========
Clock tree buffers and wires       0.811       0.622       5.181       4.850
Clock gates                        0.071       0.073       2.068       2.234
Flops                              0.094       0.099       5.366       5.137
Other logic                        0.072       0.073       6.959       7.288
Standard-cell leakage              0.027       0.033       0.023       0.027
Macro clock pins                   38.740      0.000       38.927      17.332
Macro data pins                    0.000       0.000       0.764       0.398
Macro leakage                      2.062       2.062       2.062       2.062
Macro fixed figure                 21.600      21.600      21.600      21.600
Whole block                        63.48       24.56       82.95       60.93
=================================  ==========  ==========  ==========  ==========

The final revision's power by class is given in the following table; its
r10 figures were not split by class.

=================================  ==========  ==========
Class (mW)                         r15 idle    r15 full
=================================  ==========  ==========
Clock tree buffers and wires       0.665       6.201
Clock gates                        0.082       2.302
Flops                              0.092       5.062
Other logic                        0.072       7.760
Standard-cell leakage              0.034       0.028
Macro clock pins                   0.000       17.332
Macro data pins                    0.000       0.446
Macro leakage                      2.062       2.062
Macro fixed figure                 21.600      21.600
Whole block                        24.61       62.79
=================================  ==========  ==========

5. Macro Activity
=================

The own check ``macro-activity`` reads the pin activity that the sign-off
power analysis simulated on the routed netlist in each window. Each
macro's clock share is the share of the root clock's edges that reach its
clock pin, its enable, read and write shares the share of cycles with its
chip enable high, with it high for a read, and for a write. The base's
shares are given in the following table; the final revision's were
the same to two decimals in every column.

=========  =====  ======================  ======================  =======================  ===================
Macro      Bank   Clock, idle / full      Enable, full            Read, full               Write, full
=========  =====  ======================  ======================  =======================  ===================
A, B       0-3    0% / 24.88 to 25.08%    24.88 to 25.09%         0%                       24.88 to 25.09%
C          0-3    0% / 49.77 to 50.17%    49.77 to 50.17%         24.88 to 25.09%          24.88 to 25.09%
S          0-3    0% / 76.64 to 77.31%    76.63 to 77.30%         51.75 to 52.22%          24.88 to 25.09%
=========  =====  ======================  ======================  =======================  ===================

In the idle window no macro is enabled and no macro clock pin toggles. In
the workload window each gate passes an edge in every enabled cycle (the
clock and enable shares agree within 0.01 points, the window's ends), so
the superset terms of Section 14.3 opened no gate in a cycle without an
access in these windows. The S
macros' clock-pin power is 1.86 to 1.88 mW each at full load, and the A,
B and C macros' 0.61 to 1.23 mW.

6. Mutants
==========

The mutant bars pass on both levels. The survivors of the base's draw are
the following, each with the reason it survives.

- ``u_reissue.scanner_cancelled`` stuck at 0 in ``entry_live``: the bench
  has no cycle in which the scanner's push is cancelled in the cycle it is
  made.
- ``g_bank[2].u_bank.u_sram_s.write_data[5]`` stuck at 1: bit 5 of the S
  word is reserved, written 0 and never read.
- ``u_response_out.valid_register`` stuck at 1 in ``idle``,
  ``u_timeout_scanner.wake`` stuck at 0 in ``idle``, ``~idle`` stuck at 1
  in ``u_response_out.gate_open`` and ``u_result.u_clock_gate.enable``
  stuck at 1: each keeps a unit gate open, which only the power can see.
  The mutant runs simulate the mutated synthesized netlist, which holds
  none of the gates' assertions.
- ``state == READ`` stuck at 1 in ``u_reissue.checking``: the term is
  redundant. The bank's read-data flag for the reissue unit rises only in
  the cycle after the unit's read, and in that cycle the state is still
  READ, because no claim and so no second read can follow a read while
  the state is READ. The mutant is therefore equivalent in function, and
  no bench can kill it. This was traced by reading the RTL of the reissue
  unit and the bank after the run, and was not proven formally.

The final revision's survivors were the same seven mutants, at the final
revision's line numbers. The testbench is locked, so
no test was added for them.

7. Hand-off
===========

``make handoff`` built both revisions' views on these layouts. Every
read-back passes on both revisions, and every model comparison passes on
both, in both modes at SS, TT and FF (within 8 ps). The three SS arcs of
the final revision that missed the tolerance on the layouts of r13 are
within it here; why they moved was not traced.

The comparison was later extended to each pin's capacitance against the
port net's wire and pins in the block's SPEF (commit fecf3cd), and ``make
handoff-checks`` and ``make handoff-bad-inputs`` ran again on these views.
Every comparison passes, with every pin's capacitance within 0.01 fF, and
each of the eight bad inputs fails its check on both revisions. Before the
extension, ``model_output_load_dropped`` passed the delay comparison, since
the output pins' own capacitance is under 1 fF. The following lines are
from the base's run.

.. code-block:: text

   PASS  model comparison func SS: no miss among 7576 port figures (tolerance 8 ps)
         and 1915 pin capacitances (tolerance 0.01 fF)
   ok    handoff-check-model-func-SS on model_output_load_dropped: FAIL  model comparison
         func SS: 947 misses among 7576 port figures (tolerance 8 ps) and 1915 pin
         capacitances (tolerance 0.01 fF)

The integration notes' tables were generated
from these views and the sign-off reports of this run (``make
integration-tables RUN=r15``).

8. Not Run
==========

- The release bars of each level were run to the end once, on these
  layouts only.
- The layouts were not repeated at eight threads.
- The final revision's power by class has no r10 split to compare with.
