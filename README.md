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

![routed layout of the integrity revision, run r13](runs/r13_final.png)

The picture is the routed integrity revision of run r13: PHY-side logic in
the west, the replay macros along the north edge and the receive macros
along the south edge, with the intake, delivery and registers in the east.
runs/r12_new_cells.png marks the cells that the integrity revision places
afresh.

## Targets

All at SS, 0.63 V, 100 C with 5% OCV, hold also at FF. Every figure comes
from run r13, the release 1.0 rebuild of both levels from a clean checkout
of commit 06b2ad3 (runs/r13_release.rst, runs/r13_release_base.txt,
runs/r13_release_integrity.txt). Each equals run r12's. Every base
figure equals run r14's, a rebuild of the base at 1d2234e on another
machine (runs/r14_rebuild.rst), and every integrity figure equals run
r16's, a rebuild of the integrity layout at e9ba2c1 on that machine
(runs/r16_integrity_rebuild.rst). runs/signoff.csv holds both levels'
main figures.

| target | limit | base (r13, 06b2ad3) | integrity (r13, 06b2ad3) |
|---|---|---|---|
| dl_clk setup | 888.889 ps | +13.5 ps at SS (sign-off, extracted) | +3.5 ps at SS (sign-off, extracted) |
| hold | 0 at SS, TT and FF, 8 ps uncertainty | +1.6 ps at FF, func and shift | +2.0 ps at FF, func and shift |
| cfg_clk | 1777.778 ps, synchronous to dl_clk, 50 ps pin window | met; own DR1 check: hold +65.4 ps at SS, +4.7 ps at FF | met; own DR1 check: hold +75.2 ps at SS, +4.0 ps at FF |
| fab_clk | 1000 ps, asynchronous | met | met |
| shift mode | 100 MHz | met, hold +1.6 ps at FF | met, hold +2.0 ps at FF |
| port registers | within 5% of the period of the mean arrival | met (sign-off clocks check) | met; dl_clk worst 36.7 ps against 44.4 ps, after one clock buffer swap in the ECO stage |
| payload throughput | at least 137 Gb/s | 139 Gb/s | 139 Gb/s |
| NAC to first replayed symbol | at most 12 cycles | 11, or 12 when the cut cycle already ends two frames and the first frame to replay has one or two payload symbols (interface note, Latency) | 11, or 12 as in the base |
| AFC to usable credit | at most 6 cycles | 6 | 6 |
| SLVT share | at most 28% of cells | 24.1% of the final netlist | 27.65% of the final netlist |
| utilization | near 44% (base), near 48% (integrity) of the core, synthesized netlist | 44% (frozen outline) | 48.8% of the frozen core (synthesized netlist) |
| die area | at most 30,315 um2 | 30,315 um2 (244.08 x 124.20 um) | 30,315 um2, the base's outline |
| static IR drop | at most 3% per rail, 3 mW per macro | VDD 1.43%, VSS 1.84% | VDD 1.54%, VSS 2.45% |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 power only | M2 to M7, M8 and M9 power only |
| DRC, LVS | no class beyond a stock block's | clean | clean |
| power | none set | 105.6 mW on the workload at SS, 71.1 mW in the macros (estimate) | 109.5 mW on the workload at SS (estimate) |
| cells | planned 48,000 (base), 52,000 (integrity) | 60,655 (sign-off count) | 71,161 (sign-off count) |

The macro power, the IR drop and every timing figure through a macro pin
rest on the register file's typical-only Liberty view, so they are
estimates (doc/integration.rst, Estimates).

## Status

Both revisions are signed off, and release 1.0 is commit 06b2ad3. In run
r13 both levels were rebuilt from a clean checkout of that commit with an
empty build folder. `make signoff` ended with `SIGNOFF PASS` on the base
revision (`winkle_dl`) and on the integrity revision
(`winkle_dl_integrity`), and with every own check passing on each, and
`signoff run --release` then passed on each level (runs/r13_release.rst,
runs/r13_make_signoff.txt, runs/r13_release_base.txt,
runs/r13_release_integrity.txt). The rebuild took 4 hours 7 minutes of
wall time. Later commits change the integrity bench, the CI target and
the records, and add the hold trial below, and none of the flow's stage
inputs.

