r08 preparation: supply grid over the macros, macro clock gates, port skew
==========================================================================

Three misses of r07 (runs/r07_final.rst) were worked on the r07 database
before the r08 flow run: the static IR drop over the macro field, the skew
of port registers on dl_clk, and one net's slew at FF.

Static IR drop
--------------

Cause. The sign-off run of r07 gave each register-file macro 9.2 mW: 6.2
mW of Liberty power and the 3 mW that the specification's limit adds. Of
the 6.2 mW, 6.07 mW is internal power of the two clock pins (1.345 pJ a
transition, both pins clocked in every cycle). That current enters the
macro's M4 supply bars, and the core grid's M5 straps at a 5.4 um pitch
cross each 8.36 um macro once or twice, so the drop builds up from M5 to M8
over the macro field (runs/r06_final.rst).

Trials. A drop analysis in OpenROAD on r07's 6_final.odb, with the supply
wires taken off and the grid built again by pdngen in each variant, the
kit's layer and via resistances as the sign-off run prints them, the net
fed over its M9 pins, and each instance's power from the r07 sign-off run
(instances.tsv) with 3 mW added to each macro. Without a change it gives
the sign-off's figures exactly (4.59% and 6.91%), so it ranks the grids on
the same terms. "Macro scale" multiplies the macros' Liberty power, to see
what clock gates on the macro ports would give. The script is a trial kept
outside the repository; the figures are from its logs.

=========================================================  ===========  =============  =============
grid over each macro (core grid unchanged)                 macro scale  VDD            VSS
=========================================================  ===========  =============  =============
none (as r07)                                              1.0          4.59%          6.91%
none                                                       0.5          3.09%          4.68%
M5 1.08 um, M6 2.16 um, M7 2.16 um                         1.0          2.26%          2.09%
M5 1.08 um, M6 2.16 um, M7 2.16 um                         0.75         1.88%          2.07%
M5 1.08 um, M6 2.16 um, M7 2.16 um                         0.5          1.50%          2.04%
M5 1.08 um, M6 4.32 um, M7 4.32 um                         1.0          6.98%          3.59%
M5 1.08 um, M6 4.32 um, M7 4.32 um                         0.5          4.63%          2.39%
M5 2.16 um, M6 4.32 um, M7 4.32 um                         0.5          4.90%          2.63%
M5, M6, M7 as above and M8 5.4 um                          any          not connected  not connected
M5 1.08 um and M6 2.16 um only                             0.5          not connected  not connected
=========================================================  ===========  =============  =============

"Not connected": pdngen cut the core grid's straps inside the macro grid,
and some macros' M4 bars then had no path to M9, so the analysis stopped
(PSM-0069). With the M7 straps of the macro grid joined to the core grid's
M8, every macro is connected. At a 4.32 um pitch the VDD straps of M6 and
M7 met few of the core grid's M8 VDD straps, hence the VDD figure.

Chosen: M5 at 1.08 um, M6 and M7 at 2.16 um over each macro (flow/pdn.tcl),
2.26% and 2.09% even at r07's macro power.

The macro clocks. In the r07 workload the macro ports are enabled in 4% to
53% of the cycles (the sign-off run's activity of wen_in and ren_in: 21% in
every receive macro, 17% and 4% in the replay banks of TC0, 53% and 14% in
those of TC1). A clock gate on each port (rtl/dl_sram_128x64.sv) passes the
edge only in those cycles, which takes the macros' clock power down in
proportion. A port that is not enabled ignores the edge in the macro's
simulation model, so the function is unchanged; the bench and the
four-state reset check pass with the gates. This is a change
after the RTL freeze, with this report as its reason.

Port register skew
------------------

A step in the post-tree hook (flow/hooks/post_cts.tcl, "PORT REGISTERS NEAR
THE MEAN") moves late port registers to a leaf net of the same ungated tree
near the mean, and gives early ones a buffer ahead of the clock pin. Tried
alone on r07's clock tree with placement parasitics, before repair:

==========  =======================================  =======================================
corner      before: worst offset, registers over     after
==========  =======================================  =======================================
slow        60.5 ps, 3 of 568                        31.0 ps, 0 of 568
fast        33.3 ps, 0 of 568                        22.8 ps, 0 of 568
==========  =======================================  =======================================

It moved 14 registers of dl_clk and delayed 48 (input registers behind the
deframer's clock gates, up to 55 ps early, and output registers of the
delivery unit); one late register had no leaf near the mean within 40 um
and stayed at 31.0 ps. cfg_clk and fab_clk needed no change (6.0 ps and
15.1 ps at most).

Slew
----

From the clock tree on, every repair_design aims 10% under the limit
(SLEW_MARGIN, set for the tree and global-route stages in flow/flow.mk, and
the repair in the post-tree hook), so that the net of 104 loads that
reached 0.3205 ns at FF in r07 is buffered before routing. With the margin
at placement as well, the first r08 placement stopped in detailed
placement (DPL-0033): the repair after global placement had resized a
register preplaced in a macro channel (read_data[51] of a receive macro,
to SDFHx2) into its FIRM neighbour. Placement keeps no margin. The same
stop came again without the margin, and with dont_touch set on the
preplaced registers after global placement (the repair still resized
one). The placement stage now notes each preplaced register's cell before
that repair and gives it back afterwards (flow/hooks/pre_resize.tcl and
post_resize.tcl): 2 of 1,602 registers in r08, after which detailed
placement passed.
