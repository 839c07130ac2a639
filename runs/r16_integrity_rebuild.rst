r16: the integrity revision rebuilt on the current machine, and where the clock estimate errs
=============================================================================================

Run r16 ran on the machine of runs r14 and r15, with ``signoff`` 1.6d, at
8 threads a flow stage. It has three parts: the own checks on the hold
trial's database of r15, the clock nets' wire capacitance as the global
route stage estimates it against the routed extraction, and the
integrity revision's detailed route, ECO stage, finish and sign-off on
this machine, which r14 and r15 had left at global route.

Own checks on the hold trial's database
---------------------------------------

The trial's final database of r15 (trial f, 667b75c, in
``build/flow/hold_trial``) was given the base's own checks at e9ba2c1,
each with its input pointed at the trial::

    python3 scripts/check_vt_share.py build/flow/hold_trial/.../6_final.v
    make scan-shift SCAN_DB=build/flow/hold_trial/.../6_final.odb \
      SCAN_REPORT=build/flow/base/.../4_scan_chains.tsv SCAN_OUT=build/scan_shift_hold_trial
    make clock-report CLOCK_DB=build/flow/hold_trial/.../6_final.odb \
      CLOCK_SPEF=build/flow/hold_trial/.../6_final.spef CLOCK_OUT=build/clock_hold_trial

==========================  =====================================  =========================================
own check                   release 1.0 base (r13, r14)            hold trial f (r15 database)
==========================  =====================================  =========================================
SLVT share                  24.1% (PASS)                           24.07% of 65,866 cells (PASS)
scan shift, 24 chains       PASS                                   PASS, every chain as reported (176 s)
DR1 window, SS              PASS, hold +65.4 ps                    PASS, setup +59.5 ps, hold +84.7 ps
DR1 window, FF              PASS, hold +4.7 ps                     PASS, setup +426.6 ps, hold +8.2 ps
dl_clk port registers, FF   see r13                                pa 15.4 ps, nl 29.5 ps spread
==========================  =====================================  =========================================

The DR1 figures are those of the window moved 50 ps either way with the
check's own uncertainty. The floorplan check reads the placed database,
which the trial shares with the base (its cells are added after
routing), so it was not run again; the four-state reset check and the
two proofs read the RTL, which the trial does not change. The trial
stays outside the flow, and these figures are the trial's, not release
1.0's.

Where the estimate puts the clocks late
---------------------------------------

Run r15 found that the global route stage's estimate puts the dl_clk
registers 28.4 ps later at FF than the routed extraction. ``make
hold-estimate`` now also writes every clock net's wire capacitance at the
fast corner in both views, with whether the net carries the clock tree's
non-default rule (double spacing, on its upper levels). On the base's
databases at e9ba2c1 plus that change::

    clock net wire capacitance at FF, fF: rule  nets  estimated  routed  estimated/routed  (per net: median, range)
      ndr        247      389.1    227.5   1.71  (1.64, 1.28 to 2.21)
      default   1470     4077.3   2986.9   1.37  (1.40, 0.73 to 2.58)

The estimate counts 1.37 times the routed wire capacitance on the clock
nets with the default rule and 1.71 times on those with the non-default
rule. The platform's layer table (``setRC.tcl``) gives M4 0.189 fF/um;
the tree's first trunk net ``clknet_0_dl_clk_regs``, 70 um on M4 under
the non-default rule, reads 13.5 fF of wire in the estimate and about
6.5 fF extracted. Along the worst cross-clock hold path (launch
``u_stats/g_counter[5].count_high[12]`` on dl_clk, capture
``u_regs/axi_rdata[28]`` on cfg_clk), the dl_clk arrival at the launching
register is 221.0 ps estimated and 188.9 ps routed. The part of the
tree whose nets carry the non-default rule, from the port to the input of
``clkbuf_3_7_0_dl_clk_regs`` (136.1 ps estimated, 109.9 ps routed),
accounts for 26.2 ps of that 32.1 ps. The cfg_clk tree, a chain of 11 delay buffers on short nets
and two levels of distribution, loses 11.5 ps. The launch moves earlier
by 20.6 ps more than the capture, and the path's hold slack falls from
+18.5 ps to -5.9 ps.

So the hold loss of r15 has a measured cause: the estimate's layer table
over-counts clock wire capacitance, most on the non-default trunk nets,
and the tree with the longest trunk (dl_clk) comes out latest. Endpoints
within one clock lose little, since both ends share the error; paths from
dl_clk into cfg_clk registers and scan hops between distant branches lose
up to 27 ps. A layer table fitted to the extraction rules for the
global route stage would let its hold repair see the routed arrivals,
without the second detailed route that the trial's delay cells need. It
changes that stage's timing for setup too, so both levels would be
rebuilt from global route; it was not tried in this run.