Run r14 rebuilt the base revision at 1d2234e from an empty build folder
on a new machine with `signoff` 1.6d: `SIGNOFF PASS`, every own check
passing, and every figure equal to r13's (runs/r14_rebuild.rst,
runs/r14_signoff.txt). Run r16 rebuilt the integrity revision there from
global route at e9ba2c1, which changes no flow stage's input since
release 1.0: `SIGNOFF PASS` (30 checks), every own check passing, and
runs/signoff.csv unchanged, so each integrity figure equals r13's
(runs/r16_integrity_rebuild.rst).

`signoff` is the project's sign-off and a required tool: only its
`SIGNOFF PASS` counts as signed off. signoff/pending lists no open item.

### Release 1.1, in progress

Release 1.1 makes one link error owe one NAC: release 1.0 sends two when a
TC0 SOF is garbled while a TC1 frame preempts that frame (doc/specification.rst,
Release 1.1). The change is in `dl_rx_decide` alone (eco/nac_rtl.patch) and
is built as a functional ECO on each level's routed 1.0 database. What has
landed so far:

- The rule, the options weighed and the case that decides it are in the
  specification, and the rule is in the interface note (Errors and NAC). The
  findings of a review of the changed plan are in doc/design_review.rst
  (N1 to N10), and the rule was revised after three of them.
- The bench garbles a TC0 SOF on `pa_rx` under a TC1 preemption in 32 cases
  (run `test=preempt,then=sof_fault`). On the 1.0 RTL, 24 of them send two
  NACs on both revisions (runs/r18_sof_fault_1_0.rst, the failing reference),
  and with the change all 32 send one, on both revisions. The other eleven
  runs pass, and the three figures are unchanged: 139 Gb/s, 11 and 6 cycles.
- Two more cases in the same run add a second error after the rest of the
  TC0 frame, with the 147-symbol TC1 frame and the SOF in lane 3. An AFC
  with a bad CRC right after the TC0 CRC sends the second NAC (two in all,
  CRC_ERRORS up by one). The next TC1 SOF garbled into a payload symbol
  sends none, and the lost TC1 frame comes back with the replay that the
  first NAC starts (every frame is in 60 cycles after the fault).
  Both pass with the change on both revisions and have not been run on the
  1.0 RTL.
- `make model` passes every check, the fault run included, with the rule in
  the message model and the reference model (doc/protocol_model.rst).
- `make prove-decide` still holds on the changed module.
- Synthesis of the changed module alone: 1,223 released cells (111 flops)
  give way to 1,315 (122 flops) in the base and 1,259 (122 flops) in the
  integrity revision. Every other module keeps its released gates.
- The ECO flow (`make eco-function`, `eco-final` and their integrity twins)
  is written. Run r17 ran its first stage on the base (runs/r17_eco.rst),
  from the base's rebuilt 1.0 final database, whose ECO stage read as in
  r13 (setup +13.5 ps, hold +1.4 ps at the flow's check). It removed 1,154
  released cells and added 1,315 new ones and 11 hold buffers, which moved
  4.08 um on average (8.52 um at most) from their centroids while every
  released cell stayed locked. 38 runs of the scan chains were restitched,
  and four chains changed length (487 to 512 flops). Rerouting only the
  2,725 changed and neighbouring nets stopped on DRT-1231 at pins of
  untouched nets, twice, so the retry did not converge (as in run r14).
- Run r19 (4aaedbb, runs/r19_eco_route.rst) took the fallback: every net
  loses its wires after the incremental global route and keeps its released
  guide (`ECO_REROUTE = all`). The detailed route ended clean in 1 hour 27
  minutes with no DRT-1231 (wiring +3.3%). The ECO stage then read setup at
  -110.7 ps before its threshold voltage swaps and -25.5 ps after them, on
  paths through the new gates of `dl_rx_decide`, and stopped (FLW-0940).
  The ECO's repair had timed the new gates on placement parasitics, which
  read those paths at +6.6 ps: the new nets, routed round the released
  wiring, came out with two to three times the estimated capacitance. The
  stage now repairs the new gates a second time on the global route of the
  changed nets, with a setup margin of 50 ps for the 47 ps by which that
  global route read the worst path better than the routed extraction, and
  without the moves that reconnect pins of held nets. A trial stopped at
  global route (`ECO_STOP=global_route`) took the block from -63.5 ps to
  +53.8 ps there with 4 more cells. The ECO route after that repair has not
  been run, so whether setup closes after routing is open.
- The stage had also removed ten of the clock tree's dummy loads
  (`clkload*`) as buffers without loads, with the three hold buffers that
  the change left without loads. It now keeps every buffer that had no load
  in the released database (a trial kept the ten and removed the three),
  and the base's [frozen] table lists the three hold buffers.
- The new cells of r19 sit in one solid diamond at the centroid of the
  released module's cluster (runs/r19_eco_cells.png against
  runs/r19_released_decide.png), denser than the released gates, which is a
  likely cause of the detours. Spreading them over the sites that the
  released gates left has not been tried.
