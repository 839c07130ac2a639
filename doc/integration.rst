Integration notes
=================

Winkle-DL is handed over as one hard block, the cell ``winkle_dl``, in two
revisions: the base revision and the integrity revision. Both have the same
outline (244.08 x 124.20 um), the same pins and the same pin order, so the
chip can take either one without a change to its floorplan or to its
routing up to the pins. ``make views`` writes each revision's GDS, abstract
LEF, a Liberty model for SS, TT and FF, the routed netlist, the SPEF, the
constraints by mode and the pin order. The integrity revision's files carry
the name ``winkle_dl_integrity``.

The base figures below come from r08, the base revision's sign-off run
(runs/r08_final.rst, runs/r08_signoff.txt), and from the views run on the
same database (runs/r08_views.rst). Run r12 rebuilt the base from an empty
build folder with the same figures. The integrity figures come from r12,
the integrity revision's sign-off run (runs/r12_final.rst). Where these
notes give a base figure alone, the integrity revision's is within the
same budget, and its sign-off run gives it. Release 1.0 (commit 06b2ad3,
run r13, runs/r13_release.rst) rebuilt both revisions from a clean
checkout, and every sign-off figure and every figure of the views' timing
tables came out equal to those of r08 and r12.

Revisions
---------

The integrity revision keeps a CRC of every frame held in the replay and
receive buffers and checks it on every read. The differences show only in
the port and register behaviour below. The interface note describes it in
full in its section "Buffer integrity check (integrity revision)".

========================  ==============================  ====================================
item                      base                            integrity
========================  ==============================  ====================================
``nl_rx_bad``             held low                        high on the ``eof`` beat of a frame
                                                          that failed its check
``irq_fatal``             follows ``IRQ_STATUS.FATAL``    follows ``IRQ_STATUS.FATAL`` or
                                                          ``IRQ_STATUS.INTEGRITY``
``IRQ_STATUS`` bit 9      never set                       ``INTEGRITY``, set by the first
                                                          failing check
``INTEGRITY`` (0x024)     not mapped (reads 0, SLVERR)    record of the first failing checks
``ID`` bit 0              0 (``ID`` = 0x574B_0100)        1 (``ID`` = 0x574B_0101)
========================  ==============================  ====================================

Software tells the revisions apart by ``ID`` bit 0.

In the integrity revision the first failing check halts the link. The block
closes every frame it has started, sent to its end or cut, and then sends
only IDLE. It takes no more frames from the network layer and ignores
``pa_rx`` until ``dl_rst_n``. Clearing
``CONTROL.LINK_ENABLE`` does not end the halt. The peer is not told. It
takes the failing frame for a cut frame, and with frames in flight it
replays into IDLE until it reaches its own retry limit. On ``irq_fatal``
software must:

* read ``INTEGRITY`` before the link reset, because ``dl_rst_n`` clears it
  (``cfg_rst_n`` leaves it as it is),
* write 1 to ``IRQ_STATUS.INTEGRITY``, which lowers ``irq_fatal`` unless
  ``IRQ_STATUS.FATAL`` is also set,
* reset both ends of the link, ``dl_rst_n`` on this block and the link
  reset of the peer. The link then starts up as after any reset.

Frames taken from the network layer and not yet sent are lost, and frames
still waiting in the receive buffers are not delivered.

Release 1.1
-----------

Release 1.1 is not signed off yet, and release 1.0 stays the one to
integrate. It is a new layout of each revision from the mended RTL, in the
same outline with the same pins, pin order, LEF and macro places, so the
chip takes it as it takes release 1.0. Every register keeps its offset,
access, reset value and fields, and ``ID`` reads as in release 1.0, so
software cannot tell the releases apart by a register. The behaviour at
the ports and registers changes as follows (the interface note gives each
rule):

* One link error owes one NAC. A TC0 SOF garbled while a TC1 frame
  preempts the TC0 frame sent two in release 1.0 (``dl_rx_decide``, the
  specification, Release 1.1). ``NAC_SENT`` and the peer's retries count
  one, and ``CRC_ERRORS`` counts as before.
* Symbols received while the link is down set no event and no count.
* A TC1 sequence error inside an open TC0 frame keeps that frame.
* While ``nl_rx_ready`` is low, a TC1 frame that completes goes ahead of a
  TC0 frame not yet offered on ``nl_rx``.
