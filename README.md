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

The layout picture is added with the first placement.

## Targets

All at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

| target | limit | measured | run |
|---|---|---|---|
| dl_clk | 888.889 ps | not yet measured | |
| cfg_clk | 1777.778 ps, synchronous to dl_clk | not yet measured | |
| fab_clk | 1000 ps, asynchronous | not yet measured | |
| setup / hold uncertainty | 3% of period / 8 ps | in the constraints | |
| port delays | pa 310, nl 360, axi 800, pt 520 ps | in the constraints | |
| payload throughput | at least 137 Gb/s | not yet measured | |
| NAC to first replayed symbol | at most 12 cycles | not yet measured | |
| AFC to usable credit | at most 6 cycles | not yet measured | |
| SLVT share | at most 28% of cells | not yet measured | |
| utilization | 44% of the core on the synthesized base netlist | not yet measured | |
| static IR drop | at most 3% per rail | not yet measured | |
| signal layers | M1 to M7 | not yet measured | |

## Status

Not signed off. The specification, the interface and the review table are
written; the RTL, testbench, constraints and flow are being built. Open
items stand in `signoff/pending`.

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
