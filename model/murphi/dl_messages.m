-- Frame exchange between two Winkle-DL link ends over a lossy channel.

const
  SEQ_MOD : 4;         -- sequence numbers, 32 on the link
  DUP_SPAN : 2;        -- duplicate range below the expected number, 16 on the link
  WINDOW : 2;          -- replay slots per class
  SLOTS : 2;           -- receive slots per class, 14 on the link
  CREDIT_MOD : 8;      -- cumulative credit, 256 on the link
  FRAMES_TC0 : 3;      -- frames given by the network layer per run
  FRAMES_TC1 : 1;
  DEPTH : 2;           -- messages in flight per direction
  ERRORS : 1;          -- corrupted frames per run
  RESETS : 0;          -- dl_rst_n pulses per run

type
  class_t : 0..1;
  seq_t : 0..SEQ_MOD-1;
  credit_t : 0..CREDIT_MOD-1;
  tag_t : 0..FRAMES_TC0;
  count_t : 0..WINDOW;
  index_t : 0..WINDOW-1;
  slot_count_t : 0..SLOTS;
  kind_t : enum { SOF, EOF, AFC, NAC, INIT, GARBLE };
  end_t : 0..1;             -- 0 the sending end, 1 the receiving end
  incarnation_t : 0..RESETS + 1;

  message_t : record
    kind : kind_t;
    cls : class_t;
    seq : seq_t;
    credit : credit_t;
    crc_good : boolean;
    init_seen : boolean;
    cut : boolean;          -- ghost: closure of a cut frame
    tag : tag_t;            -- ghost: frame number given by the network layer
    from_end : incarnation_t;   -- ghost: session as seen by the end that sent it
    to_end : incarnation_t;
    before_down : array [end_t] of boolean;   -- sent before that end last went down
    probe : boolean;        -- first INIT with bit 0 clear after going down
  end;

  channel_t : record
    count : 0..DEPTH;
    items : array [0..DEPTH-1] of message_t;
  end;

  link_t : record
    up : boolean;
    init_seen : boolean;        -- INIT received since the link went down
    sent_init_seen : boolean;   -- INIT with bit 0 set already sent
    peer_up : boolean;          -- ghost: a message other than INIT received since link up
    incarnation : incarnation_t;       -- ghost: times this end went down
    peer_incarnation : incarnation_t;  -- ghost: of the INIT this end went up on
    clear_owed : boolean;       -- no INIT with bit 0 clear sent since going down
  end;

  -- replay buffer and credit of one class at the sending end
  tx_class_t : record
    held : count_t;        -- frames in the replay buffer
    sent : count_t;        -- of these, frames sent at least once
    next : count_t;        -- next frame to send, below sent during a replay
    base_seq : seq_t;      -- sequence number of the oldest frame held
    base_tag : tag_t;
    credit : credit_t;     -- credit from the last AFC
    new_sent : credit_t;   -- first transmissions since link up
    open : boolean;
    preempted : boolean;   -- open TC0 frame already preempted once
    closing : boolean;     -- cut by a replay, EOF with inverted CRC still to send
    open_index : index_t;
    open_seq : seq_t;
    open_tag : tag_t;
    open_acked : boolean;  -- acknowledged while still being read, slot still owned
  end;

  sender_t : record
    link : link_t;
    tx : array [class_t] of tx_class_t;
    afc_due : array [class_t] of boolean;
    nac_due : boolean;
    replay_first : boolean;   -- replay started, its first SOF goes ahead of NAC and AFC
    discarding : array [class_t] of boolean;
  end;

  -- receive buffer and acknowledgement state of one class at the receiving end
  rx_class_t : record
    expect : seq_t;
    used : slot_count_t;
    credit : credit_t;
    unreported : boolean;  -- acceptance, delivery or duplicate not yet in an AFC
    open : boolean;
    next_tag : tag_t;      -- ghost: frame number expected next
    gap_allowed : boolean; -- ghost: a link restart may have lost frames
  end;

  receiver_t : record
    link : link_t;
    rx : array [class_t] of rx_class_t;
    nac_due : boolean;
    discarding : array [class_t] of boolean;
    stray : boolean;       -- error of unknown class since the last SOF or frame end
    armed : boolean;       -- TC1 frame opened on or after such an error, still open
    remainder : boolean;   -- armed TC1 frame has ended, no SOF since
  end;

