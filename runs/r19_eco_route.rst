r19: release 1.1's ECO on the base, routed on the released guides
=================================================================

Run r19 takes release 1.1's functional ECO on the base revision from the
placement of run r17 to the ECO stage, at 4aaedbb, with ``signoff`` 1.6d
and 8 threads a flow. The start is the base's 1.0 final database of run
r17, whose stamps were still valid. In the same run the integrity
revision's 1.0 database was rebuilt from its floorplan (below).

Full reroute on the released guides
-----------------------------------

Run r17 had shown that rerouting only the changed nets and their
neighbours stops on DRT-1231 at pins of nets that no edit touched, and
that rerouting each stopping net afresh does not converge (runs/r17_eco.rst).
``flow/eco_function.tcl`` now takes the wires off every signal and clock
net with ``ECO_REROUTE = all``, the default, after the incremental global
route of the changed nets, so that every other net keeps its released
guide. ``flow/eco_retry.sh`` does not retry in that mode.

The first start took the wires off before the incremental global route.
That global route was stopped after 28 minutes on one thread, on the
reading that taking the wires off had made it route every net again.
The restart, with the wires taken off after it, spent about 25 minutes in
the same global route, so the 28 minutes of the first start do not show
that the order mattered: the incremental global route of the 1,644
changed nets takes about 25 minutes here. The comment in the script
states only what the order is for.

The placement came out as in r17, cell for cell in the stage's report::

    u_rx_deframer/u_decide: 1154 released cells (111 flops) and 1093 of their nets removed, 1315 cells (122 flops) added
    u_rx_deframer/u_decide: 38 scan chain runs restitched
    repair buffers left without loads and removed: 13
    new gates placed: setup WNS 6.6 ps, hold WNS -17.7 ps (placement parasitics)
    repair of the new gates: 11 cells added, setup WNS 6.6 ps, hold WNS -17.7 ps (placement parasitics)
    legalization: 1326 of 1326 new cells moved from their centroid, mean 4.08 um, largest 8.52 um
    nets rerouted: 1644 of the edit, 329 with wires over new cells, 752 of the cells beside them, 0 where an earlier attempt stopped; 1422 of them had wires
    ECO_REROUTE = all: the wires of 64188 more nets taken off, their guides kept

The detailed route then ended clean with no DRT-1231, in 1 hour 27
minutes (peak 27.2 GB), after pin access had found access points for all
229,776 cell pins. Its passes left 20,395, 3,094, 2,265, 162, 5 and 0
violations, against 19,181, 2,522, 1,786, 91, 5, 5 and 0 in the base's
1.0 route. The antenna check found no violation. The wiring grew from
491,589 um and 671,120 vias (1.0) to 507,578 um (+3.3%) and 687,638 vias
(+2.5%).

Setup at the ECO stage
----------------------

The ECO stage (``flow/eco.tcl``), on its own extraction of the routed
database, read::

    before   setup WNS  -110.7 ps  TNS   -1939.7 ps  hold WNS    -0.6 ps  TNS      -0.6 ps
    after    setup WNS   -25.5 ps  hold WNS     0.1 ps  (36 swaps, 1 on the clock side, 0 for port skew)

and ``flow/eco_apply.tcl`` then stopped as it must, with FLW-0940 (the
threshold voltage swaps left setup negative). Every failing endpoint is
reached from the new gates of ``dl_rx_decide``. After the swaps one
endpoint fails, ``u_rx_deframer/u_decide/stored[1]`` at -25.5 ps, and
the next is +2.6 ps. The worst path before the swaps runs from the new
flop ``good_g[8]`` through ten new gates, most of them of size x1, to
``accept[0]`` and through a released buffer and gate to the packer's
``accept_last[0]``: 914.8 ps of data path against 804.2 ps allowed.

The ECO's own repair had seen this path at +6.6 ps on placement
parasitics, so it changed nothing on it. On the same placement the routed
extraction gives the path's new nets two to three times the estimate's
wire capacitance, while their pins lie close together:

======================  ===========  ==================  ===============
net (``u_decide``)      pin box, um  estimate, fF total  routed, fF total
======================  ===========  ==================  ===============
``eco__0095_``          18.2         5.47 to 6.17        13.03 to 13.72
``_0880_``              21.3         4.97 to 5.65        12.74 to 13.42
``_0964_``              15.3         3.41 to 3.68        9.29 to 9.56
``_0979_``              12.0         2.40 to 2.54        5.67 to 5.81
``_1134_``              13.3         6.39 to 8.03        8.75 to 10.39
======================  ===========  ==================  ===============

