r07: the fixes of r06, from synthesis to a sign-off with three open checks
==========================================================================

``make final`` in ``build/flow/r07`` at 6c62cae (the RTL of 7df7968, equal
to the frozen RTL by proof), 8 threads, the ECO stage again at a30cea6 (see
the end), then ``make signoff`` (``signoff
run --record``, 8 cores, 16 minutes) and the own checks.

Flow
----

=====================  =============================================================
stage                  result
=====================  =============================================================
synthesis              60,575 cells and 16 macros (sign-off count), 56,082 logic
clock tree             scan_mode freed after the tree: repair_design buffered its net
                       (4 slew misses, 10 buffers); 1,460 chain hops between leaves;
                       3,050 hold buffers
global route           no overflow, 23.7% usage; setup -0.2 ps after repair on one
                       endpoint, 140 hold buffers
detailed route         6 passes, 19,408 violations in the first, 0 after the sixth,
                       73 minutes
ECO                    extracted: setup -5.8 ps (6 endpoints), hold -5.7 ps; one cell
                       to a faster and 21 to slower threshold voltages: setup
                       +13.9 ps, hold +0.2 ps, no wire changed
=====================  =============================================================

The first attempt of this run freed scan_mode in the flow constraints from
synthesis on. Placement repair then grew a preplaced read register in a
macro channel (SDFHx1 to SDFHx2) into its neighbour::

    [WARNING DPL-0005] Overlap check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

so the net is now freed only after the clock tree.

Sign-off
--------

21 checks pass, among them slack (setup +13.9 ps, hold +0.2 ps, shift mode
+6.78 ns), routing (no marker), drc (no marker beyond the 29,144 in rules
that stock blocks break too), lvs, gatesim, equiv, rtl, crossings, power and
every constraint check. routing, drc, lvs and slack failed only on their
pending rows from r06, which are gone. Three stay open:

===========  ===============================================================  ===============================
check        finding                                                          cause
===========  ===============================================================  ===============================
ir           VDD 4.59%, VSS 6.91% (limit 3%)                                  as in r06: the grid over the
                                                                              macros, and 9.2 mW a macro
clocks       port skew on dl_clk 66.0 ps at SS (4 of 586 registers) and       read-data registers by the
             44.5 ps at TT (2), against 44.4 ps                               macros at scan chain ends sit
                                                                              on late leaves
electrical   slew up to 0.358 ns on 9 pins at SS (limit 0.32), in the         routed nets in the delivery
             delivery path and the receive buffers                            and buffer logic, which no
                                                                              repair after routing sees
===========  ===============================================================  ===============================

Figures: power 181.6 mW (147.1 mW in the macros), utilization 49.8%, SLVT
23.9% of cells, 489,890 um of wire and 672,622 vias, clock latency 358 ps
and skew 164 ps on dl_clk at SS.

Second ECO round
----------------

The ECO then gained a slew step: the driver of each routed net over 300 ps
takes its faster threshold voltage twin while hold through it keeps 12 ps
(a30cea6). On the same routed database it swapped 11 drivers, with setup
and hold unchanged at +13.9 ps and +0.2 ps. Sign-off's electrical check then
found SS and TT within the limit, and 5 pins at FF at 0.3205 ns against
0.32 ns, all on one net of 104 loads whose BUFx10 driver is already SLVT.
Splitting that net needs a route ECO. The whole sign-off run after this
round is in runs/r07_signoff.txt and runs/signoff.csv.