var
  a : sender_t;
  b : receiver_t;
  a_to_b : channel_t;
  b_to_a : channel_t;
  errors_left : 0..ERRORS;
  resets_left : 0..RESETS;
  clean : boolean;         -- ghost: no corruption and no reset so far
  awaiting_replay : boolean;   -- ghost: corruption seen, replay of the damaged frame not yet received
  error_nac : boolean;         -- ghost: the receiver owed a NAC since the corruption
  damaged_data : boolean;      -- ghost: the corruption hit a data frame
  damaged_cls : class_t;
  damaged_tag : tag_t;


-- CHANNEL

function has_room(ch : channel_t) : boolean;
begin
  return ch.count < DEPTH;
end;

procedure push(var ch : channel_t; m : message_t);
begin
  assert ch.count < DEPTH "channel overflow";
  ch.items[ch.count] := m;
  for e : end_t do
    ch.items[ch.count].before_down[e] := false;
  end;
  ch.items[ch.count].probe := false;
  ch.count := ch.count + 1;
end;

procedure pop(var ch : channel_t);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < ch.count then
      ch.items[i] := ch.items[i + 1];
    end;
  end;
  ch.count := ch.count - 1;
  undefine ch.items[ch.count];
end;

-- Marks every message in flight when an end goes down.
procedure mark_in_flight(var ch : channel_t; e : end_t);
begin
  for i : 0..DEPTH-1 do
    if i < ch.count then
      ch.items[i].before_down[e] := true;
    end;
  end;
end;

-- The INIT hold of 512 cycles outlasts any round trip. Here it lasts until
-- the first INIT with bit 0 clear sent after going down has reached the peer,
-- and until every message sent by either end before the peer received it has
-- arrived. A hold that only waits for the messages in flight when the end
-- went down is too short (see the protocol model notes).
function in_hold(link : link_t; e : end_t) : boolean;
begin
  return link.clear_owed
       | exists i : 0..DEPTH-1 do
           (i < a_to_b.count & a_to_b.items[i].before_down[e])
           | (i < b_to_a.count & b_to_a.items[i].before_down[e])
         end;
end;

function init_bit(link : link_t; e : end_t) : boolean;
begin
  return link.init_seen & !in_hold(link, e);
end;

function tail_is_init(ch : channel_t; seen : boolean) : boolean;
begin
  return ch.count > 0
       & ch.items[ch.count - 1].kind = INIT
       & ch.items[ch.count - 1].init_seen = seen;
end;

procedure send_control(var ch : channel_t; link : link_t; kind : kind_t; cls : class_t; seq : seq_t; credit : credit_t);
var m : message_t;
begin
  undefine m;
  m.kind := kind;
  m.crc_good := true;
  m.cut := false;
  if kind = SOF | kind = AFC then
    m.cls := cls;
  end;
  if kind = AFC then
    m.seq := seq;
    m.credit := credit;
    m.from_end := link.incarnation;
    m.to_end := link.peer_incarnation;
  end;
  push(ch, m);
end;

-- An INIT run is one message and stands for at least two full cycles. A new
-- one is queued only behind a different message, which keeps the channel
-- finite while an end sends INIT every cycle.
procedure send_init(var ch : channel_t; var link : link_t; e : end_t; bit : boolean);
var m : message_t;
begin
  if !tail_is_init(ch, bit) & has_room(ch) then
    undefine m;
    m.kind := INIT;
    m.init_seen := bit;
    if bit then
      m.from_end := link.incarnation;
    end;
    push(ch, m);
    if link.clear_owed then
      ch.items[ch.count - 1].before_down[e] := true;
      ch.items[ch.count - 1].probe := true;
      link.clear_owed := false;
    end;
  end;
  if bit then
    link.sent_init_seen := true;
  end;
end;

procedure link_up(var link : link_t; peer : incarnation_t);
begin
  link.up := true;
  link.peer_incarnation := peer;
end;

