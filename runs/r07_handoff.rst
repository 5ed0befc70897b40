.. ==========================================================================
.. r07_handoff.rst
.. Hand-off views of the base revision, read back
.. ==========================================================================

=========================================
r07: Hand-off views of the base revision
=========================================

1. Run
======

The views of the base revision were built by ``make handoff LEVEL=olt
BUILD=build/olt THREADS=3`` from the layout that the whole sign-off r04
judged (commit 01f2fdd). Its DEF has the SHA-256 that r04 recorded for it
(643d2722...). The full-load power was copied from r04's report, and no
idle report was given. The run took 5 minutes 10 seconds on three threads,
of which the views took 35 seconds and the read-backs the rest.

The views are listed in the following table with the tool that read each
back and the outcome.

=================  ===========================  ==================================================
View               Read back by                 Result
=================  ===========================  ==================================================
GDS                KLayout                      outline 250.56 x 125.28 um, shapes 23 nm past it;
                                                1,917 pin labels, each on its LEF pin shape
LEF abstract       OpenROAD, under a top        1,915 signal pins wired to ports, VDD and VSS
Liberty, 3         OpenSTA ``read_liberty``     3,799 arc sets at each corner, the same set;
                                                ``scan_en`` and ``scan_in`` without arcs
SPEF, 3            OpenSTA ``read_spef``        1,550 drivers without parasitics, none with a load
SDC ``func``       OpenSTA ``read_sdc``         13,280 names matched; ``check_setup`` lists only
                                                ``rst_n`` and ``ring_rst_n`` without input delay
SDC ``shift``      OpenSTA ``read_sdc``         13,392 names matched; 19,203 endpoints untimed
                                                (Section 3)
Power              copied                       full load 84.7 mW (r04), idle missing
=================  ===========================  ==================================================

The 1,550 drivers without parasitics are unused outputs: 1,469 carry
outputs of the receive units' full adders, 17 other full-adder outputs and
64 SRAM read-data bits. The block's own worst slack on the hand-off netlist, SPEF
and SDC, with OpenSTA, is given in the following table beside r04's.

=======  ====================  ====================  ====================
Corner   Setup, r07 (ps)       Setup, r04 (ps)       Hold, r07 (ps)
=======  ====================  ====================  ====================
SS       +25.0                 +25.8                 +36.8
TT       +190.0                +193.6                +21.3
FF       +259.0                +261.7                +11.6
=======  ====================  ====================  ====================

These figures use the SDC without driving cells, as the models do, and
count the port budgets from a reference register chosen at SS for every
corner.

2. Model Against Block
======================

Each model's arcs were compared with the block's own port timing at the
same corner, for every port, transition and side. The block's figure comes
from the port's worst arrival and slack in OpenSTA, with the uncertainty
taken off, so that the port budgets cancel. The model is read at zero slew
on the clock and data ports and at the SDC's load on each output. The
comparison fails beyond 8 ps, the hold uncertainty, and its results are
given in the following table. A positive difference means the model is
more pessimistic on setup or hold, or slower on clock to output.

=======  ======================  ======  ==============  ====================
Corner   Arc                     Arcs    Worst (ps)      Port
=======  ======================  ======  ==============  ====================
SS       setup                   1,894   +4.93           ``req_valid`` fall
SS       hold                    1,894   +3.89           ``rsp_ready`` rise
SS       clock to output, late   1,894   -7.32           ``iss0_data[2]`` rise
SS       clock to output, early  1,894   -7.18           ``iss0_data[31]`` rise
TT       setup                   1,894   +4.18           ``req_valid`` rise
TT       hold                    1,894   +0.42           ``res0_valid`` rise
TT       clock to output, late   1,894   -4.84           ``iss0_data[31]`` rise
TT       clock to output, early  1,894   -4.57           ``iss0_data[31]`` rise
FF       setup                   1,894   +1.65           ``req_valid`` rise
FF       hold                    1,894   +0.86           ``rsp_ready`` fall
FF       clock to output, late   1,894   -3.21           ``iss0_data[2]`` rise
FF       clock to output, early  1,894   -3.12           ``iss0_data[2]`` rise
=======  ======================  ======  ==============  ====================

The first comparison failed on every output, by 5%. The models' setup and
hold arcs carry the SDC's 5% derate, but their clock-to-output arcs carry
none, as timing the block with the derates removed showed (outputs then
within 7.6 ps, checks up to 36 ps apart). A top that derates the block's
instance as its own cells restores the block's figure, so the comparison
applies the SDC's late and early derates to the model's delay arcs, and
the integration notes ask the top to do the same. The table holds the
figures after that change. No port arc passes through an SRAM at SS in
``func``, which ``report_checks`` confirmed from every input to the SRAM
inputs and from the SRAMs to every output.

``make handoff-bad-inputs`` ran each read-back and the comparison on a bad
copy of one view, and each failed, as the following lines show.

