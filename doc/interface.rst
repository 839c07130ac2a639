Winkle-DL interface
===================

This note gives everything that can be seen at the ports and registers of
``winkle_dl``. A testbench written from it alone must be able to check the
block. All times are in cycles of the clock named with the port. "Edge"
means a rising edge.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  ===  =====  ============================================================
port           dir  width  function
=============  ===  =====  ============================================================
``dl_clk``     in   1      link clock, 1.125 GHz (888.889 ps)
``cfg_clk``    in   1      configuration clock, 562.5 MHz, from the same source as
                           ``dl_clk``. Its rising edge is within 50 ps of every second
                           rising edge of ``dl_clk`` at the pins.
``fab_clk``    in   1      pass-through clock, 1.0 GHz, asynchronous to the other two
``dl_rst_n``   in   1      link reset, active low
``cfg_rst_n``  in   1      configuration reset, active low
``fab_rst_n``  in   1      pass-through reset, active low
=============  ===  =====  ============================================================

Each reset is asynchronous at the port and passes through a two-flop
synchronizer in its own domain. Assertion and release both take effect at the
second edge of the domain's clock after the port changes, and the clock must
run while the reset is asserted. A reset acts on its own domain only (see
`Resets`_).

PHY adapter (``dl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ========================================================
port               dir  width  function
=================  ===  =====  ========================================================
``pa_tx_valid``    out  1      symbols on ``pa_tx_symbols`` are valid; low only while
                               the link domain is in reset
``pa_tx_symbols``  out  136    eight 17-bit symbols, lane 0 in bits 16:0 and sent first
``pa_rx_valid``    in   1      symbols on ``pa_rx_symbols`` are valid this cycle
``pa_rx_symbols``  in   136    eight 17-bit symbols, lane 0 in bits 16:0 and received first
=================  ===  =====  ========================================================

The PHY adapter takes eight symbols in every cycle in which ``pa_tx_valid``
is high. There is no back-pressure. A receive cycle with ``pa_rx_valid`` low
carries no symbols, and the symbol stream continues in the next valid cycle.
Lane ``i`` occupies bits ``17*i+16`` down to ``17*i``. The PHY adapters keep
the lane grouping: the eight symbols that the peer sends in one cycle arrive
together in one valid receive cycle, in the same lanes.

Network layer, transmit stream (``dl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ========================================================
port               dir  width  function
=================  ===  =====  ========================================================
``nl_tx_valid``    in   1      a beat is offered
``nl_tx_ready``    out  1      the beat is taken at the edge where both are high
``nl_tx_data``     in   128    eight payload symbols, symbol 0 in bits 15:0 and first
``nl_tx_sof``      in   1      first beat of a frame
``nl_tx_eof``      in   1      last beat of a frame (may be the first beat too)
``nl_tx_class``    in   1      traffic class of the frame, 1 for TC1; read with ``sof``
``nl_tx_last``     in   3      index of the last valid symbol of the ``eof`` beat
``nl_tx_full``     out  2      bit ``c``: class ``c`` has no free replay slot
=================  ===  =====  ========================================================

A frame is 1 to 18 beats and carries 1 to 144 payload symbols. Beats of one
frame are contiguous on the stream, and the ``sof`` beat of the next frame
can follow an ``eof`` beat in the next cycle. Beats that arrive before the first
``nl_tx_sof`` after a reset, or between an ``eof`` beat and the next ``sof``
beat, are taken and dropped. A ``sof`` beat inside a frame drops the open
frame and starts a new one. A frame longer than 18 beats is dropped whole
(``TX_DROPPED`` event). A frame is sent on the link only once its ``eof``
beat has been taken (store and forward), and frames of one class are sent in
the order taken.

``nl_tx_ready`` is a register output. It is low while the link domain is in
reset. A ``sof`` beat of a class whose replay buffer has no free slot is
still taken, and ``nl_tx_ready`` is then low from the next cycle until a slot
of that class is free. Otherwise it is high. ``nl_tx_full[c]`` is a register
output that is high while class ``c`` has no free replay slot. The network
layer should offer a ``sof`` beat only for a class whose ``nl_tx_full`` bit
is low, so that one class never holds up the other at the intake.

A frame takes its slot when its ``eof`` beat is taken, and ``nl_tx_full[c]``
is high from the cycle after the ``eof`` beat that takes the last free slot
of class ``c``. This holds while no beat waits in the intake's skid queue,
which is the case for a network layer that heeds ``nl_tx_full``. One that
offers a ``sof`` beat of a full class leaves beats waiting there, and until
they have drained, ``nl_tx_full`` rises a cycle later. At most two beats
wait, and one of them leaves the queue in each cycle in which no beat is
taken. Slots are freed in
the order they were filled: a slot is freed once its frame and every older
frame of the class have been acknowledged and none of them is still being
read for the link. When an AFC arrives during a replay, slots that it
acknowledges therefore wait behind an older acknowledged frame that is still
being read, and ``nl_tx_full`` and ``nl_tx_ready`` stay as they are until
that read ends.

Network layer, receive stream (``dl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ========================================================
port               dir  width  function
=================  ===  =====  ========================================================
``nl_rx_valid``    out  1      a beat is offered
``nl_rx_ready``    in   1      the beat is taken at the edge where both are high
``nl_rx_data``     out  128    eight payload symbols, symbol 0 in bits 15:0 and first
``nl_rx_sof``      out  1      first beat of a frame
``nl_rx_eof``      out  1      last beat of a frame
``nl_rx_class``    out  1      traffic class, held for every beat of the frame
``nl_rx_last``     out  3      index of the last valid symbol of the ``eof`` beat
``nl_rx_bad``      out  1      with ``eof``: the frame failed the buffer integrity check
=================  ===  =====  ========================================================

Only frames received with a good CRC and the expected sequence number are
delivered, each exactly once, in sequence order within a class. A TC1 frame
that is complete in the receive buffer is delivered before a waiting TC0
frame whose ``sof`` beat has not been offered, and a frame whose ``sof``
beat has been offered is finished first. A frame is complete in the
receive buffer 10 cycles after its CRC symbol is on ``pa_rx``, four cycles
before its ``sof`` beat on an idle stream (see `Latency`_). A TC0 frame
whose read began before the TC1 frame was complete still goes first while
the network layer takes every beat, and its ``sof`` beat is then offered at
most four cycles after the TC1 frame is complete. Symbols after ``nl_rx_last`` in the ``eof`` beat
are zero. The outputs hold while ``nl_rx_valid`` is high and ``nl_rx_ready``
is low. ``nl_rx_valid`` is low while the link domain is in reset. A
``dl_rst_n`` during a frame ends the stream without an ``eof`` beat, and the
next beat after the reset is a ``sof`` beat. Frames follow each other with
no idle cycle while the network layer is ready: the ``sof`` beat of the next
frame can follow an ``eof`` beat in the next cycle. The one exception is the
end of a hold in which a TC1 frame was put ahead of a TC0 frame already read
for the stream. The TC1 frame is read only then, so once ``nl_rx_ready``
rises, up to four cycles without a beat can come before its ``sof`` beat,
all within six cycles of the rise. A network layer that takes every beat
never sees such a gap.

``nl_rx_bad`` is held low in the base revision, which has no buffer integrity
check, and is driven in the integrity revision (see `Buffer integrity
check (integrity revision)`_). The port is kept so that both revisions have
the same pins.

AXI4-Lite (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~

The configuration port is an AXI4-Lite slave with 12-bit addresses and 32-bit
data: ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*`` and ``axi_r*`` as in
the AXI4-Lite protocol. ``axi_awprot`` and ``axi_arprot`` are ignored, as are address bits 1:0.
``axi_wstrb`` selects the bytes written. A mapped address answers OKAY, and
any other address answers SLVERR, reads 0 and writes nothing.

* One write and one read are outstanding at most. Address and data of a write
  may come in either order, and the write is done when both have been taken.
* When a complete write and a read are offered in the same cycle, the write
  is taken first and the read in a later cycle, so a read of the register
  just written returns the new value.
* Every ready is low while the configuration domain is in reset, and
  ``axi_bvalid`` and ``axi_rvalid`` are low.

Interrupts (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  ==============================================================
port            dir  function
==============  ===  ==============================================================
``irq_event``   out  high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set
``irq_fatal``   out  high while ``IRQ_STATUS.FATAL`` or ``IRQ_STATUS.INTEGRITY`` is set
==============  ===  ==============================================================

Both are registered outputs and follow the registers by one ``cfg_clk`` cycle.

Pass-through bus (``fab_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ================================
port              dir  width  function
================  ===  =====  ================================
``pt_in_valid``   in   1      word valid
``pt_in_data``    in   256    flash array read data
``pt_in_side``    in   32     sideband
``pt_out_valid``  out  1      ``pt_in_valid`` two cycles later
``pt_out_data``   out  256    ``pt_in_data`` two cycles later
``pt_out_side``   out  32     ``pt_in_side`` two cycles later
================  ===  =====  ================================

The bus is registered twice, so every output equals its input exactly two
``fab_clk`` edges earlier. There is no flow control. While the pass-through
domain is in reset ``pt_out_valid`` is low and ``pt_in_valid`` is ignored.
Data bits are not reset.

Scan
~~~~

==============  ===  =====  ===========================================================
port            dir  width  function
==============  ===  =====  ===========================================================
``scan_en``     in   1      shift enable; 0 in functional mode
``scan_mode``   in   1      test mode; 0 in functional mode. Bypasses the reset
                            synchronizers so that the reset ports act directly.
``scan_in``     in   24     chain inputs: 0 to 19 on ``dl_clk``, 20 and 21 on
                            ``cfg_clk``, 22 and 23 on ``fab_clk``
``scan_out``    out  24     chain outputs, in the same order
==============  ===  =====  ===========================================================

The chains are stitched in the layout. Each chain holds flops of one clock
only and has at most 600 flops. ``scan_out`` is low in the RTL. ASAP7 scan
flops have an inverting output, so a chain may invert the shifted data
(the scan report of each revision gives the polarity of every chain).

Symbols and frames
------------------

Symbols
~~~~~~~

A symbol has 17 bits. Bit 16 is the control flag. A data symbol (bit 16
clear) carries 16 bits of payload, a credit value or a CRC. A control symbol
(bit 16 set) has its kind in bits 15:12:

======  ========  ==============================================================
kind    name      fields
======  ========  ==============================================================
0       IDLE      none
1       SOF       bit 11: traffic class
2       EOF       bit 11: traffic class; bits 4:0: sequence number of the frame
3       AFC       bit 11: traffic class; bits 4:0: last sequence number received
                  in order
4       NAC       none
5       INIT      bit 0: the link is ready to go up (see `Link start-up`_)
6 - 15  reserved
======  ========  ==============================================================

Fields not listed are sent as zero and ignored on receipt. A reserved kind is
a framing error.

Frames
~~~~~~

=============  ===============================================  =======
frame          symbols in order                                 length
=============  ===============================================  =======
data           SOF, 1 to 144 payload symbols, EOF, CRC          4 - 147
AFC            AFC, credit, CRC                                 3
NAC            NAC, CRC                                         2
=============  ===============================================  =======

The credit symbol holds the receiver's cumulative credit of the class in bits
7:0 (see `Credits`_), with bits 15:8 zero.

The CRC is CRC-16 with the polynomial x^16 + x^15 + x^2 + 1 (0x8005), an
initial value of 0xFFFF, no reflection and no final inversion. It covers
bits 15:0 of every symbol of the frame from its first symbol to the symbol
before the CRC, most significant bit first. IDLE symbols inside a data frame
and the symbols of a TC1 frame that preempts it are not covered.

A data frame whose CRC symbol is the exact inverse of its CRC is a cut
frame. The transmitter ends a frame this way when a replay starts in the
middle of it, and the receiver discards a cut frame with no NAC and no
error, because the replay sends the frame again. A cut frame may have no
payload, and a cut TC0 frame may end right after the CRC of the TC1 frame
that preempted it.

Framing rules:

* Symbols are packed. A frame may start in any lane, and the next frame may
  start in the lane after a CRC symbol.
* IDLE symbols may stand between frames, and inside a data frame between its
  SOF and its EOF. The EOF and the CRC of a data frame are sent in
  consecutive symbol positions, as are the symbols of an AFC or NAC frame.
  Such a pair or group may span two cycles.
* AFC and NAC frames are sent only while no data frame is open.
* A TC1 data frame, new or replayed, may preempt an open TC0 data frame once:
  the TC1 frame is sent whole between two payload symbols of the TC0 frame
  (after its SOF and before its EOF), and the TC0 frame then runs to its end
  with no further preemption. A TC1 frame is never preempted. The longest
  wait for an AFC or NAC is therefore one TC0 frame and one TC1 frame, 294
  symbols.
* The transmitter ends at most two data frames in one cycle (two CRC
  symbols of data frames), and at most one AFC of each class and one NAC.
  The receiver closes every frame that ends in a cycle. Valid framing ends
  at most two data frames of one class there, and three over both classes
  when a TC1 frame ends in lane 0 inside a TC0 frame that ends in lane 3
  and a new frame fills lanes 4 to 7.
* INIT symbols are sent only while the link is down and fill all eight
  lanes of a cycle.

Each of these is a framing error at the receiver: a data symbol outside a
frame, an EOF with no open frame of its class, a SOF of TC0 while a frame is
open, a SOF of TC1 while a TC1 frame is open or while a TC0 frame that has
already been preempted is open, an AFC or NAC while a data frame is open, a
data frame with no payload or more than 144 payload symbols, any symbol but
a data symbol in the place of a CRC or credit symbol, an INIT with bit 0
clear while the link is up, and a reserved kind. A full cycle of eight INIT
symbols with bit 0 clear is a framing error only when it is lone, that is
when neither valid cycle beside it is another such cycle.
After a framing error the receiver closes every open frame and looks for the
next SOF, AFC or NAC.

A data frame with no payload or more than 144 payload symbols is found at
its CRC symbol, and its NAC follows as for any error. It is a framing error
whatever its CRC and is not counted in ``CRC_ERRORS``, unless it is a cut
frame.

Link protocol
-------------

Link start-up
~~~~~~~~~~~~~

After the link domain leaves reset, or while ``CONTROL.LINK_ENABLE`` is 0,
the link is down. A link that is down sends INIT symbols in all eight lanes
of every cycle. Bit 0 is clear for at least the first 512 cycles after the
link went down, and until the link has received, since it went down, a
valid cycle of eight INIT symbols (with either value of bit 0). It is set
from then on. The 512 cycles are longer than any round trip, so INIT
symbols with bit 0 set that the peer sent before a restart have all arrived
before this end can go up again. While ``LINK_ENABLE`` is 0, bit 0 stays clear and the link
stays down.

A link that is down goes up on two consecutive valid cycles of eight INIT
symbols with bit 0 set once it is sending INIT with bit 0 set itself. At the
ports, the second cycle of the pair must arrive no earlier than two cycles
before the first cycle of INIT with bit 0 set on ``pa_tx``, and the block
sends two such cycles in any case. The cycle after the pair is the first
that is received as by a link that is up. The first frames of the link go
out on ``pa_tx`` 11 cycles after the pair (pair ending in cycle 532, first
AFC symbols in cycle 543). A link that is up ignores INIT symbols with bit
0 set (the peer may still be sending them), and goes down after two
consecutive valid cycles of eight INIT symbols with bit 0 clear (the peer
has restarted). For either pair, a valid cycle of other symbols between the
two starts the count again, and cycles with ``pa_rx_valid`` low do not.
Asking for two full cycles keeps a single symbol error from taking the link
down or up.

Symbol errors can still hide every clean pair of the peer's INIT cycles
with bit 0 set, while the peer takes this end's pair and goes up. A link
that is down and sends INIT with bit 0 set therefore starts again, as if it
had gone down, after two consecutive valid cycles that hold no INIT symbol
(the peer is up). Its INIT symbols with bit 0 clear then take the peer down
as well, and both ends run the start-up again.

The receiver judges each symbol by the link state of the cycle in which it
arrived. Symbols received while the link is down set no error event and no
count (``FRAMING_ERROR``, ``CRC_ERRORS``).

When the link goes up, both directions start again: sequence numbers of both
classes start at 0 on both sides, the transmitter's credit of both classes is
0, and the receiver sends an AFC for each class at once (TC1 first), with
sequence number 31 and its credit, as its first frames. When the link goes
down after being up, every complete frame held in the replay buffers is
dropped (``LINK_DOWN`` event). A frame that the intake is taking at that
moment is kept and sent once the link is up, as are frames taken while the
link is down. Frames already in the receive buffer are still delivered.

Sequence numbers and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each class numbers its data frames from 0, modulo 32, in the order of their
first transmission. The receiver keeps the next expected number of each
class. A data frame with a good CRC is:

* accepted, if its number is the expected one and the receive buffer of the
  class has a free slot. The expected number then increments.
* a duplicate, if its number is 1 to 16 below the expected one (modulo 32).
  It is discarded, and an AFC of its class follows (see `Latency`_).
  Duplicates that arrive before that AFC is chosen share it: a duplicate
  whose CRC symbol is on ``pa_rx`` at least 15 cycles before the first
  symbol of an AFC of its class on ``pa_tx`` gets no AFC of its own.
* a sequence error otherwise. A frame with the expected number and no free
  slot is also a sequence error, since the peer has overrun its credit.

An AFC with number ``n`` acknowledges every frame of its class up to and
including ``n``. The transmitter frees their replay slots. An AFC whose
number acknowledges no frame in flight changes no slot, but its credit is
still applied.

The receiver sends an AFC for a class when at least ``AFC_THRESHOLD`` frames
have been accepted since the last AFC of the class, when a duplicate has been
received, or when the credit timer of the class expires. The credit timer of
a class runs while the link is up, restarts whenever an AFC of the class is
chosen for sending, and expires after ``CREDIT_TIMEOUT`` cycles. The expiry
and the AFC request are each registered, so an idle class chooses an AFC
every ``CREDIT_TIMEOUT`` + 2 cycles (66 with the default), and an AFC lost
on the link is repeated within that time. The AFC carries the last
sequence number accepted (the expected number minus 1) and the credit, both
as they are in the cycle in which the AFC is chosen for sending.

Credits
~~~~~~~

Credit is counted in frames. Each class has 14 receive slots. The receiver's
cumulative credit of a class starts, when the link goes up, at the number of
its free receive slots (14 unless frames from before are still waiting for
delivery), and grows by one for every frame of the class delivered to the
network layer after that, modulo 256. The transmitter keeps the credit last
received in an AFC and the number of new frames sent in the class since the
link went up, modulo 256. It may start the first transmission of a frame
only while the difference is above 0. Replays use no credit. An AFC whose
credit is 1 to 128 below the credit already held, modulo 256, is stale, and
its credit is ignored.

Errors and NAC
~~~~~~~~~~~~~~

A CRC error (on any frame), a sequence error or a framing error makes the
receiver send one NAC, and starts discarding. Each class discards on its
own. A sequence error belongs to the class of its frame. A CRC or length
error leaves the class of the frame unknown, so it counts for both classes,
as do framing errors and errors in AFC or NAC frames. An error sends a NAC
only if one of its classes is not discarding. A NAC waiting to be sent
answers every error decided before it is chosen: an error whose symbol (see
`Latency`_) is on ``pa_rx`` at least 15 cycles before the first symbol of a
NAC on ``pa_tx`` sends no NAC of its own. A discarding class drops,
without another NAC, every open frame of the class and every frame of the
class that ends with an error, until the class receives a data frame with a
good CRC that is accepted or a duplicate. A good frame of the other class
does not end it, so frames of the damaged class that were in flight when
the NAC went out raise no further NAC. While discarding, AFC and NAC frames
with a good CRC are still applied, and those with a bad CRC are dropped. A
cut frame (see `Frames`_) is discarded in either state and starts no NAC.

The receiver's handling of framing errors:

* A SOF that is a framing error closes every open frame and starts a new
  frame.
* An AFC or NAC inside an open data frame is a framing error. The open
  frames are closed, and the AFC or NAC is still applied if its CRC is good.
* A TC0 EOF while a TC1 frame is open is a framing error.

A TC1 frame that ends with a bad CRC or length inside an open TC0 frame
leaves the TC0 frame open. If that error sent a NAC, the TC0 frame is
dropped at its end. Otherwise the TC0 frame is judged at its end like any
frame, so the rest of it sets no ``FRAMING_ERROR``. A TC1 sequence error
counts for TC1 alone and also leaves an open TC0 frame to be judged at its
end.

A TC1 SOF that follows an error of unknown class (a framing error, an AFC or
NAC with a bad CRC, an INIT error), with no other SOF and no frame end in
between, or that is itself a framing error, may have preempted a TC0 frame
whose SOF was lost. From the CRC that ends this TC1 frame (good, bad or
cut) up to the next SOF of either class, framing errors count for TC0
alone, since they may be the rest of that TC0 frame. TC0 is discarding
then, so they send no NAC. AFC and NAC frames with a bad CRC and INIT errors
still count for both classes. ``dl_rst_n``, a link restart and the link
going down end the rule. One lost TC0 SOF therefore owes one NAC.

A received NAC with a good CRC starts a replay. So does the expiry of a
replay timer. A class's replay timer runs while the class has frames sent
and not acknowledged, restarts whenever an AFC of the class acknowledges a
frame and whenever a replay starts, and expires after ``REPLAY_TIMEOUT``
cycles.

A replay sends every frame not yet acknowledged again, oldest first, all of
TC1 before any of TC0, and then continues with new frames. The expiry of
either replay timer replays both classes. A frame takes its sequence number
and its credit when its SOF is chosen for the first time, so a first
transmission that is cut keeps its number and is replayed with no credit.

A replay starts only while a frame is in flight (sent and not
acknowledged). It then cuts every open data frame, acknowledged or not, with
its EOF and the inverse of its CRC, ahead of the first replayed frame. A
frame whose EOF is in lane 7 of the cycle before the cut is not cut and ends
with its own CRC. If a TC1 frame preempts an open TC0 frame, both are cut,
TC1 first. An AFC or NAC being sent is always finished. A NAC or expiry that
finds every frame acknowledged starts no replay, so the frame being sent
runs to its end. Outside a cut, a frame acknowledged while it is being sent
is sent to its end, and its slot is freed in ring order once the read ends
(see the transmit stream under `Ports`_).

A NAC whose last symbol is on ``pa_rx`` at least 10 cycles before the first
replayed SOF of a replay is on ``pa_tx`` joins that replay, and a later NAC
starts a new replay. The decoded NAC reaches the replay state 5 cycles
after its last symbol, and the first replayed frame is chosen 5 cycles
before its SOF is on ``pa_tx``. When an AFC and a NAC are received in the same cycle, the AFC is
applied first, and the replay starts from the first frame still
unacknowledged. A replay skips every frame acknowledged by an AFC whose last
symbol was on ``pa_rx`` 6 or more cycles before the frame's SOF is chosen
(11 or more before that SOF would be on ``pa_tx``), as for the credit
latency.

Each replay start counts as a retry. A NAC or expiry that joins a waiting
replay or finds every frame acknowledged starts no replay. It counts in
``REPLAYS`` but not as a retry. The retry count is kept for the link,
not for each class, and clears when an AFC of either class acknowledges a
frame. When the retry count reaches ``REPLAY_LIMIT``, ``IRQ_STATUS.FATAL``
is set. The link stays up and keeps replaying.

Transmit priority
~~~~~~~~~~~~~~~~~

At each frame boundary the transmitter chooses, in this order: a NAC, an AFC
(TC1 first), the replay of TC1 frames, the replay of TC0 frames, a new TC1
frame, a new TC0 frame. A TC1 frame, replayed or new, also preempts an open
TC0 frame once. When a replay starts, the cut frames and the first replayed
frame are sent before any waiting NAC or AFC, which follow at the next frame
boundary. Where nothing can be sent, IDLE symbols fill the lanes.

Latency
-------

Latency is counted in ``dl_clk`` cycles from cycle 0, the cycle in which the
symbol named first in a row is on ``pa_rx_symbols`` with ``pa_rx_valid``
high. For a received control frame this is its last symbol. The symbol of an
error is the one at which the error is found: the CRC symbol for a CRC,
length or sequence error and for a bad AFC or NAC, and the symbol at fault
for a framing error. A figure that ends at a NAC or AFC on ``pa_tx`` counts
to the cycle of its first symbol and holds with the transmitter idle. A
threshold-reaching frame is the one that brings the frames accepted since
the last AFC of its class to ``AFC_THRESHOLD``. The ``nl_rx`` figure holds
with ``nl_rx`` idle and ``nl_rx_ready`` high.

==============================================================  ========  =====
figure                                                          value     limit
==============================================================  ========  =====
NAC in cycle 0 to the first replayed SOF on ``pa_tx``           11 or 12  12
AFC in cycle 0 to its credit being usable                       6         6
error symbol to the NAC on ``pa_tx``                            16
duplicate's CRC symbol to its AFC on ``pa_tx``                  17
threshold-reaching frame's CRC symbol to its AFC on ``pa_tx``   15
accepted frame's CRC symbol to its ``sof`` beat on ``nl_rx``    14
frame choice to its SOF on ``pa_tx``                            5
==============================================================  ========  =====

Credit is usable in cycle 6 when a frame chosen in cycle 6 can use it. With
the transmitter idle and a frame waiting for credit, that frame's SOF is on
``pa_tx_symbols`` in cycle 11, so the testbench measures the credit latency
as the SOF cycle minus 5. An AFC of each class in the same cycle makes both
credits usable in cycle 6. A NAC that arrives while a data frame is being
sent gives the same 11 cycles, because the closure of that frame overlaps
the replay read, and a waiting NAC or AFC of this end goes after the first
replayed frame (see `Transmit priority`_).

The NAC figure is 12 when a TC1 frame and the TC0 frame it preempts both
end in the cycle of the cut (both cut, or the TC1 frame with its own CRC in
lane 0) and the first replayed frame would end in that cycle too, so it
starts in the next cycle, since at most two data frames end in one cycle.

Buffer integrity check (integrity revision)
-------------------------------------------

The integrity revision records a CRC of every frame held in either buffer
when the frame is written, and computes it again whenever the frame is read
for the link or for the network layer. A mismatch marks the frame bad at its
end, halts the link and raises a fatal error. The base revision has none of
this: ``nl_rx_bad`` is low, ``ID`` bit 0 is 0 and ``INTEGRITY`` is not
mapped. Everything else in this note holds for both revisions.

Stored CRC
~~~~~~~~~~

The stored CRC uses the link's CRC-16 (see `Frames`_) over every 128-bit
word of the frame as it is written into the buffer, in word order, each word
taken as its eight 16-bit symbols from symbol 0 (bits 15:0). Unused symbols
of the last word are covered as written.

==============  ==============================  ================================
buffer          written by                      CRC recorded
==============  ==============================  ================================
replay, TC0     the intake, frame from          with the frame's descriptor,
and TC1         ``nl_tx``                       when the frame is committed
receive, TC0    the deframer's write queue,     with the frame's table entry,
and TC1         frame from ``pa_rx``            when the frame is accepted
==============  ==============================  ================================

Each slot holds the CRC of the frame last written into it. A frame that is
not committed or accepted (a dropped or discarded frame) leaves no CRC, and
the slot's old CRC is never compared with it.

Checked reads
~~~~~~~~~~~~~

===================  ===========================  ====================================
read                 frame read                   a mismatch is shown as
===================  ===========================  ====================================
first transmission   replay buffer of its class   the frame's CRC symbol on ``pa_tx``
                                                  is the inverse of its CRC
replay (after a NAC  replay buffer of its class   as for a first transmission
or a timer expiry)
delivery             receive buffer of its        ``nl_rx_bad`` is high on the frame's
                     class                        ``eof`` beat
===================  ===========================  ====================================

A check compares once the last word of the frame has been read. A frame
whose check passes is sent or delivered exactly as in the base revision,
and ``nl_rx_bad`` is low on every beat of it. ``nl_rx_bad`` is low on every
beat that is not an ``eof`` beat.

The peer takes a transmitted frame marked bad for a cut frame and discards
it without a NAC (see `Frames`_), so a damaged frame is never accepted on
either side of the link.

The fatal link error
~~~~~~~~~~~~~~~~~~~~

The first failing check halts the link. The rules are given at the ports,
counted from the failing frame's end: the cycle in which its CRC symbol is
on ``pa_tx`` for a replay buffer, or the cycle in which its ``eof`` beat is
first offered on ``nl_rx`` for a receive buffer. Call it cycle E.

* ``pa_tx``: the failing frame ends with the inverse of its CRC. A frame,
  AFC or NAC whose SOF is on ``pa_tx`` no later than cycle E + 4 (E + 6
  when a receive buffer failed, since frames chosen before the halt are
  still on their way to ``pa_tx``) may still be sent, and none starts
  later. Every data frame open after E is closed, either sent to its end
  with its own CRC or cut (EOF and the inverse of its CRC); which of the
  two is free. Once every frame is closed, ``pa_tx_valid`` stays high and
  every lane carries IDLE. A link that halts while it is down sends INIT up
  to cycle E + 6 at most, and IDLE after it. A TC1 frame that has preempted a failing TC0
  frame is one of these frames, since it started before the TC0 frame's
  end.
* ``pa_rx``: whether a frame or control frame whose last symbol is on
  ``pa_rx`` in the 16 cycles up to cycle E is still applied is free. From
  cycle E + 1 on, ``pa_rx`` is ignored: no frame is accepted, and no AFC,
  NAC or error from the peer is applied or counted.
* ``nl_rx``: a frame whose ``sof`` beat was offered before cycle E + 1 is
  delivered to its end and checked as usual. No ``sof`` beat is offered
  after cycle E, whichever buffer failed, also for a frame whose read
  began a cycle after the failing word. Frames still waiting in the
  receive buffers are not delivered.
* ``nl_tx``: ``nl_tx_ready`` is low from cycle E + 4 on. An AFC received up
  to cycle E may still free a slot and a frame taken up to cycle E + 3 may
  still fill one, so ``nl_tx_full`` can change up to cycle E + 9 and keeps
  its value from cycle E + 10 on. Frames taken from the network layer and
  not yet sent are lost, as after ``dl_rst_n``.
* The replay and credit timers stop, the retry count does not move, and no
  event other than ``INTEGRITY`` is set from cycle E + 1 on. Whether an
  event caused in the 16 cycles up to E is set is free. ``STATUS`` keeps
  bit 0 (link up) as it was, and a failing first transmission counts in
  ``TX_FRAMES_TC0`` or ``TX_FRAMES_TC1``.

The halt lasts until ``dl_rst_n``, after which the link starts up as after
any ``dl_rst_n`` (see `Link start-up`_). Clearing ``CONTROL.LINK_ENABLE``
during the halt does not end it and sends nothing. The peer is not told:
it takes the failing frame for a cut frame, and with frames in flight it
replays into IDLE until its own retry limit. Software must reset both ends.

Reporting
~~~~~~~~~

The failing check sets ``IRQ_STATUS.INTEGRITY`` once, within four cycles,
and ``irq_fatal`` follows it. The ``INTEGRITY`` register records which
checks failed in the first failing cycle:

===  ==============  ================================================================
bit  name            meaning
===  ==============  ================================================================
0    ``HALTED``      the link is halted by a failed check
1    ``TX_TC0``      a read of the TC0 replay buffer failed
2    ``TX_TC1``      a read of the TC1 replay buffer failed
3    ``RX_TC0``      a read of the TC0 receive buffer failed
4    ``RX_TC1``      a read of the TC1 receive buffer failed
5    ``REPLAYED``    a failed read of a replay buffer was for a replay, not for a
                     first transmission
===  ==============  ================================================================

``INTEGRITY`` is written only in the first failing cycle. When checks of
both replay buffers fail in that cycle, ``REPLAYED`` is set if either read
was for a replay. A later failure, such as that of the frame being
delivered when the link halted, marks its own frame but changes neither
``INTEGRITY`` nor ``IRQ_STATUS``. ``INTEGRITY`` is a link-domain register,
like ``STATUS`` and the counters. In the base revision ``INTEGRITY`` is not
mapped and ``IRQ_STATUS.INTEGRITY`` is never set.

Software clears the interrupt by writing 1 to ``IRQ_STATUS.INTEGRITY``,
which lowers ``irq_fatal`` unless ``IRQ_STATUS.FATAL`` is set, and restarts
the link with ``dl_rst_n``. The two resets act on the record as follows:

=============  ==================================================================
reset          effect on the integrity check
=============  ==================================================================
``dl_rst_n``   Ends the halt, clears ``INTEGRITY`` and drops every check in progress.
               ``IRQ_STATUS.INTEGRITY`` keeps its value. If the reset takes effect
               within four cycles of a failing check, whether the event is set is
               free.
``cfg_rst_n``  Clears ``IRQ_STATUS.INTEGRITY`` and lowers ``irq_fatal``. The link
               stays halted and ``INTEGRITY`` keeps its value, so software that
               resets the configuration domain reads ``INTEGRITY`` afterwards.
=============  ==================================================================

Checks that meet other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A check compares whenever the last word of a frame has been read, also
  for a frame that is cut afterwards. A frame cut before its last word is
  read is not compared, and the replay reads it again from its first word
  and checks it in full. A cut frame that fails is the failing frame, and
  its end is the CRC symbol of its cut.
* A replay whose first SOF would come after cycle E + 4 is not sent.
* A check folds only the words read for its frame, once each, so a word
  held on the read port (``nl_rx_ready`` low, or a TC0 read paused by a
  preemption) is not counted twice.
* Two frames of one class can end in one cycle on both sides. Each frame
  has its own stored CRC and its own check.
* A TC1 frame that preempts a TC0 frame has its own check. The TC0 check
  resumes when the TC0 frame does, over the words read before and after the
  preemption. Either frame can fail alone, and the link halts once that
  frame has been sent to its end (a failing TC1 frame) or once the TC0
  frame has (a failing TC0 frame), with the other frame closed as above.
* A frame acknowledged while it is being read is read and checked to its
  end unless a replay cuts it, and its slot is freed only once the read
  ends, so a slot is never rewritten under a check. A replay that skips an
  acknowledged frame does not read or check it.
* A receive slot is freed once its frame has been delivered, after its
  check.
* ``dl_rst_n`` in the middle of a read drops that check with no result.
  ``cfg_rst_n`` does not affect the checks.
* The check adds no cycle between the frame choice and ``pa_tx`` (5
  cycles), so the credit latency stays at 6 cycles. The NAC latency must
  stay within 12 cycles, and the run table gives the figure measured on
  each revision. The throughput is that of the base revision.

Verification access
~~~~~~~~~~~~~~~~~~~

No port or register can damage a stored word. The testbench damages one
through its model of the register-file macro, which flips a stored bit
when a test arms it. The model finds the word by its content, so the test
chooses the frame by its payload, and the RTL has no test logic for this.

Resets
------

=============  ============================================================================
reset          effect
=============  ============================================================================
``dl_rst_n``   Takes the link down and clears the replay and receive buffers, sequence
               numbers, credits, timers and counters. ``pa_tx_valid``, ``nl_tx_ready`` and
               ``nl_rx_valid`` are low and ``pa_rx_valid`` is ignored. After release the
               link restarts (`Link start-up`_). Registers keep their values, and the
               reset sets no event.
``cfg_rst_n``  Returns every register to its default and clears ``irq_event`` and
               ``irq_fatal``. The link runs on with the default settings.
``fab_rst_n``  Clears the valid bits of both pass-through stages.
=============  ============================================================================

Frames taken from the network layer before a ``dl_rst_n`` are lost, and the
network layer must send again the frame it was in, from its ``sof`` beat.

Counting from the first edge of the domain's clock after the reset port
rises as edge 1, the synchronized reset falls after edge 2, and registers
leave reset at edge 3. Registered outputs such as ``nl_tx_ready`` and the
AXI readies can rise after edge 3, so the first transfer can be taken at
edge 4. ``pt_in_valid`` is taken from edge 3 on.

Registers
---------

Every register is 32 bits wide. Unlisted bits read 0 and ignore writes.

=======  ====================  ======  =============  ==========================================
offset   name                  access  reset          fields
=======  ====================  ======  =============  ==========================================
0x000    ``ID``                RO      0x574B_0100    bit 0 is 1 in the integrity revision
0x004    ``CONTROL``           RW      0x0000_0001    0: ``LINK_ENABLE``
0x008    ``STATUS``            RO      0              0: link up, 1: replay active,
                                                      2: a class of the receiver is discarding after a NAC
0x00C    ``IRQ_STATUS``        W1C     0              event bits, see below
0x010    ``IRQ_ENABLE``        RW      0              one enable for each event bit, bit 9
                                                      writable in both revisions
0x014    ``REPLAY_TIMEOUT``    RW      0x0000_0400    15:0: replay timer in ``dl_clk`` cycles
0x018    ``CREDIT_TIMEOUT``    RW      0x0000_0040    15:0: credit timer in ``dl_clk`` cycles
0x01C    ``AFC_THRESHOLD``     RW      0x0000_0002    3:0: frames accepted before an AFC, 1 - 8
0x020    ``REPLAY_LIMIT``      RW      0x0000_0004    3:0: retries before ``FATAL``
0x024    ``INTEGRITY``         RO      0              integrity revision only, see `Reporting`_
0x040    ``TX_FRAMES_TC0``     RO      0              first transmissions, TC0
0x044    ``TX_FRAMES_TC1``     RO      0              first transmissions, TC1
0x048    ``RX_FRAMES_TC0``     RO      0              frames accepted, TC0
0x04C    ``RX_FRAMES_TC1``     RO      0              frames accepted, TC1
0x050    ``NAC_RECEIVED``      RO      0              NAC frames received with a good CRC
0x054    ``NAC_SENT``          RO      0              NAC frames sent
0x058    ``CRC_ERRORS``        RO      0              frames received with a bad CRC
0x05C    ``REPLAYS``           RO      0              replays started, and NACs and expiries
                                                      that start none (see `Errors and NAC`_)
=======  ====================  ======  =============  ==========================================

``IRQ_STATUS`` bits, each set by its event and cleared by writing 1:

===  ==================  ====================================================
bit  name                event
===  ==================  ====================================================
0    ``LINK_UP``         the link went up
1    ``LINK_DOWN``       the link went down after being up
2    ``NAC_RECEIVED``    a NAC with a good CRC was received
3    ``NAC_SENT``        a NAC was sent
4    ``REPLAY_TIMEOUT``  a replay timer expired
5    ``CRC_ERROR``       a frame with a bad CRC was received
6    ``SEQUENCE_ERROR``  a sequence error was received
7    ``FRAMING_ERROR``   a framing error was received
8    ``FATAL``           the retry count reached ``REPLAY_LIMIT``
9    ``INTEGRITY``       a buffer integrity check failed (integrity revision)
10   ``TX_DROPPED``      a frame from the network layer was dropped as too long
===  ==================  ====================================================

The counters and ``STATUS`` are kept in the link domain and are cleared by
``dl_rst_n`` alone. The counters wrap at 2^32. Events reach ``IRQ_STATUS``
within four ``dl_clk`` cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write of 1 to an ``IRQ_STATUS`` bit in the same cycle as a new event of
  that bit leaves the bit set.
* A read of a counter returns its value at some cycle between the read
  address being taken and the read data being given. Which one is free.
* A write of ``REPLAY_TIMEOUT`` or ``CREDIT_TIMEOUT`` applies to the next
  start of the timer, and a value of 0 acts as 1. A write of
  ``AFC_THRESHOLD`` applies to the next accepted frame. A value of 0 acts as
  1, and values above 8 act as 8 for every ``REPLAY_FRAMES``, so the
  threshold is reached with a peer that has 8 frames in flight.
  A ``REPLAY_LIMIT`` of 0 acts as 1.
* A write of 0 to ``CONTROL.LINK_ENABLE`` takes the link down at once,
  with the effects of a link going down.