-- A session is named by the incarnations of both ends.
procedure link_down(var link : link_t);
begin
  assert link.incarnation < RESETS + 1 "link went down more often than the resets allow";
  link.incarnation := link.incarnation + 1;
  link.up := false;
  link.init_seen := false;
  link.sent_init_seen := false;
  link.peer_up := false;
  link.clear_owed := true;
  undefine link.peer_incarnation;
end;


-- SENDING END

function frames(c : class_t) : tag_t;
begin
  return (c = 0 ? FRAMES_TC0 : FRAMES_TC1);
end;

-- The network layer always has the next frame ready, so every free replay
-- slot is filled at once.
procedure refill(c : class_t);
begin
  alias t : a.tx[c] do
    while t.held + (t.open_acked ? 1 : 0) < WINDOW & t.base_tag + t.held < frames(c) do
      t.held := t.held + 1;
    end;
  end;
end;

procedure clear_tx_class(var t : tx_class_t);
begin
  t.held := 0;
  t.sent := 0;
  t.next := 0;
  t.base_seq := 0;
  t.credit := 0;
  t.new_sent := 0;
  t.open := false;
  t.preempted := false;
  t.closing := false;
  t.open_acked := false;
  undefine t.open_index;
  undefine t.open_seq;
  undefine t.open_tag;
end;

procedure sender_link_down();
begin
  link_down(a.link);
  for c : class_t do
    -- frames held are dropped, the network layer numbering runs on
    a.tx[c].base_tag := a.tx[c].base_tag + a.tx[c].held;
    clear_tx_class(a.tx[c]);
    refill(c);
    a.afc_due[c] := false;
    b.rx[c].gap_allowed := true;
  end;
  a.nac_due := false;
  a.replay_first := false;
  for c : class_t do
    a.discarding[c] := false;
  end;
  mark_in_flight(a_to_b, 0);
  mark_in_flight(b_to_a, 0);
end;

function credit_available(t : tx_class_t) : boolean;
var diff : credit_t;
begin
  diff := (t.credit + CREDIT_MOD - t.new_sent) % CREDIT_MOD;
  return diff > 0 & diff <= CREDIT_MOD / 2;
end;

function can_replay(t : tx_class_t) : boolean;
begin
  return t.next < t.sent;
end;

function can_send_new(t : tx_class_t) : boolean;
begin
  return t.next = t.sent & t.sent < t.held & credit_available(t);
end;

function frame_ready(t : tx_class_t) : boolean;
begin
  return can_replay(t) | can_send_new(t);
end;

function tx_busy() : boolean;
begin
  return a.tx[0].open | a.tx[1].open | a.tx[0].closing | a.tx[1].closing;
end;

procedure start_replay();
begin
  a.replay_first := false;
  for c : class_t do
    if a.tx[c].open then
      a.tx[c].open := false;
      a.tx[c].preempted := false;
      a.tx[c].closing := true;
    end;
    a.tx[c].next := 0;
    if a.tx[c].sent > 0 then
      a.replay_first := true;
    end;
  end;
end;

procedure open_frame(c : class_t);
begin
  alias t : a.tx[c] do
    assert !t.open & !t.closing "frame opened twice";
    if t.next < t.sent then
      a.replay_first := false;
    else
      assert !a.replay_first "new frame ahead of the replay";
      assert credit_available(t) "first transmission without credit";
      t.sent := t.sent + 1;
      t.new_sent := (t.new_sent + 1) % CREDIT_MOD;
    end;
    t.open := true;
    t.open_index := t.next;
    t.open_seq := (t.base_seq + t.next) % SEQ_MOD;
    t.open_tag := t.base_tag + t.next;
    t.open_acked := false;
    send_control(a_to_b, a.link, SOF, c, 0, 0);
    a_to_b.items[a_to_b.count - 1].tag := t.open_tag;
  end;
end;

procedure close_frame(c : class_t; good : boolean);
var m : message_t;
begin
  alias t : a.tx[c] do
    undefine m;
    m.kind := EOF;
    m.cls := c;
    m.seq := t.open_seq;
    m.tag := t.open_tag;
    m.crc_good := good;
    m.cut := !good;
    m.from_end := a.link.incarnation;
    m.to_end := a.link.peer_incarnation;
    push(a_to_b, m);
    if t.open & !t.open_acked then
      t.next := t.open_index + 1;
    end;
    t.open := false;
    t.preempted := false;
    t.closing := false;
    t.open_acked := false;
    undefine t.open_index;
    undefine t.open_seq;
    undefine t.open_tag;
    refill(c);
  end;
