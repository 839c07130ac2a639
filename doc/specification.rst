Winkle-DL specification
=======================

Winkle-DL is the UniPro data link layer of a UFS 5.0 device controller. It
sits between the PHY adapter on the west edge and the network layer on the
east edge, and moves eight 17-bit symbols per ``dl_clk`` cycle in each
direction: 8 x 16 bits x 1.125 GHz = 144 Gb/s of raw payload, enough for two
HS-G6 lanes. We build it as one flat hard block in ASAP7 with 16
``fakeregfile_128x64`` macros and about 48,000 standard cells, in two
revisions that share one outline and one pin order: the base revision and
the integrity revision, which adds a CRC check on both buffers.

What is seen at the ports and registers is specified in the interface note
(``doc/interface.rst``). This note gives the plan behind it: units, sizes,
clocks, floorplan and budgets.

Units
-----

One module per file. Cell counts are first estimates, replaced by the first
synthesis in the run table.

====================  =====  ==================================================  ==========
unit                  clock  contents                                            est. cells
====================  =====  ==================================================  ==========
``dl_rx_front``       dl     input register, symbol classification in 8 lanes    2,500
``dl_rx_deframer``    dl     frame assembly, segmented CRC-16 check, sequence    11,000
                             check, AFC and NAC decode, payload rotator, write
                             queue per class
``dl_rx_buffer`` x2   dl     four macros, frame table, read for delivery         2,000 each
``dl_rx_deliver``     dl     frame stream to the network layer, TC1 first        1,500
``dl_tx_intake``      dl     frame stream from the network layer                 1,500
``dl_tx_replay`` x2   dl     four macros, descriptor table in flops              2,500 each
``dl_tx_framer``      dl     frame choice, TC1 preemption, placement rotator,    12,000
                             sequence numbers, CRC-16, output register
``dl_ack_credit``     dl     link start-up, AFC and NAC, window and credit       3,500
                             state, replay and credit timers
``dl_stats``          dl     counters, status and events for the registers       1,000
``dl_regs``           cfg    AXI4-Lite slave, registers, interrupts              2,000
``dl_pass_through``   fab    two register stages of 289 bits                     1,200
====================  =====  ==================================================  ==========

Wrappers keep the kit's cells out of the units: ``dl_sram_128x64`` (the
macro and its read data register), ``dl_clock_gate`` (the ICG cell),
``dl_sync`` and ``dl_reset_sync``.

The transmit side is store and forward. A frame from the network layer is
written into a free slot of its class's replay buffer, its descriptor is
filled at the end of the frame, and the framer reads it back for the first
transmission and for every replay. The receive side writes each frame into
the next free slot of its class's receive buffer and commits it only when
its CRC and sequence number are good, so the network layer sees good frames
only.

Buffer sizes
~~~~~~~~~~~~

A frame carries at most 144 payload symbols, which is 18 words of 128 bits.
Each buffer is four macros as two banks of two side by side, so one word is
two macros wide and a buffer holds 2 x 128 = 256 words (4 KB).

* A replay buffer holds ``REPLAY_FRAMES + 1`` slots, since the frame being
  written needs a slot while ``REPLAY_FRAMES`` sent frames wait for their
  acknowledgement. With 18 words a slot, 14 slots use 252 of 256 words, so
  ``REPLAY_FRAMES`` can be 8 to 13. We build 8, the value that brings the
  cell count nearest the planned 48,000 (run r00). It leaves five slots of
  the 256 words unused.
* A receive buffer holds 14 slots (252 words). Credit is counted in slots,
  so the peer never sends a frame that has no slot.
* Every write is a whole word, so the macros' bit masks are tied high.
* Each macro port is clocked through a clock gate of its own, opened only in
  a cycle in which the port is enabled. The macros' power is almost all in
  their clock pins, and with free-running clocks it caused most of the
  static IR drop (run r07; runs/r08_grid.rst). A port that is not enabled
  ignores its clock edge, so the gates change no function. These gates stay
  closed during reset, since a macro holds no state that a reset must clear.

Throughput
~~~~~~~~~~

