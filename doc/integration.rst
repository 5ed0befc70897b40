.. ==========================================================================
.. integration.rst
.. Integration notes for the chip's top level
.. ==========================================================================

=====================================================================
Khouribga-OLT Outstanding-Lookup Tracker: Integration Notes
=====================================================================

1. Design
=========

The tracker is one hardened block, cell ``olt``, in ASAP7. It is delivered
in two revisions, the base (``olt``) and the final revision
(``olt_final``), which share the outline, pins, macro places and power
grid. The functions, ports and registers are specified in the
Specification and the Interface Specification. These notes give what the top level needs to place, connect,
time and power the block.

Every revision is delivered as the views in the following table, built by
``make handoff`` from the revision's finished layout.

======================  ==========================================================
View                    Contents
======================  ==========================================================
``LEVEL.gds``           layout, top cell ``olt``
``LEVEL.v``             final netlist, without fill and tap cells
``LEVEL.lef``           abstract, class BLOCK, pins and obstructions
``LEVEL_SS.lib``        timing model at SS, mode ``func``
``LEVEL_TT.lib``        timing model at TT, mode ``func``
``LEVEL_FF.lib``        timing model at FF, mode ``func``
``LEVEL_shift_SS.lib``  timing model at SS, mode ``shift``, with ``_TT`` and ``_FF`` beside it
``LEVEL_SS.spef``       extracted parasitics at SS, with ``_TT`` and ``_FF`` beside it
``LEVEL_func.sdc``      constraints of mode ``func``, in ps and fF
``LEVEL_shift.sdc``     constraints of mode ``shift``, in ps and fF
``LEVEL_power.txt``     idle and full-load power from sign-off
======================  ==========================================================

.. include:: integration/source.rst

The timing models are written at the conditions in the following table.

.. include:: integration/corners.rst

The parasitics are extracted with the kit's extraction rules and the via
resistances of its RC settings. The rules hold one process corner, so the
three SPEF files carry the same resistance and capacitance.

2. Outline and Pins
===================

The die equals the core. Its outline, pins and routing layers are given in
the following table.

.. include:: integration/outline.rst

The signal pins sit on three edges, as the following table gives.

.. include:: integration/pin_edges.rst

The clock, reset and scan enable pins are placed as the following table
gives.

.. include:: integration/clock_pins.rst

The capacitance with which the inputs load their pins is given per port
group in the following table.

.. include:: integration/input_capacitance.rst

The six inputs with the largest pin capacitance at SS are given in the
following table.

.. include:: integration/high_capacitance.rst

3. Supply Pins
==============

The supply pins are the block's full-height M7 straps, given in the
following table. The top's grid joins them from above. The abstract also
lists the ends of the lower rails and straps where they meet the outline.
These are not meant for connection.

.. include:: integration/supply_pins.rst

The block's static drop at its M7 pins, from the sign-off command's static
analysis at full load, is given in the following table against the
specification's limit. The chip's grid may drop the remainder from its bumps
to the block's M7 pins.

.. include:: integration/static_drop.rst

4. Clocks and Resets
====================

4.1 Clocks
----------

The block has two clocks, given in the following table. They are
asynchronous to each other, and their crossings inside the block are
handshakes (Specification, Section 2). ring_clk serves the ring node, and
clk every other unit.

.. include:: integration/clock_periods.rst

The following table gives the insertion delay of a rising edge from each
clock port to the block's registers, shortest to longest, as the timing
models state it at zero slew at the port. Beside it stand the mean arrival
at the registers from the sign-off command's clock check, from which the
port budgets count, and the shortest clk period that the models allow.

.. include:: integration/insertion_delay.rst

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
4,353              ``req_ready`` rises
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
the register nearest the mean at SS. The budgets, the delay that the
neighbour takes on each input and output, are given in the following table
as the hand-off SDC of each mode sets them.

.. include:: integration/port_budgets.rst

Every port's net holds one buffer, within 10 um of the pin and with at
most 5 fF of wire, and each data port's register stands within 25 um of
its pin (Specification, Section 15.6). ``make signoff`` checks both on each
revision. The valid, ready and credit ports reach their registers through
one gate that applies the synchronous reset, and those registers are placed
for their unit's logic. ``rsp_ready`` drives the response link register's
load and the FIFO pop directly within its budget.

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
  itself bounds them by the maximum delay of Section 5.1 alone.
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
by ``set_load``), or it reads the outputs too early. The largest such
capacitance of each revision is given in the following table, with the SS
model's rising clock to output at the SDC's load plus that capacitance,
without derate, and how much earlier the model gives it at the SDC's load
alone.

.. include:: integration/output_capacitance.rst

