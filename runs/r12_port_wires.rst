.. ==========================================================================
.. r12_port_wires.rst
.. Port buffers and registers placed at their pins
.. ==========================================================================

================================================
r12: Port buffers and registers at their pins
================================================

1. Cause
========

The port-wire check (Specification, Section 15.6) was run on the layouts
that r10 judged, with the SS parasitics of that sign-off. It failed on both
revisions, as the following table gives.

=====================================  ==============  ==============
Ports out of bounds, r10               Base            Final
=====================================  ==============  ==============
First cell over 10 um from the pin     7               232
Pin's net over 5 fF                    6               61
Data-port register over 25 um          912             730
Farthest first cell                    102.3 um        79.2 um
Farthest data-port register            150.6 um        139.7 um
Verdict                                919 of 1,915    754 of 1,915
=====================================  ==============  ==============

Three faults of the flow caused this.

- Timing-driven placement spreads registers along late paths, and it moved
  the port registers of both revisions up to 150 um into the die. The base's
  output buffers stayed at their pins only because repair left them.
- Repair behind the clock tree places cells again. In the final revision it
  moved 221 output buffers after their registers (``rsp_result[49]``'s
  buffer to 79 um from its pin, with 16.4 fF on the pin's net).
- The pins that sat on grid straps moved along their edge at global routing,
  up to 8 um, after the cells at them were placed. Scan ports and
  ``scan_en`` had no buffer at the pin, so hold and slew buffers landed on
  their nets up to 102 um away, and the tree builder put ``ring_clk``'s root
  buffer 44 um from its pin.

2. Fix
======

The flow changes of commits 16d96ec to 6ad28ff are the following.

- The pins leave the straps right after the grid is built, before
  placement.
- The ports are buffered before placement. The buffers, the port registers,
  the reset gates of the valid, ready and credit registers and the reset
  synchronizers are placed on free sites at their pins and held there
  through placement and repair. Each pin group's buffers take the rows at
  the edge at 60% of the row length, and the registers stand behind them at
  35%, which leaves room for the inputs' hold cells. At 80% and 50%, hold
  repair at global routing found the rows packed, and the setup repair was
  taken back (route-stage slack of -26 ps on the base).
- Every port's net holds one buffer at the pin. Scan ports and ``scan_en``
  get one there, and a scan output's buffer drives the port alone, because
  its chain's last register also drives logic. The first try put that
  buffer on the whole net, which led the allocator's critical path round by
  the west edge (7 ps of slack at routing). The pins' nets are left alone by
  repair.
- The clock roots move to their pins after the tree is built.

3. Result
=========

The following table gives the check on the layouts that ``make signoff``
built from a clean checkout of commit 5026931 (r13), with the SS parasitics
of their sign-off.

=====================================  ==============  ==============
Figure, r13                            Base            Final
=====================================  ==============  ==============
Farthest first cell from its pin       3.2 um          3.2 um
Largest pin's net                      0.8 fF          0.9 fF
Farthest data-port register            20.8 um         20.8 um
Ports out of bounds                    0 of 1,915      0 of 1,915
=====================================  ==============  ==============

The register distance of the valid, ready and credit ports, of the reset
synchronizers and of the scan chain ends is reported, for the reasons of the
Specification, Section 15.6. The scan chains' ends lie up to 200 um from
their pins, because each chain takes a horizontal band of the die.

4. Not Run
==========

- The port wires' effect on the top was not timed. The neighbour's side is
  bounded only through the capacitance of the pin's net.