A 144-symbol data frame takes 147 symbols on the link. With the default
``AFC_THRESHOLD`` of 2, the receive traffic of both classes causes one
3-symbol AFC for every two frames sent, so the payload share is
144 / (147 + 1.5) = 97.0%, or 139.6 Gb/s against the 137 Gb/s goal. This
holds only if frames follow each other with no idle lane, so the framer
reads the next frame's first words while the current one ends, and an AFC
can follow a data frame's CRC in the same cycle.

The window covers the round trip. One class alone sends a frame every
147 / 8 = 18.4 cycles. A slot is held for 18 cycles of writing, one for the
descriptor, five from the frame choice to the pins, the round trip, and one
for ``nl_tx_ready``, so with 9 slots full rate holds for a round trip of up
to 9 x 18.375 - 25 = 140 cycles, from the first symbol sent to the
acknowledging AFC applied. An AFC may wait up to 294 symbols (37 cycles) for
an open TC0 frame and the one TC1 frame that may preempt it, and that wait
is part of the round trip.

A lost AFC is repeated by the credit timer, which restarts whenever an AFC
of the class is sent. Its expiry and the AFC request are each registered, so
an idle class sends one 3-symbol AFC every ``CREDIT_TIMEOUT`` + 2 cycles, 66
with the default (3 of 528 symbols, 0.57% of the link). Under full traffic
the threshold sends AFCs well before the timer expires.

Latency
~~~~~~~

The loop from a received AFC or NAC through the window and credit state
into the frame choice and the replay read address is one cycle and is not
pipelined. ``dl_ack_credit`` holds the state, and the frame choice in
``dl_tx_framer`` reads it and writes back the choice and the registered read
address in the same cycle. Counted in ``dl_clk`` edges from the cycle in
which the last symbol of the received control frame is at ``pa_rx_*``:

=============================================================  ====  ====
step                                                           NAC   AFC
=============================================================  ====  ====
input register, classification, CRC, decode                    4     4
window and credit state registered                             1     1
frame choice and replay read address registered                1     1
macro read, read register, placement, CRC, output register     5
total                                                          11    6
limit                                                          12    6
=============================================================  ====  ====

A NAC that cuts a data frame adds no cycle, because the closing EOF and the
inverted CRC are placed while the replay's first word is read. A cycle ends
at most two data frames, so when the cut cycle already ends a TC1 frame and
the TC0 frame it preempted, a first replayed frame that would also end there
goes in the next cycle, and its SOF reaches ``pa_tx`` in cycle 12 (interface
note, Latency).

Clocks and resets
-----------------

=============  ===========  ========================================================
clock          period       registers
=============  ===========  ========================================================
``dl_clk``     888.889 ps   the link: every unit but the registers and the bus
``cfg_clk``    1777.778 ps  ``dl_regs``
``fab_clk``    1000 ps      ``dl_pass_through``
=============  ===========  ========================================================

``cfg_clk`` comes from the chip's clock unit on its own port, from the same
source as ``dl_clk`` at half the frequency. Both are defined on their ports
and timed together, so paths between them are ordinary synchronous paths.
The constraints add 50 ps of uncertainty between the two clocks for setup
and hold, which covers a pin window of plus or minus 50 ps, and the
integration notes make that window a requirement on the chip. Events that
cross from ``dl_clk`` to ``cfg_clk`` are stretched to two ``dl_clk`` cycles,
so exactly one ``cfg_clk`` edge samples each of them. ``fab_clk`` clocks only
the pass-through bus, and no signal crosses between it and the other clocks.

Each reset port passes through a two-flop synchronizer of its own domain,
and every register uses the synchronized reset synchronously. Clock gates
are also opened while their domain's reset is asserted, so that every gated
register sees the reset. In test mode (``scan_mode``) the synchronizers are
bypassed and the reset ports act directly.

Scan
~~~~

Full scan is inserted in the layout: every flop is swapped for a scan flop
and the chains are stitched by location, one clock per chain. The chain
count of each clock is fixed for both revisions from the integrity
revision's flop count with margin, so the pins never change. With at most
600 flops a chain:

==========  ======  =======================================
clock       chains  ports
==========  ======  =======================================
dl_clk      20      ``scan_in[19:0]``, ``scan_out[19:0]``
cfg_clk     2       ``scan_in[21:20]``, ``scan_out[21:20]``
fab_clk     2       ``scan_in[23:22]``, ``scan_out[23:22]``
==========  ======  =======================================

Modes
~~~~~

=========  ===================================================================
mode       setting
=========  ===================================================================
``func``   ``scan_en`` and ``scan_mode`` at 0, clocks at their periods
``shift``  ``scan_en`` and ``scan_mode`` at 1, every clock at 10 ns, every port
           at 2.5 ns
=========  ===================================================================

Timing budget
-------------

All targets hold at SS, 0.63 V, 100 C with 5% OCV for setup, and at FF as
well for hold. The macro has only a typical view, so every path through a
macro is derated by 10% and its figures are estimates.

======================  ==========  =====================  ============
interface               clock       input / output delay   port side
======================  ==========  =====================  ============
``pa_*``                dl_clk      310 ps                 west
``nl_*``                dl_clk      360 ps                 east
``axi_*``, ``irq_*``    cfg_clk     800 ps                 north
``pt_*``                fab_clk     520 ps                 north, south
every port, shift       10 ns       2.5 ns
======================  ==========  =====================  ============

Setup uncertainty is 3% of each period (26.7, 53.3 and 30 ps), hold
uncertainty 8 ps. Every port is registered at the edge with no logic in
between, so a port path holds one register and the wire to the pin. Inputs
are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF.

Floorplan
---------

The outline is a 2:1 rectangle, long east-west, sized so that the
synthesized base netlist (standard cells and macros) fills 44% of the core.
With the first estimate of 6,500 um2 of cells and 16 x 8.36 x 33.6 = 4,494
um2 of macros, the core is 10,994 / 0.44 = 24,986 um2, about 224 x 112 um.
The floorplan script derives every figure below from the outline and the
measured cell area, so the same script serves the trial and the frozen
outline.

The outline was frozen at RTL freeze from the base netlist of run r06:
8,080 um2 of cells and 4,494 um2 of macros give a core of 239.76 x 119.88
um (28,742 um2) at 44%, inside a die of 244.08 x 124.20 um (30,315 um2),
with a west region 110.6 um wide. The three figures are fixed in the flow
settings.

* West region, about 80 um wide, for the PHY-side logic: ``dl_tx_framer`` in
  the north half, ``dl_rx_front`` and ``dl_rx_deframer`` in the south half,
  ``dl_ack_credit`` between them at mid height, next to the frame choice.
* Macro field, 4 x 2 x 8.36 + 3 x 10 + 2 x 6 = 108.9 um wide. The eight
  replay macros form a row along the north side and the eight receive
  macros a row along the south side. Each row is four back-to-back pairs
  (R0 and MY), so every pin edge faces a vertical channel of 10 um between
  pairs and 6 um at the row ends. TC1 macros are the western pairs. The
  channels hold only the read data registers and the hold buffers of the
  macro inputs.
* A middle band between the rows, H - 77 um high and at least 20 um, carries
  the east-west buses and holds the write-side registers of the macros.
  About 1,250 um2 of it is kept free for the integrity logic.
* East region, about 35 um wide: ``dl_tx_intake`` in the north half,
  ``dl_rx_deliver`` in the south half, ``dl_regs`` at the north edge.
* Strips of 3 um between the macro rows and the north and south core edges
  hold the two pass-through register stages. The 289 pass-through bits are
  spread over the macro columns, with ``pt_in_*`` on the north edge and
  ``pt_out_*`` right below on the south edge, so each bit runs north to
  south over two macros on M5 or M7.

The vertical stack is 3 + 33.6 + 1.9 + band + 1.9 + 33.6 + 3 um, where the
1.9 um between each macro row and the band is the macros' halo, which keeps
standard-cell rows clear of the macro edges and leaves room for taps. At
H = 112 um the band is 35 um, and it stays above 20 um for any core down to
97 um high, which covers a netlist 25% under the estimate.

========  ========================================================  ==========
edge      ports                                                     layers
========  ========================================================  ==========
west      ``pa_tx_*`` north half, ``pa_rx_*`` south half, lane      M4, M6
          order
