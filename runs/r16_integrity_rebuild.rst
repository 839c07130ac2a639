r16: the integrity revision rebuilt on the current machine, and where the clock estimate errs
=============================================================================================

Run r16 ran on the machine of runs r14 and r15, with ``signoff`` 1.6d, at
8 threads a flow stage. It has three parts: the integrity revision's
detailed route, ECO stage, finish and sign-off on this machine, which r14
and r15 had left at global route; the own checks on the hold trial's
database of r15; and the clock nets' wire capacitance as the global route
stage estimates it against the routed extraction.

The integrity revision on this machine
--------------------------------------

``make integrity-final`` ran at e9ba2c1 from 04:35, on the work folder of
r14 (stages to global route at 1d2234e). Every stage before routing read
"inputs unchanged"; e9ba2c1 changes no input of any flow stage since
release 1.0 (06b2ad3), so this is the release's integrity flow.

=========  ===================================================  ==========
time UTC   step                                                 elapsed
=========  ===================================================  ==========
04:35      detailed route started                               0:00
06:31      detailed route done, 0 violations after 5 passes     1:56
06:36      ECO stage done (168 swaps, 9 on the clock side,      2:01
           1 for port skew)
06:46      fill, final report and GDS done                      2:11
06:50      ``make views-abstract`` on the integrity revision,   2:15
           then ``signoff run --record`` (``-j 8``)
07:35      ``SIGNOFF PASS winkle_dl_integrity`` (30 checks)     3:00
07:45      ``make integrity-own-checks``: all pass              3:10
=========  ===================================================  ==========

The router took 1 hour 57 minutes (peak 28.3 GB); its passes left
20,242, 2,954, 1,906, 47 and 0 violations. The ECO stage read setup
+0.3 ps and hold -9.9 ps before its swaps and +3.5 ps and +2.0 ps after,
r13's figures. Sign-off passed 30 checks (not applicable: antenna,
levels, faults, record; the frozen check of the base's ports, pins, pin
order and outline among those passed; verdict lines in
``r16_signoff_integrity.txt``), and ``--record`` left runs/signoff.csv
unchanged, so every integrity figure of the release (setup +3.5 ps, hold
+2.0 ps at FF, power 109.54 mW, 71,161 cells, wire length 558,450 um)
comes out again to the last digit. The survivor of the mutant check is
the one listed in the README (``dl_rx_crc_lanes``, the abort term).

==========================  ==========================================
own check                   r16 integrity
==========================  ==========================================
floorplan and macros        PASS, the 16 macros at the base's places
SLVT share                  27.65% (PASS, limit 28%)
scan shift, 24 chains       PASS (223 s)
DR1 window, SS              PASS, setup +65.0 ps, hold +75.2 ps
DR1 window, FF              PASS, setup +434.6 ps, hold +4.0 ps
four-state reset            PASS, 448 samples, no unknown
==========================  ==========================================

Its dl_clk port registers spread over 9.9 ps (``pa``) and 18.6 ps
(``nl``) at FF in the clock report.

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
rule. To split that between the global route's wire lengths and the
platform's layer table (``setRC.tcl``), the routed base database's wire
lengths were summed per net and layer (odb, 66,706 nets), and each net's
total capacitance read from the ECO stage's extraction (``5_4_eco.spef``);
the layer table applied to the routed lengths then gives, against the
extraction (``make wire-rc``: flow/wire_rc.tcl and flow/wire_rc.py)::

    nets                  count  extracted C, fF  table on routed lengths, fF  ratio
    signal                64989            79534                        82611   1.04
        least-squares fF/um (table): M2 0.153 (0.185), M3 0.152 (0.154), M4 0.181 (0.189), M5 0.157 (0.172), M6 0.197 (0.176), M7 0.175 (0.147)
    clock, default         1470             2987                         3383   1.13
        least-squares fF/um (table): M2 0.150 (0.185), M3 0.160 (0.154), M4 0.131 (0.189), M5 0.170 (0.172), M6 0.203 (0.176)
    clock, ndr              247              227                          353   1.55
        least-squares fF/um (table): M3 0.261 (0.154), M4 0.098 (0.189), M5 0.116 (0.172)

