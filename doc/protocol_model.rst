Protocol model check
====================

We check the link protocol of the Winkle-DL interface specification (sections
Link protocol and Latency) with two small Murphi models before the RTL of
``dl_tx_framer`` and ``dl_ack_credit`` is written. The message model exchanges
frames between two link ends over a channel that may corrupt a frame but never
reorders. The frame choice model steps the transmit choice of one end cycle by
cycle with its replay rings, credit counters, retry count and closure state.
Both are checked with rumur at the smallest size at which requests collide.
A Python reference model (``model/winkle_dl_model.py``) covers the same rules
at full size on a symbol stream of eight lanes.

Message model
-------------

``model/murphi/dl_messages.m`` has a sending end and a receiving end. The
sending end takes frames of both classes from the network layer into its
replay buffers and sends them as SOF and EOF messages, with one TC1 preemption
of a TC0 frame,
replay, closure of cut frames, credits and the replay timer. The receiving
end checks framing, CRC and sequence numbers, discards after a NAC, holds
accepted frames in its receive slots until its network layer takes them, and
sends AFC and NAC frames. Both ends run the INIT exchange.

An INIT run is one message and stands for the two full cycles that the link
needs to go up or down. The hold of 512 cycles after going down is modelled
by its effect: an end that went down sets bit 0 only once its first INIT with
bit 0 clear has reached the peer and every message sent by either end before
the peer received that INIT has arrived. This is a round trip, which the 512
cycles cover (see finding 8). Each end counts the times it went down, and a
session is named by the counts of both ends. Data frames and AFCs carry the
session of their sender as a ghost.

==========================  ==========  =============
quantity                    model       link
==========================  ==========  =============
traffic classes             2           2
sequence numbers            modulo 4    modulo 32
duplicate range             1 to 2      1 to 16
replay window per class     2           12
receive slots per class     2           14
cumulative credit           modulo 8    modulo 256
messages in flight          2 each way  any
INIT hold                   round trip  512 cycles
==========================  ==========  =============

A ghost frame number travels with each frame. The model fails on:

* a frame accepted out of order, twice or after a gap (a gap is allowed only
  across a link restart),
* a replay slot freed before the peer accepted its frame,
* a frame arriving at the receiver with the expected number and no free slot,
* credit held by the sender above the free slots of the receiver,
* an AFC that acknowledges a frame never sent, or whose credit is stale,
* a data frame accepted or an AFC applied in a session other than the one in
  which it was sent,
* a new frame opened while the first frame of a replay waits,
* any framing, CRC or sequence error on a link with no corruption and no
  reset, other than the closure of a cut frame,
* a message that the receiving state does not expect,
* a second NAC owed for one injected error before a good copy of the
  damaged frame has arrived,
* a state from which the frames given cannot all be delivered (rumur
  liveness).

Frame choice model
------------------

``model/murphi/dl_frame_choice.m`` fires one rule per ``dl_clk`` cycle. The
decode stage output is a register holding one AFC of each class and a NAC.
The update stage applies it in the next cycle, AFC first, to the window and
credit state, and the choice stage reads that state one cycle later with no
bypass. The choice fills the eight lanes of the cycle in this order:

* the rest of a control frame begun in the last cycle,
* the open data frames, where a TC1 frame may preempt an open TC0 frame once,
* the closures of cut frames, TC1 first,
* the first frame of a replay that has just started,
* own NAC, own AFCs (TC1 first),
* TC1 replay, TC0 replay, new TC1, new TC0.

At most two data frames end in a cycle, and a NAC or an AFC of a class is not
placed in a cycle in which one of its kind already ends. AFC and NAC frames
are placed only while no data frame is open and may run into the next cycle.
Per class the model keeps the ring pointers (acknowledged, send, write), the
cumulative credit, the open and cut frame, the preemption flag and the retry
count.

Port cycle 0 is the last symbol of the received control frame. Decode ends in
cycle 4, the update is cycle 5 and the choice is cycle 6, so a frame chosen in
cycle ``n`` has its SOF on ``pa_tx_symbols`` in cycle ``n + 5``. The model fails
on:

* a first transmission without credit, or credit not usable in cycle 6,
* a replay of a frame outside the unacknowledged set, or a TC0 replay ahead of
  TC1,
