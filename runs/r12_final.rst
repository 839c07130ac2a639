r12: both revisions from an empty build folder, to sign-off
===========================================================

The machine was new, so ``build/`` began empty. ``make final`` rebuilt
the base at 1967351 in ``build/flow/base`` (8 threads, 1 h 56 min), and
the integrity revision was built at 6aaa7e9 and 7dcdd6a in
``build/flow/integrity`` (8 threads) after the trials of runs r10 and r11.
Both were then signed off with ``signoff run --record`` and the own
checks, as ``make signoff`` runs them, and the base also with
``signoff run --release``.

Base revision
-------------

The base's flow inputs have not changed since r08, and the rebuild gave the
same database figures. Sign-off (``--record``, 4 cores) and the release
run (``--release``, 3 cores, runs/r12_release_base.txt) both end in
``SIGNOFF PASS``, the release run with its record check within bounds::

    figures: bench_payload_gbps=139 bench_nac_replay_cycles=11 bench_afc_credit_cycles=6 synth_cells=60655
      ... setup_slack_ns=0.013548 hold_slack_ns=0.001611 ...
    SIGNOFF PASS winkle_dl: 30 passed; not applicable: frozen, antenna, levels, faults

===================  ============  ============
figure               r08           r12
===================  ============  ============
setup, SS            +13.5 ps      +13.5 ps
hold, FF             +1.6 ps       +1.6 ps
wire length          491,590 um    491,590 um
power                105.6 mW      105.6 mW
===================  ============  ============

Own checks on the base: floorplan, SLVT share (24.09%), scan shift of all
24 chains, the clock report with the DR1 window (hold +65.4 ps at SS,
+4.7 ps at FF), the four-state reset check (448 samples, no unknown),
``prove-decide`` and ``prove-abort`` pass, and the bad cases of the two
proofs fail as they must.

Integrity revision
------------------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              71,142 cells in the synthesis report; the splice gave 188 of 280
                       modules (35,427 cells) the base's gates
migration              37,141 cells matched by name, 29,234 new; density peak 5.65 to 0.88
                       after 20 rounds, 3 bins over d_max + delta
global placement       from the migrated start, timing- and routability-driven, +2.8% area
                       in repair
detailed placement     HPWL 456,775 um (base 408,129 um); setup WNS -68.5 ps, TNS -396 ps;
                       38,600 matched cells moved 14.3 um on average, 51.1 um at the 99th
                       percentile, 148.3 um at most, 36,800 by more than one row
clock tree             setup +0.2 ps after repair; 2,176 hold buffers (base 131), 1,716
                       chain hops between leaves (base 1,574); 138 early port registers
                       delayed by a buffer
global route           no overflow, 27.3% usage (base 24.0%); setup +0.03 ps after repair,
                       75 hold buffers
=====================  ====================================================================

The worst path at detailed placement ran from ``read_bank_delay[1]`` of
the second receive buffer, through the read data multiplexer, the
checker's fold and its 16-bit compare, to ``data_valid`` in
``u_rx_deliver`` (-68.5 ps). The tree's repair closed it. The migration's
figures after spreading (``3_migration.txt``) and after detailed
placement (``3_migration_final.txt``) are the stage's own reports. Most of
the displacement comes from the global placement that follows the
diffusion (runs r11 and the specification, Global placement from the
migrated start).

The clock tree stage needed 17 times the base's hold buffers. They went to
scan inputs (the first report line names
``g_rx_buffer[0].u_rx_buffer/g_table[5].length[1]$_DFF_P_/SI``) and cost
1.4% of area. The cause was not taken further in this run.
