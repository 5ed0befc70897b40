.. ==========================================================================
.. integration.rst
.. Integration notes for the chip's top level
.. ==========================================================================

=====================================================================
Khouribga-OLT Outstanding-Lookup Tracker: Integration Notes
=====================================================================

1. Design
=========

The tracker is one hardened block, cell ``olt``, of 250.56 x 125.28 um in
ASAP7 with signals and supplies on M1 to M7. It is delivered in two
revisions, the base (``olt``) and the final revision (``olt_final``), which
share the outline, pins, macro places and power grid. The functions, ports
and registers are specified in the Specification and the Interface
Specification. These notes give what the top level needs to place, connect,
time and power the block.

Every revision is delivered as the views in the following table, built by
``make handoff`` from the revision's finished layout. The timing figures in
these notes come from the views of the base revision on the layout that the
whole sign-off r04 judged (run record r07).

======================  ==========================================================
View                    Contents
======================  ==========================================================
``LEVEL.gds``           layout, top cell ``olt``
``LEVEL.v``             final netlist, without fill and tap cells
``LEVEL.lef``           abstract, class BLOCK, pins and obstructions
``LEVEL_SS.lib``        timing model at SS (0.63 V, 100 C), mode ``func``
``LEVEL_TT.lib``        timing model at TT, mode ``func``
``LEVEL_FF.lib``        timing model at FF, mode ``func``
``LEVEL_shift_SS.lib``  timing model at SS, mode ``shift``, with ``_TT`` and ``_FF`` beside it
``LEVEL_SS.spef``       extracted parasitics at SS, with ``_TT`` and ``_FF`` beside it
``LEVEL_func.sdc``      constraints of mode ``func``, in ps and fF
``LEVEL_shift.sdc``     constraints of mode ``shift``, in ps and fF
``LEVEL_power.txt``     idle and full-load power from sign-off
======================  ==========================================================

The parasitics are extracted with the kit's extraction rules and the via
resistances of its RC settings. The rules hold one process corner, so the
three SPEF files carry the same resistance and capacitance.

2. Outline and Pins
===================

The die equals the core. Its 1,915 signal pins sit on three edges, as the following table gives. The
east edge has no pins.

=======  ======  ======  ===================================================
Edge     Layer   Pins    Ports
=======  ======  ======  ===================================================
North    M5      834     issue and result links, coprocessor 0 westmost
North    M7      606
South    M5      203     request and response links, ``clk`` and ``rst_n``
South    M7      139
West     M4      79      register ring, scan, ``ring_clk`` and ``ring_rst_n``
West     M6      54
=======  ======  ======  ===================================================

The clock and reset pins are placed as the following table gives.

==============  ======  ======  ==========================
Port            Edge    Layer   Centre (um)
==============  ======  ======  ==========================
``clk``         south   M5      x = 124.812
``rst_n``       south   M5      x = 125.772
``ring_clk``    west    M4      y = 95.724
``ring_rst_n``  west    M6      y = 93.200
``scan_en``     west    M4      y = 90.252
==============  ======  ======  ==========================

Nine in ten inputs load their pin with 0.5 to 1.1 fF at SS. The inputs in
the following table load it with 4 fF or more, because of a long wire to
their input buffer, and their drivers must allow for it.

==================  ==================
Port                Capacitance (fF)
==================  ==================
``iss0_credit``     12.7
``scan_in[4]``      10.7
``scan_in[5]``      9.6
``scan_in[1]``      5.2
``scan_en``         4.0
==================  ==================

3. Supply Pins
==============

The supply pins are the block's M7 straps, 23 for ``VDD`` and 23 for
``VSS``, each 0.544 um wide and running the full height. The straps of each
net repeat every 10.8 um, the first ``VSS`` strap at x = 1.728 um and the
first ``VDD`` strap at x = 2.496 um. The top's grid joins them from above.
The abstract also lists the ends of the M1 and M2 rails and of the M5 and M6
straps where they meet the outline. These are not meant for connection.

The block's static drop at its M7 pins is 0.61% on each rail in the whole
sign-off r04, against the specification's limit of 2.5%. The block therefore
uses 24% of the chip's drop budget, and the chip's grid may drop 1.89% from
its bumps to the block's M7 pins.

4. Clocks and Resets
====================

4.1 Clocks
----------

The block has two clocks, given in the following table. They are
asynchronous to each other, and their crossings inside the block are
handshakes (Specification, Section 2).

============  ============  ===============  ===============  ==========================
Clock         Port          Period (func)    Period (shift)   Serves
============  ============  ===============  ===============  ==========================
clk           ``clk``       1.111 ns         10 ns            every unit but the ring node
ring_clk      ``ring_clk``  10 ns            10 ns            ring node
============  ============  ===============  ===============  ==========================

