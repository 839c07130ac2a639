#!/usr/bin/env python3
import argparse
import copy
import random
import sys
from collections import deque
from pathlib import Path

# LINK CONSTANTS
LANES = 8
SEQ_MOD = 32
DUP_SPAN = 16
RX_SLOTS = 14
CREDIT_MOD = 256
REPLAY_FRAMES = 8
MAX_PAYLOAD = 144
INIT_HOLD = 512           # cycles of INIT with bit 0 clear after going down
DATA_ENDS = 2             # data frames that may end in one cycle
WORD_SYMBOLS = 8          # payload symbols in a buffer word

# REGISTER DEFAULTS
REPLAY_TIMEOUT = 1024
CREDIT_TIMEOUT = 64
AFC_THRESHOLD = 2

IDLE, SOF, EOF, AFC, NAC, INIT = range(6)
CONTROL = 1 << 16


# SYMBOLS

def control(kind, field=0):
    return CONTROL | kind << 12 | field


def class_field(tc, seq=0):
    return tc << 11 | seq


def is_control(symbol):
    return bool(symbol & CONTROL)


def kind_of(symbol):
    return symbol >> 12 & 0xF if is_control(symbol) else None


def class_of(symbol):
    return symbol >> 11 & 1


def seq_of(symbol):
    return symbol & 0x1F


def crc16(symbols, crc=0xFFFF):
    for symbol in symbols:
        for bit in range(15, -1, -1):
            feedback = (crc >> 15 ^ symbol >> bit) & 1
            crc = crc << 1 & 0xFFFF
            if feedback:
                crc ^= 0x8005
    return crc


# FRAMES

def data_frame(tc, seq, payload):
    body = [control(SOF, class_field(tc))] + list(payload) + [control(EOF, class_field(tc, seq))]
    return body + [crc16(body)]


def afc_frame(tc, seq, credit):
    body = [control(AFC, class_field(tc, seq)), credit % CREDIT_MOD]
    return body + [crc16(body)]


def nac_frame():
    body = [control(NAC)]
    return body + [crc16(body)]


# Clean stream without preemption into (kind, fields, crc good) tuples
def decode_frames(symbols):
    frames = []
    position = 0
    while position < len(symbols):
        kind = kind_of(symbols[position])
        if kind == IDLE:
            position += 1
            continue
        if kind == SOF:
            end = position + 1
            while kind_of(symbols[end]) != EOF:
                end += 1
            body = [s for s in symbols[position:end + 1] if kind_of(s) != IDLE]
            good = crc16(body) == symbols[end + 1]
            payload = body[1:-1]
            frames.append(("data", (class_of(body[0]), seq_of(body[-1]), payload), good))
            position = end + 2
        elif kind == AFC:
            body = symbols[position:position + 2]
            fields = (class_of(body[0]), seq_of(body[0]), body[1] & 0xFF)
            frames.append(("afc", fields, crc16(body) == symbols[position + 2]))
            position += 3
        elif kind == NAC:
            frames.append(("nac", (), crc16(symbols[position:position + 1]) == symbols[position + 1]))
            position += 2
        else:
            raise ValueError(f"symbol {symbols[position]:05x} outside a frame")
    return frames


# TRANSMIT SIDE

class OpenFrame:
    def __init__(self, tc, seq, payload):
        self.tc = tc
        self.seq = seq
        self.payload = payload
        self.position = 0
        self.crc = 0xFFFF
        self.preempted = False
        self.acked = False      # acknowledged while being sent, slot still owned

    def next_symbol(self):
        if self.position == 0:
            symbol = control(SOF, class_field(self.tc))
        elif self.position <= len(self.payload):
            symbol = self.payload[self.position - 1]
        elif self.position == len(self.payload) + 1:
            symbol = control(EOF, class_field(self.tc, self.seq))
        else:
            self.position += 1
            return self.crc
        self.crc = crc16([symbol], self.crc)
        self.position += 1
        return symbol

    def done(self):
        return self.position > len(self.payload) + 2

    def eof_next(self):
        return self.position == len(self.payload) + 1

    def may_be_preempted(self):
        return 0 < self.position <= len(self.payload) + 1

    def closure(self):
        if self.position > len(self.payload) + 1:
            return [self.crc ^ 0xFFFF]
        eof = control(EOF, class_field(self.tc, self.seq))
        return [eof, crc16([eof], self.crc) ^ 0xFFFF]


class TxClass:
    def __init__(self):
        self.waiting = deque()      # taken from the network layer, no slot yet
        self.slots = deque()        # payloads in the replay buffer, oldest first
        self.base_seq = 0           # sequence number of slots[0]
        self.sent = 0               # slots sent at least once
        self.next = 0               # next slot to send, below sent during a replay
        self.credit = 0
        self.new_sent = 0
        self.timer = 0
        self.pinned = 0             # slots of frames acknowledged while being sent

    def restart(self):
        self.base_seq = self.sent = self.next = 0
        self.credit = self.new_sent = self.timer = 0

    def drop(self):
        self.slots.clear()
        self.pinned = 0
        self.restart()
        self.fill()

    def fill(self):
        while self.waiting and len(self.slots) + self.pinned < REPLAY_FRAMES:
            self.slots.append(self.waiting.popleft())

    def can_replay(self):
        return self.next < self.sent

    def can_send_new(self):
        credit_left = (self.credit - self.new_sent) % CREDIT_MOD
        return self.next == self.sent < len(self.slots) and 0 < credit_left <= 128


# RECEIVE SIDE

class RxClass:
    def __init__(self):
        self.expect = 0
        self.buffer = deque()
        self.credit = RX_SLOTS
        self.accepted_since_afc = 0
        self.afc_due = False
        self.credit_timer = CREDIT_TIMEOUT

    def restart(self):
        self.expect = 0
        # frames still held from before the restart are not credit
        self.credit = RX_SLOTS - len(self.buffer)
        self.accepted_since_afc = 0
        self.afc_due = True
        self.credit_timer = CREDIT_TIMEOUT