east      ``nl_tx_*`` north half, ``nl_rx_*`` south half            M4, M6
north     ``pt_in_*`` over the macro field, ``axi_*`` and           M5, M7
          ``irq_*`` over the east region, clocks and resets
          between them
south     ``pt_out_*`` under ``pt_in_*``, ``scan_*``                M5, M7
========  ========================================================  ==========

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps,
with the block's supply pins on M9. Each macro is joined by M5 straps over
its M4 supply pins. The static drop is held within 3% of the 0.63 V supply
(18.9 mV) per rail at SS, counting 3 mW for every macro (48 mW for the 16).
The chip's own grid adds its drop above the M9 pins, so the integration
notes state the block's measured share.

The integrity revision
----------------------

The integrity revision records a CRC of every frame when it is written into
either buffer and computes it again on every read for a first transmission,
a replay or a delivery. A mismatch marks the frame bad at its end (the
inverse of its CRC on the link, ``nl_rx_bad`` towards the network layer),
halts the link and sets ``IRQ_STATUS.INTEGRITY``. What is seen at the ports
and registers is given in the interface note, section "Buffer integrity
check (integrity revision)". It keeps the base outline, pins, pin order and
macro placement.

Where the CRC is kept
~~~~~~~~~~~~~~~~~~~~~

* ``dl_integrity_write`` computes the CRC of the words that the intake
  writes, and ``dl_tx_replay`` stores it with the frame's descriptor at
  commit, 16 flops a slot.
* ``dl_rx_buffer`` computes the CRC of the words that the write queue writes
  (up to two a cycle) and stores it in the frame table when the frame is
  accepted, 16 flops a slot.
* Each read port has a checker on the read data register next to the
  macros. The framer and the delivery mark the first and last word of each
  frame they read, and the checker compares on the last word. The check is
  a branch off the read data register, so the replay read path gets no
  logic in series.
* The checker's verdict reaches the framer's CRC stage in time for the CRC
  symbol of the same frame. The halt is held in ``dl_ack_credit``, which
  stops the frame choice and the timers, and is reported through
  ``dl_stats`` to the ``INTEGRITY`` register.

With ``REPLAY_FRAMES`` = 8 there are 9 replay slots and 14 receive slots
for each class, so 46 stored CRCs of 16 bits (736 flops) and seven CRC
engines: one 128-bit write engine shared by the two replay buffers (the
intake writes one frame at a time), two write engines of two words a cycle
for the receive buffers (each also restarts at the second word, since two
frames of a class can end in one cycle), and one 128-bit read checker for
each of the four buffers. Before any logic is
shared, a 128-bit fold is about 760 XOR2 and a two-word fold about 1,650,
so the check may need up to about 9,000 cells, above the 8% of the
requirements.

The CRC step is linear, so each engine folds every data word on its own
(a parity tree per CRC bit) and lets the late controls choose only 16-bit
terms after the folds. In the replay write engine the write address, which
comes late from the intake, only selects between the stepped initial value
and the stepped running CRC. In the receive write engines each bank's word
is folded once, and a second word of the same frame adds the older word's
fold stepped once more, so no fold sits behind another. A first integrity
placement with one fold behind a multiplexer of the full words, and two
folds in series in the receive engines, left these paths 1.1 ns and 0.65 ns
long against the 0.89 ns period (run r10).

Each checker compares in the cycle in which the last word is in the read
data register and registers its verdict, and each verdict travels with its
slot to the framer's CRC stage, so that a second frame read behind the
first, or a TC1 preemption between a TC0 frame's last word and its CRC
symbol, never takes the wrong verdict. The halt is registered once at the
checker and once in ``dl_ack_credit``, so it reaches the frame choice as a
local flop and adds no gate to the AFC and NAC loop beyond one enable. The
framer takes the link as up while halted, and ``dl_ack_credit`` gives it
that as a register of its own (``framer_link_up``, set with ``link_up`` or
by the first failing check), because a gate after the two flops put the
halt 476 ps into the AFC loop (run r10).

Size
~~~~

The requirements give the check as about 8% more logic, about 52,000
cells, an estimate made from a base of 48,000. The synthesized base has
60,655 cells (run r08), so about 8% more would be about 65,500 cells.