* ``nl_tx_full`` rises a cycle earlier, in the cycle after the ``eof`` beat
  that takes the last free slot.
* ``AFC_THRESHOLD`` values above 8 act as 8 whatever ``REPLAY_FRAMES``.
* The INIT pairs that take the link up or down count consecutive valid
  cycles.
* The NAC latency is up to 12 cycles.
* In the integrity revision, no ``sof`` beat is offered on ``nl_rx`` after
  the cycle of a fatal error.

Under two faults one case recovers more slowly: a replayed TC0 SOF garbled
while a new TC1 frame preempts the replay waits for the peer's replay
timer (the specification, Release 1.1, Options weighed).

The hand-off constraints are one resolved SDC for each mode and corner,
``NAME_func_SS.sdc`` to ``NAME_shift_FF.sdc``, where ``NAME`` is the
cell's name. A plain STA session reads each one with no helper script.

The figures in these notes are release 1.0's. Release 1.1's figures are
given in the README until its sign-off run is recorded.

Pins
----

The pin order file lists every pin with its edge, layer and position. Pins
sit on the edges below and keep their positions in both revisions.

=====  ===========================================================  ======
edge   pins                                                         layers
=====  ===========================================================  ======
west   ``pa_tx_*`` (north half), ``pa_rx_*`` (south half)           M4, M6
east   ``nl_tx_*`` (north half), ``nl_rx_*`` (south half)           M4, M6
north  ``pt_in_*``, clocks and resets, ``axi_*``, ``irq_*``         M5, M7
south  ``pt_out_*`` (under ``pt_in_*``), ``scan_*``                 M5, M7
=====  ===========================================================  ======

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power
grid, with its supply pins on M9, so the top must not route signals over
the block on those layers.

Clocks
------

* ``dl_clk`` (1.125 GHz) and ``cfg_clk`` (562.5 MHz) must come from the
  same source. The rising edge of ``cfg_clk`` must lie within 50 ps of
  every second rising edge of ``dl_clk``, measured at the block's pins, at
  every corner.
* ``fab_clk`` (1.0 GHz) is asynchronous to both. No signal crosses between
  it and the other clocks inside the block.

The block times ``dl_clk`` and ``cfg_clk`` together. Paths between them
carry 50 ps of uncertainty on top of each clock's own (58 ps for hold,
103.3 ps and 76.7 ps for setup), which covers the 50 ps window. A wider
window can fail hold inside the block, and no report at the top will show
it.

The window is also checked directly. The own clock tree check
(``make own-checks``) moves the source latency of ``cfg_clk`` by 50 ps
either way, keeps only each clock's own uncertainty and times every path
between the two clocks. On r08:

======  ===========  ==========
corner  worst setup  worst hold
======  ===========  ==========
SS      +58.1 ps     +65.4 ps
FF      +427.9 ps    +4.7 ps
======  ===========  ==========

The hold at FF is the limit. It sits on the counter reads into the AXI read
data register (``u_stats/g_counter[5].count_low[7]`` to
``u_regs/axi_rdata[7]``), where r08 sign-off also reads +4.7 ps. A
``cfg_clk`` edge that comes more than about 55 ps after its ``dl_clk`` edge
at the pins fails it.

Resets and link start-up
------------------------

* Each reset port is asynchronous and acts at the second edge of its own
  clock after the port changes. The clocks must run while a reset is
  asserted.
* After ``dl_rst_n`` is released the block exchanges INIT symbols with the
  peer, and sends frames only once both ends have restarted their sequence
  numbers and credits. The network layer must send again the frame that it
  was in when the reset came, from its ``sof`` beat.
* ``cfg_rst_n`` returns the registers to their defaults and leaves the link
  running. ``fab_rst_n`` clears the pass-through valid bits only.
* ``scan_mode`` bypasses the reset synchronizers and must be 0 in
  functional operation. In scan test the tester holds every reset port
  high while the chains shift (100 MHz, ``scan_en`` high) and drives resets
  only in capture cycles. The shift constraints assume this and time no
  path from a reset port.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs see 5 fF. The minimum delay is 0 on every
port, so an input must not change before the mean arrival after its clock
edge at the pin, and an output may change from then on.

