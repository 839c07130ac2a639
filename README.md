# Winkle-DL

Winkle-DL is the UniPro data link layer of a UFS 5.0 device controller, as a
hard block in ASAP7 at 1.125 GHz. It moves eight 17-bit symbols per cycle in
each direction between the PHY adapter (west) and the network layer (east),
keeps a replay buffer and a receive buffer of 4 KB for each of the two
traffic classes in 16 register-file macros, and is configured over
AXI4-Lite. A 289-bit pass-through bus crosses it from north to south on its
own clock. It is built in two revisions with one outline and one pin order:
the base revision and the integrity revision, which checks a CRC of every
frame held in either buffer.

![routed layout, run r08](runs/r08_final.png)

The picture is the routed base revision of run r08: PHY-side logic in the
west, the replay macros along the north edge and the receive macros along
the south edge, with the intake, delivery and registers in the east.

## Targets

All at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| dl_clk | 888.889 ps | setup +13.5 ps at SS (sign-off, extracted) | r08 |
| hold | 0 at SS, TT and FF, 8 ps uncertainty | +1.6 ps at FF in func and shift mode | r08 |
| cfg_clk | 1777.778 ps, synchronous to dl_clk, 50 ps pin window | met at every corner; own DR1 check with cfg_clk moved 50 ps either way: hold +65.4 ps at SS, +4.7 ps at FF | r08 |
| fab_clk | 1000 ps, asynchronous | met | r08 |
| shift mode | 100 MHz | setup +6.74 ns at SS, hold +1.6 ps at FF | r08 |
| port registers | within 5% of the period of the mean arrival | dl_clk 28.4 ps at SS against 44.4 ps (0 of 585 registers over); cfg_clk and fab_clk met | r08 |
| payload throughput | at least 137 Gb/s | 139.0 Gb/s | r08 sign-off bench |
| NAC to first replayed symbol | at most 12 cycles | 11 | r08 sign-off bench |
| AFC to usable credit | at most 6 cycles | 6 | r08 sign-off bench |
| SLVT share | at most 28% of cells | 24.1% of the final netlist | r08 |
| utilization | 44% of the core on the synthesized base netlist | 44% by construction (frozen outline); 49.6% in the final layout | r08 |
| static IR drop | at most 3% per rail, 3 mW per macro | VDD 1.43%, VSS 1.84%, with 3 mW added to each macro's Liberty power | r08 |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 power only; no router or deck marker | r08 |
| power | none set | 105.6 mW on the workload at SS, 71.1 mW of it in the macros | r08 |
| cells | planned 48,000 | 60,655 in the synthesized netlist, 56,146 logic cells | r08 |

Figures marked r08 come from `make signoff` on the r08 database, built from
the files of commit aae5723 (runs/r08_final.rst, runs/r08_signoff.txt);
runs/signoff.csv holds that run's main figures. The earlier runs are in
runs/README.rst.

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

## Status

The base revision is signed off: the whole sign-off run of r08 ends in
`SIGNOFF PASS` (28 checks pass, six are not applicable), and every own
check passes (runs/r08_signoff.txt). The block as a whole is not signed
off, since the integrity revision is not built.

Done:

- the specification, the interface note, the integration notes and the
  review table with every finding of the plan, of the interface and of a
  second reading of the plan (S1 to S5);
- the protocol models (`make model`, whose fault run fails on one check,
  see Open), the reference model and the whole RTL of the base revision,
  frozen;
- the self-checking testbench (twelve runs): bench, gate-level simulation,
  coverage (99.6% of lines, 97.8% of branches) and mutants (29 of 30, 20 of
  20 in control logic) pass in sign-off;
- the flow from RTL to GDS with content-stamped stages, a supply grid on
  M5 to M7 over each register file, scan chains regrouped by clock leaf
  after the tree, each register-file port clocked through its own gate
  three stages above the register leaves, port registers moved or delayed
  toward the mean arrival, an ECO stage that mends the last setup, slew
  and hold misses by threshold voltage without touching a wire, the
  hand-off views (`make views`) and the layout picture;
- own checks, all passing on r08 and each with a bad input that must fail:
  floorplan and chains, SLVT share, a scan shift simulation of all 24
  chains in Icarus, the clock tree report with the DR1 window, and the
  four-state reset check.

Open:

- the integrity revision is not built (`signoff/pending`);
- the message model's check that one error owes one NAC fails on a SOF
  garbled under preemption (doc/protocol_model.rst);
- one mutant survives sign-off's mutant check, in `dl_rx_decide`
  (`tc0_after` inverted). It changes only a lane-3 term that no input
  sequence sets: `make prove-decide` proves by k-induction, over
  `dl_rx_front` and `dl_rx_deframer` with free inputs, that the term is
  never set (3 s), and the same proof finds a counterexample for the same
  claim in lane 4 (`make prove-decide-bad`). Sign-off's own proof of the
  mutant ran out of time, so it stays a survivor there;
- a second survivor, in `dl_rx_crc_lanes` (the abort term of the carried
  frame's walk stuck at 1), is also unreachable. An abort of a class
  closes its frame, so the next CRC lane of the class follows a SOF, which
  stops the walk as well. `make prove-abort` proves by k-induction, over
  `dl_rx_front` and `dl_rx_framing` with free inputs, that the walk with
  and without the abort term agrees at every CRC lane, and that the class
  is closed at the start of the next cycle wherever the two differ after
  lane 7 (3 s). Without the SOF term as well, the same proof finds a
  counterexample (`make prove-abort-bad`). The integrity revision's front
  only adds a halt that clears the valid flag, which the free inputs
  already cover;
- three ports have one or two gates ahead of their register, against the
  rule that every port is registered directly: `nl_tx_ready`, `nl_rx_ready`
  (a clock-gate enable) and `axi_bready`/`axi_rready`;
- the worst hold slack at sign-off is +1.6 ps at FF, at a register-file
  address input, so the block has little hold margin to give to the top.

Clock gates are instances of `dl_clock_gate` in the RTL, where a register
group loads rarely. Yosys's `clockgate` pass is not used, because the gates
it builds would stay closed during a synchronous reset, and every gated
register must see the reset.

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
| `make signoff` | every stage to GDS, then `signoff run` with `--record`, then the own checks |
| `make views` | the hand-off views in `build/views/NAME` after sign-off: GDS, LEF, Liberty for SS, TT and FF each from its own session, netlist, the sign-off SPEF, constraints by mode, pin order, and the model timed against the block |
| `make views-abstract` | the LEF, netlist, GDS and pin order alone; `make signoff` writes them before the run, which compares the LEF and pin order with `views/` |
| `make own-checks` | floorplan, SLVT share, scan shift, clock tree and DR1 window, four-state reset, the `dl_rx_decide` proof |
| `make integrity-final` | the integrity revision: `rtl/` and `tb/` copied to `build/integrity` with the patches of `eco/`, then synthesis, floorplan, placement migration from the base's placed database, and the base's later stages |
| `make integrity-own-checks` | the own checks on the integrity database, with the 16 macros held to the base's final database |
| `make scan-shift-bad`, `clock-report-bad` | the own checks on inputs that must fail |

## Tools

The project needs the `signoff` command installed on the machine (it is the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, and rumur for `make model`.

## Test command

    make ci

`.ci/run` installs what it uses and runs this command.
