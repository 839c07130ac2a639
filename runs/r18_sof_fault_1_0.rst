r18: a TC0 SOF lost under a TC1 preemption, on release 1.0
============================================================

The bench now garbles one symbol on ``pa_rx``: the SOF of a TC0 frame that a
TC1 frame preempts. The block then sees stray TC0 payload, a good TC1 frame
that opens on its own, and the rest of the TC0 frame (payload, EOF and CRC)
outside any frame. This is one error on the link. The interface note
(section Errors and NAC) asks for one NAC for it, and both frames must still
reach ``nl_rx`` once and in order, the TC0 frame from the replay. Release
1.0 sends two NACs in 24 of the 32 cases.

How it ran
----------

The bench ran at commit 120459a, whose ``rtl/`` is release 1.0's, with
``signoff`` 1.6d and Verilator 5.046, for both revisions:

.. code-block:: sh

   signoff run signoff/winkle_dl.toml --only design,bench -j 4 --out build/signoff-bench
   make integrity-src
   signoff run signoff/winkle_dl_integrity.toml --only design,bench -j 4 --out build/signoff-bench-integrity

The cases follow the preemption test in the run ``+test=preempt
+then=sof_fault``, because the bench already has the twelve runs that
sign-off allows. ``+test=sof_fault`` runs them alone from a fresh start, and
on the same build it gave the same 32 verdicts.

Each case is set up and judged as follows:

* A good frame of each class first ends any discarding, and ``STATUS`` must
  show no class discarding.
* The peer sends IDLE symbols up to the chosen lane, then a TC0 frame of 16
  payload symbols with a TC1 frame after its second payload symbol. The
  TC0 SOF (1_1000) is garbled on the wire into the payload symbol 0_1000
  (control flag lost) or the reserved kind 9 (1_9000), and the peer goes on
  as if it had arrived.
* The TC1 frame is 4 symbols (1 payload symbol), 147 symbols (144), or of
  the middle length that ends it in lane 7 of the cycle after the garbled
  SOF, so that the rest of the TC0 frame starts two cycles after it.
* Once the traffic has drained and 50 more cycles have passed, the peer
  must have counted exactly one NAC on ``pa_tx``. ``IRQ_STATUS`` must show
  ``NAC_SENT`` and ``FRAMING_ERROR`` without ``CRC_ERROR``, and
  ``CRC_ERRORS`` must not move.
* ``nl_rx`` must deliver exactly the TC1 frame and then the TC0 frame, each
  once, and the sink checks their payload against the frames sent.

Result
------

On both revisions the design check and 11 of the 12 runs pass. The run
``test=preempt,then=sof_fault`` fails, with 24 of its 32 cases sending two
NACs. The integrity revision gives the same verdict in every case. Every
case delivered both frames once, TC1 first, with the payload sent, and no
check but the NAC count failed. The run stands in the pending list for both
revisions.

The delivery column gives class and payload symbols in delivery order.

========  ==============  ===========  ====  ==================================  ======
SOF lane  garbled into    TC1 symbols  NACs  delivered on nl_rx (class/payload)  result
========  ==============  ===========  ====  ==================================  ======
0         payload symbol  4            1     TC1/1, TC0/16                       pass
0         payload symbol  13           2     TC1/10, TC0/16                      fail
0         payload symbol  147          2     TC1/144, TC0/16                     fail
1         payload symbol  4            1     TC1/1, TC0/16                       pass
1         payload symbol  12           2     TC1/9, TC0/16                       fail
1         payload symbol  147          2     TC1/144, TC0/16                     fail
2         payload symbol  4            1     TC1/1, TC0/16                       pass
2         payload symbol  11           2     TC1/8, TC0/16                       fail
2         payload symbol  147          2     TC1/144, TC0/16                     fail
3         payload symbol  4            1     TC1/1, TC0/16                       pass
3         payload symbol  10           2     TC1/7, TC0/16                       fail
3         payload symbol  147          2     TC1/144, TC0/16                     fail
4         payload symbol  4            1     TC1/1, TC0/16                       pass
4         payload symbol  9            2     TC1/6, TC0/16                       fail
4         payload symbol  147          2     TC1/144, TC0/16                     fail
5         payload symbol  4            1     TC1/1, TC0/16                       pass
5         payload symbol  8            2     TC1/5, TC0/16                       fail
5         payload symbol  147          2     TC1/144, TC0/16                     fail
6         payload symbol  4            1     TC1/1, TC0/16                       pass
6         payload symbol  7            2     TC1/4, TC0/16                       fail
6         payload symbol  147          2     TC1/144, TC0/16                     fail
7         payload symbol  4            1     TC1/1, TC0/16                       pass
7         payload symbol  6            2     TC1/3, TC0/16                       fail
7         payload symbol  147          2     TC1/144, TC0/16                     fail
0         reserved kind   147          2     TC1/144, TC0/16                     fail
1         reserved kind   147          2     TC1/144, TC0/16                     fail
2         reserved kind   147          2     TC1/144, TC0/16                     fail
3         reserved kind   147          2     TC1/144, TC0/16                     fail
4         reserved kind   147          2     TC1/144, TC0/16                     fail
5         reserved kind   147          2     TC1/144, TC0/16                     fail
6         reserved kind   147          2     TC1/144, TC0/16                     fail
7         reserved kind   147          2     TC1/144, TC0/16                     fail
========  ==============  ===========  ====  ==================================  ======

