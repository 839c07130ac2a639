# Winkle-DL

Winkle-DL is the UniPro data link layer of a UFS 5.0 device controller, as a
hard block in ASAP7 at 1.125 GHz. It moves eight 17-bit symbols per cycle in
each direction between the PHY adapter (west) and the network layer (east),
keeps a replay buffer and a receive buffer of 4 KB for each of the two
traffic classes in 16 register-file macros, and is configured over
AXI4-Lite. A 289-bit pass-through bus crosses it from north to south on its
own clock. It is built in two revisions with one outline and one pin order:
the base revision and the integrity revision, which keeps a CRC of every
frame held in either buffer, checks it on every read and halts the link on
the first failure.

![routed layout of the base revision, run r23](runs/r23_final_base.png)

The picture is the routed base revision of release 1.1 (run r23);
runs/r24_final_integrity.png is the routed integrity revision of release
1.1 (run r24), and runs/r13_final.png the integrity revision of release
1.0. In each, the PHY-side logic is in the west, the replay
macros along the north edge and the receive macros along the south edge,
with the intake, delivery and registers in the east. runs/r12_new_cells.png
marks the cells that the integrity revision places afresh.

## Targets

All at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Release 1.0's
figures come from run r13, the rebuild of both levels from a clean
checkout of commit 06b2ad3 (runs/r13_release.rst). Release 1.1's come
from run r23 for the base revision (runs/r23_release_1_1.rst) and run r24
for the integrity revision (runs/r24_integrity_1_1.rst), both signed off
in the working checkout; runs/signoff.csv holds the figures of the last
sign-off of each level.

| target | limit | 1.0 base (r13) | 1.0 integrity (r13) | 1.1 base (r23) | 1.1 integrity (r24) |
|---|---|---|---|---|---|
| dl_clk setup | 888.889 ps | +13.5 ps | +3.5 ps | +17.5 ps | +4.9 ps |
| hold | 0 at SS, TT and FF, 8 ps uncertainty | +1.6 ps at FF, func and shift | +2.0 ps at FF, func and shift | +6.6 ps at FF, func and shift | +7.4 ps at FF, func and shift |
| cfg_clk | 1777.778 ps, synchronous to dl_clk, 50 ps pin window | met; own DR1 check: hold +65.4 ps at SS, +4.7 ps at FF | met; own DR1 check: hold +75.2 ps at SS, +4.0 ps at FF | met; own DR1 check: hold +84.1 ps at SS, +11.3 ps at FF | met; own DR1 check: hold +83.4 ps at SS, +14.3 ps at FF |
| fab_clk | 1000 ps, asynchronous | met | met | met | met |
| shift mode | 100 MHz | met, hold +1.6 ps at FF | met, hold +2.0 ps at FF | met, hold +6.6 ps at FF | met, hold +7.4 ps at FF |
| port registers | within 5% of the period of the mean arrival | met | met; dl_clk worst 36.7 ps against 44.4 ps | met, worst 23.8 ps | met, worst 17.7 ps |
| payload throughput | at least 137 Gb/s | 139 Gb/s | 139 Gb/s | 139 Gb/s | 139 Gb/s |
| NAC to first replayed symbol | at most 12 cycles | 11 | 11 | 12 | 12 |
| AFC to usable credit | at most 6 cycles | 6 | 6 | 6 | 6 |
| SLVT share | at most 28% of cells | 24.1% | 27.65% | 23.05% | 27.35% |
| slew | 320 ps | met | met | met | met |
| utilization | near 44% (base), near 48% (integrity) of the core, synthesized netlist | 44% (frozen outline) | 48.8% | frozen outline | frozen outline |
| die area | at most 30,315 um2 | 30,315 um2 (244.08 x 124.20 um) | 30,315 um2 | 30,315 um2 | 30,315 um2 |
| static IR drop | at most 3% per rail, 3 mW per macro | VDD 1.43%, VSS 1.84% | VDD 1.54%, VSS 2.45% | 2.48% worst rail | 2.20% worst rail |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS | no class beyond a stock block's | clean | clean | clean | clean |
| power | none set | 105.6 mW (estimate) | 109.5 mW (estimate) | 105.4 mW (estimate) | 109.5 mW (estimate) |
| cells | planned 48,000 (base), 52,000 (integrity) | 60,655 | 71,161 | 66,531 placed, 61,261 synthesized | 78,083 placed, 71,826 synthesized |

