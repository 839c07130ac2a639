r15: the hold margin trial with every net rerouted, and where routed hold is lost
==================================================================================

Run r15 continues the hold margin trial of run r14 on the same machine,
with the work folder of r14 (the base revision at 1d2234e, release 1.0's
stage inputs). It ran at 8 threads for the trial and 1 thread for the
comparison, with ``signoff`` 1.6d.

Where the hold margin goes
--------------------------

The global route stage repairs hold to 10 ps at the fast corner on
global-route parasitics (``HOLD_SLACK_MARGIN = 10``), yet the routed base
read -15.4 ps before the ECO stage's swaps (``5_4_eco.txt``), and +1.4 ps
after them. ``make hold-estimate`` (flow/hold_estimate.tcl,
flow/hold_estimate.py, 236ff7e) times both databases at FF: the global
route stage's with its estimate, and the routed database before the
swaps with the ECO stage's extraction::

    endpoints within 30 ps at FF: 5954 estimated at global route, 5914 routed, 5524 in both
    routed minus estimated hold slack: mean -0.6 ps, median -0.6 ps, from -26.6 to +7.0 ps
    routed under 8 ps: 36; estimated under 8 ps: 0
      their estimate at global route: +10.6 to +27.7 ps
    clock       sinks  early arrival at FF, mean (min, max): estimated  routed  shift
    cfg_clk       180   209.8 (207.5, 212.3)   199.9 (198.2, 202.2)  -9.9
    dl_clk      10139   216.9 (132.0, 242.7)   188.5 (110.2, 218.2)  -28.4
    fab_clk       580   131.4 (123.8, 136.0)   109.7 (101.5, 116.3)  -21.7

On most endpoints the estimate holds to a picosecond. The loss sits in
the clock trees: the estimate puts the dl_clk registers 28.4 ps later at
FF than the extraction does, and the cfg_clk registers only 9.9 ps later.
A path within one clock loses little of that. Of the 52 read data
register endpoints ``u_regs/axi_rdata[*]`` in both lists, the 15 whose
worst hold path is launched on dl_clk and captured on cfg_clk lose 21.9 to
25.9 ps each, and the other 37 lose at most 1.5 ps: ``axi_rdata[28]`` reads +18.5 ps at global
route and -5.9 ps routed, its launch clock 32.1 ps earlier and its
capture clock 11.5 ps earlier. The worst scan hop
(``u_rx_deframer/g_plan[1].u_plan/packed2[54]``, SI) falls from +15.4 ps
to -11.2 ps, and one more scan hop loses 15.3 ps; no other endpoint loses
more than 15 ps.

A larger margin at global route would not reach these endpoints
cheaply: covering a loss of 27 ps there takes a margin near 35 ps, and
the estimate already puts 5,954 endpoints within 30 ps, where only 36
come out of routing under 8 ps. The margin belongs after routing, on the extraction, which is what the ECO
stage's swaps and the trial's delay cells do.

Trial d: every net rerouted (HOLD_REROUTE = all)
------------------------------------------------

The trial as committed at d8d733a ran from 20:16: the same 41 cells as in
r14 (hold +1.4 ps to +8.2 ps at FF before routing, setup +13.5 ps), then
the wires of all 65,233 signal and clock nets taken off with the global
route's guides kept. For the first time the router passed its third
pass and ended clean, in 1 hour 45 minutes (peak 28.2 GB). Its passes
left 12,118, 2,131, 1,519, 79, 2, 1, 1 and 0 violations, against the base
route's 19,181, 2,522, 1,786, 91, 5, 5 and 0, and no DRT-1231 came.

The session then stopped in the filler placement that followed the route
in the same session. From 22:12 it ran on one thread without output;
a stack sample showed it in the instance name table's lookup, and the two
names under comparison were ``FILLER_2_1476`` and ``FILLER_2_1454`` in
three samples 20 seconds apart, in the third row of 444. The flow's own
fill stage places all 92,722 fillers of this design in 33 seconds, in a
session of its own.
The run was stopped at 22:44, without a database.

First change (820f896), which did not reach the cause (see trial e):
the trial's routed session writes ``5_6_eco_hold.odb``
after the route and the antenna check, and flow/eco_hold_fill.tcl places
the fillers, connects the supplies and runs the routed check in a session
of its own, as the flow's fill stage does. ``make hold-trial-finish``
restarts the trial from the routed database.

Trial e: fill in its own session
--------------------------------

The trial was started again at 22:46 with that fix. The routed session
repeated trial d exactly: the same 41 cells, the same violation counts in
every pass, 0 violations at the end, in 1 hour 43 minutes (peak 27.6 GB),
and it wrote ``5_6_eco_hold.odb`` at 00:42.

The fill session, on that database read afresh, spun in the same place::

    #1  odb::dbHashTable<odb::_dbInst, 128u>::hasMember(char const*) ()
    #2  odb::dbInst::create(...)
    #4  dpl::Opendp::placeRowFillers(...)
    strcmp arguments: "FILLER_2_1454", "FILLER_2_1476"

A third session with ``filler_placement -prefix HOLD_FILLER_`` stopped at
``HOLD_FILLER_2_1454`` and ``HOLD_FILLER_2_1476``: the same two fillers
under another name, so the fault travels with the stored instance table,
not with the names. Every one of the database's 70,252 instance names is
found by ``findInst`` in a fresh session, so no chain is broken until the
placer creates instances. Three controls on the base's ECO database
placed all fillers in 2 seconds each: ``remove_fillers``, written and
read back; 41 new instances created before ``remove_fillers``; and 41
created after it. The fault therefore comes from a later step of the
trial's session (legalization of the new cells, the incremental global
route, or the detailed route), not from removing the fillers or adding
cells alone.

