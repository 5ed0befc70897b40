.. ==========================================================================
.. index.rst
.. Table of layout and sign-off runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
the SS corner in the func mode, with 5% OCV on cells and nets, 10% on the
SRAMs and 35 ps of setup uncertainty. Placed figures use ideal clocks and
estimated wire parasitics, so they are estimates until routing.

The following table lists the runs in order.

====  =======================  ==============  =========  =========  =========  =========  ===========  ===============
Run   What changed             Stage           WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC          Cell area (um2)
====  =======================  ==============  =========  =========  =========  =========  ===========  ===============
r01   first full synthesis     synthesis       n/a        n/a        n/a        n/a        n/a          9,366 (scan)
r02a  first placement          placement       -54.0      -332.8     not read   not read   n/a          not read
r02b  synthesis derate +5%     placement       -106.2     -17,695.9  not read   not read   n/a          not read
r02c  RTL fixes, setup repair  placement       +35.8      0.0        +10.8      3% > 100%  n/a          10,011
r03a  first routing            detailed route  +63.2 (s)  0.0        +12.0 (s)  0          6 + 1 short  11,143
r03b  frozen RTL, row gap      sign-off        +25.9 (s)  0.0        not kept   0          0 (router)   not read
r04   ECO on scan enable       sign-off        +25.8 (s)  0.0        +9.8 (s)   0          0            11,250
r05   idle power of r04        power           n/a        n/a        n/a        n/a        n/a          11,250
r06   gates sized, chains      sign-off        +50.5 (s)  0.0        +12.3 (s)  0          0 (router)   10,334
      by gate, fewer buffers
r07   hand-off views of r04    views           +25.0      not read   +11.6      n/a        n/a          n/a
r08a  unit clock gates         sign-off        +79.1 (s)  0.0        +10.8 (s)  0          0 (router)   not read
r08b  with the r06 flow        detailed route  n/a        n/a        n/a        1,455      1,728        n/a
r08c  whole channels blocked   sign-off        +57.9 (s)  0.0        +12.8 (s)  0          0 (router)   10,424
r09   whole sign-off, base     sign-off        +57.9 (s)  0.0        +12.8 (s)  0          0            10,424
r10   whole sign-off, base     sign-off        +57.9 (s)  0.0        +12.8 (s)  0          0            10,424
r10   whole sign-off, final    sign-off        +89.9 (s)  0.0        +13.9 (s)  0          0            11,391
r11   shift SDC and models     views           +57.9 (s)  not read   +12.8 (s)  n/a        n/a          n/a
r12   port cells at the pins   placement       +67.3      0.0        n/a        n/a        n/a          n/a
r13   whole sign-off, base     sign-off        +69.8 (s)  0.0        +2.5 (s)   0          0            10,689
r13   whole sign-off, final    sign-off        +87.5 (s)  0.0        +13.1 (s)  0          0            11,621
r14   SRAM clock gates, trial  sign-off slack  +55.2 (s)  0.0        +12.3 (s)  0          not read     not read
r15a  first gated, final       sign-off        not read   n/a        not read   not read   not read     not read
r15   whole sign-off, base     sign-off        +54.9 (s)  0.0        +13.3 (s)  0          0            10,509
r15   whole sign-off, final    sign-off        +47.8 (s)  0.0        +12.6 (s)  0          0            11,475
r16   bench monitors           mutants         n/a        n/a        n/a        n/a        n/a          n/a
r17   spares, base             sign-off        +79.7 (s)  0.0        +10.7 (s)  0          0            10,776
r17   spares, final            sign-off        +93.4 (s)  0.0        +12.7 (s)  0          0            11,622
r18   timeout-push sequence    mutants         n/a        n/a        n/a        n/a        n/a          n/a
r19   scanner, ring, base      sign-off        +55.8 (s)  0.0        +13.1 (s)  0          0            10,759
r19   scanner, ring, final     sign-off        +52.0 (s)  0.0        +13.4 (s)  0          0            11,765
r20   ring refusal, base       sign-off        +28.6 (s)  0.0        +11.7 (s)  0          0            10,740
r20   ring refusal, final      sign-off        +87.6 (s)  0.0        +13.0 (s)  0          0            11,709
====  =======================  ==============  =========  =========  =========  =========  ===========  ===============

Figures marked (s) are the sign-off command's, with extracted parasitics at
every corner; the others are the flow's own estimates. Records: r01, r02
(three placements), r03 (first routing, first whole sign-off and the ECO),
r04 (whole sign-off of the ECO layout), r05 (idle power of the r04 layout
with its clock tree), r06 (cell growth through the layout, with sign-off of
slack, electrical and clocks) and r07 (hand-off views of the r04 layout,
timed by OpenSTA on their own netlist, SPEF and SDC, hold at FF), r08
(unit clock gates, idle power and the channel blockages), r09 (whole
sign-off of the gated base, failed in gate simulation), r10 (whole
sign-off of both revisions), r11 (shift constraints that clock every scan
flop, shift models, sign-off of slack and clocks), r12 (port buffers and
registers at their pins, judged on the layouts of r13), r13 (whole
sign-off and release bars of release 1.0.1), r14 (first layouts and power
of the SRAM clock gates, trial), r15 (the gated layouts' whole sign-off
and release bars, release 1.1; r15a is its first final layout, which
failed the slew limit on two scan-enable pins), r16 (the bench's gate
and S-word monitors against the mutant survivors of r15, withdrawn) and
r17 (the spare-cell layouts, their whole sign-off and release bars,
release 1.2), r18 (the bench's sequence for the scanner's push at
completion, after release 1.2) and r19 (the scanner's idle-slot reads and
the ring node's synchronized core reset, with the workload run near the
full context count, new layouts and their whole sign-off) and r20 (the
ring refusal decided in one flop, the split test's clk-edge cases, new
layouts and their whole sign-off) in this folder. The main sign-off
figures of the latest recorded runs are in runs/signoff.csv, written by
the sign-off command.
