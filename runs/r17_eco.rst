r17: release 1.0 rebuilt as the start, and release 1.1's ECO on the base
=========================================================================

Run r17 rebuilds release 1.0 from the released source that make now writes
to ``build/release_1_0`` (eco/nac_rtl.patch taken back out of ``rtl/``), and
then starts release 1.1's functional ECO on the base revision, at f8d01d4.
It ran at 8 threads a flow, with ``signoff`` 1.6d.

Release 1.0 rebuilt
-------------------

The base was built from an empty build folder at f0102fa: synthesis,
placement, tree, global route, detailed route (1 hour 39 minutes, peak 26.5
GB), the ECO stage and the final stage. Its ECO stage report reads as in
runs r13 and r14::

    before   setup WNS    13.5 ps  TNS       0.0 ps  hold WNS   -15.4 ps  TNS     -64.3 ps
    after    setup WNS    13.5 ps  hold WNS     1.4 ps  (62 swaps, 4 on the clock side, 0 for port skew)

``signoff`` was not run on it in this run. The integrity revision was built
through global route, but then had to start again from its floorplan: the
change to ``flow/splice.py`` for release 1.1 is an input of the integrity
synthesis stage, whose netlist came out the same while its stamp changed.
That rebuild was stopped to leave the machine's memory to the base's ECO,
so the integrity revision has no 1.0 database in this run.

Synthesis of the changed module
-------------------------------

``make eco-synth`` and ``make integrity-eco-synth`` synthesize release 1.1
with the 1.0 settings and keep the released gates of every module whose own
RTL is unchanged, the parents of ``dl_rx_decide`` included
(``flow/splice.py --keep-parents``):

==========  ============  ================================  ================================
level       modules       released ``dl_rx_decide``         new ``dl_rx_decide``
==========  ============  ================================  ================================
base        201 of 202    1,223 cells, 111 flops            1,315 cells, 122 flops
integrity   279 of 280    1,223 cells, 111 flops            1,259 cells, 122 flops
==========  ============  ================================  ================================

The two new netlists of the module differ, since each comes from its own
level's synthesis run.

ECO on the base
---------------

``make eco-function`` starts from the base's released final database
(``6_final.odb``) and its extraction, because that is the database that was
signed off and handed over, and its fill cells are taken out first. The
stage's report (``5_1_eco_function.txt``)::

    released: setup WNS 13.5 ps, hold WNS 1.4 ps
    u_rx_deframer/u_decide: 1154 released cells (111 flops) and 1093 of their nets removed, 1315 cells (122 flops) added
    u_rx_deframer/u_decide: 38 scan chain runs restitched
    repair buffers left without loads and removed: 13
    new gates placed: setup WNS 6.6 ps, hold WNS -17.7 ps (placement parasitics)
    repair of the new gates: 11 cells added, setup WNS 6.6 ps, hold WNS -17.7 ps (placement parasitics)
    legalization: 1326 of 1326 new cells moved from their centroid, mean 4.08 um, largest 8.52 um
    nets rerouted: 1644 of the edit, 329 with wires over new cells, 752 of the cells beside them, 0 where an earlier attempt stopped; 1422 of them had wires

No released cell moved, since every released cell was locked while the new
ones were legalized. The worst hold endpoint under placement parasitics
(-17.7 ps) is a write data pin of a replay buffer macro
(``g_tx_replay[0]``), on the transmit side, which the same database read at
+1.4 ps with its extraction. Placement parasitics stand in for the routed
extraction on every net at this point, and released cells are held, so
repair left it alone. The ECO stage judges hold again on the routed
extraction. The new flops
joined the chains that held the released ones, and four chains changed
length:

=====  ======  ======
chain  1.0     1.1
=====  ======  ======
9      500     502
11     500     512
12     499     508
14     499     487
=====  ======  ======

The first runs of the stage stopped twice and were mended:

* The resizer stopped with RSZ-3009 when it tried to buffer a new flop's
  output that also feeds the next flop of its chain, a released cell held
  from repair. Every net that reaches a released cell is now held too.
* Comparing each M1 and M2 wire shape with the 1,326 new cells would have
  taken hours in Tcl. The cells are now sorted into 5 um bins first, and the
  step takes seconds.

Incremental detailed route
--------------------------

The global route of the changed nets (``global_route -end_incremental``)
took about 8 minutes. The detailed router's pin access found access points
for all 229,776 cell pins of the 70,370 cells (682 unique cells, no pin
without one)::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 229776

The router kept the wires of every other net. Its passes left 2,982 and
1,011 violations, and in the third pass (the 2nd optimization iteration) it
stopped::

    [ERROR DRT-1231] Pin u_rx_deframer/g_packer\[0\].u_packer/g_entry\[2\].g_slot\[4\].symbol\[7\]$_DFF_P_/SE does not have access point

The cause was read before any fallback to a full reroute:

* The pin is the scan enable of a packer flop, on a buffered scan enable
  branch of 14 pins (``net8051``) that serves packer and receive buffer
  flops only. No edit touched that net, and no cell of it lies beside a new
  cell: the nearest released cell of ``dl_rx_decide`` was 52.4 um away.
* It is the same stop as in the hold trials of run r14: a scan enable pin,
  far from the change, in the first pass that may rip up a net that the
  router kept routed.
* The start database is not short of the router's patches. The final stage
  writes ``6_final.odb`` before its extraction, and it is byte for byte as
  large as ``5_route.odb``.
* Pin access gave the pin's cell its access points at the start, so the
  access point is lost between pin access and the rip-up of a kept net.
  Where it is lost was not found in this run.

``flow/eco_retry.sh`` then started the stage again with that net among the
nets routed afresh, as the trap list of ``signoff help closing`` advises.
The second attempt came out the same through placement, routed the one
more net, and stopped in the same pass on two other pins, both data inputs
of flops that no edit touched (``g_rx_buffer[1]``, ``bank_data[145]``, and
a packer flop, ``g_slot[2].symbol[5]``)::

    [ERROR DRT-1231] Pin g_rx_buffer\[1\].u_rx_buffer/bank_data\[145\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_rx_deframer/g_packer\[0\].u_packer/g_entry\[2\].g_slot\[2\].symbol\[5\]$_DFF_P_/D does not have access point

Rerouting each stopping pin's net afresh does not converge here, as in the
hold trials of run r14, so the third attempt was stopped. The next step is
the fallback that routed clean in runs r15 and r16: every net loses its
wires and keeps its guides, which costs a full detailed route (about 1.5 to
2 hours on this machine).

Not run in r17
--------------

``signoff`` on release 1.1, the own checks on it, the integrity revision's
ECO, and ``signoff run --release``.