class LinkEnd:
    def __init__(self, name):
        self.name = name
        self.tx = [TxClass(), TxClass()]
        self.rx = [RxClass(), RxClass()]
        self.delivered = [[], []]
        self.counters = dict(nac_sent=0, nac_received=0, crc_errors=0, replays=0,
                             sequence_errors=0, framing_errors=0, link_up=0)
        self.retry = 0
        self.acked_since_replay = True
        self.reset()

    def reset(self):
        for tx in self.tx:
            tx.waiting.clear()
            tx.drop()
        self.link_up = False
        self.init_seen = False
        self.init_sent = 0          # cycles of INIT with bit 0 set sent since going down
        self.hold = INIT_HOLD
        self.init_run = (None, 0)   # bit 0 and length of the run of full INIT cycles
        self.no_init_run = 0        # cycles in a row with no INIT symbol
        self.out = deque()          # (symbol, kind of frame it ends) ready to go
        self.open = [None, None]
        self.replay_first = False
        self.ends = {}
        self.nac_due = False
        self.discarding = [False, False]
        self.rx_open = [None, None]
        self.rx_expect = None       # what the next symbol must be after EOF or AFC
        self.rx_symbols = []
        self.lone_init = False      # full INIT cycle with bit 0 clear, not yet paired
        self.clear_stray()

    # NETWORK LAYER

    def send(self, tc, payload):
        assert 1 <= len(payload) <= MAX_PAYLOAD
        self.tx[tc].waiting.append(list(payload))
        self.tx[tc].fill()

    def take(self, tc):
        rx = self.rx[tc]
        frame = rx.buffer.popleft()
        self.delivered[tc].append(frame)
        rx.credit = (rx.credit + 1) % CREDIT_MOD

    # TRANSMIT

    def start_replay(self):
        self.counters["replays"] += 1
        if not self.acked_since_replay:
            self.retry += 1
        self.acked_since_replay = False
        for tc in (1, 0):
            frame = self.open[tc]
            if frame is not None:
                closure = frame.closure()
                self.out.extend((symbol, None) for symbol in closure[:-1])
                self.out.append((closure[-1], "data"))
                self.release(tc, frame)
                self.open[tc] = None
            self.tx[tc].next = 0
        # the cut frames and the first replayed frame go ahead of a waiting NAC or AFC
        self.replay_first = any(tx.sent for tx in self.tx)

    def release(self, tc, frame):
        if frame.acked:
            self.tx[tc].pinned -= 1
            self.tx[tc].fill()

    def open_frame(self, tc):
        tx = self.tx[tc]
        if tx.next == tx.sent:
            tx.sent += 1
            tx.new_sent = (tx.new_sent + 1) % CREDIT_MOD
        seq = (tx.base_seq + tx.next) % SEQ_MOD
        self.open[tc] = OpenFrame(tc, seq, tx.slots[tx.next])
        tx.next += 1

    # A control frame that would end in this cycle waits if one of its kind
    # already ended in it.
    def queue_control(self, frame, kind, lane):
        if lane + len(frame) <= LANES and self.ends.get(kind):
            return False
        self.out.extend((symbol, None) for symbol in frame[:-1])
        self.out.append((frame[-1], kind))
        return True

    def choose(self, lane):
        if self.replay_first:
            self.replay_first = False
            for tc in (1, 0):
                if self.tx[tc].can_replay():
                    self.open_frame(tc)
                    return
        if self.nac_due:
            if self.queue_control(nac_frame(), "nac", lane):
                self.nac_due = False
                self.counters["nac_sent"] += 1
            return
        for tc in (1, 0):
            rx = self.rx[tc]
            if rx.afc_due:
                if self.queue_control(afc_frame(tc, (rx.expect - 1) % SEQ_MOD, rx.credit), f"afc{tc}", lane):
                    rx.afc_due = False
                    rx.accepted_since_afc = 0
                    rx.credit_timer = CREDIT_TIMEOUT
                return
        for test, tc in ((TxClass.can_replay, 1), (TxClass.can_replay, 0),
                         (TxClass.can_send_new, 1), (TxClass.can_send_new, 0)):
            if test(self.tx[tc]):
                self.open_frame(tc)
                return

    def pop_out(self):
        symbol, kind = self.out.popleft()
        if kind:
            self.ends[kind] = self.ends.get(kind, 0) + 1
        return symbol

    def next_symbol(self, lane):
        if self.out:
            return self.pop_out()
        tc0, tc1 = self.open
        if tc1 is None and tc0 is not None and tc0.may_be_preempted() and not tc0.preempted and \
                (self.tx[1].can_replay() or self.tx[1].can_send_new()):
            tc0.preempted = True
            self.open_frame(1)
        if self.open[1] is None and self.open[0] is None:
            self.choose(lane)
            if self.out:
                return self.pop_out()
        for tc in (1, 0):
            frame = self.open[tc]
            if frame is not None:
                # EOF waits in IDLE when its CRC would be a third data frame end in the cycle
                if frame.eof_next() and lane < LANES - 1 and self.ends.get("data", 0) >= DATA_ENDS:
                    return control(IDLE)
                symbol = frame.next_symbol()
                if frame.done():
                    self.ends["data"] = self.ends.get("data", 0) + 1
                    self.release(tc, frame)
                    self.open[tc] = None
                return symbol
        return control(IDLE)

    def tx_cycle(self):
        if not self.link_up:
            self.hold = max(self.hold - 1, 0)
            ready = self.init_seen and self.hold == 0
            self.init_sent = self.init_sent + 1 if ready else 0
            return [control(INIT, int(ready))] * LANES
        for tc, tx in enumerate(self.tx):
            tx.timer = tx.timer - 1 if tx.sent else REPLAY_TIMEOUT
            rx = self.rx[tc]
            rx.credit_timer -= 1
            if rx.credit_timer <= 0:
                rx.afc_due = True
        if any(tx.sent and tx.timer <= 0 for tx in self.tx):
            for tx in self.tx:
                tx.timer = REPLAY_TIMEOUT
            self.start_replay()
        self.ends = {}
        return [self.next_symbol(lane) for lane in range(LANES)]

    # RECEIVE

    def link_down(self):
        self.link_up = False
        self.init_seen = False
        self.init_sent = 0
        self.hold = INIT_HOLD
        for tc in (0, 1):
            self.tx[tc].drop()
            self.open[tc] = None
            self.rx_open[tc] = None
        self.out.clear()
        self.replay_first = False
        self.nac_due = False
        self.discarding = [False, False]
        self.rx_expect = None
        self.clear_stray()

    # Two full cycles of INIT are needed to go up or down.
    def receive_init_cycle(self, ready):
        bit, length = self.init_run
        self.init_run = (ready, length + 1 if bit == ready else 1)
        if not self.link_up:
            self.init_seen = True
            if ready and self.init_run[1] >= 2 and self.init_sent >= 2:
                self.link_up = True
                self.counters["link_up"] += 1
                self.clear_stray()
                for tc in (0, 1):
                    self.tx[tc].restart()
                    self.rx[tc].restart()
        elif not ready and self.init_run[1] >= 2:
            self.link_down()

    # A sequence error counts for its own class. Every other error leaves the
    # class unknown and counts for both.
    def error(self, counter, classes=(0, 1)):
        self.counters[counter] += 1
        self.rx_expect = None
        if not all(self.discarding[tc] for tc in classes):
            self.nac_due = True
        for tc in classes:
            self.discarding[tc] = True
            self.rx_open[tc] = None

    # STRAY DATA AND THE TC0 REMAINDER

    def clear_stray(self):
        self.stray = False          # error of unknown class since the last SOF or frame end
        self.armed = False          # TC1 frame opened on or after such an error, still open
        self.remainder = False      # armed TC1 frame has ended, no SOF since

    def unknown_error(self, counter, classes=(0, 1)):
        self.error(counter, classes)
        self.stray = True
        self.armed = False

    # After the CRC of a TC1 frame that opened on or after an error of unknown
    # class, the rest of a TC0 frame it preempted arrives outside any frame.
    # Framing errors there are charged to TC0 alone, which is still
    # discarding, so they send no second NAC.
    def framing_error(self):
        self.unknown_error("framing_errors", (0,) if self.remainder else (0, 1))

    # A SOF that is itself a framing error counts for both classes and still
    # opens its frame.
    def start_of_frame(self, symbol, misframed):
        tc = class_of(symbol)
        if misframed:
            self.error("framing_errors")
        self.remainder = False
        self.armed = tc == 1 and (self.stray or misframed)
        self.stray = False
        self.rx_open[tc] = [tc, None, [], crc16([symbol]), False]     # class, seq, payload, CRC, preempted

    def apply_afc(self, tc, seq, credit):
        tx = self.tx[tc]
        freed = (seq + 1 - tx.base_seq) % SEQ_MOD
        if 0 < freed <= tx.sent:
            frame = self.open[tc]
            if frame is not None and not frame.acked and (frame.seq - tx.base_seq) % SEQ_MOD < freed:
                frame.acked = True
                tx.pinned += 1
            for _ in range(freed):
                tx.slots.popleft()
            tx.base_seq = (tx.base_seq + freed) % SEQ_MOD
            tx.sent -= freed
            tx.next = max(tx.next - freed, 0)
            tx.timer = REPLAY_TIMEOUT
            self.retry = 0
            self.acked_since_replay = True
            tx.fill()
        if (credit - tx.credit) % CREDIT_MOD < 128:
            tx.credit = credit

    def end_data_frame(self, frame, crc):
        tc, seq, payload, running = frame
        rx = self.rx[tc]
        self.remainder = self.armed and tc == 1
        self.armed = self.stray = False
        # An inverted CRC marks a frame cut by a replay, dropped without a NAC.
        # The length is checked after it, since a cut frame may have no payload.
        if running ^ 0xFFFF == crc:
            return
        if not 1 <= len(payload) <= MAX_PAYLOAD:
            self.error("framing_errors")
            return
        if running != crc:
            self.error("crc_errors")
            return
        distance = (rx.expect - seq) % SEQ_MOD
        if distance == 0 and len(rx.buffer) < RX_SLOTS:
            rx.buffer.append(payload)
            rx.expect = (rx.expect + 1) % SEQ_MOD
            rx.accepted_since_afc += 1
            rx.afc_due |= rx.accepted_since_afc >= AFC_THRESHOLD
            self.discarding[tc] = False
        elif 1 <= distance <= DUP_SPAN:
            rx.afc_due = True
            self.discarding[tc] = False
        else:
            self.error("sequence_errors", (tc,))

    def receive_symbol(self, symbol):
        kind = kind_of(symbol)
        if not self.link_up:
            return
        # An INIT with bit 0 set is ignored like IDLE, except in the place of
        # a CRC or credit symbol.
        if kind == INIT:
            if not symbol & 1 or self.rx_expect is not None:
                self.unknown_error("framing_errors")
            return
        if self.rx_expect is not None:
            what, fields = self.rx_expect
            self.rx_expect = None
            if kind == SOF:
                self.start_of_frame(symbol, True)
                return
            if is_control(symbol):
                self.framing_error()
                return
            if what == "crc":
                self.end_data_frame(fields, symbol)
            elif what == "credit":
                self.rx_expect = ("afc_crc", fields + (symbol,))
            elif what == "afc_crc":
                tc, seq, head, credit = fields
                if crc16([head, credit]) == symbol:
                    self.apply_afc(tc, seq, credit & 0xFF)
                else:
                    self.unknown_error("crc_errors")
            elif what == "nac_crc":
                if crc16([fields]) == symbol:
                    self.counters["nac_received"] += 1
                    self.start_replay()
                else:
                    self.unknown_error("crc_errors")
            return
        inner = 1 if self.rx_open[1] is not None else 0
        frame = self.rx_open[inner]
        if kind is None:
            if frame is None:
                self.framing_error()
            else:
                frame[2].append(symbol)
                frame[3] = crc16([symbol], frame[3])
        elif kind == IDLE:
            pass
        elif kind == SOF:
            # TC1 may preempt an open TC0 frame once
            tc = class_of(symbol)
            misframed = frame is not None and (inner == 1 or tc == 0 or frame[4])
            preempting = tc == 1 and frame is not None and not misframed
            self.start_of_frame(symbol, misframed)
            if preempting:
                self.rx_open[0][4] = True
        elif kind == EOF:
            tc = class_of(symbol)
            frame = self.rx_open[tc]
            if frame is None or (tc == 0 and self.rx_open[1] is not None):
                self.framing_error()
                return
            self.rx_open[tc] = None
            self.rx_expect = ("crc", (tc, seq_of(symbol), frame[2], crc16([symbol], frame[3])))
        elif kind in (AFC, NAC) and frame is None:
            if kind == AFC:
                self.rx_expect = ("credit", (class_of(symbol), seq_of(symbol), symbol))
            else:
                self.rx_expect = ("nac_crc", symbol)
        else:
            self.framing_error()

    # A lone full cycle of INIT with bit 0 clear is an INIT error. It is
    # charged in the next cycle, once that cycle is not the second of a pair.
    # Full cycles of INIT close every open frame without an error.
    def rx_cycle(self, symbols):
        full = all(kind_of(symbol) == INIT for symbol in symbols) and len({s & 1 for s in symbols}) == 1
        restart = full and not symbols[0] & 1
        if self.lone_init and not restart and self.link_up:
            self.unknown_error("framing_errors")
        self.lone_init = restart and not self.lone_init
        no_init = all(kind_of(symbol) != INIT for symbol in symbols)
        self.no_init_run = self.no_init_run + 1 if no_init else 0
        if full:
            self.rx_open = [None, None]
            self.rx_expect = None
            self.receive_init_cycle(bool(symbols[0] & 1))
            return
        self.init_run = (None, 0)
        # The peer is up and this end missed its INIT pair, so start again.
        if not self.link_up and self.init_seen and self.hold == 0 and self.no_init_run >= 2:
            self.init_seen = False
            self.init_sent = 0
            self.hold = INIT_HOLD
            self.no_init_run = 0
            return
        for symbol in symbols:
            self.receive_symbol(symbol)


