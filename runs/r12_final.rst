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
clock tree             setup +0.2 ps after repair; 2,176 hold buffers (base 2,049), 1,716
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

ECO stage
---------

The extracted timing before the ECO had setup at +0.3 ps and hold at
-9.9 ps (TNS -181 ps). The threshold voltage swaps (168 cells) left 25
endpoints under the 5 ps hold target, and the clock-side step then
stopped with a crash in OpenSTA::

    /usr/include/c++/14/bits/stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
    7# sta::Properties::getProperty(sta::PathEnd*, ...)

The step read each path end of a search after swapping cells for the one
before, and a swap frees the path ends. The base had one such endpoint and
never read a second. The step now names the endpoints before the loop
(flow/eco_apply.tcl). The change touches a base script, so the base's ECO
and final stages ran again: the routed database, DEF and netlist came out
byte-equal to the first r12 build, and the GDS differs only in its time
stamps. The integrity ECO then gave setup +3.5 ps and hold +2.0 ps in the
flow's extracted timing (168 swaps, 9 on the clock side).

First integrity sign-off
------------------------

The first sign-off run of the integrity database failed one item::

    FAIL  clocks       21 of 22 items passed, 925 s
            fail port_skew/func/SS/dl_clk: 0.046522 ns (at most 0.044444), g_tx_replay[1].u_tx_replay/g_bank[0].g_half[0].u_sram/read_data[55]$_DFF_P_/CLK at 0.3743, mean 0.3278; 1 of 586 port registers over

The register is the first of a scan chain behind a scan input port. The
tree stage balances the registers behind data ports only, and the chains
are regrouped after it, so this register's leaf was never looked at as a
port register's. The ECO stage now gives the clock buffers above a late
port register their faster twins, leaf first, while the register is
within 1 ps of the bound, and keeps a swap only when the worst hold and
setup slack do not fall. On a copy of this database, one leaf buffer swap
took the register from above the bound to +36.7 ps from the mean in the
ECO's own timing, with setup and hold unchanged (+3.5 ps, +2.0 ps).

The rest of the first integrity sign-off passed (29 checks), with these
figures::

    figures: bench_payload_gbps=139 bench_nac_replay_cycles=11 bench_afc_credit_cycles=6 synth_cells=71161
      ... cell_area_um2=11272 wire_length_um=5.5845e+05 power_mw=109.53 period_ns=0.88889
      setup_slack_ns=0.003486 hold_slack_ns=0.001981 timed_endpoints=50975 ...

Two own checks failed on their own set-up, not on the design:

* The floorplan check read the final database, where fill cells stand in
  the channels that placement keeps free (``channel at x 188.9 y 5.9 is
  kept out and holds only read registers and buffers (FILLER_14_3498,
  ...)``). It now reads the placed database, as for the base, and passes:
  the 16 macros keep the base's names, places and orientations, and the
  synthesized integrity netlist fills 48.8% of the frozen core. Its bad
  case (one macro moved by one site) is caught.
* The four-state reset check stopped in Icarus (``RESET XCHECK FAIL:
  iverilog could not compile the design (exit 134)``), because the
  integrity bench's macro model writes package variables, which Icarus
  does not compile. The check now takes the base's macro model for the
  integrity copy, and passes (448 samples, no unknown).

The SLVT share is 27.64% (limit 28%), the scan shift passes through all 24
chains, and the DR1 window check gives hold +75.2 ps at SS and +4.0 ps at
FF.

Second integrity sign-off
-------------------------

The base's ECO and final stages ran again for the changed ECO script and
gave the same routed database (``6_final.odb``, DEF and netlist
byte-equal), as the ECO found no late port register there (``port skew:
0 clock buffers swapped``). The integrity ECO swapped one clock buffer::

    port skew: g_tx_replay[1].u_tx_replay/g_bank[0].g_half[0].u_sram/read_data[55]$_DFF_P_/CLK at +36.7 ps from the mean of dl_clk, bound 43.4 ps
    after    setup WNS     3.5 ps  hold WNS     2.0 ps  (168 swaps, 9 on the clock side, 1 for port skew)

Sign-off then read 36.7 ps for that register against the bound of 44.4 ps,
and failed only on the pending row, which no miss was left under::

    port_skew/func/SS/dl_clk pass 0.036707 ns (at most 0.044444), ... read_data[55]$_DFF_P_/CLK at 0.3645, mean 0.3278; 0 of 586 port registers over
    fail pending/port_skew/func/SS/dl_clk: nothing fails under the pending row ...: remove the row

The row was removed and the run repeated (runs/r12_signoff_integrity.txt).

=================================  ============  ============
integrity sign-off                 first         final
=================================  ============  ============
setup, SS                          +3.5 ps       +3.5 ps
hold, FF                           +2.0 ps       +2.0 ps
dl_clk port skew, SS               46.5 ps       36.7 ps
power, workload at SS              109.5 mW      109.5 mW
IR drop VDD, VSS                   1.54%, 2.45%  1.54%, 2.45%
wire length                        558,450 um    558,450 um
=================================  ============  ============

Base against integrity, both final:

=================================  ============  ============
figure                             base          integrity
=================================  ============  ============
cells at sign-off (synthesis)      60,655        71,161
logic cell area                    9,631 um2     11,272 um2
timed endpoints                    46,963        50,975
wire length                        491,590 um    558,450 um
setup, SS                          +13.5 ps      +3.5 ps
hold, FF                           +1.6 ps       +2.0 ps
SLVT share                         24.1%         27.6%
power                              105.6 mW      109.5 mW
=================================  ============  ============

The integrity revision's views were written after sign-off
(runs/r12_views.rst).

Release
-------

The release is the state of this run. ``build/`` began empty, and every
database was built in it: the base at 1967351 (its flow inputs, and its
routed database, are unchanged up to the release commit), the integrity
revision's synthesis at a1bfc3a, its placement at 6aaa7e9 and its ECO and
final stages at accaa30. No single-commit rebuild of both levels from an
empty build folder was run after the last flow change. ``make`` finds
every stage of both levels up to date at the release commit, since each
stage is stamped by the content of its inputs.

Both levels passed ``signoff run --release``: the base with 30 checks
(runs/r12_release_base.txt), the integrity revision with 31
(runs/r12_release_integrity.txt), each ending in ``SIGNOFF PASS``.
