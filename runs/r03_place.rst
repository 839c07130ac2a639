r03: placement of the landed RTL with resizable scan flops
==========================================================

The flow run through detailed placement on commit e67ce62, started by
``make place`` from the committed scripts, so the stage stamps match that
tree. Between r02 and r03 the receive path was made readable by Icarus and
learned the lone INIT error, and the flow stopped barring scan flops after
synthesis, so that repair can size them up.

============================  ================  ================
item                          r02               r03
============================  ================  ================
logic cells                   55,786            55,760
scan flops                    10,846            10,847
SLVT share                    24.3%             24.2%
utilization, synthesized      44%               43.8%
utilization, placed           47.5%             47.6%
dl_clk setup WNS / TNS        -18.3 / -88.5     -10.7 / -20.4
failing dl_clk endpoints      11                3
dl_clk hold WNS               -17.8             -18.5
cfg_clk hold WNS              -15.5             -15.7
global route overflow         not run           0
============================  ================  ================

A working copy in between (03:33) had shown a second path at -41.2 ps: the
bank-select register ``g_rx_buffer[1].u_rx_buffer/read_bank_delay`` drives
129 loads about 90 um away in ``u_rx_deliver``, and the scan flop that holds
it could not be upsized because every scan flop was on the don't-use list
for the whole flow. Scan flops are now barred in synthesis only. Placement
runs no setup repair, so part of the gain may be the run-to-run spread of
placement.

The three failing endpoints are in the AFC and NAC loop, from the window's
slot-select register through the replay descriptor and the frame choice::

    -10.7  u_ack_credit/g_window[0].next_select_q[6] -> u_ack_credit/g_window[1].next_select_q[8]

A throw-away global route on the placed database gives no overflow, with
M2 at 33%, M3 at 31% and M7 at 3% use. Region densities: west 42.4%, band
33.9%, east 41.7%, pass-through strips 58.7% and 69.1%, channels 11.5 to
13.8%, integrity keep-out 0.6%. The SLVT share is 29.4% in the synthesized
netlist and 24.2% after placement, so a swap by slack will be needed if
repair after the clock tree raises it.

``make check-floorplan`` and ``make early`` pass on this database.

Not run: clock tree, routing, hold repair, IR drop.