end;

procedure apply_ack(c : class_t; seq : seq_t);
var freed : 0..SEQ_MOD-1;
begin
  alias t : a.tx[c] do
    freed := (seq + 1 + SEQ_MOD - t.base_seq) % SEQ_MOD;
    if freed > t.sent then
      error "AFC acknowledges a frame never sent";
    end;
    if freed > 0 then
      -- ownership: every frame freed has been accepted by the peer
      assert t.base_tag + freed <= b.rx[c].next_tag "replay slot freed before the peer accepted the frame";
      if (t.open | t.closing) & !t.open_acked then
        if t.open_index < freed then
          t.open_acked := true;
          undefine t.open_index;
        else
          t.open_index := t.open_index - freed;
        end;
      end;
      if t.next >= freed then
        t.next := t.next - freed;
      else
        t.next := 0;
      end;
      t.held := t.held - freed;
      t.sent := t.sent - freed;
      t.base_seq := (t.base_seq + freed) % SEQ_MOD;
      t.base_tag := t.base_tag + freed;
      refill(c);
      -- a replay skips frames acknowledged before its first SOF
      if !can_replay(a.tx[0]) & !can_replay(a.tx[1]) then
        a.replay_first := false;
      end;
    end;
  end;
end;

procedure apply_credit(c : class_t; credit : credit_t);
begin
  alias t : a.tx[c] do
    -- behind the credit held, counted modulo CREDIT_MOD
    if (credit + CREDIT_MOD - t.credit) % CREDIT_MOD >= CREDIT_MOD / 2 then
      error "stale AFC credit";
    end;
    t.credit := credit;
  end;
end;

-- The sending end receives no data, so every error it sees counts for both
-- classes.
procedure sender_error();
begin
  assert !clean "receive error at the sending end on a clean link";
  if !a.discarding[0] | !a.discarding[1] then
    a.nac_due := true;
  end;
  for c : class_t do
    a.discarding[c] := true;
  end;
end;


-- RECEIVING END

procedure clear_stray();
begin
  b.stray := false;
  b.armed := false;
  b.remainder := false;
end;

procedure receiver_link_down();
begin
  link_down(b.link);
  for c : class_t do
    b.rx[c].open := false;
    b.rx[c].unreported := false;
    b.rx[c].gap_allowed := true;
  end;
  b.nac_due := false;
  for c : class_t do
    b.discarding[c] := false;
  end;
  clear_stray();
  mark_in_flight(a_to_b, 1);
  mark_in_flight(b_to_a, 1);
end;

procedure receiver_link_up(peer : incarnation_t);
begin
  link_up(b.link, peer);
  clear_stray();
  for c : class_t do
    b.rx[c].expect := 0;
    -- frames still held from before the restart are not credit
    b.rx[c].credit := SLOTS - b.rx[c].used;
    b.rx[c].unreported := true;
  end;
end;

-- An error counts for the classes first to last. It owes a NAC only if one
-- of them is not yet discarding, and drops their open frames.
procedure discard_classes(first : class_t; last : class_t);
var nac : boolean;
begin
  nac := false;
  for c : class_t do
    if first <= c & c <= last then
      nac := nac | !b.discarding[c];
      b.discarding[c] := true;
      b.rx[c].open := false;
    end;
  end;
  if nac then
    if awaiting_replay then
      assert !error_nac "second NAC before the replay of the damaged frame";
      error_nac := true;
    end;
    b.nac_due := true;
  end;
end;

-- The class of a frame with a bad CRC is unknown, so CRC errors count for
-- both classes, as do framing errors and damaged AFC and NAC frames.
procedure receiver_error();
begin
  discard_classes(0, 1);
end;

procedure sequence_error(c : class_t);
begin
  discard_classes(c, c);
end;

-- STRAY DATA AND THE TC0 REMAINDER
procedure stray_error();
begin
  b.stray := true;
  b.armed := false;