* a new frame chosen ahead of a waiting replay,
* a replayed SOF chosen after cycle 6 (on the port after cycle 11),
* a data frame chosen while an own AFC or NAC waits, unless it is the first
  frame of a new replay or a TC1 frame preempting TC0 (so a waiting AFC or
  NAC is passed by one TC0 and one TC1 frame at most),
* more than two data frames ending in one cycle, or a control frame inside a
  data frame,
* a cycle with work waiting and no symbol chosen for two cycles in a row,
* a window outside the ring or a write into the slot of a frame still being
  read.

Runs
----

``make model`` runs ``model/murphi/run_models.sh``. It translates each model
with rumur (4 threads), compiles with ``gcc -O2 -mcx16``, gives each run
300 s and fails on any error, deadlock, invariant or liveness violation,
time-out or missing tool. ``MODEL_OUT`` moves the build folder. The message
model runs twice, once with one corrupted frame and once with one
``dl_rst_n`` of either end at any time, including the start-up exchange.
Results of the last ``make model`` on the shared machine, 4 threads:

===================  ==========  ======  =========================================
run                  states      time    result
===================  ==========  ======  =========================================
messages_faults      14,061      0 s     fails: second NAC, 25 steps (see below)
messages_restart     2,103,002   22 s    pass
frame_choice         5,085,540   101 s   pass
===================  ==========  ======  =========================================

The fault run fails on the check that one error owes one NAC. A TC0 SOF is
garbled while a TC1 frame preempts its frame. The framing error counts for
both classes and owes the first NAC. The good TC1 frame then ends
discarding in TC1, and the TC0 EOF that follows, with no TC0 frame open, is
a second framing error of unknown class that owes another NAC. The second
replay is harmless, since its frames arrive as duplicates, but it costs a
replay and a retry count. The same happens with one discard state for the
receiver, as before the per-class rule. With the check switched off the
fault run covers 7,368,027 states in 74 s and passes, and a variant that
counts an EOF with no open frame for its own class only passes the check.
On the real symbol stream the TC0 payload symbols after the TC1 frame are
framing errors of unknown class as well, so that variant alone would not
remove the second NAC. This case stays open (see `Second NAC after a garbled
TC0 SOF`_).

We also checked that the checks can fail. Each variant below was built from
the models in the build folder and is not kept:

=================================================  ===========================================
variant                                            result
=================================================  ===========================================
frame choice with NAC or AFC ahead of the replay   replayed SOF later than cycle 11
frame choice with a limit of cycle 5               replayed SOF later than cycle 11
restart run with no INIT hold                      AFC of a dropped session applied, 13 steps
restart run with a hold that ignores the peer      AFC of a dropped session applied, 15 steps
=================================================  ===========================================

Second NAC after a garbled TC0 SOF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peer opens TC0 frame ``n0`` and preempts it with TC1 frame ``n1``, and
the SOF of ``n0`` is garbled on the link. The table follows the symbols in
the order sent, with the framing state of ``dl_rx_framing`` as each symbol
enters. The rows may fall in one cycle or spread over several.

===================  ===============  =================  ==============================================
symbol sent          seen as          framing state      receiver
===================  ===============  =================  ==============================================
SOF0 of ``n0``       data or junk     no frame open      framing error, both classes discard, NAC 1
TC0 payload          data             no frame open      framing error, no NAC (both classes discard)
SOF1 of ``n1``       SOF1             no frame open      TC1 frame opens on its own, not as a preemption
TC1 payload, EOF1    as sent          TC1 open           TC1 payload
CRC of ``n1``        as sent          TC1 waiting        good, expected number, accepted, TC1 stops
                                                         discarding
TC0 payload          data             no frame open      framing error of both classes, TC1 not
                                                         discarding, NAC 2
EOF0, CRC of ``n0``  as sent          no frame open      framing errors, no NAC
===================  ===============  =================  ==============================================

What the receiver can know
^^^^^^^^^^^^^^^^^^^^^^^^^^