At each corner the models' port arcs were compared with the block's own
timing on its netlist, SPEF and SDC, with each output read at the top's load
plus the pin's capacitance. They agree within the comparison's tolerance,
the 8 ps hold uncertainty, on both revisions, in both modes at every
corner, on the layouts of release 1.1. The ``shift`` models are compared
in the same way. Each model pin's capacitance agrees within 0.01 fF with
the port net's wire and pins in the block's SPEF. The outcome of each
comparison is given in run record r15.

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
addressed to it within 8 ring_clk cycles. clk may stop only while no lookup is
outstanding and no transfer or credit is in flight. A word addressed to the
block that arrives meanwhile is answered once clk runs again. One transaction
may be on the ring at a time, and no register is cleared on read, so an
access may be repeated. During a core reset, from the second or third
ring_clk edge after ``rst_n`` falls to the fourth or fifth after it rises,
the block answers its words at once with ``done`` and ``error`` set, and a
word taken just before answers once, with an error or as performed
(Interface Specification, Section 5.4). During a ring reset
``ring_out_valid`` is low and ``ring_in`` is ignored.

8. Scan
=======

The block has one scan chain from each ``scan_in[i]`` to its
``scan_out[i]``, traced through the hand-off netlist and given in the
following table. Each scan flop inverts the shifted data, so a chain inverts
it once for each flop. The flops off the chains are those of the reset
synchronizers.

.. include:: integration/scan_chains.rst

In mode ``shift`` ``scan_en`` is 1, both clocks run at the shift period of
Section 4.1 from their own ports, and every scan port has the shift budget
of Section 5.1 against its chain's clock.
Every clock gate's test enable is ``scan_en``, so gated flops shift.

The ``shift`` SDC holds the SE pin of every scan flop at 1 rather than the
``scan_en`` port. The kit's clock gate gives its falling GCLK arc the
condition ``ENA + !ENA * SE``, and a timer that sees SE held at 1 uses that
arc alone and drops the gate's unconditional arc, which is the only one
that passes a rising edge. A constant on the port would therefore leave
every flop behind a gate unclocked. With the constant on the flops, OpenSTA
with the kit's Liberty as shipped clocks every scan flop. ``scan_en`` is
bounded by a maximum delay of 4 ns from its port to the clock gates, as the
resets are, with no hold check, because it changes only between shift and
capture and the tester holds it away from the clock edges. The top must keep
the constant off ``scan_en`` in the same way, and can time shift with the
``shift`` models.

9. Power
========

The power figures of both revisions are measured by the sign-off command at
TT, over the idle and the workload windows of the testbench, on the layouts
that the whole sign-off judged. They are given in the following table. The
SRAM figures rest on the typical-only view and are estimates.

Each SRAM macro is clocked through a gate of its own, which passes an edge
only in the cycles in which the macro is read or written, or is about to be
(Specification, Section 14.3). In idle no macro clock pin toggles, and the
macros draw only their leakage and the fixed figure that the analysis adds
for each macro (1.5 mW for each 256x64 macro and 0.9 mW for each 256x32
macro, 21.6 mW in all). The SRAM rows add up the macros' clock pins, whose
energy the macro model charges at each clock transition whatever the chip
enable, their data pins, their leakage and the fixed figure.

.. include:: integration/power.rst

10. Estimates
=============

The SRAM macros have a typical view only, which serves every corner with
twice the variation derate of the cells. The worst slack of each mode and
corner in the whole sign-off is given in the following table, for the paths
to registers and for the paths to output ports against their budgets. A
figure whose path starts or ends at an SRAM rests on that view and is
marked as an estimate.

.. include:: integration/slack.rst

The figures that rest on the SRAM view are listed in the following table
with what they take from it.

.. include:: integration/estimates.rst

The models' port arcs start and end at flops next to the pins, so they do
not rest on the SRAM view.

11. Spare Cells and Metal-Only Changes
======================================

Both revisions carry 89 clusters of spare cells in their base layers, as
the Specification, Section 21, plans them. Every spare is in the GDS, the
DEF and the hand-off netlist, with its inputs on its cluster's tie-low
cell and its outputs unconnected. The spares have no path to a port, so
they add no arc to the timing models. The following table counts the
spares of each revision's hand-off netlist.

.. include:: integration/spare_cells.rst

A metal-only change starts from the routed database of its revision at the
commit of the release that it changes, ``build/olt/final.odb`` for the
base and ``build/olt_final/final.odb`` for the final revision, with their
DEF and GDS beside them. ``make gds final-gds`` rebuilds both from a clean
checkout at the pinned count of four threads (``THREADS=4``, the default),
and two such rebuilds gave the same DEF and GDS byte for byte (r17). The
change keeps every cell and its place and may change only the signal wires
on M2 to M7 and the vias V1 to V6, with the outline and pins frozen
(Specification, Section 21.6).