- Run r19 also rebuilt the integrity revision's 1.0 database from its
  floorplan through its final database and GDS, the start of its ECO. Its
  ECO stage read setup +3.5 ps and hold +2.0 ps, as in r13.

The tag v1.0 (06b2ad3) still builds: in run r19 its test command, `make
ci`, passed from a checkout of the tag with an empty build folder, in 48
minutes at low priority beside a detailed route. The lock check was not
applicable in that folder; the other checks passed. One mutant survived on
the base, the abort term of `dl_rx_crc_lanes` that `make prove-abort`
proves unreachable, and two on the integrity revision: that term and the
`dl_integrity_mark` term that the bench catches from bc02b83 on (both
listed below).

`make lint`, which is not part of the test command, failed at v1.0 and
up to 9947f66 on eight SYNCASYNCNET warnings: the clock gate's model in
tests/cases latches the registered enable with the enable in its
sensitivity list. The warning is now waived inside that model, with the
reason beside it, and `make lint` passes on the RTL.

Release 1.1 is not signed off yet on either level: `signoff` has not run on
a 1.1 layout, the base's ECO route after the repair on the global route has
not run, and the integrity revision's ECO has not run. Release 1.0
(06b2ad3) stays the signed-off release, and the figures above are its own.

Open items, each with its cause:

- Release 1.0 sends two NACs for a TC0 SOF garbled under a TC1 preemption
  (run r18). The RTL change of release 1.1 fixes it; its layout is not
  signed off yet.
- Under two faults, release 1.1 recovers slower than 1.0 in one case: a
  replayed TC0 SOF garbled while a new TC1 frame preempts the replay waits
  for the peer's replay timer (1,003 cycles in the reference model against
  69), because the decision cannot see where the stray TC0 frame ends
  (doc/specification.rst, Release 1.1, Options weighed).
- The bench's SOF fault does not test a bad or cut TC1 frame opened on stray
  data, or an AFC or NAC with a bad CRC inside the remainder, which the peer
  cannot send without closing its own open TC0 frame. Those are worked only
  in the reference model's directed cases. The peer model never cuts a TC0
  remainder at a replay.
- The soft keep-out held free in the middle band for the integrity logic
  (1,250 um2, 96.88 x 12.90 um) stays empty in both revisions, because the
  shared macro placement hook (flow/hooks/macro_place.tcl) creates it in both.
  The integrity placement therefore went round it and moved base cells.
  Cells cover 6.9 um2 of it in the base and 11.7 um2 in the integrity
  revision, which leaves 1,243 and 1,238 um2 unused (`flow/keepout.tcl` on
  the placed databases of run r17).
- The integrity revision's clock tree stage was said to need 17 times the
  base's hold buffers (run r12). The count in the log is misleading: the
  repair's buffer counter starts again partway through the base's run, so
  its closing line gives 131 for the last part only. Both runs found about
  as many hold misses (1,840 and 1,945 endpoints) and grew the area by 1.5%
  and 1.4%, and the databases hold 1,313 and 1,502 hold buffers (run r17),
  14% more in the integrity revision, in line with its 17% more cells. Why
  the counter restarts in one run and not the other was not taken further.
- One mutant survives sign-off's mutant check on the base, in `dl_rx_decide`
  (`tc0_after` inverted). No input sequence reaches it: `make prove-decide`
  proves by k-induction that the term is never set, and fails on a bad case
  (`make prove-decide-bad`). Sign-off's own proof runs out of time, so it
  stays a survivor there.