The following table gives the insertion delay from each clock port to the
block's registers, as the timing models state it at zero slew at the port,
and the shortest period that the models allow.

=======  ===========================  ===========================  ================
Corner   clk, min to max (ps)         ring_clk, min to max (ps)    clk period (ps)
=======  ===========================  ===========================  ================
SS       201.5 to 289.1               176.5 to 195.9               1,086
TT       151.2 to 214.9               133.2 to 149.0               828
FF       123.0 to 174.9               108.7 to 124.5               701
=======  ===========================  ===========================  ================

4.2 Reset Sequence
------------------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock. ``rst_n`` must stay low for at least
4 clk cycles (4.44 ns) with clk running, and ``ring_rst_n`` for at least 4
ring_clk cycles (40 ns) with both clocks running (Specification, Section
10.3). A core reset alone leaves the ring node running, and a ring reset
alone leaves every core port working.

After ``rst_n`` rises, the block runs the start-up sequence of the
Specification, Section 10.4. Its cycle 0 begins with the second or third
rising edge of clk after the rise. The steps that the neighbours see are
given in the following table.

=================  ======================================================
Cycles             Seen at the ports
=================  ======================================================
8 to 13            6 initial credits on each ``res{k}_credit``, one a cycle
from 8             pulses on ``iss{k}_credit`` are counted
256 to 4,351       arriving results are dropped, and their credits returned
from 4,353         ``req_ready`` can be high
=================  ======================================================

The coprocessor endpoints must be reset with the block, and must send their
initial issue credits from cycle 8 and count result credits from cycle 8.
The behaviour of each port during a reset is given in the Interface
Specification, Section 8.

5. Port Timing
==============

5.1 Budgets
-----------

The port budgets of the SDC count from the mean clock arrival at the block's
registers, so the block's insertion delay cancels when the neighbour's
registers are clocked at the same mean arrival. The written SDC names one
register's clock pin as the reference of every delay (``-reference_pin``),
the register nearest the mean at SS. The budgets are given in the following
table.

===========================================  =============  ==================
Ports                                        Clock          Input and output
===========================================  =============  ==================
request and response links                   clk            445 ps
issue and result links                       clk            610 ps
register ring                                ring_clk       4 ns
scan, and every other port in ``shift``      own clock      4 ns
``rst_n``, ``ring_rst_n``                    none           1 ns at most
===========================================  =============  ==================

Every port except ``rsp_ready`` has a register next to its pin.
``rsp_ready`` drives the response link register's load and the FIFO pop
directly within its budget.

5.2 Timing Models
-----------------

The models hold the functional mode at one corner each, written in a session
of their own and from the SDC without its driving cells. Their setup and
hold arcs count from the ``clk`` or ``ring_clk`` port and carry the block's
5% variation derate. Their clock-to-output arcs carry no derate, so the top
must derate the block's instance as its own cells, by 1.05 late and 0.95
early, to match the block's own timing. The following notes apply as well.

* The models keep the arcs to ``scan_out``, which the ``func`` SDC excludes
  with a false path. The top should exclude them too.
* ``rst_n`` and ``ring_rst_n`` have setup arcs to both clocks. The block
  itself bounds them by a 1 ns maximum delay alone.
* ``scan_en`` and ``scan_in`` have no arcs, because ``func`` holds them low.

The ``shift`` models are written in the same way from the ``shift`` SDC.
They hold every port's arcs in that mode, ``scan_in`` and ``scan_out``
among them, and ``scan_en`` has setup and hold arcs to both clocks, which
are its clock gates' checks against each gate's own clock.

Each output pin of a model carries a capacitance, which is the block's own
wire and pin load on the port's net, and its delay tables are indexed by
the whole load on that net, this capacitance included. OpenSTA adds the
pin's capacitance to the top's net load before the table look-up, and then
gives the block's own clock-to-output. A timer that leaves a driver pin's
capacitance out of the load must add it to each output's net (for example
by ``set_load``), or it reads the outputs too early. On the layouts with
unit clock gates the largest such capacitance is 3.8 fF in the base
revision (``iss0_data[35]``) and 16.8 fF in the final revision
(``rsp_result[49]``), where leaving it out makes that output 70 ps early at
SS (run record r07, Section 4).

At each corner the models' port arcs were compared with the block's own
timing on its netlist, SPEF and SDC, with each output read at the top's load
plus the pin's capacitance. They agree within 8 ps on both revisions with
unit clock gates (run record r07, Section 4). The ``shift`` models agree
within 8 ps on the final revision at every corner and on the base at FF. On
the base at SS and TT the setup arcs of ``req_valid`` are 14.5 and 10.8 ps
more pessimistic than the block, and every other arc agrees within 8 ps
(run record r11).