The macro power, the IR drop and every timing figure through a macro pin
rest on the register file's typical-only Liberty view, so they are
estimates (doc/integration.rst, Estimates).

## Status

Release 1.0 (commit 06b2ad3, tag v1.0) is signed off: run r13 rebuilt both
levels from a clean checkout with an empty build folder, and `make signoff`
and `signoff run --release` ended with `SIGNOFF PASS` on the base revision
(`winkle_dl`) and the integrity revision (`winkle_dl_integrity`), with every
own check passing on each (runs/r13_release.rst).

Release 1.1 is the RTL of this branch. Its layouts are:

- base revision: run r23, on the base RTL, which is unchanged since commit
  2e99317, and the flow of 975ece3 (runs/r23_release_1_1.rst);
- integrity revision: run r24, on the integrity patch of commit 9a628e1
  and the same flow (runs/r24_integrity_1_1.rst).

Both ended `make signoff` with `SIGNOFF PASS` (29 checks on the base, 30 on
the integrity revision) and every own check passing, in the working
checkout. `make views` wrote both levels' hand-off views, and
`make views-pins-equal` finds the same pin order in both. The hand-off
constraints are one SDC for each mode and corner with the port budgets
resolved to plain delays, which a plain OpenSTA session reads. Both levels
pass the bench with the three bench figures within their goals (139 Gb/s,
12 and 6 cycles). `signoff run --release` then passed on both levels on
these databases, in the working checkout at c7b298e with the bench as it
stands (`SIGNOFF PASS`, 30 checks on the base, 31 on the integrity
revision; runs/r24_release_base.txt and runs/r24_release_integrity.txt).
The release run from a clean checkout, which rebuilds both levels from an
empty build folder before `make signoff` and `signoff run --release`, has
not been done for release 1.1, and there is no v1.1 tag.

`signoff` is the project's sign-off and a required tool: only its
`SIGNOFF PASS` counts as signed off. signoff/pending is empty.

Open items, each with its cause:

- Release 1.1: the release run from a clean checkout and the v1.1 tag. A
  rebuild of both levels from an empty build folder takes about four hours
  on this machine (run r13), with one detailed route at a time.
- A withdrawal on `nl_rx` drops the beats read ahead, and the TC1 frame
  that goes first is read only then, so up to four cycles without a beat
  can follow the end of such a hold while frames wait (interface note,
  Network layer, receive stream). A network layer that takes every beat
  never meets it. No gap would need a read-ahead queue for each class.
  The bench's `rx_hold` case checks the bound of four; it also passes on
  the RTL of d6989ce, which had the same gap and lost frames besides.
- Why the tree builder dropped a clock gate's pin on the base was not
  found. It happened in both base trees of one placement (runs r22a and
  r22b), on one of 115 clock gates, and in no integrity tree; the clock
  tree stage now catches and mends it.
- The hold margin at FF is thin: +6.6 ps on the base (r23) and
  +7.4 ps on the integrity revision (r24). The global route stage
  repairs hold to 10 ps on its estimate, which puts the dl_clk registers
  28.4 ps later at FF than the extraction (`make hold-estimate`, run r15)
  because the platform's layer table cannot model the tree's double
  spacing (`make wire-rc`, run r16); the hold stage, which aims at 8 ps,
  costs a second detailed route for each level.
- Setup margin on the integrity revision is +4.9 ps (r24).
- The NAC latency is 12 cycles in one case (two cuts ahead of a one-symbol
  frame), at the limit of 12, with no margin.