- Two mutants survive on the integrity revision in the release run, within
  the check's bar, and one from bc02b83 on. The abort term of the receive CRC walk (`dl_rx_crc_lanes`, stuck at 1) is
  unreachable: `make prove-abort` proves it by k-induction and fails on a
  bad case (`make prove-abort-bad`). A second survivor of run r12, the TC0
  marker term of `dl_integrity_mark` (`first_end[2]` stuck at 1 in
  `take_held`), is caught by the bench from bc02b83 on, after the release
  commit. Its new case damages a TC0 frame that starts in lane 6 and lets a
  TC1 frame preempt it inside its last payload word, after the whole frame
  was read, so that the TC0 check result waits over the TC1 frame for the
  TC0 CRC. These six cases run with the credit timeout at its largest value,
  since an AFC waiting at the end of the lead frame would hold the TC0 frame
  back from lane 6. The check that a halt stops the credit timer is
  therefore weaker in them; the other integrity cases keep it.
- Three ports have one or two gates ahead of their register, against the
  rule that every port is registered directly: `nl_tx_ready`, `nl_rx_ready`
  (a clock-gate enable) and `axi_bready`/`axi_rready`, each within its
  budget (doc/integration.rst).
- The hold margin at FF is thin: +1.6 ps in the base (a register-file
  address input, an estimate) and +2.0 ps in the integrity revision (a scan
  chain hop), so the top gets no hold margin from the block there. The
  global route stage repairs hold to 10 ps on its estimate, and routing
  takes up to 27 ps of it from a few dozen endpoints: the estimate puts the
  dl_clk registers 28.4 ps later at FF than the extraction and the cfg_clk
  registers 9.9 ps later (`make hold-estimate`, run r15), because it counts
  1.37 times the extracted wire capacitance on the clock nets and 1.71
  times on the tree's trunk nets, whose non-default double spacing the
  platform's layer table cannot model (`make wire-rc`, run r16; on signal
  nets the table is within 4%). `make hold-trial` is the remedy tried so
  far, outside the flow: after routing, it puts delay cells ahead of the
  endpoints under 8 ps at FF and reroutes every net on the global route's
  guides, since rerouting only the changed nets and their neighbours
  stopped on DRT-1231 in three configurations (run r14). On the base it
  added 41 cells, routed clean in 1 hour 33 minutes, and `signoff` passed
  on the result with hold +6.0 ps at FF and setup +13.6 ps
  (runs/r15_hold_signoff.txt); the SLVT share, scan shift and clock report
  checks pass on it too (run r16). On the integrity revision it added 31
  cells and routed clean, and the flow's own routed check read hold +7.4 ps
  at FF and setup +3.1 ps. Neither `signoff` nor the own checks were run on
  that database (run r16). Its cost is a second detailed route for each
  level. Release 1.0 holds none of the delay cells; taking them into
  the ECO stage means rebuilding and signing off both levels.
- The integrity netlist is 17.3% larger than the base in cells, against the
  requirements' "about 8% more logic" (runs r09 and r12).
- The integrity placement is not a pure migration. The diffusion spread
  missed setup by 1,126 ps and 753 ps (runs r10 and r11), so the base's
  global placement continues from the migrated locations, and the base
  cells move by 14.3 um on average (51.1 um at the 99th percentile).


## Integrity revision