=========================  =============  ===================================
ports                      clock          maximum input and output delay
=========================  =============  ===================================
``pa_*``                   dl_clk         310 ps
``nl_*``                   dl_clk         360 ps
``axi_*``, ``irq_*``       cfg_clk        800 ps
``pt_*``                   fab_clk        520 ps
``scan_in``, ``scan_out``  chain's clock  half the period in functional mode,
                                          2.5 ns in shift (10 ns period)
=========================  =============  ===================================

Each reset port is bounded by one period of its own clock from the pin to
its synchronizer and has no hold check.

The mean arrivals in r08 sign-off, and the largest distance of a port
register from the mean at SS, are:

=========  ========  ========  ========  ==================
clock      SS        TT        FF        largest offset, SS
=========  ========  ========  ========  ==================
dl_clk     333.3 ps  249.5 ps  202.8 ps  28.4 ps
cfg_clk    356.1 ps  264.4 ps  212.8 ps  3.1 ps
fab_clk    187.1 ps  142.8 ps  118.6 ps  9.6 ps
=========  ========  ========  ========  ==================

The top balances its own registers against these arrivals. Within the
budgets, r08 sign-off leaves the following worst slack at the pins
(functional mode, BUFx2 on the inputs, 5 fF on the outputs):

=====================  ================  ===============  =================  ================
ports                  input setup, SS   input hold, FF   output setup, SS   output hold, FF
=====================  ================  ===============  =================  ================
``pa_*``               +245.2 ps         +11.3 ps         +392.6 ps          +38.8 ps
``nl_*``               +41.7 ps          +9.2 ps          +206.9 ps          +31.9 ps
``axi_*``, ``irq_*``   +665.0 ps         +12.5 ps         +689.8 ps          +47.0 ps
``pt_*``               +222.9 ps         +16.1 ps         +243.1 ps          +33.5 ps
``scan_*``             +129.4 ps         +2.4 ps          +94.5 ps           +57.5 ps
=====================  ================  ===============  =================  ================

The views run reads the same checks in its own sessions within 5 ps of
these, about 2 ps higher for input hold (runs/r08_views.rst). The table
gives the sign-off figures.

Timing views and boundary hold
------------------------------

The Liberty models are written with the constraints of sign-off, except
that the clock ports have no driving cell. Every data input keeps its BUFx2
driver and every output its 5 fF, so the input arcs already contain the
delay of a BUFx2 on the port net. A top that times its own driver into a
model pin counts a driver twice.

The views run on r08 timed each model against the block it came from. The
model is optimistic on every input hold, by about 10 to 40 ps, and on input
setup by 7 to 24 ps, because its arcs carry no OCV. Each clock-to-output arc
holds the late delay only, so the early clock-to-output is 13 to 30 ps too
late and the top's hold checks downstream of the block are optimistic by as
much. The top must therefore take hold at the block's pins from the block's
own figures, the sign-off table above, or time the block from its netlist
and SPEF. It must not take them from the model.

One input shows why. With ideal input edges the FF views session read
-4.5 ps of hold at ``u_tx_intake/port_beat[133]``, whose D pin is reached
from ``nl_tx_sof`` through 19.7 fF of port net and an input buffer. The
check requires the data at that D pin to hold until 224.5 ps after the
``dl_clk`` edge at FF. The same session with other drivers on
``nl_tx_sof`` alone gave:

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

The pin is met with the specified BUFx2 and with any driver up to BUFx6f. A
stronger driver, or an ideal edge, needs 4.5 ps of hold margin at
``nl_tx_sof`` beyond the 0 ps budget. Note that r08 sign-off reads +12.0 ps
at this pin with BUFx2, and +9.2 ps at ``nl_tx_eof`` (``port_beat[132]``).
Only ``nl_tx_sof`` was timed with other drivers, so a top that drives the
``nl_tx_*`` inputs harder than BUFx2 must time them on the netlist and
SPEF.

Ports with logic ahead of the register
--------------------------------------

The timing budget of the specification has every port registered at the
edge with no logic in between. The ports below depart from this, each
because a handshake must act in the cycle it is seen:

