r08: hand-off views and the model against the block
===================================================

``make views`` (flow/views.mk) on the routed r08 database, with
``VIEW_WORK=build/flow/r08``, the sign-off run in ``build/signoff/winkle_dl``
and the output in a scratch folder, 4 threads. Each corner (SS, TT, FF)
writes its Liberty model in an openroad session of its own. A session with
no corner (``make views-abstract``) writes the GDS, the abstract LEF, the
netlist and the pin order, and runs before sign-off, which compares the LEF
and the pin order with the committed copies in ``views/``. The
SPEF of each corner is the sign-off tool's ``parasitics/CORNER.spef``.
ASAP7 has one extraction rule set, so the three files are the same
extraction. The rule checks first that the sign-off run is of the same
``6_final.odb``. The whole run took 9 minutes.

Constraints
-----------

The views read ``func.sdc`` and ``shift.sdc`` with one change: the
driving cell is set on ``[all_inputs -no_clocks]``. The clock ports
(``dl_clk``, ``cfg_clk``, ``fab_clk``) switch ideally, because
``write_timing_model`` would otherwise add the BUFx2 delay (about 25 ps)
into every arc. Every other input keeps the BUFx2 of the specification
and every output its 5 fF load. The rule stops if a mode's SDC has other
than one ``set_driving_cell`` line on ``[all_inputs]``.

The sign-off parasitics write the clock tree's names with plain slashes,
while the database escapes them (``clkbuf_1_1__f_g_rx_buffer[0].u_rx_buffer\/g_table[12].gated_clk``).
The first attempt left 846 SPEF lines unmatched (``STA-1648``). The view
sessions now make the names plain before the SPEF is read, and the rule
fails on any ``STA-1648`` in their logs. The netlist in the views carries
the plain names, so it matches the SPEF.

Model against block
-------------------

flow/views_compare.tcl times the block (database and SPEF) and a wrapper
holding one instance of the model, at the model's corner, with the same
views SDC in both. The model has no registers to take a mean clock arrival
from, so both sides read the SDC before the clocks are propagated, and
every port budget counts from the clock pin. The last column is the
block's slack with the budgets counted from the mean arrival, as sign-off
counts them. Clock-to-output is the arrival at the port after the launch
edge at the clock pin, so it is the same in both frames. Figures are in ps
and each is the worst over the interface's ports (axi includes ``irq_``).

======  ====  ====================  =======  =======  ======  ========
corner  if    figure                model    block    diff    sign-off
======  ====  ====================  =======  =======  ======  ========
SS      pa    input setup           591.6    567.7    +23.9   249.3
SS      pa    input hold            -202.8   -225.1   +22.3   50.7
SS      pa    output setup          61.8     74.7     -12.9   393.1
SS      pa    output hold           383.1    357.7    +25.4   81.9
SS      pa    clock to output max   490.4    477.5    +12.9
SS      pa    clock to output min   391.1    365.7    +25.4
SS      nl    input setup           378.7    364.1    +14.6   45.6
SS      nl    input hold            -207.6   -247.2   +39.6   28.7
SS      nl    output setup          -122.6   -111.1   -11.5   207.3
SS      nl    output hold           379.4    349.9    +29.5   74.0
SS      nl    clock to output max   624.8    613.3    +11.5
SS      nl    clock to output min   387.4    357.9    +29.5
SS      axi   input setup           1045.3   1022.1   +23.2   668.5
SS      axi   input hold            -240.6   -264.8   +24.2   47.7
SS      axi   output setup          322.6    336.2    -13.5   689.8
SS      axi   output hold           435.8    410.1    +25.7   97.6
SS      axi   clock to output max   601.8    588.3    +13.5
SS      axi   clock to output min   443.8    418.1    +25.7
SS      pt    input setup           396.6    384.7    +11.8   227.5
SS      pt    input hold            -56.7    -71.9    +15.1   62.7
SS      pt    output setup          71.2     85.9     -14.6   243.1
SS      pt    output hold           234.4    211.9    +22.5   77.4
SS      pt    clock to output max   378.8    364.1    +14.6
SS      pt    clock to output min   242.4    219.9    +22.5
TT      pa    input setup           613.8    596.7    +17.1   353.1
TT      pa    input hold            -168.1   -184.8   +16.7   27.6
TT      pa    output setup          190.2    199.2    -9.0    442.8
TT      pa    output hold           285.3    267.4    +17.9   55.0
TT      pa    clock to output max   362.0    353.1    +9.0
TT      pa    clock to output min   293.3    275.4    +17.9
TT      nl    input setup           437.9    427.5    +10.4   183.9
TT      nl    input hold            -164.9   -190.5   +25.6   21.9
TT      nl    output setup          46.1     54.2     -8.1    297.9
TT      nl    output hold           280.8    259.9    +20.9   47.5
TT      nl    clock to output max   456.1    448.0    +8.1
TT      nl    clock to output min   288.8    267.9    +20.9
TT      axi   input setup           1036.6   1020.2   +16.5   755.3
TT      axi   input hold            -189.8   -207.6   +17.8   27.0
TT      axi   output setup          491.8    501.3    -9.4    766.1
TT      axi   output hold           317.7    300.6    +17.1   66.0
TT      axi   clock to output max   432.6    423.2    +9.4
TT      axi   clock to output min   325.7    308.6    +17.1
TT      pt    input setup           437.3    428.8    +8.5    300.1
TT      pt    input hold            -63.5    -75.0    +11.5   34.7
TT      pt    output setup          174.8    184.4    -9.6    313.1
TT      pt    output hold           176.1    159.9    +16.2   50.2
TT      pt    clock to output max   275.2    265.6    +9.6
TT      pt    clock to output min   184.1    167.9    +16.2
FF      pa    input setup           623.2    609.9    +13.3   408.4
FF      pa    input hold            -148.9   -162.7   +13.8   13.5
FF      pa    output setup          264.7    271.1    -6.3    472.6
FF      pa    output hold           228.3    214.5    +13.8   38.4
FF      pa    clock to output max   287.5    281.1    +6.3
FF      pa    clock to output min   236.3    222.5    +13.8
FF      nl    input setup           467.7    459.7    +8.0    258.2
FF      nl    input hold            -149.3   -164.8   +15.5   11.3
FF      nl    output setup          142.5    148.5    -6.0    350.0
FF      nl    output hold           223.1    207.6    +15.6   31.4
FF      nl    clock to output max   359.7    353.7    +6.0
FF      nl    clock to output min   231.1    215.6    +15.6
FF      axi   input setup           1028.3   1015.7   +12.5   800.8
FF      axi   input hold            -162.2   -176.7   +14.5   13.9
FF      axi   output setup          589.8    596.7    -6.9    811.6
FF      axi   output hold           250.4    237.6    +12.7   47.0
FF      axi   clock to output max   334.6    327.7    +6.9
FF      axi   clock to output min   258.4    245.6    +12.7
FF      pt    input setup           456.7    450.0    +6.7    337.9
FF      pt    input hold            -68.3    -78.1    +9.8    17.7
FF      pt    output setup          233.2    240.0    -6.8    352.1
FF      pt    output hold           142.0    129.3    +12.7   33.5
FF      pt    clock to output max   216.8    210.0    +6.8
FF      pt    clock to output min   150.0    137.3    +12.7
======  ====  ====================  =======  =======  ======  ========

