r02: placement after the first timing fixes
===========================================

The second run of the whole netlist through detailed placement, on the RTL
of the transmit path after r01 (the configuration values are registered on
``dl_clk`` next to their users in ``dl_ack_credit``, and the AFC decision
no longer runs through the frame choice), and with the receive path of
commit b5e2168. Timing uses estimated parasitics after placement, before
the clock tree.

============================  ================  ================
item                          r01               r02
============================  ================  ================
logic cells                   55,174            55,786
standard-cell area            8,903.9 um2       9,030.2 um2
scan flops                    10,564            10,846
SLVT share                    25.1%             24.3%
core                          238.68 x 119.34   239.76 x 119.88
utilization                   47.5%             47.5%
dl_clk setup WNS / TNS        -289.7 / -54,144  -18.3 / -88.5
dl_clk hold WNS               -9.4              -17.8
cfg_clk hold WNS              -15.4             -15.5
failing dl_clk endpoints      many              11
============================  ================  ================

Every failing endpoint lies in the AFC and NAC loop of the plan, from the
slot-select register of a class's window through the replay descriptor and
the frame choice back into the window::

    -18.3  20 cells  u_ack_credit/g_window[0].next_select_q[7]$_DFF_P_/QN
                     -> u_ack_credit/g_window[0].next_select_q[11]$_DFF_P_/D
           units: g_tx_replay[0].u_tx_replay, top, u_ack_credit, u_tx_framer

The miss is 2% of the period, inside the 5% aimed at for this stage, and it
is the loop that the latency limits forbid pipelining. Cell sizing after the
clock tree, with the loop's cells placed close together, is the next step.

The scan report gives 24 chains, 20 on ``dl_clk`` with 504 or 505 flops,
2 on ``cfg_clk`` and 2 on ``fab_clk``. Region densities moved by less than
one point from r01. Hold misses are left to repair after the clock tree.

The early sign-off check (``signoff run --early``) on this database first
failed its ``sdc`` items, because no budget covered the scan ports in the
``func`` mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.4444] ns as written at SS)

With a budget of half a ``dl_clk`` period for ``scan_in*`` and ``scan_out*``
in the ``func`` mode in the sign-off configuration, it passes: lock,
placement (taps), exceptions, constrained and sdc, 47,295 timed endpoints,
10 exceptions covering 12 endpoints.

Not run: clock tree, routing.
