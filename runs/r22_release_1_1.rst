r22: release 1.1 with the hold stage, the chain-end fix and the SLVT give-back
==============================================================================

Run r22 builds both levels of release 1.1 with the flow of 53c455b: the
hold stage after the ECO stage, the scan stitching that ends no chain on a
flop fed from a port or another clock, and the ECO stage's SLVT give-back.
The base ran from its detailed route, on its stages up to global route
built at 08c6340 with the same inputs, and the integrity level from its
floorplan, at 8 threads a flow on a machine of 15
cores and 47 GB, with one detailed route at a time. The base's sign-off
failed: the tree builder had left the clock pin of one clock gate on no
net. The clock tree stage now rehangs and checks such pins (d87fe72), and
the base was built again from its tree (run r22b), and passed
sign-off.

Base revision (r22a, flow of 53c455b)
-------------------------------------

Global route: no overflow, setup WNS +0.3 ps and hold WNS +10.0 ps on the
estimate after repair. The detailed route took 49 minutes (peak 25.5 GB).
The ECO stage read::

    before   setup WNS    15.9 ps  TNS       0.0 ps  hold WNS   -13.7 ps  TNS     -13.7 ps
    SLVT share before give-back: 15480 of 66263 cells, 23.36%
    after    setup WNS    15.9 ps  hold WNS    -0.1 ps  (31 swaps, 3 on the clock side, 0 for port skew)

The hold stage put 39 delay cells ahead of the endpoints under 8 ps at FF
(``scan_in[3]``'s chain input, the miss of run r21, got an HB2xp67 for
9.2 ps estimated), took the wires off all 65,741 nets and routed them again
on their guides, and read after routing and extraction::

    delay cells: routed and extracted, setup WNS 24.0 ps, hold WNS 3.8 ps

The stage took 65 minutes, most of it in the detailed route.
``make signoff-base`` then gave SIGNOFF FAIL. Setup was +24.0 ps at SS,
hold +2.6 ps at FF in both modes, port skew 25.8 ps, 66,302 cells, DRC and
LVS clean, and the own floorplan check passed with every chain ending on a
plain flop. The failures all come from one pin::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": g_tx_replay[1].u_tx_replay.g_slot[2].g_used.u_gate.u_icg.CLK
    fail clock/func: 13 register clock pins have no clock: g_tx_replay[1].u_tx_replay/g_slot[2].g_used.entry[0]$_DFF_P_/CLK, ...
    fail final/test=workload: ... TC1 frame of 57 symbols accepted but it is not the next frame taken on nl_tx (1 waiting): 144 symbols expected