- Under two faults, release 1.1 recovers slower than 1.0 in one case: a
  replayed TC0 SOF garbled while a new TC1 frame preempts the replay waits
  for the peer's replay timer (1,003 cycles in the reference model against
  69), because the decision cannot see where the stray TC0 frame ends
  (doc/specification.rst, Release 1.1, Options weighed).
- Integrity revision, found by reasoning and not mended: a receive buffer's
  check judges a frame when its last word is read, and the link halts from
  that verdict, not from the frame's `eof` beat on `nl_rx` (cycle E). A
  frame of one or two beats can be read whole into the delivery's skid
  queue while the network layer holds the stream, so a hold that lasts
  more than about 16 cycles after that read puts the halt more than 16
  cycles before E, where the
  interface note has `pa_rx` still applied and events still set. In the
  same case, a TC1 frame that is complete behind a failing TC0 frame read
  ahead is not put ahead of it, since a failed check ends withdrawal; it
  stays in its buffer at the halt. The bench's integrity cases release
  their holds soon after the damaged frame is complete and do not reach
  either.
- Cases the bench does not reach:
  - a bad or cut TC1 frame opened on stray data, or an AFC or NAC with a
    bad CRC inside a TC0 remainder, which the peer cannot send without
    closing its own open TC0 frame (worked only in the reference model's
    directed cases), and a peer that cuts a TC0 remainder at a replay;
  - the replay timer variant of the frame-length defect, which shares its
    mend with the NAC variant that the bench tests;
  - `nl_tx_full` rising early while beats wait in the intake's skid queue
    (it then rises with the commit, a cycle later), and a network layer
    held up by it, which the bench's source cannot show;
  - a lone INIT(0) cycle is judged by the link state of the next valid
    cycle, so one followed by `CONTROL.LINK_ENABLE` cleared is not counted;
    the `LINK_ENABLE` case of the down-link events passed on the RTL before
    its mend too, so it guards against regression only;
  - the AFC threshold bench builds only `REPLAY_FRAMES` = 13 and sends TC0;
  - the bench's peer follows the start-up restart rule too, but no case
    damages the block's INIT cycles on their way to it, so the peer's own
    restart is never exercised;
  - the integrity bench's follower of a damaged frame hits the one-cycle gap
    at lengths 68 and 72 only as the receive timing stands; followers of 80
    to 88 symbols were left out, because the bench flags an AFC on `pa_tx`
    from E + 5 where the interface allows E + 6.
- Random runs with seeds 8 and 9, which are not among the bench's runs, end
  with STATUS bit 2 (receiver discarding) set. A NAC-inside fault at the end
  of the traffic leaves the class discarding until its next frame, which
  the interface allows; `run_random` sends one good frame a class before its
  last check.
- The reference model still takes INIT(0) cycles two by two and still
  closes an open TC0 frame at a TC1 CRC or length error (doc/protocol_model.rst,
  What the models leave out).
- The soft keep-out held free in the middle band for the integrity logic
  (1,250 um2, 96.88 x 12.90 um) stays empty in both revisions, because the
  shared macro placement hook creates it in both. Cells cover 5.6 um2 of it
  in the base of r21 (`flow/keepout.tcl` on the placed database) and 8.1 um2
  in the integrity revision of r24 (its floorplan check).
- The clock tree stage's hold repair counts its buffers from zero again
  partway through the base's run and not the integrity revision's, so its
  log overstates the integrity revision's share; the databases of run r17
  hold 1,313 and 1,502 hold buffers. The cause was not taken further.
- Two mutants survive when a draw picks them: `tc0_after` inverted in
  `dl_rx_decide` (seen on the base), and the abort term of
  `dl_rx_crc_lanes` (seen on both levels, on the base in the release run
  of r24). No input reaches either: `make prove-decide`
  and `make prove-abort` prove them by k-induction, and each fails on a bad
  case. Sign-off's own proof runs out of time, so they stay survivors there.
- Three ports have one or two gates ahead of their register, against the
  rule that every port is registered directly: `nl_tx_ready` and
  `nl_tx_full`, `nl_rx_ready` (a clock-gate enable) and
  `axi_bready`/`axi_rready`, each within its budget (doc/integration.rst).
