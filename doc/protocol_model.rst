Protocol model check
====================

The link protocol of the Winkle-DL interface specification (sections
Link protocol and Latency) is checked with two small Murphi models before the RTL of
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
* a stray, armed or remainder flag of the receiver while its TC0 is not
  discarding, or an armed flag without an open TC1 frame (see `Second NAC
  after a garbled TC0 SOF`_),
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
Results of the last ``make model`` on this machine, 4 threads, with
other jobs running beside it:

===================  ==========  ======  ======
run                  states      time    result
===================  ==========  ======  ======
messages_faults      8,483,897   169 s   pass
messages_restart     2,103,002   42 s    pass
frame_choice         5,085,540   175 s   pass
===================  ==========  ======  ======

The fault run holds the receiver rule of release 1.1 as revised (see `Second
NAC after a garbled TC0 SOF`_), and one of its faults now flips the class of
a SOF. The frame choice model is unchanged. The fault run is the one closest
to the limit of 300 s, and its time follows the load on the machine. The same
model took 142 s when run alone and 163 s to 169 s in ``make model``.

The checks were also seen to fail. Each variant below was built from
the models in the build folder with the commands of ``run_models.sh`` and is
not kept:

=================================================  =============================================
variant                                            result
=================================================  =============================================
frame choice with NAC or AFC ahead of the replay   replayed SOF later than cycle 11
frame choice with a limit of cycle 5               replayed SOF later than cycle 11
restart run with no INIT hold                      AFC of a dropped session applied, 13 steps
restart run with a hold that ignores the peer      AFC of a dropped session applied, 15 steps
fault run with the TC0-only charge switched off    second NAC before the replay of the damaged
                                                   frame, 25 steps, the case below
fault run with the remainder set after every TC1   invariant "TC0 discards while stray data is
frame                                              remembered" fails, 25 steps
fault run with the first version of the rule,      second NAC before the replay of the damaged
where a TC1 SOF that is a framing error does not   frame, 25 steps, TC0 SOF seen as TC1 under
arm                                                preemption
=================================================  =============================================

Second NAC after a garbled TC0 SOF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 closes this case with a change to the NAC decision of the
receiver. The peer opens TC0 frame ``n0`` and preempts it with TC1 frame
``n1``, and the SOF of ``n0`` is garbled on the link. The table follows the
symbols in the order sent, with the framing state of ``dl_rx_framing`` as each
symbol enters. The rows may fall in one cycle or spread over several.

===================  ===============  =================  ==============================================
symbol sent          seen as          framing state      receiver
===================  ===============  =================  ==============================================
SOF0 of ``n0``       data or junk     no frame open      framing error, both classes discard, NAC 1,
                                                         stray set
TC0 payload          data             no frame open      framing error, no NAC (both classes discard)
SOF1 of ``n1``       SOF1             no frame open      TC1 frame opens on its own, armed
TC1 payload, EOF1    as sent          TC1 open           TC1 payload
CRC of ``n1``        as sent          TC1 waiting        good, expected number, accepted, TC1 stops
                                                         discarding, remainder set
TC0 payload          data             no frame open      framing error of TC0 alone, no NAC
EOF0, CRC of ``n0``  as sent          no frame open      framing errors of TC0 alone, no NAC
===================  ===============  =================  ==============================================

In release 1.0 the TC0 payload after the TC1 CRC was a framing error of
unknown class. It found TC1 no longer discarding and sent NAC 2, which could
cost a second replay and a retry count. The framing state cannot tell that
payload from the payload of a new frame whose SOF was garbled right after the
TC1 CRC. The only hint is that the TC1 frame opened right after stray data with
no frame end in between, and the rule keeps that hint in a flag.

One NAC is enough, by the replay rules of the interface specification
(sections Frames and Errors and NAC):

* ``n0`` was never accepted, so it is still in the peer's replay buffer and
  NAC 1 brings it again, TC1 first, with ``n1`` as a duplicate unless an AFC
  has acknowledged it.
* If NAC 1 reaches the peer while ``n0`` or ``n1`` is still being sent, the
  frame is cut. The receiver cannot recognise the cut of ``n0``, and its
  closure is one more stray TC0 symbol.
* The link never reorders symbols, so every stray TC0 symbol arrives before
  the first replayed SOF.

Receiver rule
^^^^^^^^^^^^^