* The registers behind ``nl_tx_ready`` and ``nl_tx_full`` also see
  ``nl_tx_valid``, ``nl_tx_sof`` and ``nl_tx_class``, and ``nl_tx_full``
  also ``nl_tx_eof``, through a few gates, because ``nl_tx_ready`` must
  fall in the cycle after a ``sof`` beat of a full class is taken and
  ``nl_tx_full`` must rise in the cycle after the ``eof`` beat that takes
  the last free slot. Both outputs come straight from their registers.
* ``nl_rx_ready`` drives the enable of the clock gate of the ``nl_rx``
  output register (``u_rx_deliver/u_output_gate``) through one gate. The
  enable is checked against the clock at the gate, which comes earlier
  than at the registers, so this is the tightest input of the block.
* ``axi_bready`` and ``axi_rready`` clear ``axi_bvalid`` and ``axi_rvalid``
  through one gate, since valid must fall at the edge that takes the
  response.

Each meets its budget in r08 sign-off, release 1.0's. The path from
``nl_tx_eof`` to the register behind ``nl_tx_full`` is new in release 1.1,
and its figures come with that release's sign-off run (see `Release 1.1`_).

===============================================  ========================================  ======  =========  =========
port                                             path end                                  budget  setup, SS  hold, FF
===============================================  ========================================  ======  =========  =========
``nl_tx_valid``, ``nl_tx_sof``, ``nl_tx_class``  ``u_tx_intake/nl_tx_ready`` D             360 ps  +205.6 ps  +57.7 ps
``nl_tx_ready`` (output)                         the pin                                   360 ps  +206.9 ps  +125.8 ps
``nl_rx_ready``                                  ``u_rx_deliver/u_output_gate`` enable     360 ps  +41.7 ps   +153.5 ps
``nl_rx_ready``                                  ``u_rx_deliver/ready_seen`` D             360 ps  +243.4 ps  +41.0 ps
``axi_bready``                                   ``u_regs/axi_bvalid`` D                   800 ps  +665.7 ps  +26.0 ps
``axi_rready``                                   ``u_regs/axi_rvalid`` D                   800 ps  +665.0 ps  +25.2 ps
===============================================  ========================================  ======  =========  =========

The setup figure of the first row is from ``nl_tx_valid`` and its hold
figure from ``nl_tx_sof``. ``nl_rx_ready`` leaves the least setup margin,
so the top must keep that pin within its 360 ps.

Hold margin
-----------

The base revision's worst hold in r08 sign-off is +1.6 ps at FF, the same
in functional and shift mode (+9.3 ps at SS, +8.5 ps at TT). The five worst
hold endpoints of r08 at FF, in both modes, are:

=======  ================================================================================  ======================================
slack    endpoint                                                                          launched by
=======  ================================================================================  ======================================
+1.6 ps  ``g_tx_replay[0].u_tx_replay/g_bank[0].g_half[0].u_sram/u_macro/waddr_in[5]``     ``word_address[5]`` of the same buffer
+2.4 ps  ``u_rx_deframer/g_plan[1].u_plan/packed2[54]$_SDFF_PN0_/SI``                      port ``scan_in[4]``
+2.4 ps  ``u_tx_framer/u_layout/g_piece[2].b[51]$_DFF_P_/SI``                              port ``scan_in[15]``
+2.9 ps  ``g_rx_buffer[0].u_rx_buffer/bank_data[220]$_DFF_P_/SI``                          chain hop from ``bank_data[251]``
+2.9 ps  ``u_rx_deframer/g_packer[1].u_packer/g_entry[1].g_slot[0].symbol[7]$_DFF_P_/SI``  chain hop from ``g_rx_buffer[1]``
=======  ================================================================================  ======================================

The first is a register-file address input, so its figure is an estimate
(see `Estimates`_). Two start at scan inputs, and the others are scan chain
hops inside the block. The top gets no hold margin from the block at these
endpoints. Any hold uncertainty above the block's 8 ps, or any further
early derate, must be checked on the block's netlist and SPEF, since 1.6 ps
is all that is left. The chip's scan paths into ``scan_in[4]`` and
``scan_in[15]`` have 2.4 ps above the 0 ps budget with a BUFx2 driver.

The integrity revision's worst hold in r12 sign-off is +2.0 ps at FF, the
same in functional and shift mode. Its five worst hold endpoints at FF are:

