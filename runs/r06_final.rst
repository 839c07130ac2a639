r06: frozen RTL from synthesis to GDS, and the first whole sign-off
===================================================================

``make final`` in ``build/flow/r06`` on the RTL of cf6442a (``REPLAY_FRAMES``
= 8, receiver discard per class), 8 threads, with the flow of be64008 except
its ECO stage, which was the single-session threshold-voltage swap that
the next commit split in two. Then ``make signoff`` (``signoff run`` with
``--record``, 8 cores, 16 minutes) and the own checks. This run fixed the
outline at RTL freeze.

Flow
----

=====================  =============================================================
stage                  result
=====================  =============================================================
synthesis              60,600 cells and 16 macros (56,062 without buffers and ties),
                       30.9% SLVT; outline 239.76 x 119.88 um at 44%
placement              dl_clk WNS -3.0 ps on one endpoint, utilization 47.4%,
                       SLVT 25.1%, check_floorplan passes
clock tree             2,832 hold buffers (8,802 in r04); setup +0.06 ps after repair
global route           no overflow; M2 41%, M3 34%; setup +0.3 ps after repair,
                       206 hold buffers
detailed route         8 passes, 18,388 violations in the first, 0 after the eighth,
                       55 minutes, 26 GB
ECO                    extracted: setup +11.4 ps, hold -9.6 ps (TNS -38.2 ps)
=====================  =============================================================

The first ECO inserted 58 hold buffers and rerouted the 278 nets that they
touched. Its incremental detailed route crashed::

    Signal 11 received ... frVia: at ( 117441 120573 )
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The ECO now changes no wire. A cell on the data part of a short path takes
its slower threshold voltage (SLVT to LVT, LVT to RVT), which keeps the
footprint and pins, while no setup path through it drops under 15 ps: 57
swaps left hold at -3.2 ps on two scan-in pins and setup at +11.4 ps.

Sign-off
--------

``SIGNOFF FAIL``. Every failing check other than those below failed only
because a pending row stood under a check that now passes. Those rows are
gone.

===========  ===============================================================  =============================
check        finding                                                          cause and fix
===========  ===============================================================  =============================
routing      22,553 Min_Area markers on M2, 1,258 on M3                       the ECO wrote the database
                                                                              after extraction, which drops
                                                                              the router's patches; it now
                                                                              records its swaps and makes
                                                                              them on a fresh copy
drc, lvs     V1.M2.EN.2 17,303, M3.S.6 1,146, M2.S.6 264; 11 shapes           the same lost patches
             missing from the GDS
electrical   slew 0.60 ns (limit 0.32) on the scan_mode net                   the flow constraints held
                                                                              scan_mode constant, so repair
                                                                              never saw the net; now free
slack        hold -38.6 ps from cfg_rst_n in shift mode; -3.2 ps on two       shift mode now holds the
             scan-in pins at FF                                               resets inactive; the scan-in
                                                                              pins remain
gatesim      test=window fails from random starts                             a bench fault (samples taken
                                                                              before reset in the peer's
                                                                              delay line); fixed
clocks       port skew 59.5 ps (limit 44.4 ps), 28 of 586 port registers      open: chain end registers and
                                                                              gated ``nl_*`` registers sit on
                                                                              early and late leaves
ir           VDD 4.59%, VSS 6.91% (limit 3%)                                  open: see below
===========  ===============================================================  =============================

Figures: setup +16.8 ps at SS, hold -3.2 ps (func, FF), power 181.6 mW,
of which 147.1 mW in the 16 macros, 488,941 um of wire, utilization 49.7%,
SLVT 23.7% of cells.

Static IR drop
--------------

The drop sits over the macro field. Standard cells in the west region see
1 to 5 mV on VSS, those around the macros 30 to 35 mV, and the worst point
is a receive macro at 43.5 mV. The command gives each macro its Liberty
power and adds the 3 mW of the specification's limit, 9.2 mW a macro in
all (147.1 mW for the 16), where the requirements assume 3 mW per macro.
It is listed in the pending file.

Either way the grid over the macros is thin, and stronger macro
grids were tried on the r06 database in OpenROAD's own drop analysis, with the kit's
layer resistances and the sign-off run's power of each instance, fed over
the M9 straps. The absolute figures sit below sign-off's (3.41% and 5.19%
for the grid as built, against 4.59% and 6.91%), so they rank the grids
and do not sign them off. Signal wires were left in place, since the
analysis reads only the supply nets.

==========================================================  ======  ======
grid over each macro, added to the core grid                VDD     VSS
==========================================================  ======  ======
none (as built)                                             3.41%   5.19%
M5 straps at a 1.08 um pitch, joined to M4 and M6           3.26%   5.09%
as above, and M6 straps at 2.16 um joined to M7             3.13%   4.15%
as above, and M7 straps at 2.16 um joined to M8             2.56%   3.07%
as above, and M8 straps at 5.4 um joined to M9              2.37%   2.87%
==========================================================  ======  ======

So the drop builds up from M5 to M8 over the macros, not in one layer. The
last grid takes 45% off the VSS drop, which would bring sign-off's 6.91%
to about 3.8% at 9.2 mW a macro. It also takes a third of the M5 to M7
tracks over the macros, where the pass-through bus runs, so it needs a new
floorplan and route with its congestion judged, and is not in the flow
yet.