The receiver keeps three flags. They are clear at reset, at a link restart
(a full INIT exchange) and for symbols that arrive while the link is down,
and nothing else clears them.

=========  ===================================================================
flag       set while
=========  ===================================================================
stray      an error of unknown class has come since the last SOF or the last
           CRC symbol that closed a data frame
armed      a TC1 SOF opened a frame while stray was set, or was itself a
           framing error, and no SOF, frame end or error of unknown class has
           come since
remainder  the armed TC1 frame has ended at its CRC symbol and no SOF has been
           received since
=========  ===================================================================

The errors of unknown class are a framing error, an AFC or NAC with a bad
CRC, and an INIT error counted while the link is up. ``dl_rx_decide`` walks
the lanes in symbol order, and each symbol takes the first case that applies:

* A SOF of either class clears stray and remainder. It sets armed if it is a
  TC1 SOF and stray was set or the SOF is itself a framing error, and clears
  armed otherwise.
* The CRC symbol that closes an open data frame of either class sets
  remainder if armed is set and the frame is TC1, and clears armed and
  stray. This holds for every CRC, length and sequence verdict and for a cut
  frame.
* An error of unknown class sets stray and clears armed. Remainder stays as
  it is.

A framing error that is not a SOF counts for TC0 alone if remainder was set
when the symbol arrived. Every other error is charged as in release 1.0. A
SOF that is a framing error, a damaged AFC or NAC and an INIT error count for
both classes, also in a remainder, so they send a NAC if TC1 is not
discarding.

Nothing else in the receiver changes. An error sends a NAC only if one of its
classes is not discarding, and a discarding class leaves discard only on a
good frame of its own class. Every error that sets stray or arms counts for
TC0, and only a good TC0 frame ends that discard, which needs a TC0 SOF that
clears all three flags. TC0 is therefore discarding whenever a flag is set,
and a TC0-only error never sends a NAC. The fault run checks this as an
invariant.

The first version of the rule armed only on stray, left the flags alone at a
damaged AFC or NAC and cleared them at an INIT error. It still sent a second
NAC in these cases:

* SOF0 of ``n0`` is seen as a TC1 SOF. The TC0 payload fills that TC1 frame,
  and the real SOF of ``n1`` lands inside it as a framing error while stray
  is clear.
* SOF0 is seen as an AFC and the SOF of ``n1`` follows 1 or 2 symbols later.
  It takes the place of the credit or CRC symbol and is a framing error
  while stray is clear.
* SOF0 is seen as an AFC and the SOF of ``n1`` follows 3 symbols later. The
  AFC ends with a bad CRC, which did not set stray.

An INIT error in a remainder sent its NAC in both versions. It now keeps the
remainder, so the rest of ``n0`` after it is still charged to TC0 alone.

How the models hold it
^^^^^^^^^^^^^^^^^^^^^^

* In ``dl_messages.m`` an EOF message stands for the EOF and CRC symbols of
  its frame. The framing errors are a garbled message, an EOF with no frame
  of its class open, a TC0 EOF inside a TC1 frame, an AFC or NAC inside a
  data frame, a TC0 SOF while a frame is open and a TC1 SOF while a TC1
  frame is open. The sender preempts once and no fault makes it look
  otherwise, so the model has no check for a second preemption. An EOF, AFC
  or NAC message with a bad CRC is the damaged frame. There is no payload,
  so the remainder of ``n0`` is its EOF alone. An INIT with bit 0 clear
  takes the link down there, so the model has no INIT error while the link
  is up. A fault may flip the class of a SOF, and this is how the model
  reaches a TC1 SOF that is a framing error. The invariant that armed needs
  an open TC1 frame holds here only. In the RTL a full cycle of INIT closes
  the frames and leaves armed set, which is harmless, because no CRC symbol
  can close a frame before the next SOF sets or clears armed.
* In ``LinkEnd.receive_symbol`` of the reference model the framing errors
  are payload outside a frame, an EOF with no frame, a SOF inside a frame
  that it may not preempt, an AFC, NAC or reserved symbol inside a frame, and
  a control symbol in place of a CRC symbol or of the credit or CRC of an AFC
  or NAC. A SOF always opens its frame. The INIT errors are an INIT with bit
  0 clear, an INIT with bit 0 set in place of a CRC or credit symbol, and a
  lone full cycle of INIT with bit 0 clear, charged in the next cycle when
  that cycle is not the second of a pair. Full cycles of INIT close the open
  frames without an error. A length error is a verdict at the CRC symbol.