# SELF TEST

def corrupt(symbol, rng):
    if kind_of(symbol) == INIT:
        return symbol
    # field bits only, so that a corrupted symbol keeps its kind and class
    return symbol ^ 1 << rng.randrange(16 if not is_control(symbol) else 11)


def selftest(seed=1, cycles=60000, error_rate=2e-4, delay=20, end_class=None):
    rng = random.Random(seed)
    end_class = end_class or LinkEnd
    ends = [end_class("a"), end_class("b")]
    wires = [deque([[control(IDLE)] * LANES] * delay) for _ in ends]
    offered = [[[], []], [[], []]]

    for cycle in range(cycles):
        quiet = cycle > cycles * 3 // 4
        for index, end in enumerate(ends):
            if not quiet and rng.random() < 0.08:
                tc = 1 if rng.random() < 0.3 else 0
                payload = [rng.randrange(1 << 16) for _ in range(rng.randint(1, MAX_PAYLOAD))]
                end.send(tc, payload)
                offered[index][tc].append(payload)
            for tc in (0, 1):
                if end.rx[tc].buffer and rng.random() < 0.5:
                    end.take(tc)
            lanes = end.tx_cycle()
            if not quiet:
                lanes = [corrupt(s, rng) if rng.random() < error_rate else s for s in lanes]
            wires[index].append(lanes)
        for index, end in enumerate(ends):
            end.rx_cycle(wires[1 - index].popleft())

    failures = 0
    for index, end in enumerate(ends):
        peer = ends[1 - index]
        for tc in (0, 1):
            if peer.delivered[tc] != offered[index][tc]:
                failures += 1
                print(f"FAIL {end.name} to {peer.name} TC{tc}: "
                      f"{len(peer.delivered[tc])} delivered of {len(offered[index][tc])}")
        print(f"{end.name}: sent {[len(offered[index][tc]) for tc in (0, 1)]} "
              f"counters {end.counters}")
    if not any(end.counters["replays"] for end in ends):
        failures += 1
        print("FAIL no replay was exercised")
    print("PASS" if failures == 0 else "FAIL")
    return failures == 0