The integrity revision is an ECO on the frozen base. The base RTL stays as
it is, so `make final` rebuilds the base database exactly (run r12 gave
r08's figures). One base flow script changed in r12, the ECO stage's, for
a crash on the integrity database and a port skew miss, and the base's
routed database came out byte-equal after it. `make integrity-final` copies `rtl/`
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
placement. The clock tree, routing, the ECO stage, fill and GDS are the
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

Release 1.1 changes the RTL after the freeze, each change with a failing
test as its reason:

- `dl_rx_decide` owes one NAC for one error. Its reason is the message
  model's fault run, which failed the check that one error owes one NAC
  (doc/protocol_model.rst, Second NAC after a garbled TC0 SOF), and the
  bench cases of run r18, which fail on the 1.0 RTL.
- Ten defects seen at the ports with legal input are mended, each with a
  bench case that fails on the RTL before its mend and passes after it
  (run r21, runs/r21_release_1_1.rst): a frame sent with the previous
  frame's length (`dl_ack_credit`), INIT counts that ran across other
  symbols (`dl_ack_credit`), a NAC and FRAMING_ERROR after link-up from a
  lone INIT cycle (`dl_rx_framing`, `dl_rx_deframer`), events from symbols
  received while the link was down (`dl_rx_decide`), `nl_tx_full` a cycle
  late (`dl_tx_intake`), 13 cycles from a NAC to the first replayed SOF
  (`dl_ack_credit`), a TC1 frame held behind a TC0 frame not yet offered
  on `nl_rx` (`dl_rx_deliver`, `dl_rx_buffer`), a TC0 frame dropped for a
  TC1 sequence error inside it (`dl_rx_decide`), an AFC threshold clamped
  at 12 (`dl_regs`, `dl_ack_credit`), and a `sof` beat after an integrity
  halt (the integrity patch of `dl_rx_deliver`).

The changes reach many modules of both paths, so release 1.1 is a new
layout of both levels from `rtl/`, in the frozen outline with the same
pins, pin order and macro places, and not a functional ECO on the 1.0
databases. The ECO scripts written for the one-module change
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
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage; each stage runs again only when the content of its inputs changed |
| `make views` | the hand-off views in `build/views/NAME` after sign-off: GDS, LEF, Liberty for SS, TT and FF each from its own session, netlist, the sign-off SPEF, one resolved SDC for each mode and corner (`NAME_func_SS.sdc` to `NAME_shift_FF.sdc`, port budgets as plain delays, read back in a plain OpenSTA session by `scripts/check_handoff_sdc.sh`), pin order, and the model timed against the block |
| `make views-abstract` | the LEF, netlist, GDS and pin order alone; `make signoff` writes them before the run, which compares the LEF and pin order with `views/` |
| `make own-checks` | floorplan, SLVT share, scan shift, clock tree and DR1 window, four-state reset, the `dl_rx_decide` and `dl_rx_crc_lanes` proofs |
| `make integrity-final` | the integrity revision: `rtl/` and `tb/` copied to `build/integrity` with the patches of `eco/`, then synthesis with the base's gates for unchanged modules, floorplan, placement migration from the base's placed database followed by global placement, and the base's later stages |
| `make integrity-own-checks` | the own checks on the integrity database, with the 16 macros held to the base's final database |
| `make bench-afc-threshold` | a bench of the top built with `REPLAY_FRAMES` = 13, for the AFC threshold's clamp at 8 (the sign-off bench builds the default of 8) |
| `make scan-shift-bad`, `clock-report-bad`, `prove-decide-bad`, `prove-abort-bad`, `integrity-check-floorplan-bad`, `views-sdc-bad` | the own checks on inputs that must fail |
| `make views-pins-equal` | compares the two revisions' pin order files |
| `make signoff-base`, `signoff-integrity` | one level's build to GDS, `signoff run --record` and the own checks (the integrity level needs the base's placement and final database); `make signoff` runs both |
| `make hold-trial` | the hold margin trial on a copy of the base's ECO database in `build/flow/hold_trial` (with `HOLD_LEVEL=integrity`, the integrity revision's, in `build/flow/hold_trial_integrity`): delay cells, detailed route, fill, routed check, final report, GDS and a picture of the placed cells with the delay cells marked; `make hold-trial-finish` restarts it from its routed database |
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
that need no routed database, the base's flow through placement with
`signoff run --early` on it, and `signoff run --early` on the integrity
revision's synthesized netlist. On a fresh clone of 930da4b, with an
empty build folder and an empty HOME, it passed in 17 minutes (1,007 s),
with one mutant survivor on each level, those listed under Status. On a
fresh clone of 0c0b258 on the machine of run r14, with `signoff` 1.6d and
beside a detailed route of 8 threads, it passed in 41 minutes (2,469 s)
with the same two survivors, and on a fresh clone of 29b8735, beside the
same kind of route, in 35 minutes (2,099 s), again with those two. On a
fresh clone of a2a9d25, beside the integrity revision's hold trial route
and at the lowest scheduling priority, it passed in 37 minutes (2,218 s)
with the same two survivors. On a fresh clone of 6093164, which adds the
32 lost-SOF cases to the preemption run of both levels, beside the base's
detailed route and at the lowest scheduling priority, it passed in 38
minutes (2,300 s) with the same two survivors (run r17).