end;

-- After the CRC of a TC1 frame that opened on or after an error of unknown
-- class, the rest of a TC0 frame it preempted arrives outside any frame.
-- Framing errors there are charged to TC0 alone, which is still discarding,
-- so they send no second NAC.
procedure framing_error();
begin
  if b.remainder then
    discard_classes(0, 0);
  else
    receiver_error();
  end;
  stray_error();
end;

-- A damaged AFC or NAC counts for both classes, also in a remainder.
procedure control_crc_error();
begin
  receiver_error();
  stray_error();
end;

procedure receive_start_of_frame(c : class_t; sof_error : boolean);
begin
  b.remainder := false;
  b.armed := c = 1 & (b.stray | sof_error);
  b.stray := false;
end;

procedure frame_ended(c : class_t);
begin
  b.remainder := b.armed & c = 1;
  b.armed := false;
  b.stray := false;
end;

function receiver_discarding() : boolean;
begin
  return b.discarding[0] | b.discarding[1];
end;

procedure check_replay_arrived(m : message_t);
begin
  if awaiting_replay & damaged_data & m.cls = damaged_cls & m.tag = damaged_tag then
    awaiting_replay := false;
    error_nac := false;
    damaged_data := false;
    undefine damaged_cls;
    undefine damaged_tag;
  end;
end;

procedure receive_end_of_frame(m : message_t);
var distance : seq_t;
begin
  alias r : b.rx[m.cls] do
    if !r.open | (m.cls = 0 & b.rx[1].open) then
      assert !clean | receiver_discarding() "framing error on a clean link";
      framing_error();
    else
      frame_ended(m.cls);
      r.open := false;
      if m.cut then
        -- an inverted CRC marks a frame cut by a replay, dropped without a NAC
      elsif !m.crc_good then
        assert !clean "CRC error on a clean link";
        receiver_error();
      else
        distance := (r.expect + SEQ_MOD - m.seq) % SEQ_MOD;
        if distance = 0 then
          if r.used = SLOTS then
            error "receive slot overrun";
          end;
          assert m.from_end = b.link.peer_incarnation & m.to_end = b.link.incarnation
            "frame of a dropped session accepted";
          assert m.tag = r.next_tag | (r.gap_allowed & m.tag > r.next_tag)
            "frame lost, repeated or out of order";
          r.gap_allowed := false;
          r.next_tag := m.tag + 1;
          r.used := r.used + 1;
          r.expect := (r.expect + 1) % SEQ_MOD;
          r.unreported := true;
          b.discarding[m.cls] := false;
          check_replay_arrived(m);
        elsif distance <= DUP_SPAN then
          r.unreported := true;
          b.discarding[m.cls] := false;
          check_replay_arrived(m);
        else
          assert !clean "sequence error on a clean link";
          sequence_error(m.cls);
        end;
      end;
    end;
  end;
end;


-- STARTUP

startstate
begin
  undefine a;
  undefine b;
  undefine a_to_b;
  undefine b_to_a;
  a_to_b.count := 0;
  b_to_a.count := 0;

  a.link.up := false;
  a.link.init_seen := false;
  a.link.sent_init_seen := false;
  a.link.peer_up := false;
  a.link.incarnation := 0;
  undefine a.link.peer_incarnation;
  a.link.clear_owed := false;
  for c : class_t do
    clear_tx_class(a.tx[c]);
    a.tx[c].base_tag := 0;
    refill(c);
    a.afc_due[c] := false;
  end;
  a.nac_due := false;
  a.replay_first := false;
  for c : class_t do
    a.discarding[c] := false;
  end;

  b.link.up := false;
  b.link.init_seen := false;
  b.link.sent_init_seen := false;
  b.link.peer_up := false;
  b.link.incarnation := 0;
  undefine b.link.peer_incarnation;
  b.link.clear_owed := false;
  for c : class_t do
    b.rx[c].expect := 0;
    b.rx[c].used := 0;
    b.rx[c].credit := 0;
    b.rx[c].unreported := false;
    b.rx[c].open := false;
    b.rx[c].next_tag := 0;
    b.rx[c].gap_allowed := false;
  end;
  b.nac_due := false;
  for c : class_t do
    b.discarding[c] := false;
  end;
  clear_stray();

  errors_left := ERRORS;
  resets_left := RESETS;
  clean := true;
  awaiting_replay := false;
  error_nac := false;
  damaged_data := false;
  undefine damaged_cls;
  undefine damaged_tag;