# BUFFER INTEGRITY
# The integrity revision, with --integrity.

INTEGRITY_HALTED, INTEGRITY_TX, INTEGRITY_RX, INTEGRITY_REPLAYED = 0, 1, 3, 5


# Payload of a frame as held in a buffer, with the CRC recorded when it was
# written. The unused symbols of the last word are covered as written. The
# model writes them as zero, and their value changes no verdict, because the
# write and the read see the same word.
class StoredFrame(list):
    def __init__(self, payload):
        super().__init__(payload)
        self.fill = [0] * (-len(payload) % WORD_SYMBOLS)
        self.crc = crc16(self.words())

    def words(self):
        return list(self) + self.fill

    def intact(self):
        return crc16(self.words()) == self.crc

    # A damaged word is read back damaged until it is written again.
    def corrupt(self, symbol=0, bit=0):
        if symbol < len(self):
            self[symbol] ^= 1 << bit
        else:
            self.fill[symbol - len(self)] ^= 1 << bit


# A frame read from a replay buffer, compared once its last word is read
class CheckedFrame(OpenFrame):
    def __init__(self, frame, replay, on_check):
        super().__init__(frame.tc, frame.seq, frame.payload)
        self.replay = replay
        self.on_check = on_check
        self.bad = False
        # position of the first symbol of the last word, read just before it is sent
        self.last_word = 1 + (len(frame.payload) - 1) // WORD_SYMBOLS * WORD_SYMBOLS

    def next_symbol(self):
        if self.position == self.last_word:
            self.bad = not self.payload.intact()
            if self.bad:
                self.on_check(self)
        if self.bad and self.position == len(self.payload) + 2:
            self.position += 1
            return self.crc ^ 0xFFFF
        return super().next_symbol()