When the TC0 payload after the TC1 CRC arrives, the framing state is clear.
The TC1 SOF opened TC1 from the clear state (state 2), not over an open TC0
frame (state 4), so the state walk after the CRC leads to no frame open
instead of to the TC0 frame after its preemption (state 6). The receiver sees
a data symbol outside any frame. A frame may start in the lane after a CRC,
so the same symbol is also what the payload of a new frame of either class
looks like when its SOF was garbled right after the TC1 CRC. The only hint is
that the TC1 frame opened right after stray data with no frame end in
between, and the framing state does not keep it. The receiver must therefore
take the symbol as a framing error of unknown class, as the interface
specification requires (section Errors and NAC), and that error finds TC1 no
longer discarding. By our reading of ``dl_rx_decide``, the RTL does the same
per lane: an error after a good TC1 end in an earlier lane of its cycle, or
in a later cycle, sends a NAC.

Is one NAC enough
^^^^^^^^^^^^^^^^^

One NAC is enough. We reasoned it through from the replay rules of the
interface specification (sections Frames and Errors and NAC):

* ``n0`` was never accepted, so no AFC covers it and it is still in the
  peer's replay buffer. NAC 1 starts a replay of every frame not yet
  acknowledged, TC1 first, so ``n0`` comes again. ``n1`` comes again as a
  duplicate unless an AFC has already acknowledged it.
* If NAC 1 reaches the peer while ``n0`` is still being sent, ``n0`` is cut
  with its EOF and the inverse of its CRC. The receiver never saw its SOF, so
  it cannot recognise the cut, and the closure is one more stray TC0 symbol.
* The link never reorders symbols, so every stray TC0 symbol arrives before
  the replayed frames. TC0 discards from the first error until the replayed
  ``n0`` is accepted. TC1 frames sent after ``n1`` are accepted as usual,
  since no TC1 frame was damaged.

NAC 2 therefore tells the peer nothing it needs. The fault run with the
check switched off passes delivery and liveness, which agrees with this.

NAC 2 costs little, but not nothing. ``dl_ack_credit`` holds a NAC request
until the NAC is chosen for sending, so the two requests merge into one NAC
frame unless NAC 1 was chosen before the stray TC0 payload arrived. A TC1
frame may be 147 symbols long, so both cases can happen. At the peer, a NAC that
arrives while the first replay still waits for its first SOF joins it.
Arriving later, it starts a second replay, cuts the frame being replayed and
counts a second retry. With the default ``REPLAY_LIMIT`` of 4, one error then
uses two of the four retries unless an AFC acknowledges a frame in between.

What a fix would touch
^^^^^^^^^^^^^^^^^^^^^^

The receiver has to remember the stray data in front of the TC1 SOF and
charge the TC0 symbols after the TC1 CRC to TC0 alone. TC0 is discarding
then, so they send no NAC. This is a functional change for a later release:

* ``dl_rx_framing`` needs new states: stray data seen with no frame open, a
  TC1 frame open after it together with its waiting state, and the TC0
  remainder that follows its CRC. In the remainder, payload, EOF0 and its CRC
  are dropped as TC0 errors, and the next SOF, AFC, NAC, INIT or reserved
  symbol leaves it. Seven states become about eleven. Lanes 4 to 7 are walked
  from every start state and picked after lane 3, so the rows grow from 8 to
  about 12 and the loop from the state register through lane 3 to the pick
  gets longer. That loop is the reason for the split at four lanes.
* ``dl_rx_deframer`` carries a per-lane flag for a TC0-only error through
  stages B to F, next to the framing error.
* ``dl_rx_decide`` adds the flag to the error of class 0 only in the discard
  state, as it does for a TC0 sequence error, and to the framing error event.
* In ``dl_messages.m`` the SOF case of the rule ``receiver receives`` sets a
  flag when a TC1 SOF opens after a GARBLE or framing error with no frame end
  since, and ``receive_end_of_frame`` charges an EOF0 under that flag to
  class 0 alone.
  The message model has no payload, so the reference model must make the
  same change in ``LinkEnd.receive_symbol``, where the stray payload is seen.
  The framing rules of the interface specification and the testbench need a
  matching exception and a directed case.

The fix has two risks. A second fault, a garbled SOF of a new TC1 frame right
after the TC1 CRC, would be charged to TC0 and send no NAC. That frame is then
recovered by the sequence error of the next TC1 frame or by the replay timer,
which is slower but loses nothing. The NAC latency of 11 cycles (limit 12)
is measured from the peer's NAC, which passes through ``dl_rx_front`` and
``dl_rx_control`` to ``dl_ack_credit`` and never through framing or the
decision. It stays at 11 cycles as long as the framing loop still closes in
one cycle. If it does not and the role stage must be split, the split has to
stay off the control decode path, since one cycle is the whole margin. Our
own NAC would then also go out a cycle later, which adds to the round trip
that the replay window covers.