The measured count is higher. With the base's synthesis settings, the
flow's synthesis report gives 71,142 cells for the integrity netlist
against 60,671 for the base (both with the 16 macros, run r12), 10,471
cells or 17.3% more, and 13,910 um² of cell area against 12,496 (11.3%
more). The planned size of the integrity revision is therefore about
71,000 cells at synthesis. The stored CRCs and their read multiplexers
(``dl_integrity_table``) and the CRC engines (``dl_integrity_crc``) make
up three quarters of the growth; run r09 gives the count of each unit for
the first version of the patch (71,651 cells). The logic was
neither padded nor cut to meet an estimate.

Scan
~~~~

The chain count is the same as in the base (its Scan section). The new flops,
at least 864 on ``dl_clk`` (736 stored CRC bits and the engines' state),
join the 24 chains by location, and no chain exceeds 600 flops, so the 20
``dl_clk`` chains hold up to 12,000 flops. The scan report of each
revision gives the count.

Placement migration
~~~~~~~~~~~~~~~~~~~

The integrity database is built as an ECO on the frozen base, from the
same floorplan scripts and frozen outline, so outline, pins and the 16
macros are where they are in the base. Every instance whose name matches a
base instance starts at its base location, each new cell at the centroid
of the cells it connects to, and the placement is spread with the
diffusion method of "Diffusion-Based Placement Migration" (Sections 4.1 to
4.3). The soft keep-out of about 1,250 um2 in the middle band, held free
in the base, is open to the migration. Global placement then continues
from the migrated locations (see `Global placement from the migrated
start`_), and detailed placement, the clock tree and routing follow as in
the base. The stage replaces the global placement step, between the pin
placement and the repair after placement, and writes ``3_3_place_gp.odb``:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=<config> WORK_HOME=<work> FLOW_VARIANT=<variant> \
     NUM_CORES=8 DONT_USE_CELLS='<as in flow.mk>' do-3_1_place_gp_skip_io do-3_2_place_iop
   make ... run RUN_SCRIPT=flow/migrate.tcl RUN_LOG_NAME_STEM=3_3_migrate \
     MIGRATE_BASE_ODB=<base results>/3_place.odb
   make ... do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
   make ... run RUN_SCRIPT=flow/migration_report.tcl RUN_LOG_NAME_STEM=3_6_migration_report \
     MIGRATE_BASE_ODB=<base results>/3_place.odb

*Netlist splice.* Yosys numbers the gates of a module in an order that the
rest of the design changes, so a module whose RTL is unchanged still comes
out with other gates under its base names. The integrity synthesis stage
therefore gives every module whose source file, submodules and port list
are unchanged the base's synthesized gates (``flow/splice.py``, report
``1_splice.txt``). In run r11, 188 of 280 modules with 35,427 cells kept
the base's gates, and the migration matched 37,141 cells by name. The
sign-off equivalence check reads the spliced netlist.

The base database is ``3_place.odb``, the legal placement after repair. It is the last state in
which the cells of both revisions are comparable. The clock tree, hold buffers and timing repairs
of the later stages are rebuilt by the integrity flow itself.

Starting placement
^^^^^^^^^^^^^^^^^^

Before any cell is moved, the script makes the netlist edits of the global placement step
(buffer removal, port buffers), so port buffers carry the names they have in the base.

* A movable standard cell whose name is found in the base starts at the centre of its base
  instance. The master may differ in size.
* A new cell starts at the mean position of the placed cells, ports and macro pins on its signal
  nets. Nets with more than 32 loads (clocks, resets, scan enable) are used only for a cell that
  has no other net. Cells reached only through other new cells are placed in layers outward and
  then averaged again until no cell moves more than 0.01 um, for at most 50 sweeps.
* The new cells of a bin that alone fill it beyond d_max start on a disc around their mean that
  holds them at d_max, each keeping its direction from the mean and its rank in distance. Cells
  with one centroid would otherwise take one trajectory through the velocity field and never
  part, and the grid does not resolve a pile inside one bin (the first integrity placement had
  488 new cells in one bin, at ten times the target).