.. code-block:: text

   ok    handoff-check-gds on lef_pin_renamed: FAIL  GDS read-back: ... unlabelled pins ['req_valid_renamed'], stray labels ['req_valid']
   ok    handoff-check-lef on lef_ground_removed: FAIL  LEF read-back: 0 pins not wired ..., 1915 wired, supply pins VDD
   ok    handoff-check-liberty on model_arc_reclocked: FAIL  Liberty read-back: the TT model's arcs differ from the SS model's
   ok    handoff-check-sdc-func on sdc_reference_pin_missing: FAIL  SDC read-back func: 1 of 13280 names unmatched
   ok    handoff-check-model-SS on spef_net_dropped: FAIL  SPEF read-back SS: 1 driven nets without parasitics (clk)
   ok    handoff-check-model-SS on model_setup_shifted: FAIL  model comparison SS: 1 of 7576 port figures off by more than 8 ps

3. What Was Not Checked
=======================

* In ``shift`` OpenSTA left the 19,203 endpoints behind the gates, the
  functional inputs and the outputs they launch untimed. The read-back
  judges only names and the scan inputs whose launch and capture are both
  clocked. No shift model is written. The cause was the SDC's constant on
  the ``scan_en`` port, not the timer (r11).
* The idle power and both power figures of ``olt_final`` are missing.
* The three SPEF files are one extraction, because the kit's rules hold a
  single process corner.
* The models were compared at zero input slew and the SDC's loads only, not
  over their whole tables.
* The models keep the arcs to ``scan_out``, which the ``func`` SDC excludes,
  and give ``rst_n`` and ``ring_rst_n`` setup arcs that the block bounds by
  a maximum delay alone. Neither was compared.
* The layout tool's own worst setup slack at TT and FF was 27 and 21 ps
  below OpenSTA's on the same views. The block's figures above are
  OpenSTA's.

4. Layouts with Unit Clock Gates
================================

The views were built again on the layouts with unit clock gates, by ``make
handoff-views handoff-checks LEVEL=LEVEL BUILD=...`` on copies of the base
(``olt``) and final (``olt_final``) layouts, with one thread each. The
views came out byte for byte equal to those of the first build on the same
layouts. That first build failed the model comparison at SS on both levels,
on clock to output only, as the following lines show.

.. code-block:: text

   olt        clock to output, late   1894 arcs, worst -11.66 ps (iss0_data[32] rise), 11 beyond tolerance
   olt_final  clock to output, late   1894 arcs, worst -69.62 ps (rsp_result[49] rise), 299 beyond tolerance
   olt_final  iss2_valid fall max to clk: model 566.77 ps, block 577.08 ps, off by -10.31

The path to ``rsp_result[49]`` runs from the clock port through the unit
gate of the response unit and a leaf gate to the output register, whose
clock pin it reaches at 311.0 ps both in the block's own timing and in the
session that writes the model. The two give 567.6 and 567.7 ps at the port,
so the clock gates, the SPEF and the derates are timed alike in both.
The loss lies in the load. The output buffer drives 16.8 fF of its own wire
and pin before the SDC's 4 fF (20.8 fF in ``report_checks``), and the
model's delay tables start at exactly 16.8 fF, the capacitance that the
model gives the pin. The tables are therefore indexed by the whole net load,
and the block's own share is held in the pin's capacitance. The comparison
looked the tables up at the SDC's load alone, below their first point. The
block timed with 0, 4 and 16.8 fF at the port, without derates, gave
524.7, 540.6 and 589.1 ps (rise), and the model gives 524.8, 540.5 and
588.9 ps at those loads plus 16.8 fF. OpenSTA, timing the SS model under a
top with 4 fF on the port, loads the pin with 20.8 fF and gives 540.5 ps.
So the model is right for a top that adds the pin's capacitance to the net,
as OpenSTA does, and the comparison's alignment was at fault.

The comparison now reads each output at the SDC's load plus the pin's rise
or fall capacitance. The port nets of the new layouts carry up to 3.8 fF
of their own in the base and 16.8 fF in the final revision, which is why
the error grew beyond the tolerance now. The clock-to-output differences
of Section 2 include the same error. Setup and hold are read as before, and
the tolerance is unchanged. The integration notes state the convention for
timers that leave the pin's capacitance out. The results are given in the following table, worst of
the late and early clock-to-output arcs. The columns before the change come
from the earlier comparison script run on this build's figures, since the
first build stopped after SS.

===========  =======  ====================  ===========  ====================  ===========
Level        Corner   Before (ps)           Beyond 8 ps  After (ps)            Beyond 8 ps
===========  =======  ====================  ===========  ====================  ===========
olt          SS       -11.66                18           +0.64, -0.65          0
olt          TT       -7.35                 0            +0.86, -0.49          0
olt          FF       -5.02                 0            +0.49, -0.32          0
olt_final    SS       -69.62                580          +0.87, -0.54          0
olt_final    TT       -48.26                316          +0.78, -0.37          0
olt_final    FF       -39.03                159          +0.55, -0.28          0
===========  =======  ====================  ===========  ====================  ===========

Setup and hold stayed within 6.3 and 1.3 ps at every corner, and every
other read-back passed on both levels. A new bad input, the SS model with
its output pins' capacitance taken out, is added to ``make
handoff-bad-inputs``. That target was run on ``olt_final`` only, where every
bad input failed as before and the new one failed as the following line
shows.

.. code-block:: text

   ok    handoff-check-model-SS on model_output_load_dropped: FAIL  model comparison SS: 580 of 7576 port figures off by more than 8 ps

The power figures were not made, and no timer other than OpenSTA was tried
on the models.