The case stays open, and ``make model`` keeps failing on it. We ran the
fault run again to read the counterexample. The RTL was not simulated on
this case, because the testbench has no fault that garbles a SOF.

What the models leave out
-------------------------

The first versions ran past five minutes, so the models were cut down:

* Data frames flow one way. The reverse direction carries AFC, NAC and INIT
  only, so the sender never receives data and never leaves its discard state.
* Payload and IDLE symbols are not modelled. A corruption turns an EOF, AFC or
  NAC into one with a bad CRC, or any message into a framing error. No symbol
  is corrupted into an INIT, and INIT runs are never lost.
* One corruption per run, with 3 TC0 frames and 1 TC1 frame. Sequence numbers
  wrap only in the reset run (5 TC0 frames, no corruption).
* INIT runs are never corrupted, so the rule of two full cycles is not
  exercised, and the hold is the round trip described above, not a count of
  cycles.
* The replay timer of the message model expires only once every frame sent has
  arrived or been lost (``REPLAY_TIMEOUT`` above the round trip). The credit
  timer refresh is taken only while both directions are empty.
* The network layer of the sender always has the next frame ready.
* In the frame choice model, data frames either run on through the cycle or
  end at lane 2 or lane 6 (a TC1 frame and the TC0 frame it preempted may
  end at lanes 2 and 6 of one cycle). A frame never opens and ends in the
  same cycle, so the limit of two data frame ends binds only on closures.
  The peer may acknowledge any frame already chosen, and its credit either
  stands or covers every frame chosen. Own AFC and NAC requests may come at
  any time, including while a replay waits, but are limited to three per
  run. The replay timer and the credit timer are not modelled, since a
  replay timer expiry takes the NAC path and a credit timer expiry is an own
  AFC request. There are 2 TC0 frames and 1 TC1 frame.

Findings
--------

Each finding below has a counterexample from a run, except finding 5, which
came from the reference model. The models now contain the fix, and the
interface specification follows findings 1 to 7.

1. **Stale credit test reads backwards.** The interface specification calls an
   AFC credit stale when it is "more than 128 behind" the credit held. Modulo
   256 an increase of 2 is 254 behind, so the first link-up AFC (credit 14
   over 0) is rejected. We apply an AFC credit when (credit - held) modulo
   256 is below 128 and ignore it otherwise.

2. **A lost AFC that carried only credit is never repaired.** The credit timer
   fires only with something not yet reported. Counterexample: after link up
   the link-up AFC of TC0 is corrupted. The sender has credit 0, frames waiting
   and nothing sent, so its replay timer does not run, and the receiver has
   nothing unreported. TC0 stops for good. Fix: the credit timer of a class
   runs while the link is up, restarts with every AFC of the class and sends
   an AFC when it expires. Under load the threshold sends AFCs first, so this
   costs nothing there.

3. **Link-up credit ignores frames still held.** After a restart the receive
   buffer may still hold frames of the old session, which are delivered, but
   the link-up AFC reports the full credit of 14. Counterexample (reset run):
   two frames held, the sender restarts, the receiver reports credit 2 with no
   free slot. Fix: the cumulative credit is the number of free slots at link
   up plus the frames delivered since then.

4. **Reset during the start-up exchange (closed).** If one end is reset
   within a round trip after the link went up, INIT symbols with bit 0 set
   from before the reset are still on the wire. The peer can go up on them,
   go down on the INIT with bit 0 clear that follows, and come up again while
   the reset end has gone up once in between and accepted a frame of the
   dropped session. Its AFC then reaches the new session and acknowledges a
   frame never sent. A single INIT bit cannot tell the two sessions apart.
   Fix: a link that went down keeps bit 0 clear for at least 512 cycles,
   longer than any round trip. The restart run now allows a reset of either
   end at any time and passes. Without the hold it fails in 13 steps.

5. **Closures provoke NAC storms.** A cut frame ends with a bad CRC. When the
   receiver has already left its discard state (a good frame of the other
   class arrived first), the closure is a new CRC error and draws another NAC,
   which cuts the next frame. In the reference model self-test this gave
   about 650 NACs for about 70 corrupted symbols. Fix: a data frame whose CRC
   symbol is the exact inverse of its CRC is a cut frame. The receiver drops
   it without a NAC and without counting a CRC error. With the fix the
   self-test sends about one NAC per corrupted symbol.