- The integrity netlist is 17.3% larger than the base in cells, against the
  requirements' "about 8% more logic" (runs r09 and r12).
- The integrity placement is not a pure migration: the base's global
  placement continues from the migrated locations, since the diffusion
  spread alone missed setup by 1,126 ps and 753 ps (runs r10 and r11).


## Integrity revision

The integrity revision is built on the base. `make integrity-final` copies `rtl/`
and `tb/` to `build/integrity`, applies `eco/integrity_rtl.patch` and
`eco/integrity_tb.patch`, and synthesizes the copy with the base's settings.
Every module whose RTL is unchanged then takes the base's synthesized gates
(`flow/splice.py`), since Yosys renumbers the gates of unchanged modules.
The placement stage starts from the base's placed database: cells that
match a base cell by name start at its place, new cells at the centroid of
their neighbours, and the diffusion method of "Diffusion-Based Placement
Migration" (Sections 4.1 to 4.3) spreads them. The migration alone missed
setup by 1,126 ps and 753 ps at placement (runs r10 and r11), so the base's
global placement continues from the migrated locations before detailed
placement. The clock tree, routing, the ECO and hold stages, fill and GDS are the
base's own. The sign-off configuration freezes the base's ports, pins, pin
order and outline, and the own checks hold the 16 macros to the base.

The synthesized integrity netlist has 71,142 cells against the base's
60,671 in the same report (+17.3%), against the requirements' "about 8%
more logic" (runs r09 and r12, specification, Integrity revision, Size).
The logic was neither padded nor cut.

## RTL freeze

The RTL is frozen at commit cf6442a (`REPLAY_FRAMES` = 8). The outline was
fixed from its synthesized netlist (run r06): 8,080 um2 of cells and 4,494
um2 of macros at 44% give a core of 239.76 x 119.88 um (28,742 um2) in a
die of 244.08 x 124.20 um (30,315 um2). Later RTL changes need a reason from
a report, a review finding or a failing test. Coverage runs in CI from the
freeze on.

One change followed the freeze. The four-state reset check could not
compile `dl_rx_decide` in Icarus, which takes no packed array indexed twice
by loop variables in a procedure. The two procedures were rewritten with
one-dimensional temporaries, and Yosys's equivalence check proves the new
module equal to the frozen one (402 points, induction over two cycles).

A second change followed the static IR drop report of r07. The register
files drew 6.2 mW each on the workload, almost all of it in their two clock
pins, which were clocked in every cycle. Each macro port now has a clock
gate of its own in `dl_sram_128x64`, opened only in the cycles that use the
port (4% to 53% of cycles on the r07 workload). The function is unchanged,
since a port that is not enabled ignores its clock edge; the bench and the
four-state reset check pass (runs/r08_grid.rst).

Release 1.1 changes the RTL after the freeze. Each change has a failing
check as its reason, a bench case or a model check that fails on the RTL
before it and passes after it; the changes, their cases and the runs that
showed them are listed in runs/r18_sof_fault_1_0.rst,
runs/r21_release_1_1.rst, runs/r23_release_1_1.rst and
runs/r24_integrity_1_1.rst.