6. Links
========

6.1 Request and Response
------------------------

The request and response links are valid/ready links on clk, with a
transfer at each rising edge that ends a cycle with valid and ready both
high. ``req_ready`` is a register output. ``rsp_valid`` and the response
payload hold until the transfer, and ``rsp_ready`` may change in any cycle.
Responses leave in any order, identified by their tag (Interface
Specification, Section 2).

6.2 Issue and Result Credits
----------------------------

The issue and result links are credit links without a ready signal, and a
sender may transfer only while it holds a credit. Each cycle with the credit
signal high returns one credit. The rules for the endpoints are given in the
following table (Interface Specification, Section 3).

==============================================  ==========================
Rule                                            Value
==============================================  ==========================
Issue credits held by the block, at most        31 per link
Result credits granted by the block             ``RESULT_CREDITS``, 6
Block's share of the result credit loop         3 cycles
Block's share of the issue credit loop          2 cycles
Result credit loop covered by 6 credits         up to 6 cycles
==============================================  ==========================

A coprocessor that must take one issue a cycle grants at least as many
issue credits as its whole issue loop has cycles. A result sent without a
credit is a protocol error with an undefined outcome. Each result must
return within the age limit of the Specification, Section 7.4.

7. Register Ring
================

The register ring is a daisy chain on ring_clk of 48-bit words, whose fields
and hop addressing are given in the Interface Specification, Section 5. A
word not addressed to the block leaves on ``ring_out`` two ring_clk cycles
after it arrives on ``ring_in``. While clk runs, the block answers a word
addressed to it within 8 ring_clk cycles. One transaction may be on the ring
at a time, and no register is cleared on read, so an access may be repeated.
During a core reset the block answers its words at once with ``done`` and
``error`` set. During a ring reset ``ring_out_valid`` is low and ``ring_in``
is ignored.

8. Scan
=======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, given
in the following table. Each scan flop inverts the shifted data, so a chain
inverts it once for each flop. The reset synchronizer flops are the only
flops off the chains.

=======  ==========  ==============
Chain    Clock       Flops
=======  ==========  ==============
0        ring_clk    151
1 to 15  clk         920 or 921 each
=======  ==========  ==============

In mode ``shift`` ``scan_en`` is 1, both clocks run at 100 MHz from their own
ports, and every scan port has a 4 ns budget against its chain's clock.
Every clock gate's test enable is ``scan_en``, so gated flops shift.

The ``shift`` SDC holds the SE pin of every scan flop at 1 rather than the
``scan_en`` port. The kit's clock gate gives its falling GCLK arc the
condition ``ENA + !ENA * SE``, and a timer that sees SE held at 1 uses that
arc alone and drops the gate's unconditional arc, which is the only one
that passes a rising edge. A constant on the port would therefore leave
every flop behind a gate unclocked. With the constant on the flops, OpenSTA
with the kit's Liberty as shipped clocks every scan flop, and ``scan_en``
is timed at the gates' SE pins within a 4 ns budget against each gate's own
clock. The top must keep the constant off ``scan_en`` in the same way, and
can time shift with the ``shift`` models.

9. Power
========

The power figures of both revisions are measured by the sign-off command at
TT, over the idle and the workload windows of the testbench, on the layouts
of the whole sign-off r10. They are given in the following table. The SRAM
figures rest on the typical-only view and are estimates.

==========================  ==================  ==================
Figure (TT)                 ``olt``             ``olt_final``
==========================  ==================  ==================
Idle, whole block           63.48 mW            63.59 mW
Idle, standard cells        1.07 mW             1.18 mW
Full load, whole block      82.95 mW            85.26 mW
Full load, SRAM macros      63.35 mW            63.42 mW
Full load, standard cells   19.60 mW            21.84 mW
==========================  ==================  ==================

10. Estimates
=============

The SRAM macros have a typical view only, which serves every corner with
twice the variation derate of the cells. The figures in the following table
rest on that view and are estimates.

==========================================  ==============================================
Figure                                      Reason
==========================================  ==============================================
Setup slack at SS (+25.8 ps, r04)           the worst path starts at an SRAM's read data
SRAM timing at SS and FF                    typical view with 10% derate
SRAM power and full-load power              macro power from the typical view
Static drop (0.61%, r04)                    macro power taken as 1.5 and 0.9 mW per macro
==========================================  ==============================================

The models' port arcs start and end at flops next to the pins, so they do
not rest on the SRAM view.