class IntegrityLinkEnd(LinkEnd):
    def __init__(self, name):
        self.irq_integrity = False      # IRQ_STATUS.INTEGRITY, kept over dl_rst_n
        self.bad_delivered = [[], []]   # indices into delivered of frames with nl_rx_bad
        self.cycle = 0
        super().__init__(name)

    # dl_rst_n ends the halt and clears the record.
    def reset(self):
        super().reset()
        self.halted = False
        self.halt_cycle = None
        self.integrity = 0              # INTEGRITY register

    # Only the checks that fail in the first failing cycle are recorded.
    def check_failed(self, bit, replay=False):
        if self.halted and self.halt_cycle != self.cycle:
            return
        if not self.halted:
            self.irq_integrity = True
        self.halted = True
        self.halt_cycle = self.cycle
        self.integrity |= 1 << INTEGRITY_HALTED | 1 << bit | int(replay) << INTEGRITY_REPLAYED

    # NETWORK LAYER

    # A halted link takes no more frames, and those taken and not sent are lost.
    def send(self, tc, payload):
        if self.halted:
            return
        assert 1 <= len(payload) <= MAX_PAYLOAD
        self.tx[tc].waiting.append(StoredFrame(payload))
        self.tx[tc].fill()

    # A frame being delivered is finished and checked, and no other starts.
    def take(self, tc):
        if self.halted:
            return
        bad = not self.rx[tc].buffer[0].intact()
        super().take(tc)
        if bad:
            self.bad_delivered[tc].append(len(self.delivered[tc]) - 1)
            self.check_failed(INTEGRITY_RX + tc)

    # TRANSMIT

    def open_frame(self, tc):
        if self.halted:
            return
        tx = self.tx[tc]
        replay = tx.next < tx.sent
        super().open_frame(tc)
        self.open[tc] = CheckedFrame(self.open[tc], replay,
                                     lambda frame: self.check_failed(INTEGRITY_TX + frame.tc, frame.replay))

    # A halted link chooses nothing and starts no replay. Open frames run to
    # their ends and IDLE fills the lanes after them, also where the link was down.
    def choose(self, lane):
        if not self.halted:
            super().choose(lane)

    def tx_cycle(self):
        self.cycle += 1
        if not self.halted:
            return super().tx_cycle()
        self.ends = {}
        return [self.next_symbol(lane) for lane in range(LANES)]

    # RECEIVE

    def end_data_frame(self, frame, crc):
        buffer = self.rx[frame[0]].buffer
        held = len(buffer)
        super().end_data_frame(frame, crc)
        if len(buffer) > held:
            buffer[-1] = StoredFrame(buffer[-1])

    def rx_cycle(self, symbols):
        if not self.halted:
            super().rx_cycle(symbols)

    # FAULTS
    # Damage to a stored word of a frame held in a buffer, by its place in the queue.

    def corrupt_replay(self, tc, index, symbol=0, bit=0):
        self.tx[tc].slots[index].corrupt(symbol, bit)

    def corrupt_receive(self, tc, index, symbol=0, bit=0):
        self.rx[tc].buffer[index].corrupt(symbol, bit)


# Two link ends joined by wires of a fixed delay, for the directed cases.
class Bench:
    def __init__(self, seed, delay=20, end_class=None):
        end_class = end_class or IntegrityLinkEnd
        self.rng = random.Random(seed)
        self.ends = [end_class("a"), end_class("b")]
        self.wires = [deque([[control(IDLE)] * LANES] * delay) for _ in self.ends]
        self.offered = [[[], []], [[], []]]
        self.sent_lanes = [[], []]
        self.taking = [True, True]
        self.returning = True           # b to a carries symbols

    def payload(self, length=None):
        length = length or self.rng.randint(1, MAX_PAYLOAD)
        return [self.rng.randrange(1 << 16) for _ in range(length)]

    def offer(self, index, tc, length=None):
        payload = self.payload(length)
        self.ends[index].send(tc, payload)
        self.offered[index][tc].append(payload)

    def run(self, cycles, rate=0.0, classes=(0, 1)):
        for _ in range(cycles):
            for index, end in enumerate(self.ends):
                if self.rng.random() < rate:
                    self.offer(index, self.rng.choice(classes))
                for tc in (0, 1):
                    if self.taking[index] and end.rx[tc].buffer and self.rng.random() < 0.5:
                        end.take(tc)
                lanes = end.tx_cycle()
                self.sent_lanes[index].append(lanes)
                if index == 1 and not self.returning:
                    lanes = [control(IDLE)] * LANES
                self.wires[index].append(lanes)
            for index, end in enumerate(self.ends):
                end.rx_cycle(self.wires[1 - index].popleft())

    def link_up(self):
        self.run(2000)
        return all(end.link_up for end in self.ends)

    # Every frame delivered is one offered, in order, and none was damaged.
    def delivered_intact(self, index, tc):
        offered = self.offered[1 - index][tc]
        delivered = self.ends[index].delivered[tc]
        return delivered == offered[:len(delivered)]


