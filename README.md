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

![placed layout, run r01](runs/trial_place.png)

The picture is the first placement of the whole netlist (run r01): PHY-side
logic in the west, the replay macros along the north edge and the receive
macros along the south edge, with the intake, delivery and registers in the
east.

## Targets

All at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| dl_clk | 888.889 ps | WNS -289.7 ps after placement, estimated parasitics | r01 |
| cfg_clk | 1777.778 ps, synchronous to dl_clk | setup met, hold -15.4 ps before repair | r01 |
| fab_clk | 1000 ps, asynchronous | setup met, hold -0.2 ps before repair | r01 |
| setup / hold uncertainty | 3% of period / 8 ps, 50 ps more between dl_clk and cfg_clk | in the constraints | |
| port delays | pa 310, nl 360, axi 800, pt 520 ps | in the constraints | |
| payload throughput | at least 137 Gb/s | 138.67 Gb/s | bench, this commit |
| NAC to first replayed symbol | at most 12 cycles | 11 | bench, this commit |
| AFC to usable credit | at most 6 cycles | 6 | bench, this commit |
| SLVT share | at most 28% of cells | 25.1% after placement | r01 |
| utilization | 44% of the core on the synthesized base netlist | core sized to 44%; 47.5% after scan and placement | r01 |
| static IR drop | at most 3% per rail | not yet measured | |
| signal layers | M1 to M7 | not yet routed | |

Figures marked r01 come from a working copy of the RTL taken shortly before
this commit (runs/r01_trial_place.rst). Bench figures come from
`signoff run --only lock,design,bench` on this commit, in which 12 of 17
bench items pass.

## Status

Not signed off. Open items stand in `signoff/pending`.

Done in this commit:

- the specification, the interface note, the integration notes and the
  review table with every finding of the plan and of the interface;
- the two Murphi protocol models (`make model`, all three runs pass) and
  the reference model;
- the whole RTL of the base revision with `REPLAY_FRAMES` = 12, lint-clean;
- the self-checking testbench (twelve runs) and its three figures;
- constraints for the `func` and `shift` modes, the floorplan, power grid
  and scan scripts, and the flow through detailed placement.

Open:

- four bench runs fail (preemption, lane patterns, errors, random mix);
- placed timing misses by 290 ps on dl_clk, on one path family through the
  frame choice;
- clock tree, routing, GDS, power and the whole sign-off run are not run;
- coverage and mutants are not run;
- the integrity revision is not built.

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
