r01: first placement of the whole netlist
=========================================

The first run of the whole RTL through synthesis, floorplan, scan
insertion, global and detailed placement, with the clock at 888.889 ps
from the start. The RTL was a working copy taken while the transmit path
was being finished, so the figures show where the design stands, not a
landed commit. Timing uses estimated parasitics after placement, before the
clock tree.

Size and placement
------------------

============================  ==========================================
item                          value
============================  ==========================================
logic cells (no buffers,      55,174 (8,286 um2)
ties or physical cells)
buffers, ties                 4,743 and 1,312
scan flops                    10,564
SLVT share                    25.1% of 61,229 cells
core                          238.68 x 119.34 um (28,484 um2)
utilization                   47.5% (cells, taps and macros)
============================  ==========================================

=================  ========  ======  ===========================================
unit               cells     um2     note
=================  ========  ======  ===========================================
u_rx_deframer      22,426    3,349   twice the plan of 11,000
u_tx_framer        12,602    1,716
u_ack_credit       2,897     374
u_rx_buffer x2     2,546     419     each
u_rx_deliver       2,593     426
u_tx_intake        1,989     303
u_tx_replay x2     1,409     255     each
u_stats            1,448     209
u_regs             1,185     153
u_pass_through     1,158     236
u_rx_front         945       170
=================  ========  ======  ===========================================

Region densities from the placement report: west 42.3%, band 33.1%, east
42.0%, pass-through strips 58.4% (north) and 67.8% (south), macro channels
11.6 to 14.2%, and the integrity keep-out 0.6%. The west region came out
wider than the planned 80 um because the receive deframer is twice its
estimate.

Timing
------

====== ========= ========= ======== ========
clock  setup WNS setup TNS hold WNS hold TNS
====== ========= ========= ======== ========
dl     -289.7    -54,143.9 -9.4     -274.1
cfg    0.0       0.0       -15.4    -108.9
fab    0.0       0.0       -0.2     -1.7
====== ========= ========= ======== ========

The ten worst paths all run from ``u_regs/afc_threshold_value`` through
``u_ack_credit`` and ``u_tx_framer`` into the replay timers of
``u_ack_credit``, 34 to 35 cells deep::

    -289.7  34 cells  u_regs/afc_threshold_value[1]$_SDFFE_PP1P_/QN
                      -> u_ack_credit/g_replay_timer[0].count[2]$_SDFF_PP0_/D

The threshold compare decides whether an AFC is due, the frame choice reads
that, and the choice restarts the replay timer in the same cycle. The fix
is in the RTL: register the configuration values on ``dl_clk`` next to their
users and form the "AFC due" decision one cycle ahead, so the frame choice
reads a flop. Hold misses are small and are left to repair after the clock
tree.

Not run: clock tree, routing, the early sign-off check on this database.