The fit gives 0.098 and 0.116 fF/um for the non-default clock wires on
M4 and M5, where the table has 0.189 and 0.172: the double spacing takes
a third to a half of the capacitance away, which the table cannot know.
On signal nets the table is within 4%. The rest of the excess, 1.21
times on the default clock nets and 1.10 times on the non-default ones,
comes from the global route's wires themselves, whose lengths and layers
differ from the routed ones on the tree's nets. The tree's first trunk
net ``clknet_0_dl_clk_regs``, 70 um on M4 under the
non-default rule, reads 13.5 fF of wire in the estimate and 6.8 fF
extracted. Along the worst cross-clock hold path (launch
``u_stats/g_counter[5].count_high[12]`` on dl_clk, capture
``u_regs/axi_rdata[28]`` on cfg_clk), the dl_clk arrival at the launching
register is 221.0 ps estimated and 188.9 ps routed. The part of the
tree whose nets carry the non-default rule, from the port to the input of
``clkbuf_3_7_0_dl_clk_regs`` (136.1 ps estimated, 109.9 ps routed),
accounts for 26.2 ps of that 32.1 ps. The cfg_clk tree, a chain of 11 delay buffers on short nets
and two levels of distribution, loses 11.5 ps. The launch moves earlier
by 20.6 ps more than the capture, and the path's hold slack falls from
+18.5 ps to -5.9 ps.

So the hold loss of r15 has a measured cause: the estimate over-counts
clock wire capacitance, most on the non-default trunk nets, whose double
spacing the layer table does not model, and the tree with the longest
trunk (dl_clk) comes out latest. Endpoints within one clock lose little,
since both ends share the error; paths from dl_clk into cfg_clk registers
and scan hops between distant branches lose up to 27 ps. A layer table
fitted for signal nets would change little (4%), and OpenROAD's estimate
takes one table for every net, so it cannot give the trunk nets their own
capacitance. Two ways remain, neither tried in this run: a hold
uncertainty from dl_clk to cfg_clk in the global route stage's
constraints of about the measured 20 ps, which would reach the 15 read
data endpoints before routing, and the trial's delay cells after routing
for the rest, at the cost of a second detailed route.

The hold trial on the integrity revision
----------------------------------------

``make hold-trial HOLD_LEVEL=integrity`` (6acc29a) ran the base's hold
trial on a copy of the integrity revision's ECO database of this run. The
first start, at 06:55 beside the sign-off run, was stopped at 07:20 with
42 of 47 GB in use, so that the sign-off run would not run out of memory.
It was started again at 07:22 and ran alone, beside CI from 07:42 at the
lowest priority. Its routed session inserted 31 cells: 27, 3 and 1 in
its three passes. Before routing they gave setup +3.5 ps and hold
+8.0 ps at FF. The wires of all 76,391 signal and clock nets were then
taken off, with the guides kept. The router's passes left 20,308, 2,685,
1,887, 55, 3 and 0 violations. No DRT-1231 came. Fill, the routed check,
the final report and the GDS followed, and the trial ended with rc 0.
The routed check, on the flow's own extraction at both corners, read::

    delay cells: routed and extracted, setup WNS 3.1 ps, hold WNS 7.4 ps

This compares with +3.5 ps and +2.0 ps from the ECO stage. The worst hold
endpoints are now the read data registers ``u_regs/axi_rdata[*]`` in the
cfg_clk group, at +7.7 ps and above in that report. ``r16_hold_integrity_cells.png``
shows the placed cells with the 31 delay cells marked. It was generated
by flow/picture_cells.py from the trial's final database.

No ``signoff`` run and no own check was made on this database: the
session's time ran out first. The trial stays outside the flow. Its
setup figure falls by 0.4 ps, and the sign-off tool has not judged it.
