.. ==========================================================================
.. r11_shift_views.rst
.. Shift constraints that clock every scan flop
.. ==========================================================================

============================================
r11: Shift constraints and shift-mode models
============================================

1. Cause
========

The ``shift`` SDC of release 1.0 held ``scan_en`` at 1 on its port. The
constant reaches the SE pin of every clock gate, and the kit's ICG cells give
their falling GCLK arc the condition ``(ENA) + (!ENA * SE)``. With SE held at
1 that condition is true, and OpenSTA then drops the gate's unconditional
arc, which is the only one that carries a rising edge. Every flop behind a
gate was left unclocked, so a top that reads the delivered shift SDC with
the kit's Liberty times none of their chain steps. The sign-off command
times shift on its own copy of the Liberty without the condition, which is
why r10 passed. The earlier notes put the cause in the timer.

2. Fix
======

The constant now stands on the SE pin of every scan flop (every SDFH cell,
found by query), and ``scan_en`` has the shift budget of 4 ns against each
clock, with a false path for the launch by the other clock. The clock gates'
SE pins are free, so their rising arc stays, and ``scan_en`` is timed at the
gates against each gate's own clock. The flow at the clock tree stage (both
modes read on the placed database of release 1.0), the hand-off session and
sign-off read the constraints without an unmatched name.

The shift SDC read-back now checks every scan flop for a clocked rising
edge at CLK and a clocked launch at SI, and counts unconstrained SI and D
pins apart. The hand-off also writes shift models at SS, TT and FF
(``LEVEL_shift_CORNER.lib``), reads them back and compares each with the
block's own shift timing.

3. Runs
=======

All runs used copies of the layouts that r10 judged, with three threads.
The hand-off ran as ``make -k handoff LEVEL=LEVEL BUILD=build/LEVEL`` for
both levels, and ``make handoff-bad-inputs`` for the base.

3.1 Sign-off
------------

``signoff run ... --only slack,clocks`` passed both checks on both levels
(slack 42 of 42 items, clocks 16 of 16). The shift figures are unchanged from r10, as the following table
gives, because sign-off already timed every gated flop.

=======  =====================  =====================  =====================  =====================
Corner   Base setup (ps)        Base hold (ps)         Final setup (ps)       Final hold (ps)
=======  =====================  =====================  =====================  =====================
SS       +638.3                 +34.9                  +777.5                 +28.4
TT       +762.6                 +22.1                  +856.3                 +22.2
FF       +826.2                 +12.8                  +897.9                 +13.9
=======  =====================  =====================  =====================  =====================

3.2 Standalone OpenSTA
----------------------

On the base's hand-off netlist and SS parasitics, with the kit's Liberty,
the worst hold path of sign-off in shift (the chain step from
``u_request_in.stage_key[63]`` to the SI pin of
``u_request_in.skid_first[69]``) was not found under the release 1.0 SDC
and has +54.0 ps at SS under the new one. The shift SDC read-back on the
release 1.0 file and on the new one gave the following lines.

.. code-block:: text

   release 1.0  shift: 13957 scan flops, 13912 with SI unclocked
                shift: unconstrained scan flop pins: 13879 SI, 7263 D (functional path)
                FAIL  SDC read-back shift: 0 unmatched names, 15806 setup problems
   r11          shift: 13957 scan flops, 0 with SI unclocked ()
                shift: unconstrained scan flop pins: 0 SI, 0 D (functional path)
                PASS  SDC read-back shift: every name matched, no setup problem beyond those stated

The D pins of the scan flops are timed in shift too, by the flop's
unconditional setup and hold arcs.

3.3 Hand-off read-backs
-----------------------

Every read-back passed on both levels except the shift model comparison of
the base at SS and TT. The func views equal those of release 1.0 byte for
byte. The results are given in the following table.

==========================  ==============================  ==============================
Read-back                   Base (olt)                      Final (olt_final)
==========================  ==============================  ==============================
GDS, LEF                    pass                            pass
Liberty func, shift         3,799 and 3,835 arc sets        3,799 and 3,835 arc sets
SDC func                    13,280 names matched            13,280 names matched
SDC shift                   27,366 names, 13,957 scan       28,477 names, 15,068 scan
                            flops, none unclocked           flops, none unclocked
Model func, SS / TT / FF    pass / pass / pass              pass / pass / pass
Model shift, SS / TT / FF   FAIL / FAIL / pass              pass / pass / pass
==========================  ==============================  ==============================