def integrity_case(kind, seed):
    name = kind
    bench = Bench(seed)
    a, b = bench.ends
    failures = []
    if not bench.link_up():
        return [f"{name}: the link did not come up"]

    if kind == "first":
        # A frame damaged in the replay buffer before its first transmission
        bench.run(3000, rate=0.05)
        bench.run(600)
        bench.offer(0, 0)
        a.corrupt_replay(0, len(a.tx[0].slots) - 1, symbol=3, bit=5)
        for tc in (0, 1, 0):
            bench.offer(0, tc)
        expected = 1 << INTEGRITY_HALTED | 1 << INTEGRITY_TX
    elif kind == "replay":
        # A frame damaged after its first transmission, replayed when the replay
        # timer expires because no AFC comes back
        bench.run(3000, rate=0.05)
        bench.run(600)
        bench.returning = False
        bench.offer(0, 1)
        bench.offer(0, 1)
        bench.run(200)
        if not a.tx[1].sent:
            return [f"{name}: no TC1 frame was sent"]
        a.corrupt_replay(1, 0, symbol=0, bit=15)
        expected = 1 << INTEGRITY_HALTED | 1 << INTEGRITY_TX + 1 | 1 << INTEGRITY_REPLAYED
    else:
        # A frame damaged in the receive buffer while it waits for delivery
        bench.run(3000, rate=0.05)
        bench.taking[1] = False
        bench.run(600)
        for _ in range(3):
            bench.offer(0, 0)
        bench.run(400)
        if len(b.rx[0].buffer) < 2:
            return [f"{name}: frames did not wait in the receive buffer"]
        b.corrupt_receive(0, 1, symbol=len(b.rx[0].buffer[1]) - 1, bit=0)
        bench.taking[1] = True
        expected = 1 << INTEGRITY_HALTED | 1 << INTEGRITY_RX

    halting = a if kind != "delivery" else b
    other = b if halting is a else a
    before = dict(other.counters)
    halt_at = None
    for step in range(4000):
        bench.run(1)
        if halting.halted and halt_at is None:
            halt_at = step
            halted_counters = dict(halting.counters)
    if halt_at is None:
        return [f"{name}: the link did not halt"]
    if halting.counters != halted_counters:
        failures.append(f"{name}: counters of the halted end moved, {halted_counters} to {halting.counters}")
    if halting.integrity != expected:
        failures.append(f"{name}: INTEGRITY {halting.integrity:02x}, {expected:02x} expected")
    if not halting.irq_integrity:
        failures.append(f"{name}: IRQ_STATUS.INTEGRITY is not set")
    if other.halted:
        failures.append(f"{name}: the other end halted as well")

    # the other end takes a frame marked bad for a cut frame, with no NAC or error
    for counter in ("nac_sent", "crc_errors", "framing_errors", "sequence_errors"):
        if other.counters[counter] != before[counter]:
            failures.append(f"{name}: {counter} of the other end moved after the damage")
    if kind == "delivery":
        last = len(b.delivered[0]) - 1
        if b.bad_delivered[0] != [last]:
            failures.append(f"{name}: the damaged frame was not the last one delivered, marked bad")
        if b.delivered[0][:last] != bench.offered[0][0][:last] or not bench.delivered_intact(1, 1):
            failures.append(f"{name}: b delivered a misordered frame before the damaged one")
    else:
        for tc in (0, 1):
            if not bench.delivered_intact(1, tc):
                failures.append(f"{name}: b delivered a damaged or misordered TC{tc} frame")
        if any(b.bad_delivered):
            failures.append(f"{name}: a frame was delivered marked bad")

    # a halted link keeps pa_tx valid with IDLE in every lane once its frames have ended
    tail = bench.sent_lanes[0 if halting is a else 1][-1000:]
    if any(symbol != control(IDLE) for lanes in tail for symbol in lanes):
        failures.append(f"{name}: the halted end still sends frames")

    # dl_rst_n ends the halt and clears the record, IRQ_STATUS.INTEGRITY stays
    halting.reset()
    if halting.halted or halting.integrity or not halting.irq_integrity:
        failures.append(f"{name}: dl_rst_n left the halt or cleared IRQ_STATUS.INTEGRITY")
    return failures


def integrity_selftest(seed=1):
    failures = []
    print("integrity revision, no damage:")
    if not selftest(seed, end_class=IntegrityLinkEnd):
        failures.append("the base self-test fails in the integrity revision")
    for kind in ("first", "replay", "delivery"):
        case = integrity_case(kind, seed)
        print(f"integrity case {kind}: {'PASS' if not case else 'FAIL'}")
        failures += case
    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return not failures


# GARBLED SOF UNDER PREEMPTION
# End a opens TC0 frame n0 with its SOF in a given lane, a TC1 frame n1
# preempts it, and the SOF of n0 reaches b as data, a reserved symbol, a TC1
# SOF or an AFC.

GARBLED = {
    "data": lambda symbol: symbol & 0xFFFF,
    "junk": lambda symbol: control(7),
    "sof1": lambda symbol: control(SOF, class_field(1)),
    "afc": lambda symbol: control(AFC, symbol & 0xFFF),
}


def garble(bench, lane, into="data"):
    lanes = list(bench.wires[0][-1])
    lanes[lane] = GARBLED[into](lanes[lane])
    bench.wires[0][-1] = lanes


# Runs until end a sends a symbol that match accepts, and changes the symbol
# offset places after it on the wire.
def damage_after(bench, match, offset, change, cycles=400):
    for _ in range(cycles):
        bench.run(1)
        hits = [lane for lane, symbol in enumerate(bench.sent_lanes[0][-1]) if match(symbol)]
        if hits:
            target = hits[0] + offset
            while target >= LANES:
                bench.run(1)
                target -= LANES
            lanes = list(bench.wires[0][-1])
            lanes[target] = change(lanes[target])
            bench.wires[0][-1] = lanes
            return True
    return False


# Every error of the end, with the classes it counts for and the remainder
# and discard state that it found.
def watch_errors(end):
    seen = []
    count = end.error

    def error(counter, classes=(0, 1)):
        seen.append((counter, classes, end.remainder, tuple(end.discarding)))
        count(counter, classes)

    end.error = error
    return seen


