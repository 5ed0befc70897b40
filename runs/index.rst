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

====  =======================  =========  ========  =========  =========  =========  ===  ===============
Run   What changed             Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow   DRC  Cell area (um2)
====  =======================  =========  ========  =========  =========  =========  ===  ===============
r01   first full synthesis     synthesis  n/a       n/a        n/a        n/a        n/a  9,366 (scan)
r02a  first placement          placement  -54.0     -332.8     not read   not read   n/a  not read
r02b  synthesis derate +5%     placement  -106.2    -17,695.9  not read   not read   n/a  not read
r02c  RTL fixes, setup repair  placement  +35.8     0.0        +10.8      3% > 100%  n/a  10,011
====  =======================  =========  ========  =========  =========  =========  ===  ===============

Records: r01 and r02 (placement, three runs) in this folder.