* A new cell that starts in a fixed bin (over a macro, in a channel or in a strip, where the
  read data registers and the pass-through stages sit) moves to the nearest free bin that still
  has room below d_max, at the offset it had in its own bin. A cell with no placed neighbour at
  all starts at the core centre.
* The preplaced registers (FIRM), the tap cells and the 16 macros are fixed.

The scan chains are stitched by ``post_global_place.tcl`` on the migrated locations, as after
global placement, with the same 24 chains and ports and the same chain report.

Density model
^^^^^^^^^^^^^

The bin density is the movable cell area in the bin divided by its free capacity. The free
capacity is the row area of the bin minus the tap cells, the preplaced registers, the channel
soft blockages and the two strips of the pass-through stages, which the macros box in. New
logic drawn into the south strip left 19 cells there that detailed placement could not fit
(DPL-0036) in the first integrity placement. The integrity keep-out in the middle band counts as free capacity, because it was
held for this revision. A bin whose free capacity is below a quarter of its area is a fixed bin.
Its density is not updated, and the zero-gradient rule of Section 4.3 applies at its edges and at
the core edge (a missing neighbour takes the value of the opposite one).

Velocities are taken at bin centres and interpolated bilinearly between the four nearest centres
(equation 8 on the grid shifted by half a bin). Note that equation 6 moves cells with unit
diffusivity while equation 5 diffuses the density with one half. Both are kept as published.

Parameters
^^^^^^^^^^

The values below are derived from the design data by ``flow/diffusion.py`` on every run and
printed in ``3_migration.txt``. The figures are those of the base netlist (run r08).

==============  ===================================  ==============================
Parameter       Rule                                 Base netlist
==============  ===================================  ==============================
Bin side        whole rows, at least 40 mean cells   12 rows, 3.24 um (74 x 37)
                at PLACE_DENSITY
Time step       monotone FTCS limit                  0.25
d_max           base peak bin density, or            0.753
                PLACE_DENSITY scaled by the
                utilization, if larger
delta           one mean cell per bin                0.013
T               peak of a point overflow reaches     from the overflow area
                d_max + delta
==============  ===================================  ==============================

*Bin side.* The mean movable cell is 0.147 um². A bin must hold about 40 cells at the target
density, so that one cell changes its density by a few percent. This needs
:math:`\sqrt{40 \cdot 0.147 / 0.60} = 3.13` um, rounded up to 12 rows (3.24 um). The bin then
divides the core exactly (4440 sites by 60, 444 rows by 12), the middle keep-out is four bins
high and the narrow channels are two bins wide.

*Time step.* For equation 5 a Fourier mode with phases :math:`\theta_x, \theta_y` is multiplied
per step by :math:`g = 1 - \Delta t\,(2 - \cos\theta_x - \cos\theta_y)`, which lies between
:math:`1 - 4\Delta t` and 1. The scheme is stable for :math:`\Delta t \le 1/2`. We take
:math:`\Delta t = 1/4`, where :math:`g \ge 0` for every mode, so no density oscillates from one
step to the next. A cell then moves :math:`|v|\,\Delta t` bins per step. With
:math:`\tilde d \ge d_{max}(1 - A_o/A_s)` in every bin and densities up to 2, this stays below
0.25 bin, so no cell skips a bin.

*Target density.* PLACE_DENSITY (0.60) is the average target of the base global placement over
its own bins. After repair and legalization, the base placement on the migration grid has a mean
of 0.385, a 95th percentile of 0.64 and a peak of 0.753, and it was routed and signed off that
way. So d_max is the peak of the matched cells at their base locations, read over bins that are at
least 90% free (a bin cut by a macro or a strip holds a few cells in little room), and no region the base
accepted is spread. If the utilization of the new netlist grows by more than the base peak
allows, d_max becomes PLACE_DENSITY times the ratio of the new utilization to the base one. The
integrity placement has a utilization of 0.466 against 0.445 for the base (run r11), which gives
0.63, below the base peak of 0.825. The stage stops
with an error when :math:`d_{max} + \delta \ge 1` or when the overflow exceeds the slack
(:math:`A_o > A_s` in equations 9 and 10).

*Tolerance.* A bin density cannot be resolved finer than one cell. So
:math:`\delta = 0.147 / 3.24^2 = 0.013`.

