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
replay buffers and sends them as SOF and EOF messages, with TC1 preemption,
replay, closure of cut frames, credits and the replay timer. The receiving
end checks framing, CRC and sequence numbers, discards after a NAC, holds
accepted frames in its receive slots until its network layer takes them, and
sends AFC and NAC frames. Both ends run the INIT exchange.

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
==========================  ==========  =============

A ghost frame number travels with each frame. The model fails on:

* a frame accepted out of order, twice or after a gap (a gap is allowed only
  across a link restart),
* a replay slot freed before the peer accepted its frame,
* a frame arriving at the receiver with the expected number and no free slot,
* credit held by the sender above the free slots of the receiver,
* an AFC that acknowledges a frame never sent, or whose credit is stale,
* any framing, CRC or sequence error on a link with no corruption and no
  reset, other than the closure of a cut frame,
* a message that the receiving state does not expect,
* a state from which the frames given cannot all be delivered (rumur
  liveness).

Frame choice model
------------------

``model/murphi/dl_frame_choice.m`` fires one rule per ``dl_clk`` cycle. The
decode stage output is a register holding one AFC of each class and a NAC.
The update stage applies it in the next cycle, AFC first, to the window and
credit state, and the choice stage reads that state one cycle later with no
bypass. The choice fills the eight lanes of the cycle in the order closures,
own NAC, own AFCs (TC1 first), TC1 replay, TC0 replay, new TC1, new TC0, with
TC1 preempting an open TC0 frame. AFC and NAC frames may run into the next
cycle. Per class the model keeps the ring pointers (acknowledged, send,
write), the cumulative credit, the open and cut frame and the retry count.

Port cycle 0 is the last symbol of the received control frame. Decode ends in
cycle 4, the update is cycle 5 and the choice is cycle 6, so a frame chosen in
cycle ``n`` has its SOF on ``pa_tx_symbols`` in cycle ``n + 5``. The model fails
on:

* a first transmission without credit, or credit not usable in cycle 6,
* a replay of a frame outside the unacknowledged set, or a TC0 replay ahead of
  TC1,
* a new frame chosen ahead of a waiting replay,
* a replayed SOF chosen after cycle 7 (on the port after cycle 12),
* a cycle with work waiting and no symbol chosen for two cycles in a row,
* a window outside the ring or a write into the slot of a frame still being
  read.

Runs
----

``make model`` runs ``model/murphi/run_models.sh``. It translates each model
with rumur (4 threads), compiles with ``gcc -O2 -mcx16``, gives each run
300 s and fails on any error, deadlock, invariant or liveness violation,
time-out or missing tool. The message model runs twice, once with one
corrupted frame and once with one ``dl_rst_n`` in mid-traffic. Results of the
last run on the shared machine:

===================  ==========  ===========  ======  ======
run                  states      rules fired  time    result
===================  ==========  ===========  ======  ======
messages_faults      3,329,721   12,579,028   44 s    pass
messages_restart     1,168,736   5,026,403    17 s    pass
frame_choice         4,183,422   61,561,480   122 s   pass
===================  ==========  ===========  ======  ======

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
* The reset is applied only after both ends have exchanged frames (see
  finding 4).
* The replay timer of the message model expires only once every frame sent has
  arrived or been lost (``REPLAY_TIMEOUT`` above the round trip). The credit
  timer refresh is taken only while both directions are empty.
* The network layer of the sender always has the next frame ready.
* In the frame choice model, data frames either run on through the cycle or
  end at lane 2 or lane 6. The peer may acknowledge any frame already chosen,
  and its credit either stands or covers every frame chosen. Own AFC and NAC
  requests are limited to three per run and are not raised while a replay
  waits for its first SOF (see finding 7). The replay timer is not modelled,
  since its expiry takes the NAC path. There are 2 TC0 frames and 1 TC1
  frame.

Findings
--------

Each finding below has a counterexample from a run, except finding 5, which
came from the reference model. The models now contain the fix.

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

4. **Reset during the start-up exchange (open).** If one end is reset within a
   round trip after the link went up, INIT symbols with bit 0 set from before
   the reset are still on the wire. The peer can go up on them, go down on the
   INIT with bit 0 clear that follows, and come up again while the reset end
   has gone up once in between and accepted a frame of the dropped session.
   Its AFC then reaches the new session and acknowledges a frame never sent.
   A single INIT bit cannot tell the two sessions apart. The model applies a
   reset only in mid-traffic, where the exchange is correct. The
   specification needs a session marker in the INIT symbol or a minimum INIT
   time after going down. This is left open.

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
   in cycle 8 and reaches the port in cycle 13. With three frame ends per
   cycle it is chosen in cycle 7 (port cycle 12). ``dl_tx_framer`` must end
   up to three frames per cycle.

7. **Own AFCs can hold the replay back.** AFCs rank above replays, so a new
   AFC request every cycle or two (``AFC_THRESHOLD`` 1 and short frames from
   the peer) delays the replayed SOF without limit. The latency figure holds
   only when no new AFC or NAC becomes due between cycle 5 and the replayed
   SOF, and the specification should say so.

Decisions
---------

These points are open in the interface specification. The models and the
reference model follow them, and the RTL must too.

* A frame takes its sequence number and one credit when its SOF is chosen for
  the first time. A cut first transmission keeps its number and is replayed
  without credit.
* A replay slot whose frame is acknowledged while it is still being read stays
  owned until its last symbol has been read. The intake waits for it.
* After a NAC the receiver closes every open frame. Errors met while
  discarding (CRC, sequence or framing) send nothing, so the rest of a
  discarded frame is dropped silently.
* A SOF that causes a framing error closes the open frames and starts a new
  frame.
* An AFC or NAC inside an open data frame is a framing error. The open frames
  are closed and the AFC or NAC is still applied if its CRC is good.
* A TC0 EOF while a TC1 frame is open is a framing error.
* A bad CRC on an AFC or NAC frame is a CRC error and draws a NAC unless the
  receiver is discarding.
* The INIT that takes an up link down counts as an INIT received, so the end
  answers with bit 0 set.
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
       the block owes a NAC and one AFC per class.       first. The replayed TC1 SOF is on ``pa_tx`` by
                                                         cycle 12.
6      Three TC0 frames unacknowledged. An AFC for the   The replay starts with the second frame. Its SOF
       first one and a NAC in the same cycle.            is on ``pa_tx`` by cycle 12.
7      Both classes wait for credit. AFCs of TC1 and     The TC1 SOF is on ``pa_tx`` in cycle 11 and the
       TC0 end in the same cycle.                        TC0 frame follows the TC1 frame.
8      A replay is under way and an AFC acknowledges     The frame is finished unchanged, and no frame
       the frame being replayed, with the intake full.   written by the intake appears in it.
9      NAC latency with no own AFC or NAC due, during    First replayed SOF in cycle 11 in each case.
       a TC0 frame, a TC1 frame and idle.
10     The peer is reset in mid-traffic.                 ``LINK_DOWN``, replay buffers dropped, frames in
                                                         the receive buffer still delivered, and the new
                                                         session starts at sequence number 0.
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
  last run delivered about 3,600 frames each way with about 80 NACs.
* ``python3 model/winkle_dl_model.py --crc-vectors`` writes
  ``tests/cases/crc_vectors.txt`` with 32 frames (data frames of 1 to 144
  payload symbols, AFC and NAC frames). Each line gives the expected CRC and
  then the covered symbols in 17-bit hex.

The CRC matches the CRC-16 catalogue entry with the same parameters (check
value 0xAEE7). The self-test corrupts only field bits, so it never turns a
symbol into an INIT or changes its kind.