end;


-- NETWORK LAYER

ruleset c : class_t do
  rule "network layer takes a frame"
    b.rx[c].used > 0
  ==>
  begin
    b.rx[c].used := b.rx[c].used - 1;
    if b.link.up then
      b.rx[c].credit := (b.rx[c].credit + 1) % CREDIT_MOD;
      b.rx[c].unreported := true;
    end;
  end;
end;


-- SENDING END, TRANSMIT

rule "sender sends INIT"
  !a.link.up & has_room(a_to_b) & !tail_is_init(a_to_b, init_bit(a.link, 0))
==>
begin
  send_init(a_to_b, a.link, 0, init_bit(a.link, 0));
end;

ruleset c : class_t do
  rule "sender closes a cut frame"
    a.tx[c].closing & (c = 1 | !a.tx[1].closing) & has_room(a_to_b)
  ==>
  begin
    close_frame(c, false);
  end;
end;

rule "sender sends NAC"
  a.link.up & !tx_busy() & a.nac_due & !a.replay_first & has_room(a_to_b)
==>
begin
  send_control(a_to_b, a.link, NAC, 0, 0, 0);
  a.nac_due := false;
end;

ruleset c : class_t do
  rule "sender sends link-up AFC"
    a.link.up & !tx_busy() & !a.nac_due & !a.replay_first
    & a.afc_due[c] & (c = 1 | !a.afc_due[1]) & has_room(a_to_b)
  ==>
  begin
    send_control(a_to_b, a.link, AFC, c, SEQ_MOD - 1, SLOTS);
    a.afc_due[c] := false;
  end;
end;

-- At a frame boundary: TC1 replay, TC0 replay, new TC1, new TC0. The first
-- frame of a replay goes ahead of a waiting NAC or AFC.
ruleset c : class_t do
  rule "sender starts a frame"
    a.link.up & !tx_busy() & has_room(a_to_b)
    & (a.replay_first | (!a.nac_due & !a.afc_due[0] & !a.afc_due[1]))
    & (c = 1 -> (can_replay(a.tx[1]) | (can_send_new(a.tx[1]) & !can_replay(a.tx[0]))))
    & (c = 0 -> (frame_ready(a.tx[0]) & !can_replay(a.tx[1])
                 & (can_replay(a.tx[0]) | !can_send_new(a.tx[1]))))
  ==>
  begin
    open_frame(c);
  end;
end;

rule "sender preempts TC0 with TC1"
  a.link.up & a.tx[0].open & !a.tx[0].preempted & !a.tx[1].open
  & !a.tx[0].closing & !a.tx[1].closing
  & frame_ready(a.tx[1]) & has_room(a_to_b)
==>
begin
  a.tx[0].preempted := true;
  open_frame(1);
end;

ruleset c : class_t do
  rule "sender ends a frame"
    a.tx[c].open & (c = 1 | !a.tx[1].open) & has_room(a_to_b)
  ==>
  begin
    close_frame(c, true);
  end;
end;

-- The timer is taken to be longer than the time of flight, so it expires
-- only once every frame sent has arrived or been lost.
rule "replay timer expires"
  a.link.up & (a.tx[0].sent > 0 | a.tx[1].sent > 0) & a_to_b.count = 0
==>
begin
  start_replay();
end;


-- SENDING END, RECEIVE

rule "sender receives"
  b_to_a.count > 0
  & (b_to_a.items[0].kind != INIT | b_to_a.items[0].init_seen = false
     | a.link.up | !a.link.sent_init_seen | has_room(a_to_b))