*Step limit.* In the worst case the whole overflow :math:`A_o` sits in one bin. Equation 5
diffuses with :math:`D = 1/2` (bins squared per unit time), so the peak excess of a point
overflow of :math:`M = A_o / B^2` bins falls as :math:`M / (2\pi t)` and reaches
:math:`\delta` at :math:`t = M / (2\pi\delta)`. Hence
:math:`T = \lceil M / (2\pi\delta\,\Delta t) \rceil`. For the overflow of run r11 (985 um², all of it taken as one point) this is
4,413 steps, which take under a minute.

One run of Algorithm 1 stops after T steps or when the peak of the diffused density is at most
:math:`d_{max} + \delta`. That rule reads the diffused field, which flattens sooner than the
cells follow it where a pile is narrower than a bin. So the algorithm runs in rounds, each from
the cells' own density (its line 1), until the cells' peak density is within
:math:`d_{max} + \delta` or 20 rounds have run. A cell that drifts into a fixed bin, where its
velocity is zero, goes back to the nearest free bin with room before the next round. On the
integrity netlist of run r11 the twenty rounds took the cells' peak density from 5.65 to 0.88,
with 3 of 1,962 free bins left over :math:`d_{max} + \delta` for the legalizer.

Global placement from the migrated start
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The method assumes that few cells are new. Here half are: the splice
keeps the gates of unchanged modules, but every changed module (the AFC
loop in ``dl_ack_credit``, the framer, the intake, both receive buffers)
is synthesized afresh, so its gates start from centroids. In runs r10 and
r11 the migration alone missed setup by 1,126 ps and 753 ps at detailed
placement, with twice the base's wire length, because diffusion spreads by
density only and pulls connected cells apart. So the stage runs the base's
global placement (timing- and routability-driven, the same density and
settings) with ``-skip_initial_place`` from the migrated locations, and
then stitches the chains. The macros, the outline, the pins and the
preplaced registers do not move. The base's standard cells move by about
17 um on average (trial of run r11), which the stage's reports record.

Reports
^^^^^^^

The stage writes these reports to the reports folder:

* ``3_migration.txt``: cell counts, grid and parameters, the bin densities before and after
  spreading, the steps taken, and the displacement of matched cells (mean, 99th percentile,
  maximum, and the count over one row height of 0.27 um).
* ``3_migration_new.tsv``: the new cells and their migrated centres.
* ``3_migration_final.txt``: the same displacement figures after detailed placement, written by
  ``flow/migration_report.tcl``.

The preplaced registers are counted with the matched cells in the final report, because they are
released before detailed placement.

Release 1.1: one NAC for a lost TC0 SOF
---------------------------------------