=======  =================================================================================  =================================
slack    endpoint                                                                           launched by
=======  =================================================================================  =================================
+2.0 ps  ``u_rx_deframer/g_packer[1].u_packer/g_entry[3].g_slot[2].symbol[12]$_DFF_P_/SI``  chain hop from ``g_plan[1]``
+2.8 ps  ``g_rx_buffer[1].u_rx_buffer/g_table[2].length[1]$_DFF_P_/SI``                     port ``scan_in[11]``
+3.4 ps  ``u_rx_deframer/g_packer[1].u_packer/g_entry[3].g_slot[3].symbol[14]$_DFF_P_/SI``  chain hop from ``g_rx_buffer[1]``
+3.9 ps  ``u_rx_deframer/g_packer[1].u_packer/g_entry[3].g_slot[2].symbol[1]$_DFF_P_/SI``   chain hop from ``g_plan[1]``
+4.0 ps  ``u_regs/irq_status[3]$_SDFF_PP0_/D``                                              ``u_stats/irq_events[3]``
=======  =================================================================================  =================================

None of them is at a macro pin. The chip's scan path into ``scan_in[11]``
has 2.8 ps above the 0 ps budget with a BUFx2 driver.

Power and IR drop
-----------------

r08 draws 105.6 mW at SS on the sign-off bench's workload run
(``test=workload``), which sends 144-symbol frames in both classes and
both directions at full rate for 9,177.9 ns in functional mode, with the
clocks at their functional periods. The activity comes from a simulation
without cell delays, so glitch power is left out.

==========================  =======
group                       power
==========================  =======
16 register-file macros     71.1 mW
sequential cells            13.5 mW
combinational cells         11.0 mW
clock tree                  10.0 mW
total                       105.6 mW
==========================  =======

Of the macro power, 23.1 mW comes from the macro's Liberty view with the
workload's activity, and 48.0 mW is the 3 mW added to each macro by the
sign-off configuration.

The static IR drop is counted at SS with the same power, 3 mW added to each
macro, and with ideal supplies at the block's 11 M9 pin shapes of each
rail. The limit is 3% of 0.63 V (18.9 mV) for each rail, shared between the
block and the chip's grid above the M9 pins.

====  ==============  ===================================  ================
rail  block (r08)     worst point                          left for the top
====  ==============  ===================================  ================
VDD   1.43%, 9.0 mV   replay macro ``g_tx_replay[1]``,     1.57%, 9.9 mV
                      bank 0, half 1
VSS   1.84%, 11.6 mV  clock tree cell ``clkload417``       1.16%, 7.3 mV
====  ==============  ===================================  ================

The chip's grid must bring the supply to the M9 pins within these
remainders while the block draws about 168 mA (105.6 mW at 0.63 V).

The integrity revision draws 109.5 mW on the same workload (r12 sign-off),
about 174 mA, and its static drop is larger on VSS:

====  ==============  ==========================================  ================
rail  block (r12)     worst point                                 left for the top
====  ==============  ==========================================  ================
VDD   1.54%, 9.7 mV   a gate of the second receive buffer's       1.46%, 9.2 mV
                      read checker (``u_check/u_crc``)
VSS   2.45%, 15.4 mV  clock tree cell ``clkbuf_2_3_0_fab_clk``    0.55%, 3.5 mV
====  ==============  ==========================================  ================

The chip's grid must be checked against the revision it carries. With the
integrity revision only 3.5 mV of VSS drop is left for the chip's grid
above the block's pins.

Estimates
---------

The register file ``fakeregfile_128x64`` has only a typical Liberty view.
These figures rest on it and are therefore estimates:

* Every timing figure at or through a macro pin. Macro delays carry a
  derate of 10% in place of the usual 5%. The worst hold of r08 (+1.6 ps
  at ``waddr_in[5]``) is one of them.
* The macro power, and with it the total power.
* The IR drop, which is computed from that power.

No port path passes through a macro, so the port budgets and the slack at
the pins do not depend on the macro model.

Not checked
-----------

* The integrity revision's views were written and its models compared with
  the block in r12 (runs/r12_views.rst). Its LEF and pin order equal the
  base's.
* The models were timed in OpenSTA only. The shift mode has no model.
* Drivers other than BUFx2 were timed at ``nl_tx_sof`` alone.