and the same cause failed equiv and rtl (13 registers' clocks differ),
crossings, constrained, gatesim (10 of 24 runs), power and IR drop (the
workload fails on the final netlist), and the own scan shift check
(chains 14 and 15 shift X). The SLVT share was 23.35%, under the limit.

The clock gate's ``CLK`` was on ``dl_clk`` in the placed database and on
no net in ``4_cts.odb``. A copy of the tree stage on the same placed
database showed the pin on ``dl_clk`` at the end of the pre-tree hook and
on no net at the start of the post-tree hook. Between the two the stock
stage runs the clock inverter repair, ``clock_tree_synthesis`` and a
detailed placement, and of these only the tree builder rewires clock
pins. The gate is one of the 115 clock gates that the tree builder counts
as macro sinks of ``dl_clk``; in that run it also balanced latencies with
12 delay buffers and buffered one long clock wire. Which of its steps
dropped the pin was not taken further. No stage of the flow read
clock pin connections, so the flow went on to GDS. Run r21's tree and the
integrity level's tree of this run have no such pin.

The clock tree stage now records the clock pin of every register, clock
gate and latch before the tree (``flow/hooks/clock_pins.tcl``), hangs a pin
that the tree left on no net onto the net of its nearest sibling of the
same kind from the same net, and stops with FLW-0964 if any recorded pin
is still on no net at the end of the stage. On a copy of this run's tree
stage it hung the one pin on ``clknet_leaf_7_dl_clk``, beside the clock
gate of ``g_slot[3]`` of the same buffer. ``make clock-pins-bad`` takes a
clock gate's pin off the placed base: the check stops on it, and the
rehang mends it. The same command with the check's error turned into a
print exits 1.

Base revision (r22b, flow of d8f6b15)
-------------------------------------

The base was built again from its tree with both mends. The clock tree
stage hung the same clock gate's pin on ``clknet_leaf_7_dl_clk``
(FLW-0962) and found all 10,884 recorded clock pins on a net at its end
(FLW-0965). Global route: no overflow, setup WNS +0.6 ps and hold WNS
+10.0 ps on the estimate. The detailed route took 49 minutes (peak 25.6
GB). The ECO stage read::

    before   setup WNS    20.5 ps  TNS       0.0 ps  hold WNS    -0.6 ps  TNS      -0.6 ps
    after    setup WNS    20.5 ps  hold WNS     0.5 ps  (15 swaps, 0 on the clock side, 0 for port skew)

The hold stage added 41 delay cells, took an AO21x1 in SLVT to AO21x2 for
the one net over 300 ps (``g_tx_replay[0].u_tx_replay/_1127_``), routed
every net again, and read::

    delay cells: routed and extracted, setup WNS 19.7 ps, hold WNS 3.7 ps
    delay cells: routed and extracted, 0 pins over their slew limit

``make signoff-base`` then failed only on the pending rows written for
r22a, under which nothing failed any more, and every own check passed
(floorplan, SLVT share 23.37%, scan shift, clock report with DR1 hold
+65.7 ps at SS and +9.4 ps at FF, four-state reset, both proofs). With
those rows removed, ``signoff run`` (the command of ``make signoff-base``)
gave::

    SIGNOFF PASS winkle_dl: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +19.7 ps at SS, hold +3.7 ps at FF in both modes, port skew 26.1 ps,
IR drop 2.04%, DRC and LVS clean, 66,314 cells and 105.3 mW, bench 139
Gb/s, 12 and 6 cycles. runs/r22b_final_base.png is its layout.

Integrity revision (r22, flow of 53c455b)
-----------------------------------------

The placement migrated from the base's placed database. Global route: no
overflow, setup WNS +0.04 ps and hold WNS +10.0 ps on the estimate after
repair. The detailed route took 55 minutes (peak 27.9 GB). The ECO stage
read::

    before   setup WNS     8.1 ps  TNS       0.0 ps  hold WNS    -8.1 ps  TNS     -11.7 ps
    SLVT share before give-back: 21835 of 77715 cells, 28.10%
    SLVT give-back: 464 cells over 27.5%, 21241 combinational SLVT cells with 25.0 ps of setup slack or more
    SLVT give-back: 464 cells to LVT; SLVT share 21371 of 77715 cells, 27.50%
    after    setup WNS     8.1 ps  hold WNS     0.8 ps  (521 swaps, 3 on the clock side, 4 for port skew)

The hold stage put 63 delay cells ahead of the endpoints under 8 ps at FF
and routed all 76,684 nets again on their guides.

The hold stage's routed check read::

    delay cells: routed and extracted, setup WNS 5.4 ps, hold WNS 6.8 ps

``signoff run`` on the final database gave SIGNOFF FAIL on one check,
electrical; the other 29 checks passed::

    fail slew/func/SS: 3 pins over; worst place12534/A 0.3349 ns (at most 0.32), g_tx_replay[0].u_tx_replay/u_integrity/u_check/u_crc/_419_/A 0.3348 ns (at most 0.32)

Setup was +5.4 ps at SS, hold +7.9 ps at FF in both modes, port skew
31.0 ps, IR drop 1.82%, DRC and LVS clean, 77,778 cells and 109.5 mW, with
the base's ports, pins, pin order and outline ([frozen]). Every own check
passed, the SLVT share among them::

    VT SHARE PASS: SLVT is 27.48% of cells, limit 28.0%

The three pins over are the loads of one net, ``tx_read_data[84]``,
driven by an AO21x1 in SLVT. The ECO stage found that net over its 300 ps
target and could not mend it, since the mend is the driver's faster twin
and SLVT has none; the full reroute of the hold stage then lengthened its
wire to 335 ps, and no stage after it read slew. The hold stage now gives
such a driver the next drive strength of its cell before the reroute, and
its routed check stops the flow (FLW-0966) on any pin over its slew limit.
On this level's ECO database the drive step takes the AO21x1 to AO21x2 and
leaves no net over 300 ps (a session of the step alone). The routed check,
run on this level's routed database, finds the same three pins and
stops::

    delay cells: routed and extracted, 3 pins over their slew limit
    [ERROR FLW-0966] After the hold ECO, 3 pins are over their slew limit (...).

The give-back was first tried on a copy of run r21's routed integrity
database: 428 cells, 28.05% to 27.50%, with setup +2.4 ps and hold +1.4 ps
unchanged both by a path search in the same session and in a new session
with the swaps applied. ``sta::worst_slack_cmd`` read -277 ps of setup in
the session after the swaps, so the ECO stage now reports the path
search.

Continuous integration
----------------------

CI ran on a fresh clone of 57b9788, with an empty build folder and an
empty HOME, beside the base's hold stage route and at a lower scheduling
priority. It passed in 22 minutes (1,348 s), with ``make clock-pins-bad``
among its steps and the two survivors listed in the README.

Not run
-------

* The integrity level's rebuild from its tree with both mends had
  passed its tree stage (no pin left on no net, 11,912 recorded) and its
  global route, and its detailed route was under way; its hold stage,
  sign-off and own checks have not run.
* ``make views`` was not run on either level of this run; the base's
  views wait for the integrity level, so that both are written together
  and their pin orders compared.
* ``signoff run --release`` and a clean-checkout run were not run, since
  the integrity level is not signed off.
