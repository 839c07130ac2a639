r21: release 1.1 laid out afresh on both levels
===============================================

Run r21 builds both levels from synthesis to GDS at 7e1a0e8, the RTL with
the one-NAC rule of ``dl_rx_decide`` and the ten link-layer mends, on the
machine of run r20 with 8 threads a flow. The base ran from 00:12 to
01:41 and the integrity level followed from the base's placement, with
its detailed route after the base's, since two routes do not fit in 47 GB
together. Neither level is signed off. The base missed hold by 3.8 ps at
one endpoint, and one of its scan chains ends on a flop fed from another
clock. The integrity level passed ``signoff``, but its SLVT share is
28.05% against the limit of 28%.

RTL mends and their bench cases
-------------------------------

Each mend came with a bench case that failed on the RTL before it and
passes after it, on both levels. The failing lines on the earlier RTL:

==========================================  ===========================  ==========================================================================================
defect                                      case (run)                   failing line on the earlier RTL
==========================================  ===========================  ==========================================================================================
frame sent with the previous length         ``nac_take_case`` (nac)      ``TC0 frame of 12 symbols accepted but it is not the next frame taken on nl_tx ...: 6 symbols expected``
two INIT(0) cycles far apart                ``init_clear_apart`` (errors) ``a single cycle of INIT with bit 0 clear took the link down, long after another one``
INIT(1) cycles never two in a row           ``init_set_apart`` (resets)  ``the link went up on cycles of INIT with bit 0 set that never came two in a row``
NAC after link-up                           ``restart_init_runs`` (resets) ``the block sent 1 NACs and the peer replayed 1 times``
events from symbols while down              ``down_link_symbols`` (resets) ``IRQ_STATUS after dl_rst_n low for 4 cycles in traffic) reads 00000081, 00000001 expected``
nl_tx_full a cycle late                     ``full_at_last_eof`` (window) ``nl_tx_full[0] is low in the cycle after the eof beat that took the last free TC0 slot``
13 cycles from NAC to replay                ``nac_afc_two_cuts`` (nac)   ``first replayed SOF on pa_tx in cycle 6416, 13 cycles, limit 12``
TC1 frame behind a TC0 frame not offered    ``held_order`` (preempt)     ``the TC0 frame was offered in cycle 6250, ahead of the TC1 frame complete since the stall``
TC0 frame dropped for a TC1 sequence error  ``inner_sequence_error`` (errors) ``the TC0 frame reached nl_rx in cycle 10185, after its replay reached pa_rx in cycle 10170``
AFC threshold above 8, 13 replay frames     ``make bench-afc-threshold``  ``AFC_THRESHOLD 9: 0 AFCs after frame 8 of TC0, one acknowledging it expected``
sof beat after an integrity halt            ``CORRUPT_FOLLOWED_RX``, ``CORRUPT_HELD_RX`` (afc, integrity) ``frame started on nl_rx after the link halted in cycle 26394``
==========================================  ===========================  ==========================================================================================

The bench's NAC figure went from 11 to 12 cycles (limit 12) with the new
case of two cuts ahead of a one-symbol frame. The other figures stayed at
139 Gb/s and 6 cycles. The twelve runs simulate 130 to 160 thousand
cycles a level, about 3.3 s. Coverage and mutants passed on both levels.
One new survivor in control logic, ``active & ~current`` stuck at 0 in the
update of ``u_tx_framer.begun``, is reachable: a TC0 frame whose SOF is in
lane 7 places no payload in its first cycle, and with the mutant no TC1
frame can preempt it. The case ``preempt_late_sof`` now catches it.

Base revision
-------------

The flow's own checks read setup WNS -2.9 ps after detailed placement,
0.0 at global route with no overflow, and at the ECO stage::

    before   setup WNS     3.9 ps  TNS       0.0 ps  hold WNS   -25.8 ps  TNS     -69.2 ps
    after    setup WNS     3.9 ps  hold WNS    -7.5 ps  (48 swaps, 3 on the clock side, 0 for port skew)

