r20: the base built afresh on a new machine, before the link-layer mends
=======================================================================

Run r20 builds the base revision from synthesis to GDS at 4bd5ffb, which
returns the flow to a full build of both levels from ``rtl/`` in place of
the functional ECO on rebuilt 1.0 databases (runs/r19_eco_route.rst). The
RTL is that of f494ca8: release 1.0 with the one-NAC rule of
``dl_rx_decide``, before any of the link-layer mends of run r21. The
machine is new (15 cores, 47 GB, ``signoff`` 1.6d), and its build folder
was empty. The run is a trial: it shows what the flow and sign-off do on
this machine and gives the hand-off constraints a database to be written
from, and its layout is not a release.

Flow
----

Every stage ran with 8 threads. Synthesis to the global route took 28
minutes, the detailed route 49 minutes (peak 26.8 GB), and the ECO stage,
fill, the final report and the GDS 15 minutes. The detailed route's passes
left 19,595, 2,550, 1,988, 53, 2, 2 and 0 violations. The ECO stage read::

    before   setup WNS    22.6 ps  TNS       0.0 ps  hold WNS    -6.8 ps  TNS     -42.2 ps
    after    setup WNS    22.6 ps  hold WNS     2.3 ps  (62 swaps, 3 on the clock side, 0 for port skew)

Sign-off
--------

``signoff run`` on the final database (without ``--record``) took 20
minutes. Every layout check passed: setup +22.6 ps at SS, hold +2.8 ps at
FF in both modes, IR drop 1.95%, DRC 0 beyond the stock classes, LVS,
clocks, port skew 18.0 ps. The mutant check failed to run, because the
transmit-side mends with their new bench cases were merged into the
checkout while the run was under way, and its run without a mutant found
the new case of the frame-length defect failing on the RTL that it had
read. The verdict was therefore SIGNOFF FAIL, on that check alone.

Hand-off constraints
--------------------

``make views`` on this database wrote one resolved SDC per mode and
corner. In each, the port budgets are plain ``set_input_delay`` and
``set_output_delay`` lines with a ``-reference_pin``, for example::

    set_input_delay 2500.0000 -clock [get_clocks {cfg_clk}] -max -add_delay -reference_pin [get_pins {u_regs/write_word[0]$_DFFE_PP_/CLK}] [get_ports {axi_araddr[0]}]

``scripts/check_handoff_sdc.sh`` read all six in a plain OpenSTA session
on the hand-off netlist and passed each. Its first run failed each file,
on the kit's own Liberty warnings, which come before the SDC is read; the
check now judges only what follows the read of the SDC. ``make
views-sdc-bad`` refuses the flow's shift constraints, which source the
budget helper of the sign-off installation.