Release 1.0 can send two NACs for one link error. The peer opens TC0 frame
``n0``, preempts it with TC1 frame ``n1``, and the SOF of ``n0`` is garbled on
the link. The receiver takes the TC0 payload as stray data (framing error,
NAC 1, both classes discard), ``n1`` opens on its own and is accepted, so TC1
stops discarding, and the rest of ``n0`` after the TC1 CRC is a framing error
of unknown class that finds TC1 not discarding (NAC 2). The message model's
fault run finds it (protocol model note, section "Second NAC after a garbled
TC0 SOF"). With the default ``REPLAY_LIMIT`` of 4, one error can then use two
of the four retries.

The change
~~~~~~~~~~

The receiver remembers that a TC1 frame opened on an error. A TC1 SOF that
follows an error of unknown class, with no other SOF and no frame end in
between, or that is itself a framing error, may have preempted a TC0 frame
whose SOF was lost. From the CRC of that TC1 frame up to the next SOF,
framing errors count for TC0 alone. The rule is safe whatever the stray
symbols really were, because the error in front of the TC1 SOF left TC0
discarding, and only a TC0 frame, which needs a SOF, ends that. So the
rule takes away no NAC that TC0 needs, and TC1 frames sent later open with
a SOF, which ends the rule. The interface note gives the rule (section
Errors and NAC).

It lives in ``dl_rx_decide`` alone. Stage F walks three flags through the
eight lanes, in lane order, from the SOF, frame end and error lanes that the
decision already reads, all of them registers:

==============================  ===========================================================
lane holds                      flags after the lane
==============================  ===========================================================
a SOF of either class           armed if the SOF is TC1 and stray was set or the SOF is
                                itself a framing error; stray and remainder clear
the CRC of a data frame         remainder if armed and the frame is TC1; stray and armed
                                clear
a framing error, an AFC or NAC  stray set, armed clear, remainder kept
with a bad CRC, an INIT error
anything else                   unchanged
==============================  ===========================================================

A framing error that is not a SOF counts for TC0 alone when remainder is
set entering its lane. These lanes are registered into stage G, where they
are taken out of the TC1 errors before the NAC decision, so the NAC request
leaves stage G in the same cycle as before. The verdict on the TC1 frame is
not read: a TC1 frame that is not good leaves TC1 discarding, and then the
class of the remainder changes nothing. The flags and the registered lanes
clear at ``dl_rst_n``, at a link restart and for symbols that arrive while
the link is down.

Options weighed
~~~~~~~~~~~~~~~

The protocol model note sketches a change in the framing state. We compared
it with the change in the decision alone.

=============================  ======================================  ======================================
                               framing states (sketch)                 decision only (chosen)
=============================  ======================================  ======================================
modules changed                ``dl_rx_framing``, ``dl_rx_deframer``,  ``dl_rx_decide``
                               ``dl_rx_decide``
state added                    4 framing states (7 to 11), a flag per  3 flops and 8 registered lanes
                               lane through stages B to F (40 flops)
loop through lanes 0 to 3      longer: rows grow from 8 to 12          unchanged
ports changed                  framing and deframer outputs            none
second fault: the replayed     the remainder ends after the stray      no NAC, TC0 waits for the peer's
TC0 SOF is garbled and a new   EOF0 and its CRC, so the garbled SOF    replay timer (``REPLAY_TIMEOUT``,
TC1 frame preempts the replay  sends a NAC within a round trip         1,024 cycles by default)
=============================  ======================================  ======================================

The case that decides it is the loop from the framing state register
through lanes 0 to 3 to the pick of lanes 4 to 7. It is the reason for the
split at four lanes, and the sketch makes it longer on a block that has
closed at 1.125 GHz with 3.5 ps of setup margin in the integrity revision
(run r13). The decision-only change leaves that loop alone and changes no
port. Release 1.1 is nevertheless built as a new layout of both levels, in
the same outline with the same pins, pin order and macro places, because
its other mends change receive and transmit modules beyond
``dl_rx_decide``.

Its cost is the second fault in the table. The decision cannot tell a stray
EOF0 from other stray symbols, because all of them reach it as framing
errors, so the remainder lasts to the next SOF. If NAC 1 reaches the peer
together with the AFC that acknowledges the TC1 frame, the replay starts
with the TC0 frame. If its SOF is garbled too and a new TC1 frame preempts
it, the rest of the replayed frame counts for TC0 alone, and TC0 recovers
only when the peer's replay timer expires. Release 1.0 sent a NAC there and
recovered within a round trip. The reference model measured 1,003 cycles
against 69 for this case (protocol model note). Without the preemption,
both releases wait for the timer. A new TC1 frame whose SOF is garbled in
the remainder costs nothing extra, because it was sent before NAC 1 reached
the peer and the replay that NAC 1 starts sends it again.

Other cases, worked through the rule:

* A TC1 frame that ends in the cycle of its SOF walks through the same
  three flags inside the cycle, lane by lane.
* A second error inside the TC0 remainder that is an AFC or NAC with a bad
  CRC, or an INIT error, counts for both classes and still sends a NAC. A
  data symbol, an EOF0 or a misplaced control symbol there is a framing
  error and counts for TC0.
* If NAC 1 reaches the peer while ``n0`` is still being sent, ``n0`` is cut.
  Its closing EOF0 and inverted CRC are stray symbols of the remainder.
* A TC0 SOF garbled into a TC1 SOF opens a TC1 frame, and the real TC1 SOF
  is then a framing error that arms the rule. A TC0 SOF garbled into an AFC
  makes an AFC CRC error, which sets stray like a framing error.