The shift models hold 36 more setup and hold arcs than the func models:
those of the 16 ``scan_in`` ports and of ``scan_en`` to both clocks. The
worst difference of each kind of arc is given in the following table. A
positive difference means the model is more pessimistic on setup or hold,
or slower on clock to output.

=========  ======  ==============================  ==============================
Level      Corner  Setup, hold (ps)                Clock to output, late, early (ps)
=========  ======  ==============================  ==============================
olt        SS      +14.48 (req_valid), +1.25       +0.64, -0.65
olt        TT      +10.81 (req_valid), +0.76       +0.86, -0.49
olt        FF      +6.07, +0.50                    +0.49, -0.32
olt_final  SS      +6.65, +0.80                    +0.87, -0.54
olt_final  TT      +5.47, +0.46                    +0.78, -0.37
olt_final  FF      +4.61, +0.45                    +0.55, -0.28
=========  ======  ==============================  ==============================

The base's shift models at SS and TT are 14.5 and 10.8 ps more pessimistic
than the block on the setup arcs of ``req_valid``, beyond the 8 ps
tolerance. The same arcs of the func models are 5.0 and 4.6 ps from the
block, whose figures are the same in both modes, so the model writer adds
the difference in shift. Its cause was not found. The miss is on the safe
side and stays listed as a failing comparison.

3.4 Bad inputs
--------------

``make handoff-bad-inputs`` on the base gave the following lines. The new
case holds ``scan_en`` on its port, as release 1.0 did, and its read-back
also printed ``13957 scan flops, 13912 with SI unclocked``.

.. code-block:: text

   ok    handoff-check-gds on lef_pin_renamed: FAIL  GDS read-back: overhang 23 nm (limit 50), unlabelled pins ['req_valid_renamed'], stray labels ['req_valid']
   ok    handoff-check-lef on lef_ground_removed: FAIL  LEF read-back: 0 pins not wired to a port of the same name (), 1915 wired, supply pins VDD
   ok    handoff-check-liberty-func on model_arc_reclocked: FAIL  Liberty read-back: the func TT model's arcs differ from the SS model's
   ok    handoff-check-sdc-func on sdc_reference_pin_missing: FAIL  SDC read-back func: 1 of 13280 names unmatched (...)
   ok    handoff-check-sdc-shift on sdc_scan_enable_held: FAIL  SDC read-back shift: 0 unmatched names, 15806 setup problems
   ok    handoff-check-model-func-SS on spef_net_dropped: FAIL  SPEF read-back SS: 1 driven nets without parasitics (clk)
   ok    handoff-check-model-func-SS on model_setup_shifted: FAIL  model comparison func SS: 1 of 7576 port figures off by more than 8 ps
   ok    handoff-check-model-func-SS on model_output_load_dropped: FAIL  model comparison func SS: 18 of 7576 port figures off by more than 8 ps

4. Not Run
==========

* ``make handoff-bad-inputs`` was not run on ``olt_final``.
* Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks, which judge
  the new false paths and the budget of ``scan_en``, were started on the
  base and stopped after 28 minutes without a verdict. They are unchecked.
* The layouts were not rebuilt with the new constraints. The clock tree
  stage reads them without an unmatched name, but its repair in shift now
  sees ``scan_en`` as a timed input. The scan enable tree is kept by
  ``set_dont_touch``.
* No timer other than OpenSTA and the layout tool's read the shift models.

5. Whole Sign-off
=================

The first whole sign-off of the new constraints, on layouts rebuilt with
them (r13, first attempt), failed two checks on the base. The two false
paths from one clock through ``scan_en`` to the other matched no path for
the sign-off command, and they still took the crossing bound of the common
constraints off the paths from ``scan_en`` to the other clock's gates, as
the following lines give.

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 2589 s
           fail paths: 2 of 12 exceptions match no path in any mode: set_false_path at constraints/olt_shift.sdc:68, set_false_path at constraints/olt_shift.sdc:69
   FAIL  constrained  18 of 19 items passed, 2590 s
           fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring_node.clockgate$_1/SE, ...

``scan_en`` now carries no input delay in shift. It is bounded like the
resets, by a maximum delay of 4 ns from its port, the shift budget, with no
hold check, because it changes only between shift and capture. The
constant stays on the scan flops' SE pins, so every flop is still clocked
in OpenSTA with the kit's Liberty. The outcome is in r13.