def sent_marks(bench, first, lane=0):
    sent = [symbol for lanes in bench.sent_lanes[0][first:] for symbol in lanes][lane:]
    return [(kind_of(symbol), class_of(symbol)) for symbol in sent if kind_of(symbol) in (SOF, EOF)]


# The SOF of n0 is in the last cycle sent by a. A filler frame ends in the
# lane before it, but an own AFC of end a may go first, so the offer is
# moved until the lane is right.
def sof_in_lane(lane, delay, seed):
    start = Bench(seed, delay, end_class=LinkEnd)
    if not start.link_up():
        return None
    for wait in range(100, 100 + 8 * LANES):
        bench = copy.deepcopy(start)
        bench.run(wait)
        bench.offer(0, 0, LANES + lane - 3)
        bench.offer(0, 0, 40)
        first = len(bench.sent_lanes[0])
        bench.run(2)
        sent = [symbol for lanes in bench.sent_lanes[0][first:] for symbol in lanes]
        sofs = [index for index, symbol in enumerate(sent) if kind_of(symbol) == SOF]
        if sofs[1:2] == [LANES + lane]:
            return bench
    return None


def delivery_failures(name, bench):
    b = bench.ends[1]
    return [f"{name}: b delivered {len(b.delivered[tc])} TC{tc} frames of "
            f"{len(bench.offered[0][tc])}, or not in order"
            for tc in (0, 1) if b.delivered[tc] != bench.offered[0][tc]]


def garbled_sof_case(lane, tc1_length, delay, into, seed=1):
    name = f"lane {lane}, TC1 payload {tc1_length:3}, delay {delay:2}, {into}"
    bench = sof_in_lane(lane, delay, seed)
    if bench is None:
        return [f"{name}: the SOF of n0 could not be placed"]
    a, b = bench.ends

    garble(bench, lane, into)
    bench.offer(0, 1, tc1_length)
    first = len(bench.sent_lanes[0]) - 1
    bench.run(10)
    for tc in (1, 0, 1, 0):
        bench.offer(0, tc)
    bench.run(3000)

    failures = delivery_failures(name, bench)
    if sent_marks(bench, first, lane)[:2] != [(SOF, 0), (SOF, 1)]:
        failures.append(f"{name}: n1 did not preempt n0")
    sent = [symbol for lanes in bench.sent_lanes[0][first:] for symbol in lanes][lane:]
    gap = [index for index, symbol in enumerate(sent) if kind_of(symbol) == SOF][1]
    if b.counters["nac_sent"] != 1:
        failures.append(f"{name}: b sent {b.counters['nac_sent']} NACs")
    if a.counters["nac_sent"]:
        failures.append(f"{name}: a sent {a.counters['nac_sent']} NACs")
    print(f"{name}: SOF1 at +{gap}, NAC {b.counters['nac_sent']}, "
          f"framing errors {b.counters['framing_errors']}, crc errors {b.counters['crc_errors']}, "
          f"replays {a.counters['replays']}, {'PASS' if not failures else 'FAIL'}")
    return failures


# SECOND FAULTS
# These cases show what the rule costs. They pass when every frame is still
# delivered once and in order, and print how the link recovered.

# The SOF of a new TC1 frame is garbled while b still charges stray data to
# TC0. With follow set, another TC1 frame comes right behind it.
def new_tc1_case(follow, seed=1):
    name = f"new TC1 SOF garbled in the remainder{', TC1 frame behind it' if follow else ''}"
    bench = sof_in_lane(2, 20, seed)
    if bench is None:
        return [f"{name}: the SOF of n0 could not be placed"]
    a, b = bench.ends

    garble(bench, 2)
    bench.offer(0, 1, 1)
    bench.run(8)
    bench.offer(0, 1, 20)
    for _ in range(4):
        bench.run(1)
        lanes = bench.wires[0][-1]
        sofs = [lane for lane, symbol in enumerate(lanes) if kind_of(symbol) == SOF]
        if sofs:
            garble(bench, sofs[0])
            if follow:
                bench.offer(0, 1, 20)
            break
    else:
        return [f"{name}: the new TC1 frame was not sent"]
    bench.run(21)
    in_remainder = b.remainder
    bench.run(3000)

    failures = delivery_failures(name, bench)
    if not in_remainder:
        failures.append(f"{name}: the second fault did not fall in the remainder")
    print(f"{name}: NAC {b.counters['nac_sent']}, sequence errors {b.counters['sequence_errors']}, "
          f"replays {a.counters['replays']}, {'PASS' if not failures else 'FAIL'}")
    return failures


# After n1 has ended good, an AFC that end a sends right after n0 arrives
# with a bad CRC, or an INIT symbol with bit 0 clear takes the place of a
# payload symbol of n0. The error counts for both classes and finds TC1 no
# longer discarding, so it owes NAC 2. The rest of n0 after the INIT error
# must still be charged to TC0 alone.
def remainder_error_case(kind, seed=1):
    name = {"afc": "AFC with a bad CRC in the remainder", "init": "INIT error in the remainder"}[kind]
    bench = sof_in_lane(2, 20, seed)
    if bench is None:
        return [f"{name}: the SOF of n0 could not be placed"]
    a, b = bench.ends

    garble(bench, 2)
    bench.offer(0, 1, 1)
    errors = watch_errors(b)
    if kind == "afc":
        # the AFC goes out as soon as n0 has ended
        a.rx[0].afc_due = True
        placed = damage_after(bench, lambda symbol: kind_of(symbol) == AFC, 2, lambda symbol: symbol ^ 1)
    else:
        placed = damage_after(bench, lambda symbol: kind_of(symbol) == EOF and class_of(symbol) == 1, 2,
                              lambda symbol: control(INIT))
    if not placed:
        return [f"{name}: the second fault was not placed"]
    bench.run(10)
    for tc in (1, 0, 1, 0):
        bench.offer(0, tc)
    bench.run(3000)

    failures = delivery_failures(name, bench)
    counter = "crc_errors" if kind == "afc" else "framing_errors"
    both = [index for index, (counted, classes, remainder, _) in enumerate(errors)
            if counted == counter and classes == (0, 1) and remainder]
    if len(both) != 1:
        failures.append(f"{name}: {len(both)} errors of both classes in the remainder")
    elif errors[both[0]][3][1]:
        failures.append(f"{name}: TC1 was still discarding")
    later = sum(error[:3] == ("framing_errors", (0,), True) for error in errors[both[0] + 1:]) if both else 0
    if kind == "init" and not later:
        failures.append(f"{name}: no framing error charged to TC0 alone after it")
    if b.counters["nac_sent"] != 2:
        failures.append(f"{name}: b sent {b.counters['nac_sent']} NACs")
    print(f"{name}: NAC {b.counters['nac_sent']}, TC0-only framing errors after it {later}, "
          f"replays {a.counters['replays']}, {'PASS' if not failures else 'FAIL'}")
    return failures