The trial's session was then cut short at three points on a copy of its
input, each database written and filled in a fresh session (about 3
minutes each, no routing):

==============================================  ==========================
session ends after                              fresh filler placement
==============================================  ==========================
the wires taken off, before routing             spins (stopped at 120 s)
``remove_fillers``                              92,722 fillers in 1 s
legalization and ``check_placement``            spins (stopped at 90 s)
==============================================  ==========================

Cause: the legalization step locks every cell placed before the
insertions through a list taken before ``remove_fillers``, and that list
held the 92,722 fillers. Setting the placement status of destroyed
instances wrote into freed entries of the instance table, and the table
handed out a broken entry to the next instance created. The fault is in
the trial's own script, not in the tool.

Fix (667b75c): the list of cells to lock is taken after
``remove_fillers`` and leaves out the new cells. With it, the session cut
after legalization fills in a second (92,762 fillers). The DEF rebuild
below is dropped from the flow, and the fill and the routed check keep a
session each.

DEF rebuild
~~~~~~~~~~~

A database read from DEF builds its instance table afresh. The trial's
routed database was written as DEF (flow/eco_hold_def.tcl) and read into a
new database with the technology, cell and register-file LEFs and the
supply rules of flow/pdn.tcl (flow/eco_hold_fill.tcl). Filler placement
then took seconds (92,762 fillers), and the database was written. The
routed check (flow/eco_hold_check.tcl), on that database read again as the
flow's stages read theirs, extracted 66,775 nets, but the timer did not
find the names of its own extraction::

    [WARNING STA-1650] .../5_6_eco_hold.spef line 254840, net u_pass_through/_0439_ not found.
    [WARNING STA-1648] .../5_6_eco_hold.spef line 288158, instance g_rx_buffer\[1\].u_rx_buffer/g_table\[2\].length\[4\]$_DFF_P_:CLK not found.
    delay cells: routed and extracted, setup WNS 56.0 ps, hold WNS -24.5 ps
    [ERROR FLW-0942] After the hold ECO, setup is at 56.011417 ps and hold at -24.453924 ps.

Both messages hit their limit of 1,000. The names are written alike in
the extraction of the flow's ECO stage, which the timer reads in full.
The instance and net names of the rebuilt database are those of the
original (423 with an escaped slash and 59,424 with a plain one among
the instances, 423 and 56,117 among the nets, in both), and ``get_nets``
finds ``u_pass_through/_0439_`` in either. What DEF does not carry is
the module hierarchy: the original database has 202 modules and 16
module instances, the rebuilt one a single module. The setup and hold
figures of that check rest on a partial annotation and are not the
trial's result; the check failed, as it must, and the trial's database
went no further (no sign-off run).

Result
------

``HOLD_REROUTE = all`` ends the DRT-1231 stops: the 41 delay cells route
clean with every net rerouted on the global route's guides, in about one
full detailed route (1 hour 43 minutes here). The fill fault was the
trial script's own, and is fixed at 667b75c.

Trial f: the whole trial at 667b75c
-----------------------------------

``make hold-trial`` ran again at 667b75c from 01:30, at 8 threads. The
routed session inserted the same 41 cells, and the router's passes left
12,118, 2,131, 1,519, 79, 2, 1, 1 and 0 violations, as in trials d and e
(1 hour 33 minutes, peak 27.4 GB). The fill session placed 92,762 fillers,
and the routed check, on the flow's own extraction at both corners, read::

    delay cells: routed and extracted, setup WNS 13.6 ps, hold WNS 6.0 ps

=====================================  ====================  ====================
figure, the flow's own extraction      ECO stage (r14)       trial f
=====================================  ====================  ====================
setup WNS, dl_clk at SS                +13.5 ps              +13.6 ps
dl_clk worst hold at FF                +1.4 ps, scan hop     +6.0 ps, macro input
                                       into ``packed2[54]``  ``wdata_in[27]``
cfg_clk worst hold at FF               +4.7 ps               +8.2 ps
fab_clk worst hold at FF               +10.3 ps              +9.5 ps
=====================================  ====================  ====================

The worst hold endpoint is now the write data input 27 of
``g_tx_replay[1]``'s first register file, which none of the 41 cells
serves (it read over 8 ps before routing); its figure rests on the
register file's typical-only view. Sign-off read the release's worst at
another register-file input (``waddr_in[5]``, +1.6 ps), 0.2 ps above the
flow's own figure for the design. The next
worst is a scan hop at +7.6 ps. The flow's fill, final report and GDS
followed, and the trial ended at 03:27 (rc 0). ``r15_hold_cells.png``
shows its placed cells with the 41 delay cells in red (generated by
flow/picture_cells.py from the trial's final database); the cluster in
the north-east corner serves the read data registers ``u_regs/axi_rdata``. A ``signoff`` run on the trial's database (``-j 14``, no
``--record``) was started at 03:31, after ``make views-abstract`` on it.
It ended at 03:56 in ``SIGNOFF PASS``
(30 checks; not applicable: frozen, antenna, levels, faults), and its
verdict and figures lines are in ``r15_hold_signoff.txt``. Its timing
reports read setup +13.6 ps at SS and hold +6.0 ps at FF, in functional
and shift mode alike (+12.6 ps at TT, +18.9 ps at SS), against release
1.0's +13.5 ps and +1.6 ps; power 105.62 mW and wire length 491,650 um
against 105.6 mW and 491,590 um. The rebuilt check found the LEF and pin
order equal to the committed ones. The own checks (floorplan, SLVT share,
scan shift, clock report, reset) were not run on the trial's database. The trial is
still outside the flow: release 1.0 and its figures (hold +1.6 ps at FF
in the base, +2.0 ps in the integrity revision) stand until the ECO stage
takes the delay cells and both levels are rebuilt and signed off.