==>
var m : message_t;
begin
  m := b_to_a.items[0];
  pop(b_to_a);
  if m.probe then
    mark_in_flight(a_to_b, 1);
  end;

  if m.kind = INIT then
    if a.link.up then
      if !m.init_seen then
        sender_link_down();
        a.link.init_seen := true;
      end;
    else
      a.link.init_seen := true;
      if m.init_seen & a.link.sent_init_seen then
        -- the INIT run of this cycle is still on the wire when the link goes up
        send_init(a_to_b, a.link, 0, init_bit(a.link, 0));
        link_up(a.link, m.from_end);
        for c : class_t do
          a.tx[c].base_seq := 0;
          a.tx[c].sent := 0;
          a.tx[c].next := 0;
          a.tx[c].credit := 0;
          a.tx[c].new_sent := 0;
          a.afc_due[c] := true;
        end;
      end;
    end;
  elsif a.link.up then
    a.link.peer_up := true;
    switch m.kind
    case AFC:
      if m.crc_good then
        assert m.from_end = a.link.peer_incarnation & m.to_end = a.link.incarnation
          "AFC of a dropped session applied";
        apply_ack(m.cls, m.seq);
        apply_credit(m.cls, m.credit);
      else
        sender_error();
      end;
    case NAC:
      if m.crc_good then
        start_replay();
      else
        sender_error();
      end;
    case GARBLE:
      sender_error();
    else
      error "data frame from an end that sends none";
    end;
  end;
end;


-- RECEIVING END, TRANSMIT

rule "receiver sends INIT"
  !b.link.up & has_room(b_to_a) & !tail_is_init(b_to_a, init_bit(b.link, 1))
==>
begin
  send_init(b_to_a, b.link, 1, init_bit(b.link, 1));
end;

rule "receiver sends NAC"
  b.link.up & b.nac_due & has_room(b_to_a)
==>
begin
  send_control(b_to_a, b.link, NAC, 0, 0, 0);
  b.nac_due := false;
end;

-- The credit timer runs whenever the link is up and restarts with each AFC.
-- Without the refresh the loss of an AFC that carried only credit is never
-- repaired. A refresh is modelled only on an empty channel to keep the
-- state count down.
ruleset c : class_t do
  rule "receiver sends AFC"
    b.link.up & !b.nac_due & has_room(b_to_a)
    & (b.rx[c].unreported | (b_to_a.count = 0 & a_to_b.count = 0))
  ==>
  begin
    send_control(b_to_a, b.link, AFC, c, (b.rx[c].expect + SEQ_MOD - 1) % SEQ_MOD, b.rx[c].credit);
    b.rx[c].unreported := false;
  end;
end;


-- RECEIVING END, RECEIVE

rule "receiver receives"
  a_to_b.count > 0
  & (a_to_b.items[0].kind != INIT | a_to_b.items[0].init_seen = false
     | b.link.up | !b.link.sent_init_seen | has_room(b_to_a))
==>
var m : message_t;
    sof_error : boolean;   -- SOF that is itself a framing error
begin
  m := a_to_b.items[0];
  pop(a_to_b);
  if m.probe then
    mark_in_flight(b_to_a, 0);
  end;

  if m.kind = INIT then
    if b.link.up then
      if !m.init_seen then
        receiver_link_down();
        b.link.init_seen := true;
      end;
    else
      b.link.init_seen := true;
      if m.init_seen & b.link.sent_init_seen then
        send_init(b_to_a, b.link, 1, init_bit(b.link, 1));
        receiver_link_up(m.from_end);
      end;
    end;
  elsif b.link.up then
    b.link.peer_up := true;
    switch m.kind
    case SOF:
      sof_error := b.rx[1].open | (m.cls = 0 & b.rx[0].open);
      if sof_error then
        assert !clean | receiver_discarding() "SOF inside an open frame on a clean link";
        receiver_error();
      end;
      receive_start_of_frame(m.cls, sof_error);
      b.rx[m.cls].open := true;
    case EOF:
      receive_end_of_frame(m);
    case AFC, NAC:
      if b.rx[0].open | b.rx[1].open then
        assert !clean | receiver_discarding() "control frame inside a data frame on a clean link";
        framing_error();
      end;
      if !m.crc_good then
        assert !clean "CRC error on a clean link";
        control_crc_error();
      elsif m.kind = AFC then
        -- this end has sent no data, so only the link-up AFC is expected
        assert m.seq = SEQ_MOD - 1 "AFC acknowledges a frame never sent";
      end;
    case GARBLE:
      framing_error();
    end;
  end;