The worst port is the same on both sides except in five rows (nl input
and output hold at SS and TT, axi input setup at TT). The differences
follow the same pattern at every corner:

- The model is 6 to 15 ps pessimistic on the late clock-to-output and on
  output setup. We have not found the cause of this part.
- The model is optimistic on every input hold and input setup, by 7 to
  40 ps. OpenSTA sets the derates aside while it builds the model, so the
  arcs carry no OCV, and the SDC's ``set_timing_derate`` does not touch a
  check arc at the top.
- Each clock-to-output arc holds one delay, the late one, for both the
  early and the late analysis. The early clock-to-output is then 13 to
  30 ps too late, and the top's hold check downstream of the block is
  optimistic by that much.

Note that the input arcs contain the BUFx2 delay of the port net. A top
that times its own driver into the model's pin counts a driver twice,
which adds to the setup pessimism and to the hold optimism above. Until
this is handled, the top must keep at least the hold margins of the
"diff" column on the block's pins, or time the block's ports on the
netlist and SPEF instead of the model.

Input hold at port_beat[133]
----------------------------

With ideal input edges, r08's fast session read -4.5 ps of hold at
``u_tx_intake/port_beat[133]``. The path starts at ``nl_tx_sof``, whose
port net carries 19.7 fF up to its input buffer. With the BUFx2 kept on
the data ports, the same check at FF is met (sign-off frame)::

    19.67   53.43   37.26  213.42 v nl_tx_sof (in)
    1.97   10.72   24.93  238.36 v input1541/Y (BUFx2_ASAP7_75t_L)
                           224.48   data required time
                            14.16   slack (MET)

The same session with the driver replaced on ``nl_tx_sof`` only gave:

==============  ==========
driver          hold, FF
==============  ==========
none (ideal)    -4.5 ps
BUFx2           +14.2 ps
BUFx3           +8.0 ps
BUFx4           +5.9 ps
BUFx6f          +2.2 ps
BUFx12          -0.2 ps
BUFx16f         -1.3 ps
BUFx24          -1.8 ps
==============  ==========

The pin is met with any driver up to BUFx6f. A stronger one, or an
ideal edge, needs 4.5 ps more hold margin at ``nl_tx_sof`` than the
budget of 0 ps from the mean ``dl_clk`` arrival.

Repeatability and pin order
---------------------------

``make views-repeat`` runs the SS session again into a folder of its own
and compares the LEF, the pin order, the netlist and the SS model byte
for byte. All four came out equal on r08::

    equal: winkle_dl.lef
    equal: winkle_dl_pins.csv
    equal: winkle_dl.v
    equal: winkle_dl_SS.lib

With a LEF whose ``SIZE`` was edited in the first folder, the rule
fails (``differs: winkle_dl.lef``). The LEF and the pin order can
therefore be committed and checked as
rebuilt views. The pin order file starts with a comment line that names
its generator.

``make views-pins-equal`` compares the pin order of the two
revisions. With ``tests/cases/winkle_dl_pins_swapped.csv`` (two pins of
``pa_rx_symbols`` swapped) in place of the integrity revision's file it
fails as intended::

    views-pins-equal: tests/cases/winkle_dl_pins_swapped.csv differs from .../winkle_dl_pins.csv:
    -pa_rx_symbols[135],input,west,M4,0.200,2.364
    -pa_rx_symbols[134],input,west,M6,0.200,2.832

Not checked
-----------

- The shift mode has no model and no resolved SDC. Its views SDC is
  written for each revision, but it still sources the sign-off port-budget
  helper.
- The integrity revision is not built, so the pin order of the two
  revisions has been compared only with the test copy.
- The model was timed in OpenSTA only. No other timer has read it.
- The sign-off tool reads its own copy of the ASAP7 sequential libraries,
  while the views and the comparison read the kit's. The block's SS setup
  here (+13.55 ps at ``bank_data[105]``) agrees with sign-off (+13.5 ps).
