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

![placed layout, run r03](runs/r03_place.png)

The picture is the placement of the whole netlist in run r03: PHY-side
logic in the west, the replay macros along the north edge and the receive
macros along the south edge, with the intake, delivery and registers in the
east.

## Targets

All at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| dl_clk | 888.889 ps | WNS -10.7 ps after placement (r03); +0.4 ps after the clock tree and repair, estimated parasitics, not signed off (r04) | r03, r04 |
| cfg_clk | 1777.778 ps, synchronous to dl_clk | setup +352 ps, hold +8.6 ps after the clock tree and repair | r04 |
| fab_clk | 1000 ps, asynchronous | setup +213.6 ps, hold +10.8 ps after the clock tree and repair | r04 |
| setup / hold uncertainty | 3% of period / 8 ps, 50 ps more between dl_clk and cfg_clk | in the constraints | |
| port delays | pa 310, nl 360, axi 800, pt 520 ps | in the constraints | |
| payload throughput | at least 137 Gb/s | 139.32 Gb/s | bench on e67ce62 |
| NAC to first replayed symbol | at most 12 cycles | 11 | bench on e67ce62 |
| AFC to usable credit | at most 6 cycles | 6 | bench on e67ce62 |
| SLVT share | at most 28% of cells | 24.2% after placement (29.4% in the synthesized netlist) | r03 |
| utilization | 44% of the core on the synthesized base netlist | 43.8% synthesized, 47.6% after scan and placement | r03 |
| static IR drop | at most 3% per rail | not yet measured | |
| signal layers | M1 to M7 | not yet routed | |

Figures marked r03 come from `make place` on commit e67ce62
(runs/r03_place.rst). Bench figures come from
`signoff run --only lock,design,bench,coverage,mutants` on that commit,
which passes all five checks.

## Status

Not signed off. Open items stand in `signoff/pending`.

Done:

- the specification, the interface note, the integration notes and the
  review table with every finding of the plan and of the interface;
- the two Murphi protocol models (`make model`, all three runs pass) and
  the reference model;
- the whole RTL of the base revision with `REPLAY_FRAMES` = 12, lint-clean
  in Verilator, Yosys and Icarus;
- the self-checking testbench: all twelve runs pass on e67ce62
  (`signoff run --only lock,design,bench`), with the three figures above;
- the four-state reset check (`scripts/reset_xcheck.sh`): no control output
  is unknown after any reset;
- constraints for the `func` and `shift` modes, the floorplan, power grid
  and scan scripts (24 chains of at most 505 flops), and the flow through
  detailed placement, with dl_clk 10.7 ps short after placement on 3
  endpoints and no overflow in a trial global route; the floorplan check
  and the early sign-off check pass on that placement (runs/r03_place.rst);
- coverage of 99.6% of lines and 97.6% of branches, and mutants: 27 of 30
  caught over all modules and 19 of 20 in control logic. The survivors in
  `dl_rx_plan` (kept payload) and `dl_rx_decide` (inner frame) have tests
  aimed at them that do not catch them yet, and the one in `dl_tx_output`
  (INIT bit sent) is believed to have no effect at the ports, which is
  reasoned and not proved.

Open:

- the clock tree stage (runs/r04_cts.rst) meets setup by 0.4 ps and hold
  by 7.2 ps in the flow's own timing, with cfg_clk balanced to dl_clk by
  hand, but needs 8,802 hold buffers and leaves 184 ps of skew between
  gated and free branches; it has not been judged by sign-off;
- routing, GDS, power and the whole sign-off run are not run;
- the block is about 56,000 logic cells against the planned 48,000, and
  `REPLAY_FRAMES` moves it by 0.7% only (runs/r00_cell_count.rst);
- the integrity revision is not built;
- three ports have one or two gates ahead of their register, against the
  rule that every port is registered directly: `nl_tx_ready` reads
  `nl_tx_valid`, `nl_tx_sof` and `nl_tx_class` so that it falls right after
  a `sof` beat of a full class, `nl_rx_ready` opens the clock gate of the
  delivery output register, and `axi_bready` and `axi_rready` clear the
  response valid at the edge that takes it.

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
| `flow/` | constraints by mode, OpenROAD-flow-scripts settings, hooks, floorplan and scan scripts |
| `scripts/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, review table, protocol model notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the `signoff` command installed on the machine (it is the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, and rumur for `make model`.

## Test command

    make ci

`.ci/run` installs what it uses and runs this command.
