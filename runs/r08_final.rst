r08: macro clock gates and grid, from synthesis to sign-off
===========================================================

``make final`` in ``build/flow/r08``, 8 threads, from synthesis at 5044b81
(the RTL with the macro port clock gates), the clock tree and global route
again at 32ca567 (see below), the ECO stage again at aae5723, then
``make signoff`` (``signoff run --record``, 8 cores) and the own checks.
runs/r08_grid.rst has the trials that chose the grid, the port register
step and the slew margin.

Flow
----

=====================  =============================================================
stage                  result
=====================  =============================================================
synthesis              60,655 cells and 16 macros (sign-off count), 56,146 logic
placement              2 of 1,602 preplaced registers given their cell back after
                       the repair; detailed placement passed
clock tree             32 macro clock gates hung 3 stages above the register
                       leaves; 248 early dl_clk port registers delayed by a
                       buffer, none late; 1,574 chain hops between leaves; 2,049 hold
                       buffers (see the note below the table)
global route           no overflow, 24.0% usage; setup +4.1 ps, no hold or slew
                       miss, 171 hold buffers
detailed route         7 passes, 19,181 violations in the first, 0 after the
                       seventh, 58 minutes
ECO                    extracted: setup +13.5 ps, hold -15.4 ps; 62 threshold
                       voltage swaps left hold at -8.0 ps on one scan input;
                       the capture register and three clock buffers above it
                       then gave +1.4 ps, setup unchanged, no wire changed
=====================  =============================================================

The clock tree's hold repair prints ``Inserted 131 hold buffers`` at its
end, but its buffer count restarts with each pass of the repair. The
passes of this log add up to 2,049 buffers (area +1.5%), and the final
netlist holds 1,400 cells named ``hold*``. The figure was corrected
after run r12, from the log of r12's rebuild of this database, which
came out equal. The integrity revision's repair gave 2,176 in one pass.

Global route, first attempt
---------------------------

The first global route of this run left 62 slew misses at SS::

    g_tx_replay[0].u_tx_replay/g_bank[0].g_half[1].u_sram/u_write_gate/u_icg/GCLK  320.00  328.74   -8.74 (VIOLATED)
    u_rx_deframer/g_packer[0].u_packer/_4094_/A2  320.00  382.39  -62.39 (VIOLATED)
    max slew violation count 62

Eighteen were macro clock gates. The RTL instantiates an ICGx1, which
drives the wire to its macro's clock pin, and no slew repair touches a
clock net. The other 44 were loads of one BUFx6f with 81 loads. The repair
at global route had found only 4 slew misses and mended them, and the setup
repair after it removed two buffers (``RSZ-0059 Removed 2 buffers``), one of
them below that BUFx6f. Nothing repairs slew after that step.

Fix (32ca567): each gate of a macro clock pin takes an ICGx3 before the tree
is built (flow/hooks/pre_cts.tcl), and the timing repairs of the clock tree
and global route stages remove no buffer (``SKIP_BUFFER_REMOVAL``). The
tree and global route were run again.

=================================  ===========  ===========
global route, SS                   first        second
=================================  ===========  ===========
slew misses                        62           0
setup worst slack                  +4.4 ps      +4.1 ps
hold misses                        0            0
overflow                           0            0
=================================  ===========  ===========

Hold at the scan input
----------------------

After routing, the worst hold path ran from ``scan_in[4]`` through its port
buffer into the first register of its chain. The register sits on a late
leaf, 32.6 ps after the mean at FF, and the port buffer is already RVT, so
no swap could mend it. The first sign-off run of r08 failed only there::

    fail hold/func/FF: -0.006513 ns (at least 0), scan_in[4] to u_rx_deframer/g_plan[1].u_plan/packed2[54]$_SDFF_PN0_/SI

A first fix inserted a delay cell (HB1xp67, RVT) ahead of each of the 7
endpoints still under 5 ps of hold after the swaps, took the wires off the
touched nets only and ran the detailed router again. The router worked over
the whole block, at 13 minutes a pass, with 911 violations after the first
pass and 846 after the second, and then stopped on a net that had not been
touched::

    [ERROR DRT-1231] Pin u_rx_deframer/g_packer\[0\].u_packer/g_entry\[2\].g_slot\[4\].symbol\[7\]$_DFF_P_/SE does not have access point

That step is not in the flow. The miss is mended on the capture side
instead, still without touching a wire (flow/eco_apply.tcl, "HOLD BY CLOCK
ARRIVAL"). The capture register takes its slower twin, then the clock
buffers above it take their faster twins, leaf first, while the worst hold
slack of the design improves and setup loses at most 1 ps. A trial on the
routed database with the ECO's extraction gave:

=====================================================  ==========  ==========
swap                                                   path hold   worst hold
=====================================================  ==========  ==========
none                                                   -8.0 ps     -8.0 ps
capture register SDFHx1 LVT to RVT                     -4.5 ps     -4.5 ps
leaf buffer clkbuf_leaf_600 BUFx12 LVT to SLVT         -2.4 ps     -2.4 ps
clkbuf_6_11__f to SLVT                                 0.0 ps      0.0 ps
clkbuf_5_5_0 to SLVT                                   +1.5 ps     +1.5 ps
clkbuf_3_1_0 to SLVT (rejected)                        +3.5 ps     +1.2 ps
=====================================================  ==========  ==========

The first three buffer swaps stand. Setup stayed at +13.5 ps. In the same
session ``sta::worst_slack_cmd`` kept its old value after a clock buffer
swap, so the step reads the worst slack from a path search.

Sign-off
--------

The first sign-off run of r08, before the clock-side ECO step, failed
only on hold (the scan input above, -6.5 ps at FF in both modes) and on
the pending rows of ir, clocks and electrical, which no longer failed and
were removed. After the step, ``make signoff`` ends in ``SIGNOFF PASS``:
28 checks pass and six are not applicable, and every own check passes
(runs/r08_signoff.txt)::

    PASS  slack        36 of 36 items passed, 219 s
    PASS  ir           2 of 2 items passed, 1143 s
    PASS  clocks       22 of 22 items passed, 1002 s
    SIGNOFF PASS winkle_dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold path is now at a register-file address input
(``waddr_in[5]``, +1.6 ps at FF). The worst setup path runs from the
receive packer to a receive buffer's write data (+13.5 ps at SS).

=============  ===========================  ===========================
figure         r07                          r08
=============  ===========================  ===========================
static IR      VDD 4.59%, VSS 6.91%         VDD 1.43%, VSS 1.84%
port skew      dl_clk 66.0 ps at SS         dl_clk 28.4 ps at SS
max slew       0.3205 ns at FF              0.310 ns at SS
setup          +13.9 ps                     +13.5 ps
hold           +0.2 ps                      +1.6 ps
power          181.6 mW, 147.1 in macros    105.6 mW, 71.1 in macros
SLVT share     23.9%                        24.1%
utilization    49.8%                        49.6%
=============  ===========================  ===========================

Hand-off views
--------------

``make views`` wrote the GDS, LEF, netlist, SPEF, pin order, the SDC and
a Liberty model for each corner from its own session. The views' SDC has
no driving cell, so the inputs switch ideally there. The fast session's
check then reads -4.5 ps of hold at ``u_tx_intake/port_beat[133]``, an
input register of ``nl_tx_data``, which sign-off with the BUFx2 driver of
the specification passes. The model carries that pin's hold requirement,
so the top judges it with its own driver.

Not run for r08: the route ECO beyond its second pass, and the message
model (``make model``), whose fault run failed on one check in its last
run (doc/protocol_model.rst).
