r23: release 1.1 with the withdrawal and start-up mends
=======================================================

Run r23 builds both levels of release 1.1 from synthesis on the RTL of
2e99317 (the TC1 give-back on a withdrawal and the start-up restart), with
the flow of eb7d567, at 8 threads a flow on a machine of 15 cores and
47 GB, with one detailed route at a time. The bench list changed after
the stages had begun, so the stages up to the ECO stage (base) and global
route (integrity) were stamped with ``RESTAMP=1`` under the new synthesis
hash, which leaves the bench runs out. No stage was run twice for it.

RTL changes
-----------

The RTL of 2e99317 adds two mends to that of runs r22 and r22b, each with
a bench case that fails on the RTL before it and passes after it (commit
eb7d567, both levels):

- ``dl_rx_deliver``: a withdrawal on ``nl_rx`` gives back the frames it
  drops in each class, so a TC1 frame read behind a TC0 frame that is
  withdrawn is read again, where it was lost. Case ``rx_hold``, in the
  bench run ``+test=random +seed=2 +then=rx_hold``.
- ``dl_ack_credit``: a down link that sends INIT(1) and receives two
  consecutive valid cycles with no INIT symbol starts again, where it
  stayed down. Case ``startup``, in the bench run
  ``+test=startup +then=resets``.

The integrity revision of this run still held a withdrawal back while the
last word of a tentative frame was in a read stage; run r24 lays out that
level again with the mend (runs/r24_integrity_1_1.rst).

Base revision
-------------

Global route: no overflow, setup WNS +0.5 ps on the estimate after
repair. The clock tree stage recorded 10,887 clock pins and found every
one on a net. The detailed route took 54 minutes (peak 26.7 GB). The ECO
stage read::

    before   setup WNS     5.4 ps  TNS       0.0 ps  hold WNS    -5.3 ps  TNS     -12.1 ps
    SLVT share before give-back: 15335 of 66513 cells, 23.06%
    after    setup WNS    16.7 ps  hold WNS     0.4 ps  (19 swaps, 0 on the clock side, 0 for port skew)

The hold stage put 17 delay cells ahead of endpoints under 8 ps, took the
buffer ``u_stats/place6132`` (BUFx10 in SLVT) to x12 for slew, routed
every net again and then stopped in its routed check::

    delay cells: routed and extracted, setup WNS 15.6 ps, hold WNS 7.3 ps
    delay cells: routed and extracted, 18 pins over their slew limit
    [ERROR FLW-0966] After the hold ECO, 18 pins are over their slew limit

The net of that buffer has 119 loads in ``u_stats``. It read 341.9 ps
before the drive step and up to 330.7 ps at x12 after the reroute,
against 320 ps at SS, so no driver alone mends it. The hold stage now
hands the farther half of the loads of such a net to a new BUFx12f
(975ece3). On the ECO database, stopped before its route in a scratch
folder, it split the net 59 of 119 with setup at the moved loads at
+329.5 ps.

The hold stage ran again from the same ECO database with the split. It
put the same 17 delay cells in, split the net as in the trial, routed
every net again in 62 minutes and read::

    slew: net u_stats/net6131 split, 59 of 119 loads behind eco_hold_split_0 (BUFx12f_ASAP7_75t_SL), setup at them 329.5 ps
    delay cells: routed and extracted, setup WNS 17.5 ps, hold WNS 6.6 ps
    delay cells: routed and extracted, 0 pins over their slew limit

``make signoff-base`` then passed::

    SIGNOFF PASS winkle_dl: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every own check passing:

======================  ==================  ==================
figure                  r22b (old RTL)      r23
======================  ==================  ==================
setup WNS at SS         +19.7 ps            +17.5 ps
hold WNS at FF          +3.7 ps             +6.6 ps
port skew               26.1 ps             23.8 ps
static IR drop          2.04%               2.48%
SLVT share              23.37%              23.05%
DR1 hold, SS / FF       +65.7 / +9.4 ps     +84.1 / +11.3 ps
cells, placed           66,314              66,531
cells, synthesized      61,130              61,261
power (estimate)        105.3 mW            105.4 mW
======================  ==================  ==================

The sign-off ran in the working checkout at 975ece3, not from a clean
one. The layout picture is ``r23_final_base.png``.

Integrity revision
------------------

Global route: no overflow, setup WNS 0.0 ps on the estimate after
repair; 11,915 clock pins recorded and all on a net after the tree. The
detailed route took 62 minutes (peak 28.7 GB). The ECO stage read::

    before   setup WNS     4.0 ps  TNS       0.0 ps  hold WNS   -15.7 ps  TNS    -200.1 ps
    SLVT give-back: 39 cells to LVT; SLVT share 21479 of 78107 cells, 27.50%
    after    setup WNS     4.0 ps  hold WNS     1.2 ps  (148 swaps, 13 on the clock side, 0 for port skew)

Its hold stage was stopped at its start, so that the base's hold stage
could have the one detailed route that fits in memory, and ran after it
with the load split in place, beside the base's sign-off.

The hold stage put 44 delay cells ahead of endpoints under 8 ps, took one
SLVT AO21x1 in ``g_tx_replay[0].u_tx_replay`` to x2 for slew (the kind of
driver that missed in r22), found no net for the load split, routed every
net again in 62 minutes and read::

    delay cells: routed and extracted, setup WNS 6.1 ps, hold WNS 5.6 ps
    delay cells: routed and extracted, 0 pins over their slew limit

``make signoff-integrity`` then passed::

    SIGNOFF PASS winkle_dl_integrity: 30 passed; not applicable: antenna, levels, faults, record

======================  ==================  ==================
figure                  r22 (old RTL)       r23
======================  ==================  ==================
setup WNS at SS         +5.4 ps             +6.1 ps
hold WNS at FF          +7.9 ps             +5.6 ps
slew                    335 ps (miss)       met
port skew               31.0 ps             22.9 ps
static IR drop          1.82%               1.95%
cells, placed           77,778              78,151
cells, synthesized      71,857              71,818
power (estimate)        109.5 mW            109.5 mW
======================  ==================  ==================

Every own check passed: SLVT 27.49% of cells, DR1 window hold +91.0 ps
at SS and +13.6 ps at FF, the floorplan check with the 16 macros held to
the base's final database, scan shift and the four-state reset check.
The layout picture is ``r23_final_integrity.png``. ``make views`` wrote
the base's hand-off views, whose abstract LEF and pin order equal the
committed ones. It then wrote the integrity level's views, and
``make views-pins-equal`` found the same pin order in both.

Not yet run
-----------

The release run from a clean checkout (``signoff run --release``) and the
v1.1 tag.
