r10: first integrity placement, from the plain synthesized netlist
==================================================================

``make integrity-place`` at 1967351, in ``build/flow/integrity``, on the
base's placed database of the same commit (``build/flow/base``, rebuilt
from an empty build folder, 8 threads). The stage ran as specified:
registers and gates whose names and functions match start at their base
places, every other cell at the centroid of its neighbours, and the
diffusion spreads them to the base's peak density before legalization
and detailed placement. The run decided three changes: two in the RTL
patch and one in the flow. It was not taken further than placement.

Result
------

``3_detailed_place.rpt``::

    tns max -670913.50
    wns max -1125.77
    dl_clk period_min = 2014.66 fmax = 496.36

=================================  ============  ============
figure                             base          integrity
=================================  ============  ============
cells matched to a base place      all           19,541
new cells                          none          47,196
HPWL after detailed placement      408,129 um    about 880,000 um
setup WNS at placement             -10.7 ps      -1,125.8 ps
endpoints under 0                  a few         2,035
=================================  ============  ============

The base figures are from runs r03 and r08. The 2,035 failing endpoints,
grouped by the unit of their start and end:

===============================================  =========  =========
start and end                                    endpoints  worst ps
===============================================  =========  =========
``u_dl_reset_sync`` to ``u_rx_deframer``         642        -876.7
``u_tx_intake`` within itself                    305        -350.3
each ``u_rx_buffer`` within itself               488        -651.7
``u_ack_credit`` within itself                   208        -476.5
``u_dl_reset_sync`` to ``u_rx_front``            103        -812.2
``u_ack_credit`` to ``u_tx_framer``              101        -172.6
``u_tx_intake`` to ``u_tx_integrity_write``      16         -1,125.8
others                                           172
===============================================  =========  =========

Diagnosis
---------

*Logic depth in the RTL patch.* Three paths are too long for any
placement:

* The replay write CRC (``dl_integrity_write``) selected its start value
  from the write address, which comes late from the intake, and then
  folded the selected state with the data word. The address reached the
  fold at 978 ps and the register at 1,955 ps.
* Each receive write CRC (``dl_integrity_rx``) multiplexed the two
  128-bit bank words by age and folded them in series, the second fold
  starting from the first one's result. The path from ``word_older``
  through both folds to the table ran 1,476 ps.
* The framer took ``link_up | integrity_halted`` from a gate at the top,
  so the halt entered the AFC loop of ``dl_ack_credit`` (0.3 ps of slack
  at the base's placement) through an extra gate and a 30 um wire. The
  worst such path ended at ``next_select_q`` at -476 ps.

*Renumbered gates.* Yosys numbers a module's gates in an order that the
rest of the design changes, so most modules, whose RTL the patch leaves
alone (the whole receive deframer among them), came out with other gates
under their base names. The migration gave 47,196 of 66,737 cells new
places, where its method assumes few. Centroid starts and diffusion then
doubled the wire length of the base.

*Wide nets.* Timing-driven global placement buffers the base's wide nets
while the cells are still close together. After the migration,
``repair_design`` met the ``dl_clk`` reset only spread over the core and
built a chain of 30 buffers, 880 ps long, to ``u_rx_deframer``.

Fixes
-----

=========================================  ======================================================
change                                     reason and check
=========================================  ======================================================
write CRCs split by linearity (a1bfc3a)    each word is folded alone; the address, age and start
                                           only select 16-bit terms. Each new module was proved
                                           equal to the old one before commit (Yosys
                                           ``equiv_induct`` for ``dl_integrity_write``, an ABC
                                           ``iprove`` miter for the receive CRC, which finds a
                                           counterexample when the early word's fold is taken
                                           from the wrong bank); the integrity bench passes
``framer_link_up`` register (a1bfc3a)      set with ``link_up`` or by the first failing check,
                                           so it equals ``link_up | integrity_halted`` in every
                                           cycle; the bench passes with the same three figures
splice of unchanged modules                ``flow/splice.py`` gives every module whose RTL and
                                           submodules are unchanged the base's synthesized
                                           gates; sign-off's equivalence check reads the result
fanout limit of 24 in the migration        a tree for the wide nets before the legalizer;
                                           dropped again in r11
=========================================  ======================================================

The equivalence proofs were run from a scratch folder and are not part
of the repository. The fanout limit was chosen on this run's migrated
placement before resizing, with ``repair_design`` alone:

=====================  ===========  ===========
``repair_design``      no limit     fanout 24
=====================  ===========  ===========
WNS                    -1,201.6 ps  -1,100.0 ps
TNS                    -739.6 ns    -624.0 ns
reset path             -882.2 ps    -91.6 ps
=====================  ===========  ===========

A first version of the split instantiated the CRC module with constant
inputs. Synthesis keeps that module in the hierarchy, so the constants
reached it as 4,556 tie cells and the unused folds stayed in the netlist
(79,000 cells). The CRC module now has parameters that drop its state or
data term, and the constant starts are computed at elaboration.