6. **Two frame ends per cycle miss the NAC latency.** When a NAC is decoded
   while TC1 preempts TC0 and this end owes a NAC and an AFC of each class,
   the choice must place two closures (4 symbols), a NAC (2) and two AFCs (6)
   ahead of the replayed SOF. With two frame ends per cycle the SOF is chosen
   in cycle 8 and reaches the port in cycle 13. Fix: when a replay starts, the
   closures and the first replayed frame go ahead of a waiting NAC or AFC,
   which follow at the next frame boundary. The closures take at most four
   symbols and a control frame left over from the last cycle at most two, so
   the replayed SOF is always chosen in cycle 6 (port cycle 11) with two data
   frame ends per cycle. The frame choice run checks this with own requests
   allowed at any time. With the old order it fails.

7. **Own AFCs can hold the replay back (closed).** AFCs ranked above replays,
   so a new AFC request every cycle or two (``AFC_THRESHOLD`` 1 and short
   frames from the peer) delayed the replayed SOF without limit. The fix of
   finding 6 also removes this, since a waiting AFC now goes after the first
   replayed frame. The frame choice run no longer holds back own requests
   while a replay waits.

8. **The INIT hold must cover a round trip.** We first modelled the hold as
   lasting until no message sent before the end went down is in flight. The
   restart run failed in 15 steps. End A goes up and is reset at once, so its
   INIT with bit 0 set is still on the wire. End B goes up on it, sends its
   link-up AFC and INIT with bit 0 set, and goes down on the INIT with bit 0
   clear from A. The messages that were in flight when A went down have all
   arrived, so A sets bit 0, goes up on the INIT that B sent before it went
   down, and applies the AFC of the dropped session. A real hold of 512
   cycles covers the time for the INIT with bit 0 clear to reach the peer and
   for everything the peer sent before it to come back, so the model now
   waits for that round trip. The interface specification needs no change,
   but the hold must never be made shorter than a round trip.

Decisions
---------

These points are open in the interface specification. The models and the
reference model follow them, and the RTL must too.

* A frame takes its sequence number and one credit when its SOF is chosen for
  the first time. A cut first transmission keeps its number and is replayed
  without credit.
* A replay slot whose frame is acknowledged while it is still being read stays
  owned until its last symbol has been read. The intake waits for it.
* Each class of the receiver discards on its own. An error closes the open
  frames of the classes it counts for (both, except for a sequence error),
  and it sends nothing when all of them are already discarding, so the rest
  of a discarded frame is dropped silently.
* A SOF that causes a framing error closes the open frames and starts a new
  frame.
* An AFC or NAC inside an open data frame is a framing error. The open frames
  are closed and the AFC or NAC is still applied if its CRC is good.
* A TC0 EOF while a TC1 frame is open is a framing error.
* A bad CRC on an AFC or NAC frame is a CRC error and draws a NAC unless both
  classes of the receiver are discarding.
* The INIT that takes an up link down counts as an INIT received, so the end
  sets bit 0 as soon as its hold ends.
* A replay whose frames were all acknowledged before its first SOF sends no
  data frame, and a waiting NAC or AFC goes at once.
* A control frame begun in the last cycle is finished before the closures of
  a new replay.
* An expiry of either replay timer replays both classes, TC1 first.
* A NAC decoded while an earlier replay is still waiting for its first SOF
  keeps the earlier deadline.

Testbench cases
---------------

Each counterexample and each collision of the models is a case for the
testbench. Cycle numbers count from the cycle of the last symbol of the
received control frame on ``pa_rx_symbols``.

=====  ================================================  =================================================
case   stimulus                                          expected
=====  ================================================  =================================================
1      Link up. The peer sends AFC credits 14, 16 and    At most 16 new TC0 frames are sent, since the
       then 15 for TC0, with 20 TC0 frames waiting.      third AFC is stale and ignored.
2      Link up with TC0 frames waiting at the peer. The  The block sends another TC0 AFC with the same
       block's link-up AFC of TC0 is corrupted on the    credit within ``CREDIT_TIMEOUT`` cycles of the
       way to the peer.                                  first, and the peer frames flow.