The cycles in the failure traces show the rule of release 1.0. The first
NAC ends on ``pa_tx`` 16 cycles after the garbled SOF was on ``pa_rx``, and
in every failing case the second ends 16 cycles after the cycle in which the
rest of the TC0 frame starts. With the 4-symbol TC1 frame that rest starts
in the cycle of the garbled SOF or the next one, and 1.0 sends one NAC, so
these eight cases pass by timing and do not show the fix. We also swept the
TC1 length from 4 to 43 symbols over every lane in a working copy that was
not kept, with the same outcome: two NACs exactly when the rest of the TC0
frame starts two or more cycles after the garbled SOF.

From the base revision's log::

   cycle 6581: SOF fault cases after the test
   SOF fault: lane 0, payload symbol, TC1 of 4 symbols: NACs 1, delivered TC1/1 TC0/16, pass
   ERROR cycle 7050: TC0 SOF in lane 0 lost as a payload symbol, TC1 frame of 13 symbols inside: the block sent 2 NACs, exactly one expected
     garbled SOF on pa_rx in cycle 6957
     ...
     NAC ends in cycle 6973 lane 1
     NAC ends in cycle 6975 lane 1
   ERROR cycle 7314: TC0 SOF in lane 0 lost as a payload symbol, TC1 frame of 147 symbols inside: the block sent 2 NACs, exactly one expected
     garbled SOF on pa_rx in cycle 7183
     ...
     NAC ends in cycle 7199 lane 1
     NAC ends in cycle 7217 lane 1
   ...
   SOF fault: 24 of 32 cases failed
   BENCH FAIL

With the 1.1 change
-------------------

The change to ``dl_rx_decide`` (5d30c97) was then merged, and the same two
commands ran at 62b6ce7, where the pending rows are removed. All 32 cases
send one NAC and deliver both frames once and in order, on both revisions,
and both bench checks pass.

==============================  ======================  ======================
                                release 1.0 (120459a)   1.1 change (62b6ce7)
==============================  ======================  ======================
cases with one NAC              8 of 32                 32 of 32
cases with two NACs             24                      0
both frames once, in order      32 of 32                32 of 32
other 11 runs, both revisions   pass                    pass
bench check, both revisions     open (pending row)      pass
==============================  ======================  ======================

The eight short cases pass on both, so only the middle and long cases
tell the two apart.

On the base revision at 62b6ce7 the run was also
``signoff run signoff/winkle_dl.toml --only coverage,mutants -j 4``. Both
checks pass. The one survivor is survivor 32 of the earlier sign-off
runs, in the ``preempting[lane] & tc0_after`` term of ``dl_rx_decide``,
which the README lists as unreachable.

Not checked
-----------

Coverage, mutants and the gate-level runs were not run at 120459a. The
mutant check needs every run to pass with no mutant on, so it could not
pass while this run failed. At 62b6ce7 the integrity revision's coverage
and mutants and the gate-level runs of both revisions were not run.

The cases cover one lost TC0 SOF only. The other cases of the 1.1 rule (a
bad or cut TC1 frame opened on stray data, an AFC or NAC with a bad CRC
inside the TC0 remainder, a TC0 remainder cut by the peer's replay, and a
garbled TC1 SOF right after the TC1 CRC) have no case in the bench.
