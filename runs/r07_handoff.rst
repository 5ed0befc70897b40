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

* OpenSTA passes no rising edge through a clock gate whose test enable is
  held at 1, so in ``shift`` it leaves the 19,203 endpoints behind the gates,
  the functional inputs and the outputs they launch untimed. The read-back
  judges only names and the scan inputs whose launch and capture are both
  clocked. No shift model is written.
* The idle power and both power figures of ``olt_final`` are missing. The
  views of ``olt_final`` wait for its layout.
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