The reference model took four changes with the revision, so that each input
of the rule is the one ``dl_rx_framing`` gives:

* a SOF in place of a CRC or credit symbol opens its frame, where before it
  opened none,
* a TC1 SOF in a TC0 frame that was already preempted is a framing error,
* the INIT errors are those above, where before only an INIT with bit 0
  clear counted,
* full cycles of INIT close the open frames.

The self-test never changes the kind of a symbol, and the only INIT it sends
while a link is up are full cycles of the start-up exchange with no frame
open, so none of these changes alters its counters.

Results
^^^^^^^

All figures are from this machine, with other jobs running beside. The
variants of the reference model were built in the build folder and are not
kept. The fault run with the charge switched off is in the table of variants
under `Runs`_.

==================================  =========================================  ==========================================
check                               command                                    result
==================================  =========================================  ==========================================
message model, one fault            ``make model``, run messages_faults        pass, 8,483,897 states, 169 s
message model, one reset            ``make model``, run messages_restart       pass, 2,103,002 states, 42 s
directed cases                      ``python3 model/winkle_dl_model.py``       113 cases pass, 51 s
                                    ``--garbled-sof``
self-test, seeds 1 to 4             ``python3 model/winkle_dl_model.py``       pass, 11 s to 16 s each with the four
                                    ``--selftest --seed N``                    seeds side by side
integrity self-test                 ``python3 model/winkle_dl_model.py``       pass, 27 s
                                    ``--selftest --integrity``
==================================  =========================================  ==========================================

With the revised rule and no class flip, the fault run reaches 8,171,936
states, so the flip adds 4 %. The restart run has the same state count as
before the rule.

The directed cases place SOF0 of ``n0`` (40 payload symbols) behind a filler
frame. ``n1`` has 1 or 144 payload symbols (4 or 147 symbols), the wires
delay 2 or 20 cycles each way, and two TC0 and two TC1 frames follow. The
SOF of ``n1`` goes out in lane 0 of the next cycle, so SOF0 in lanes 0 to 7
puts it 8 to 1 symbols later. Each case expects one NAC from the receiver,
none from the peer and every frame delivered once and in order. All 108 pass
with one NAC. The same cases ran on two variants of the reference model,
the first version of the rule (with the framing of the revised model) and the
TC0-only charge switched off. The table counts the cases that send two NACs:

==========================================  =====  =======  ==============  ===============
SOF0 seen as                                cases  revised  first version   TC0-only charge
                                                                            off
==========================================  =====  =======  ==============  ===============
data, lanes 0 to 7                          32     0        0               24
reserved symbol, lanes 0 to 7               32     0        0               24
TC1 SOF, lanes 0 to 7                       32     0        8               8
AFC, SOF of ``n1`` 1 or 2 symbols later     8      0        2               2
AFC, SOF of ``n1`` 3 symbols later          4      0        3               3
==========================================  =====  =======  ==============  ===============

Where a variant still sends one NAC, either ``n1`` is cut or the two NAC
requests merge. With a delay of 2 cycles and a long ``n1``, NAC 1 reaches the
peer while ``n1`` is being sent, so ``n1`` is cut and TC1 keeps discarding.
With a short ``n1`` the second error can come before NAC 1 is chosen for
sending, and the two requests then go out as one NAC frame.

The self-test flips only field bits and never garbles a SOF. Its counters
for seeds 1 to 4 are the same as before the revision. A counting wrapper in
the build folder (not kept) found a TC1 frame armed 1 to 7 times per seed, 1
to 3 damaged AFC or NAC frames per seed setting stray, and the TC0-only
charge never taken, so the self-test alone does not exercise the rule.

What remains
^^^^^^^^^^^^

The rule has a cost when a second fault comes while the flags are set. The
message model has one fault per run, so only the reference model checks
this. ``--garbled-sof`` runs five such cases after the 108 above, each on the
case of SOF0 in lane 2 seen as data, a TC1 frame of 4 symbols and a delay of
20 cycles. They pass when every frame is still delivered once and in order.
The first two also need exactly one error of both classes in the remainder,
found with TC1 not discarding, and two NACs:

=================================================  ==========================  ==========================
second fault                                       release 1.1                 TC0-only charge off
=================================================  ==========================  ==========================
AFC that the peer sends right after ``n0``, with   NAC 2, 2 replays            NAC 2, 2 replays
a bad CRC
INIT with bit 0 clear in place of the first TC0    NAC 2, 2 replays, no NAC    NAC 2, 2 replays
payload symbol after the TC1 CRC                   from the 36 TC0 framing
                                                   errors after it
SOF of a new TC1 frame garbled in the remainder    NAC 1, 1 replay             NAC 2, 2 replays
same, with another TC1 frame right behind it       NAC 2, 2 replays            NAC 2, 2 replays
replayed TC0 SOF garbled while both classes        NAC 1, TC0 frame            NAC 2, TC0 frame
discard, the replay preempted by a new TC1 frame   delivered 1003 cycles       delivered 69 cycles
                                                   after the second fault      after the second fault
=================================================  ==========================  ==========================

The damaged AFC and the INIT error count for both classes, find TC1 no
longer discarding and send their own NAC, as the rule requires. The first
version of the rule sent NAC 2 in both cases as well, but it charged the rest
of ``n0`` after the INIT error to both classes.

A garbled SOF of a new TC1 frame right after the TC1 CRC is charged to TC0
and sends no NAC. That frame is recovered by whichever comes first:

* the replay that NAC 1 has started,
* the sequence error of the next TC1 frame,
* the peer's replay timer (``REPLAY_TIMEOUT``, default 1,024 ``dl_clk``
  cycles).

The first SOF of the replay of NAC 1 ends the remainder, so every frame seen
in the remainder was sent before NAC 1 reached the peer and is part of that
replay. In the third row this replay alone delivers the frame, and in the
fourth row the sequence error sends NAC 2 as well. The timer is needed only
when NAC 1 is lost or was never sent.

The last row is the case where the rule takes away a NAC that an error
needs. The SOF of a replayed TC0 frame is garbled while both classes still
discard, so that error sends no NAC, as in release 1.0. A new TC1 frame
preempts the replay and ends the TC1 discard. In release 1.0 the rest of the
TC0 frame then sent NAC 2 and the frame came again 69 cycles later. With the
rule it waits for the replay timer, 1,024 cycles by default. Without the
preemption the same two faults wait for the timer in release 1.0 as well.

One fault alone cannot show the rule taking away a NAC. Every flag is clear
until the first error of a fault, so that error counts for both classes and
sends NAC 1 unless both classes already discard. Only an error of a second
fault can fall in a remainder left by the first, and the message model has
one fault per run. Such losses are therefore covered only by the cases
written above, and the message model cannot find one that is not written there.

RTL
^^^

The flags sit in ``dl_rx_decide`` beside the discard state, and the TC0-only
error goes to class 0 alone, as a TC0 sequence error does. We compared the
flag updates and the charge of both models with the lane walk of the revised
``dl_rx_decide``, and the framing errors and SOF roles of the reference model
with ``dl_rx_framing``. The RTL was not simulated on these cases here. The
NAC latency of at most 12 cycles (limit 12) is measured from the peer's NAC,
which passes through ``dl_rx_front`` and ``dl_rx_control`` and never through the
decision.

What the models leave out
-------------------------

The first versions ran past five minutes, so the models were cut down:

* Data frames flow one way. The reverse direction carries AFC, NAC and INIT
  only, so the sender never receives data and never leaves its discard state.
* Payload and IDLE symbols are not modelled. A corruption turns an EOF, AFC or
  NAC into one with a bad CRC, flips the class of a SOF, or turns any message
  into a framing error. No symbol is corrupted into an INIT, and INIT runs
  are never lost.
* One corruption per run, with 3 TC0 frames and 1 TC1 frame. Sequence numbers
  wrap only in the reset run (5 TC0 frames, no corruption). The cost of the
  receiver rule under a second fault is therefore checked in the reference
  model only.
* The receiver rule sees no stray payload in the message model. Its stray
  flag is set by the framing errors and damaged AFC or NAC frames that the
  model has, and the TC0 remainder is one EOF message.