The layer table is within 4% of the extraction on the released signal
nets (run r16), so the difference lies in the new nets' routes: with every
released net on its guide, the changed nets were routed round the released
wiring in the area that the released module had held.

The pictures show where the cells went. ``r19_released_decide.png`` marks
the 1,154 released gates of ``dl_rx_decide`` in the 1.0 database: a
cluster west of the middle, interleaved with other logic, with outliers
towards the macros. ``r19_eco_cells.png`` marks the 1,326 new cells in the
routed ECO database: they sit in one solid diamond at the cluster's
centre, since each new gate was placed at the centroid of what it connects
to and the legalizer then took the nearest free sites. The new cells are
therefore packed more densely than the released ones were, which is a
likely cause of the detours. Spreading the new cells over the sites that
the released gates left, before legalization, was not tried in this run.
Both pictures were generated by flow/picture_cells.py in this run, from
``5_0_release.odb`` and ``5_3_fillcell.odb``.

Repair on the global route
--------------------------

The stage now repairs the new gates twice: on placement parasitics as
before, and again on the parasitics of the incremental global route of the
changed nets, followed by an incremental global route of what that repair
changed. Released cells and every net that reaches one stay held in both.
Three trials of the changed stage ran in a scratch copy of the work folder,
at 4 threads, with ``ECO_STOP=global_route``, which writes the database
after the global route and stops before the detailed route. Each came out
as above through the placement repair.

=====  ==========================================  ================  ===============  ===========
trial  repair on the global route                  setup WNS before  setup WNS after  cells added
=====  ==========================================  ================  ===============  ===========
1      no margin                                   -63.5 ps          +0.7 ps          0
2      50 ps margin                                -63.5 ps          stopped          not read
3      50 ps margin, no pin swaps, clones or       -63.5 ps          +54.1 ps         4
       buffer removal
=====  ==========================================  ================  ===============  ===========

The global route reads the worst new path at -63.5 ps, where the routed
extraction of the same placement reads -110.7 ps, so it sees the miss but
47 ps too small. The margin of 50 ps (``ECO_SETUP_MARGIN`` in
flow/release_1_1.mk) covers that gap. Trial 2 stopped with ODB-0372: to
meet the margin the repair swapped the pins of a new gate on a held net
(``u_rx_deframer/end_first[4]``). Trial 3 leaves out the moves that
reconnect pins (pin swaps, gate clones, buffer removal), and keeps sizing,
threshold voltage swaps and new buffers. After the global route of its
changes the whole block read +53.8 ps at global route, and the 1,330 new
cells sat 4.09 um (9.12 um at most) from their centroids. Hold reads
-51.6 ps at global route at an endpoint that the hold repair could not
change (it added no cell in trial 1), against +1.4 ps on the released
extraction; the ECO stage judges hold on the routed extraction. Whether +53.8 ps at global route closes after the
detailed route has not been run.

Dummy loads of the clock tree
-----------------------------

The 13 buffers that the stage removed as left without loads were read
from the two databases in this run: three hold buffers (``hold9788``,
``hold10080``, ``hold10269``), and ten of the clock tree's dummy loads
(``clkload*``), which have no load by design and lie anywhere in the
block. Those ten belong to the released clock tree, so the stage now
keeps every buffer that had no load in the released database. A fourth
trial, stopped after the edit, kept the ten and removed the three hold
buffers::

    buffers without loads in the released database, kept: 10
    repair buffers left without loads and removed: 3

The base's sign-off configuration lists the three hold buffers under
[frozen] except. The routed database of this run still lacks the ten
dummy loads; it is not a candidate for release.

The integrity revision's 1.0 rebuild
------------------------------------

The integrity revision was rebuilt from its floorplan through global route
(03:47, from 02:40), beside the base's ECO, and its detailed route ran once
the base's had ended: 1 hour 57 minutes, peak 28.3 GB, clean after five
passes. Its ECO stage read as in run r13::

    before   setup WNS     0.3 ps  TNS       0.0 ps  hold WNS    -9.9 ps  TNS    -181.0 ps
    after    setup WNS     3.5 ps  hold WNS     2.0 ps  (168 swaps, 9 on the clock side, 1 for port skew)

Fill, the final report and the GDS followed (08:05), so the integrity
revision's 1.0 final database, the start of its ECO, is built. ``signoff``
was not run on it in this run.

Not run in r19
--------------

The ECO route with the repair on the global route, the fill, final report
and GDS of the ECO, ``signoff`` on release 1.1, the own checks on it and
the integrity revision's ECO.