end;


-- FAULTS

-- Opens the window in which the receiver may owe one NAC. It closes when a
-- good copy of the damaged data frame arrives, so damage to a control frame
-- leaves it open to the end of the run.
procedure note_damage(m : message_t);
begin
  awaiting_replay := true;
  error_nac := false;
  if m.kind = SOF | m.kind = EOF then
    damaged_data := true;
    damaged_cls := m.cls;
    damaged_tag := m.tag;
  end;
end;

ruleset i : 0..DEPTH-1 do
  rule "frame corrupted towards the receiver"
    errors_left > 0 & i < a_to_b.count & a_to_b.items[i].kind != INIT
    & a_to_b.items[i].kind != GARBLE & a_to_b.items[i].kind != SOF
    & a_to_b.items[i].crc_good
  ==>
  begin
    note_damage(a_to_b.items[i]);
    a_to_b.items[i].crc_good := false;
    errors_left := errors_left - 1;
    clean := false;
  end;

  rule "symbol garbled towards the receiver"
    errors_left > 0 & i < a_to_b.count & a_to_b.items[i].kind != INIT
    & a_to_b.items[i].kind != GARBLE
  ==>
  var old : array [end_t] of boolean;
  begin
    note_damage(a_to_b.items[i]);
    old := a_to_b.items[i].before_down;
    undefine a_to_b.items[i];
    a_to_b.items[i].kind := GARBLE;
    a_to_b.items[i].before_down := old;
    a_to_b.items[i].probe := false;
    errors_left := errors_left - 1;
    clean := false;
  end;

  -- A TC0 SOF seen as TC1 opens a TC1 frame, so the real TC1 SOF of a
  -- preemption is then a framing error.
  rule "SOF class flipped towards the receiver"
    errors_left > 0 & i < a_to_b.count & a_to_b.items[i].kind = SOF
  ==>
  begin
    note_damage(a_to_b.items[i]);
    a_to_b.items[i].cls := 1 - a_to_b.items[i].cls;
    errors_left := errors_left - 1;
    clean := false;
  end;

  rule "frame corrupted towards the sender"
    errors_left > 0 & i < b_to_a.count & b_to_a.items[i].kind != INIT
    & b_to_a.items[i].kind != GARBLE & b_to_a.items[i].crc_good
  ==>
  begin
    note_damage(b_to_a.items[i]);
    b_to_a.items[i].crc_good := false;
    errors_left := errors_left - 1;
    clean := false;
  end;
end;

-- A reset may come at any time, also during the start-up exchange while INIT
-- of the session being dropped is still in flight.
rule "sending end reset"
  resets_left > 0
==>
begin
  sender_link_down();
  resets_left := resets_left - 1;
  clean := false;
end;

rule "receiving end reset"
  resets_left > 0
==>
begin
  receiver_link_down();
  for c : class_t do
    b.rx[c].used := 0;
    b.rx[c].expect := 0;
    b.rx[c].credit := 0;
  end;
  resets_left := resets_left - 1;
  clean := false;
end;


-- PROPERTIES

invariant "credit never exceeds the free receive slots"
  a.link.up & b.link.up & a_to_b.count = 0 & b_to_a.count = 0
  -> forall c : class_t do
       (a.tx[c].credit + CREDIT_MOD - a.tx[c].new_sent) % CREDIT_MOD <= SLOTS - b.rx[c].used
     end;

liveness "every frame can still be delivered"
  resets_left = 0 & a.link.up & b.link.up
  & forall c : class_t do
      a.tx[c].base_tag = frames(c) & a.tx[c].held = 0 & b.rx[c].used = 0
    end;

-- The TC0-only charge must never be what decides whether a NAC is sent.
invariant "TC0 discards while stray data is remembered"
  b.stray | b.armed | b.remainder -> b.discarding[0];

invariant "armed only while its TC1 frame is open"
  b.armed -> b.rx[1].open & !b.remainder;

invariant "every frame delivered on a clean link"
  clean & a_to_b.count = 0
  & (forall c : class_t do a.tx[c].base_tag = frames(c) end)
  -> forall c : class_t do b.rx[c].next_tag = frames(c) end;