* Two receive decisions of the reference model differ from the RTL and were
  left as they are. It drops an AFC or NAC that arrives inside an open data
  frame and takes its credit and CRC symbols as payload outside a frame,
  while ``dl_rx_front`` and ``dl_rx_control`` still apply such a frame when
  its CRC is good, as the decisions below require. This does not come up in
  the directed cases and does not change the flags of the rule. It also
  closes an open TC0 frame at the bad CRC or length of a TC1 frame inside it
  and takes the rest of the TC0 frame as framing errors, where
  ``dl_rx_decide`` leaves the TC0 frame open (see the decisions below).
  Whether this changes a result of the reference model was not checked.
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
   with two data frame ends per cycle the replayed SOF is chosen in cycle 6
   (port cycle 11), or in cycle 7 (port cycle 12) when the two frame ends
   of the cut cycle and a first replayed frame short enough to end in that
   cycle would make three. The frame choice run checks cycle 6 with own requests
   allowed at any time, and with the old order it fails. The model's frames
   never end in the cycle in which they open, so it cannot show cycle 7.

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
  owned until its last symbol has been read. The intake waits for it, and for
  the acknowledged slots after it, since slots are freed in ring order.
* Each class of the receiver discards on its own. An error closes the open
  frames of the classes it counts for (both, except for a sequence error, for
  the TC1 frame inside an open TC0 frame below and for a framing error in a
  TC0 remainder, see `Second NAC after a garbled TC0 SOF`_), and it sends nothing when all of them are already discarding, so
  the rest of a discarded frame is dropped silently.
* A TC1 frame that ends with a bad CRC or length inside an open TC0 frame
  leaves the TC0 frame open. If the error sent a NAC, the TC0 frame is
  dropped at its end. Otherwise it is judged at its end like any frame, so
  the rest of it is no framing error. A TC1 sequence error leaves the TC0
  frame open too. The reference model differs here (see `What the models
  leave out`_).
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
* A NAC whose last symbol is on ``pa_rx`` at least 10 cycles before the first
  replayed SOF of a replay is on ``pa_tx`` joins that replay and keeps its
  deadline, and a later NAC starts a new replay. The decoded NAC reaches the
  replay state in cycle 5, and the first replayed frame is chosen 5 cycles
  before its SOF is on the port.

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
15     The peer opens a TC0 frame and preempts it with   One NAC. The stray TC0 symbols after the TC1 CRC
       a TC1 frame, and the TC0 SOF reaches the block    send none, and every frame is delivered once and
       as a data symbol. The SOF is placed in each lane  in order after the replay.
       0 to 7, with TC1 frames of 4 and 147 symbols.
16     As case 15, with the TC0 SOF reaching the block   One NAC, and every frame is delivered once and
       as a TC1 SOF, and as an AFC with the TC1 SOF 1,   in order after the replay.
       2 and 3 symbols later.
17     As case 15 with a TC1 frame of 4 symbols. Then    Two NACs, one for each fault. The TC0 symbols
       an AFC from the peer with a bad CRC right after   after the INIT symbol send none, and every frame
       the TC0 frame, or an INIT symbol with bit 0       is delivered once and in order.
       clear in place of the first TC0 payload symbol
       after the TC1 CRC.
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
  last run (seed 1, ``REPLAY_FRAMES`` = 8) sent 61 and 64 NACs at the two
  ends. Seeds 2 to 4 pass as well.
* ``python3 model/winkle_dl_model.py --garbled-sof`` runs the 108 directed
  cases of a garbled TC0 SOF under preemption and the five second-fault
  cases (see `Second NAC after a garbled TC0 SOF`_).
* ``python3 model/winkle_dl_model.py --crc-vectors`` writes
  ``tests/cases/crc_vectors.txt`` with 32 frames (data frames of 1 to 144
  payload symbols, AFC and NAC frames). Each line gives the expected CRC and
  then the covered symbols in 17-bit hex.

The CRC matches the CRC-16 catalogue entry with the same parameters (check
value 0xAEE7). The self-test corrupts only field bits, so it never turns a
symbol into an INIT or changes its kind, and it never garbles a SOF.

The reference model follows the same transmit rules as the frame choice
model: replay first, one preemption, at most two data frame ends and one
control frame of each kind per cycle, and the slot of a frame acknowledged
while it is sent kept to its end. It runs the start-up with the full hold of
512 cycles and two full cycles of INIT to go up or down, and a down end that
sends INIT with bit 0 set starts again after two cycles with no INIT symbol.
The self-test brings
the link up once and has no reset, so the hold after a restart and the way
down are not exercised there.