The changes reach many modules of both paths, so release 1.1 is a new
layout of both levels from `rtl/` and `eco/`, in the frozen outline with
the same pins, pin order and macro places, and not a functional ECO on the
1.0 databases. The ECO scripts written for the one-module change
(`flow/release_1_1.mk`, `flow/eco_function.tcl`, `flow/eco_route.tcl`,
`flow/eco_function_fill.tcl`, `flow/eco_retry.sh`, `flow/eco_netlist.py`,
`eco/nac_rtl.patch` and `eco/release_1_0_files.txt`) stay in the tree
outside the build and CI. They run at commit f494ca8 (runs/r19_eco_route.rst).


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `winkle_dl` |
| `tb/` | self-checking testbench and the macro model |
| `model/` | reference model and the Murphi protocol models |
| `flow/` | constraints by mode, OpenROAD-flow-scripts settings, hooks, floorplan, scan, ECO and view scripts |
| `scripts/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, review table, protocol model notes |
| `runs/` | run table, run records, layout pictures, report excerpts and `signoff.csv` |
| `tests/cases/` | inputs written for the project's own checks, good and bad |
| `eco/` | the integrity revision: RTL and testbench patches on the base, its file list and bench runs |
| `views/` | committed hand-off files: the abstract LEF and the pin order, generated by `make views-abstract` |

## Make targets

| target | what it does |
|---|---|
| `make ci` | the test command below |
| `make lint` | Verilator lint of the RTL |
| `make model` | the Murphi protocol models (outside CI) |
| `make place`, `cts`, `grt`, `route`, `eco`, `hold`, `final` | the flow up to that stage; each stage runs again only when the content of its inputs changed (synthesis hashes `design.json` without its bench runs); `RESTAMP=1` stamps a stage whose result exists without running it, only for a change of the hash or of an input that cannot reach the result |
| `make views` | the hand-off views in `build/views/NAME` after sign-off: GDS, LEF, Liberty for SS, TT and FF each from its own session, netlist, the sign-off SPEF, one resolved SDC for each mode and corner (`NAME_func_SS.sdc` to `NAME_shift_FF.sdc`, port budgets as plain delays, read back in a plain OpenSTA session by `scripts/check_handoff_sdc.sh`), pin order, and the model timed against the block |
| `make views-abstract` | the LEF, netlist, GDS and pin order alone; `make signoff` writes them before the run, which compares the LEF and pin order with `views/` |
| `make own-checks` | floorplan, SLVT share, scan shift, clock tree and DR1 window, four-state reset, the `dl_rx_decide` and `dl_rx_crc_lanes` proofs |
| `make integrity-final` | the integrity revision: `rtl/` and `tb/` copied to `build/integrity` with the patches of `eco/`, then synthesis with the base's gates for unchanged modules, floorplan, placement migration from the base's placed database followed by global placement, and the base's later stages |
| `make integrity-own-checks` | the own checks on the integrity database, with the 16 macros held to the base's final database |
| `make bench-afc-threshold` | a bench of the top built with `REPLAY_FRAMES` = 13, for the AFC threshold's clamp at 8 (the sign-off bench builds the default of 8) |
| `make scan-shift-bad`, `clock-report-bad`, `prove-decide-bad`, `prove-abort-bad`, `integrity-check-floorplan-bad`, `views-sdc-bad`, `clock-pins-bad` | the own checks on inputs that must fail (`clock-pins-bad`: the clock tree stage's clock pin check on the placed base with one clock gate's pin taken off) |
| `make views-pins-equal` | compares the two revisions' pin order files |
| `make signoff-base`, `signoff-integrity` | one level's build to GDS, `signoff run --record` and the own checks (the integrity level needs the base's placement and final database); `make signoff` runs both |
| `make hold-estimate` | hold at FF as the global route stage estimated it against the routed extraction, endpoint by endpoint, each clock's arrival at its registers, and the clock nets' wire capacitance |
| `make wire-rc` | the platform's layer table on the routed base's wire lengths against the extraction, by kind of net |

## Tools

The project needs the `signoff` command installed on the machine (it is the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, and rumur for `make model`.

## Test command

    make ci

`.ci/run` installs what it uses and runs this command. It runs the lock,
design, bench, coverage and mutant checks of both levels, the own checks
that need no routed database (with the AFC threshold bench and the
hand-off SDC check's bad case), the base's flow through placement with
the clock pin check's bad case and `signoff run --early` on it, and
`signoff run --early` on the integrity revision's synthesized netlist.
On a fresh clone of 22d2fbb, with an empty build folder and an empty
HOME, beside the integrity revision's detailed route and at a lower
scheduling priority, it passed in 24 minutes (1,455 s). Its draw of
mutants left the integrity level's survivor in `dl_rx_crc_lanes` (listed
under Status) and none on the base. Earlier CI runs and their times are
listed in runs/r24_integrity_1_1.rst.