3      ``nl_rx_ready`` low. The peer sends 5 TC0 frames  The first TC0 AFC after the new link up carries
       and then restarts (INIT with bit 0 clear).        credit 9. Each frame then delivered adds 1.
4      The peer sends a TC0 frame closed with EOF and    No NAC, ``CRC_ERRORS`` unchanged, and the next
       the inverse of its CRC, with no error before.     frame in sequence is accepted.
5      A NAC reaches decode while TC1 preempts TC0 and   Both frames are closed with inverted CRCs, TC1
       the block owes a NAC and one AFC per class.       first. The replayed TC1 SOF is on ``pa_tx`` in
                                                         cycle 11, and the NAC and both AFCs follow
                                                         right after the replayed TC1 frame.
6      Three TC0 frames unacknowledged. An AFC for the   The replay starts with the second frame. Its SOF
       first one and a NAC in the same cycle.            is on ``pa_tx`` by cycle 12.
7      Both classes wait for credit. AFCs of TC1 and     The TC1 SOF is on ``pa_tx`` in cycle 11 and the
       TC0 end in the same cycle.                        TC0 frame follows the TC1 frame.
8      A replay is under way and an AFC acknowledges     The frame is finished unchanged, and no frame
       the frame being replayed, with the intake full.   written by the intake appears in it.
9      NAC latency during a TC0 frame, a TC1 frame and   First replayed SOF in cycle 11 in each case.
       idle, each with and without own AFCs due.
10     The peer is reset in mid-traffic.                 ``LINK_DOWN``, replay buffers dropped, frames in
                                                         the receive buffer still delivered, and the new
                                                         session starts at sequence number 0.
11     The block's ``dl_rst_n`` is pulsed 20 cycles      INIT with bit 0 clear for at least 512 cycles
       after the link went up, with TC0 frames waiting   after the reset. The peer goes down and up once,
       on both sides.                                    no old frame is delivered, and the first AFC of
                                                         each class has sequence number 31.
12     While the link is up, the peer sends one INIT     Framing error and one NAC, and the link stays up.
       symbol with bit 0 clear among data symbols, and   The two full cycles take the link down.
       later two full cycles of INIT with bit 0 clear.
13     ``AFC_THRESHOLD`` 1 and 4-symbol peer frames in   The replayed SOF is on ``pa_tx`` in cycle 11 and
       every cycle while a NAC arrives.                  own AFCs follow after the replayed frame.
14     New TC1 frames wait in every cycle during a long  TC1 preempts the TC0 frame once. The TC0 frame
       TC0 frame, with an own AFC due.                   then ends before the next TC1 frame, and the AFC
                                                         goes at that boundary.
=====  ================================================  =================================================

Reference model
---------------

``model/winkle_dl_model.py`` (Python 3.11, standard library) holds the symbol
code, frame encode and decode, the CRC-16 and a model of one link end at the
transaction level, with the decisions and fixes above. Two ends run against
each other through a delay line:

* ``python3 model/winkle_dl_model.py --selftest`` runs 60,000 cycles with a
  delay of 20 cycles each way, random frames of both classes, a network layer
  that takes frames half of the time, and a symbol error rate of 2e-4 for
  the first three quarters. It passes when every frame is delivered exactly
  once and in order in each class and at least one replay took place. The
  last run (seed 1, about 5 s, ``REPLAY_FRAMES`` = 8) sent 61 and 64 NACs
  at the two ends. Seeds 2 and 3 pass as well.
* ``python3 model/winkle_dl_model.py --crc-vectors`` writes
  ``tests/cases/crc_vectors.txt`` with 32 frames (data frames of 1 to 144
  payload symbols, AFC and NAC frames). Each line gives the expected CRC and
  then the covered symbols in 17-bit hex.

The CRC matches the CRC-16 catalogue entry with the same parameters (check
value 0xAEE7). The self-test corrupts only field bits, so it never turns a
symbol into an INIT or changes its kind.

The reference model follows the same transmit rules as the frame choice
model: replay first, one preemption, at most two data frame ends and one
control frame of each kind per cycle, and the slot of a frame acknowledged
while it is sent kept to its end. It runs the start-up with the full hold of
512 cycles and two full cycles of INIT to go up or down. The self-test brings
the link up once and has no reset, so the hold after a restart and the way
down are not exercised there.