# A payload symbol of a TC0 frame is damaged (NAC 1, both classes discard).
# The SOF of its replay is garbled while both classes still discard, and a
# new TC1 frame preempts the replay.
def replayed_sof_case(seed=1):
    name = "replayed TC0 SOF garbled while both classes discard"
    bench = Bench(seed, 20, end_class=LinkEnd)
    if not bench.link_up():
        return [f"{name}: the link did not come up"]
    a, b = bench.ends
    bench.run(100)
    bench.offer(0, 0, 40)

    stage = "first"
    for cycle in range(4000):
        bench.run(1)
        lanes = bench.wires[0][-1]
        sofs = [lane for lane, symbol in enumerate(lanes) if kind_of(symbol) == SOF]
        if stage == "first" and sofs:
            stage = "payload"
        elif stage == "payload":
            bench.wires[0][-1] = [lanes[0] ^ 1] + lanes[1:]
            stage = "replay"
        elif stage == "replay" and a.counters["replays"] and sofs:
            garble(bench, sofs[0])
            bench.offer(0, 1, 1)
            first, garbled_lane, garbled_at = len(bench.sent_lanes[0]) - 1, sofs[0], cycle
            stage = "garbled"
        elif stage == "garbled" and b.delivered[0]:
            delivered_at = cycle
            stage = "delivered"
    if stage != "delivered":
        return [f"{name}: stopped at stage {stage}"]

    failures = delivery_failures(name, bench)
    if sent_marks(bench, first, garbled_lane)[:2] != [(SOF, 0), (SOF, 1)]:
        failures.append(f"{name}: the TC1 frame did not preempt the replay")
    print(f"{name}: NAC {b.counters['nac_sent']}, replays {a.counters['replays']}, "
          f"TC0 frame delivered {delivered_at - garbled_at} cycles after the second fault, "
          f"{'PASS' if not failures else 'FAIL'}")
    return failures


def garbled_sof_cases(seed=1):
    failures = []
    for into in ("data", "junk", "sof1"):
        for delay in (2, 20):
            for tc1_length in (1, MAX_PAYLOAD):
                for lane in range(LANES):
                    failures += garbled_sof_case(lane, tc1_length, delay, into, seed)

    # the TC1 SOF 1, 2 and 3 symbols after the AFC
    for delay in (2, 20):
        for tc1_length in (1, MAX_PAYLOAD):
            for lane in (7, 6, 5):
                failures += garbled_sof_case(lane, tc1_length, delay, "afc", seed)

    failures += remainder_error_case("afc", seed)
    failures += remainder_error_case("init", seed)
    failures += new_tc1_case(False, seed)
    failures += new_tc1_case(True, seed)
    failures += replayed_sof_case(seed)
    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return not failures


# CRC VECTORS

def write_crc_vectors(path, seed=7):
    rng = random.Random(seed)
    lines = ["# generated by python3 model/winkle_dl_model.py --crc-vectors",
             "# per line: expected CRC, then the covered symbols in order (17-bit hex)"]
    frames = [data_frame(0, 0, [0x0000]), data_frame(1, 31, [0xFFFF]),
              data_frame(0, 5, [0] * 8), data_frame(1, 17, [0xFFFF] * MAX_PAYLOAD)]
    for count in (1, 2, 3, 7, 8, 9, 15, 16, 17, 63, 64, 100, 143, 144):
        payload = [rng.randrange(1 << 16) for _ in range(count)]
        frames.append(data_frame(rng.randrange(2), rng.randrange(SEQ_MOD), payload))
    for tc, seq, credit in ((0, 31, 14), (1, 31, 14), (0, 0, 15), (1, 7, 255), (0, 12, 0)):
        frames.append(afc_frame(tc, seq, credit))
    frames.append(nac_frame())
    for _ in range(8):
        payload = [rng.randrange(1 << 16) for _ in range(rng.randint(1, MAX_PAYLOAD))]
        frames.append(data_frame(rng.randrange(2), rng.randrange(SEQ_MOD), payload))
    for frame in frames:
        lines.append(f"{frame[-1]:04x} " + " ".join(f"{s:05x}" for s in frame[:-1]))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{len(frames)} frames written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--crc-vectors", action="store_true")
    parser.add_argument("--integrity", action="store_true", help="the integrity revision")
    parser.add_argument("--garbled-sof", action="store_true", help="garbled TC0 SOF under preemption")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=str(Path(__file__).resolve().parents[1]
                                             / "tests" / "cases" / "crc_vectors.txt"))
    args = parser.parse_args()
    if args.crc_vectors:
        write_crc_vectors(args.output)
    if args.selftest:
        passed = integrity_selftest(args.seed) if args.integrity else selftest(args.seed)
        return 0 if passed else 1
    if args.garbled_sof:
        return 0 if garbled_sof_cases(args.seed) else 1
    if not (args.crc_vectors or args.selftest):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