The detailed route took 51 minutes (peak 26.4 GB) beside the integrity level's placement
and clock tree. ``make signoff-base`` then gave SIGNOFF FAIL on one check::

    fail hold/func/FF: -0.003766 ns (at least 0), scan_in[3] to u_rx_deframer/g_packer[1].u_packer/g_entry[3].g_slot[2].symbol[0]$_DFF_P_/SI; 1 of 22884 endpoints miss

Every other check passed: setup +3.9 ps at SS (``u_tx_intake/held_count[1]``
through two fanout buffers of 40 and 66 loads to ``held[0][142]``), IR
drop 1.98%, DRC and LVS, clocks (port skew 29.7 ps), 66,180 cells, 105.4
mW. The own checks passed but one: chain 12 ends on
``u_ack_credit/replay_timeout[15]``, whose D comes from a ``cfg_clk``
register, against the rule that no chain ends on the first stage of a
crossing.

The hold miss is a chain input. ``scan_in[3]`` is budgeted at the mean
clock arrival (179.4 ps at FF), and the first flop of chain 3 is clocked
32 ps later, so the port buffer and 12.7 ps of wire leave 7.5 ps short of
the 8 ps uncertainty in the flow's check. The global route stage repairs
hold to 10 ps on its estimate, which puts the registers up to 28 ps later
than the extraction does (run r15). Threshold voltage swaps cannot add the
delay, since the buffer is already RVT. The remedy is the hold stage that
the flow now has: delay cells ahead of each endpoint under 8 ps at FF, and
every net routed again on the global route's guides, which took the base
of release 1.0 to hold +6.0 ps and setup +13.6 ps at sign-off (run r15).
It costs a second detailed route a level.

The chain end comes from the stitching rule, which swapped the last two
flops of a chain when the last was fed from a port or another clock. Two
such flops stood together at the cut (``replay_timeout[14]`` and
``[15]``), so the swap left the chain ending on one of them. The cut now
moves on past every such flop. Both fixes restart the base from its
floorplan and the integrity level from its floorplan.

Integrity revision
------------------

The integrity level's placement migrated from the base's placed database
of this run. It read setup WNS -0.7 ps at global route (the reset's
``set_max_delay`` to a table register), with no overflow, and its
detailed route took 53 minutes (peak 28.7 GB) beside the base's sign-off
and the base's rebuild up to its global route. The ECO stage
read::

    before   setup WNS     1.6 ps  TNS       0.0 ps  hold WNS    -2.8 ps  TNS      -5.5 ps
    after    setup WNS     2.4 ps  hold WNS     1.4 ps  (32 swaps, 0 on the clock side, 0 for port skew)

``signoff run`` on its final database gave SIGNOFF PASS with 30 checks:
setup +2.4 ps at SS, hold +1.4 ps at FF in both modes, port skew 18.4 ps,
IR drop 2.09%, DRC and LVS clean, 77,933 cells and 109.5 mW, with the
base's ports, pins, pin order and outline ([frozen]). One mutant survives,
the abort term of ``dl_rx_crc_lanes`` that ``make prove-abort`` proves
unreachable. The own checks passed but one::

    cells 77933  LVT 22147  RVT 33927  SLVT 21859  SRAM-VT 0
    VT SHARE FAIL: SLVT is 28.05% of cells, limit 28.0%

Release 1.0 had 27.65%. The flow has no step that gives SLVT cells back
where setup slack allows, so the integrity level, with the least setup
margin, went 39 cells over.

Hold stage on the base
----------------------

The hold stage was run on a copy of the base's routed database of this
run, as a probe of the stage before the rebuild. It put 66 delay cells
ahead of the endpoints under 8 ps at FF (``scan_in[3]``'s chain input got
an HB3xp67, for 12.2 ps estimated), which left the estimate at::

    delay cells: after, setup WNS 3.9 ps, hold WNS 8.0 ps (new nets without wires)

and took the wires off all 65,473 signal and clock nets, keeping their
guides. Its detailed route had not ended when this work stopped, so its
routed figures are not known.

Not run
-------

* The base rebuild with both fixes (at 08c6340) has reached its global
  route. Its detailed route, ECO and hold stages, sign-off and own checks
  have not run, and neither has the integrity level's rebuild.
* ``make views`` was not run on either level of this run.
* ``signoff run --release`` and a clean-checkout run were not run, since
  no level is signed off.

