-- Transmit frame choice of one Winkle-DL link end, one rule firing per dl_clk cycle.

const
  WINDOW : 2;          -- frames sent and not acknowledged, per class
  RING : 3;            -- replay slots per class, WINDOW + 1
  SLOTS : 2;           -- receive slots of the peer
  FRAMES_TC0 : 2;      -- frames given by the network layer per run
  FRAMES_TC1 : 1;
  LANES : 8;
  END_LIMIT : 2;       -- data frames that may end in one cycle
  REPLAY_LIMIT : 2;
  REQUESTS : 3;        -- AFC and NAC requests of the own receiver per run
  NAC_CHOICE_AGE : 6;  -- last choice cycle for a replayed SOF at cycle 11

type
  class_t : 0..1;
  pointer_t : 0..FRAMES_TC0;
  credit_t : 0..FRAMES_TC0 + SLOTS;
  lane_t : 0..LANES;
  age_t : 0..NAC_CHOICE_AGE + 1;

  -- port events, seen by the update stage one cycle after decode. An AFC
  -- event holds one AFC of each class, which may change nothing.
  event_t : enum { NONE, AFC, NAC, AFC_NAC };

  -- end of the open data frames in this cycle. BOTH_END ends a TC1 frame at
  -- lane 2 and the TC0 frame it preempted at lane 6.
  finish_t : enum { RUNS_ON, ENDS_AT_2, ENDS_AT_6, BOTH_END };

  control_t : enum { NAC_FRAME, AFC_TC0, AFC_TC1 };

  window_t : record
    ack : pointer_t;       -- oldest frame not acknowledged
    next : pointer_t;      -- next frame to send, below send during a replay
    send : pointer_t;      -- next frame to send for the first time
    write : pointer_t;     -- next slot the intake fills
    credit : credit_t;     -- cumulative credit from the last AFC
    open : boolean;
    preempted : boolean;   -- open TC0 frame already preempted once
    closing : boolean;     -- cut by a replay, EOF with inverted CRC still to send
    open_seq : pointer_t;
    replay_end : pointer_t;   -- ghost: first frame not in the replay
    credit_due : boolean;     -- ghost: credit applied in the last cycle
  end;

  afc_t : record
    valid : boolean;
    ack : pointer_t;
    credit : credit_t;
  end;

var
  window : array [class_t] of window_t;
  decoded_afc : array [class_t] of afc_t;    -- decode output register
  decoded_nac : boolean;
  own_nac : boolean;                         -- own receive side asks for a NAC
  own_afc : array [class_t] of boolean;
  spill : 0..2;                              -- symbols of a control frame left over
  spill_kind : control_t;
  retry : 0..REPLAY_LIMIT;
  acked_since_replay : boolean;
  requests_left : 0..REQUESTS;
  nac_age : age_t;                           -- ghost: cycles since the NAC was at the port
  replay_waiting : boolean;                  -- replay started, first SOF not chosen yet
  idle_cycles : 0..2;                        -- ghost: cycles with work and no symbol sent
  finish : finish_t;                         -- end of the open data frame in the next cycle


-- WINDOW STATE

function can_replay(w : window_t) : boolean;
begin
  return w.next < w.send;
end;

function can_send_new(w : window_t) : boolean;
begin
  return w.next = w.send & w.send < w.write
       & w.send - w.ack < WINDOW
       & w.credit > w.send;
end;

function frame_ready(w : window_t) : boolean;
begin
  return can_replay(w) | can_send_new(w);
end;

procedure start_replay();
begin
  if !acked_since_replay then
    if retry < REPLAY_LIMIT then
      retry := retry + 1;
    end;
  end;
  acked_since_replay := false;

  replay_waiting := false;
  for c : class_t do
    alias w : window[c] do
      if w.open then
        w.open := false;
        w.preempted := false;
        w.closing := true;
      end;
      w.next := w.ack;
      w.replay_end := w.send;
      if w.ack < w.send then
        replay_waiting := true;
      end;
    end;
  end;
end;

procedure apply_afc(c : class_t; a : afc_t);
begin
  alias w : window[c] do
    assert a.ack <= w.send "AFC acknowledges a frame never sent";
    if a.ack > w.ack then
      w.ack := a.ack;
      retry := 0;
      acked_since_replay := true;
      if w.next < w.ack then
        w.next := w.ack;
      end;
    end;
    if a.credit > w.credit then
      w.credit := a.credit;
      w.credit_due := true;
    end;
  end;
end;

function own_request_waits() : boolean;
begin
  return own_nac | own_afc[0] | own_afc[1];
end;


-- FRAME CHOICE

-- Opens a data frame at the current lane. Replays need no credit.
procedure open_frame(c : class_t; var lanes : lane_t);
begin
  alias w : window[c] do
    assert !w.open & !w.closing "frame opened twice";

    -- at most one TC1 frame and a TC0 frame pass a waiting AFC or NAC
    assert !own_request_waits() | replay_waiting | window[0].open
      "data frame chosen ahead of a waiting AFC or NAC";

    if can_replay(w) then
      assert w.ack <= w.next & w.next < w.replay_end "replay of a frame outside the unacknowledged set";
      assert c = 1 | (!can_replay(window[1]) & !window[1].closing) "TC0 replayed before TC1";
      if replay_waiting then
        assert nac_age <= NAC_CHOICE_AGE "replayed SOF later than cycle 11";
        replay_waiting := false;
      end;
    else
      assert w.credit > w.send "first transmission without credit";
      assert !replay_waiting "new frame ahead of the replay";
      w.send := w.send + 1;
    end;

    w.open := true;
    w.open_seq := w.next;
    w.next := w.next + 1;
    lanes := 0;
  end;
end;

-- Ends the open frame on top at lane 2 or 6 of the cycle.
procedure end_frame(c : class_t; at : finish_t; var lanes : lane_t; var ends : 0..END_LIMIT);
begin
  window[c].open := false;
  window[c].preempted := false;
  assert ends < END_LIMIT "more than two data frames end in one cycle";
  ends := ends + 1;
  lanes := (at = ENDS_AT_2 ? LANES - 2 : LANES - 6);
  if lanes > LANES - spill then
    lanes := LANES - spill;
  end;
end;

-- Places an own control frame of the given length if its kind has not ended
-- in this cycle yet. A frame that does not fit runs into the next cycle.
procedure place_control(kind : control_t; length : lane_t; var placed : boolean;
                        var lanes : lane_t; var next_spill : lane_t; var next_kind : control_t);
begin
  placed := false;
  if lanes > 0 & !(spill > 0 & spill_kind = kind) then
    placed := true;
    assert !window[0].open & !window[1].open "control frame inside a data frame";
    if lanes >= length then
      lanes := lanes - length;
    else
      next_spill := length - lanes;
      next_kind := kind;
      lanes := 0;
    end;
  end;
end;

-- Spill, open frames, closures (TC1 first), then NAC, AFCs (TC1 first) and
-- data frames while lanes last. A replay that has just started goes ahead of
-- the own NAC and AFCs with its first frame.
procedure choose(var next_spill : lane_t; var next_kind : control_t);
var lanes : lane_t;
    ends : 0..END_LIMIT;
    work : boolean;
    placed : boolean;
    afc_kind : control_t;
begin
  work := spill > 0 | own_request_waits()
        | window[0].open | window[1].open | window[0].closing | window[1].closing
        | frame_ready(window[0]) | frame_ready(window[1]);

  -- an AFC may have taken away every frame of the replay
  if replay_waiting & !can_replay(window[0]) & !can_replay(window[1]) then
    replay_waiting := false;
  end;
  lanes := LANES - spill;
  ends := 0;
  next_spill := 0;
  undefine next_kind;

  -- open data frames
  if window[1].open then
    if finish = RUNS_ON then
      lanes := 0;
    elsif finish = BOTH_END & window[0].open then
      end_frame(1, ENDS_AT_2, lanes, ends);
      end_frame(0, ENDS_AT_6, lanes, ends);
    else
      end_frame(1, finish, lanes, ends);
    end;
  elsif window[0].open then
    if frame_ready(window[1]) & !window[0].preempted then
      window[0].preempted := true;
      open_frame(1, lanes);
    elsif finish = RUNS_ON | finish = BOTH_END then
      lanes := 0;
    else
      end_frame(0, finish, lanes, ends);
    end;
  end;

  -- TC0 resumes after the TC1 frame that preempted it
  if window[0].open then
    lanes := 0;
  end;

  -- closures, TC1 first
  for c : class_t do
    alias w : window[1 - c] do
      if w.closing & lanes >= 2 & ends < END_LIMIT then
        w.closing := false;
        lanes := lanes - 2;
        ends := ends + 1;
      end;
    end;
  end;
  if window[0].closing | window[1].closing then
    lanes := 0;
  end;

  -- first frame of a new replay
  if replay_waiting & lanes > 0 then
    if can_replay(window[1]) then
      open_frame(1, lanes);
    else
      open_frame(0, lanes);
    end;
  end;

  -- own NAC and AFCs
  if own_nac then
    place_control(NAC_FRAME, 2, placed, lanes, next_spill, next_kind);
    if placed then
      own_nac := false;
    else
      lanes := 0;
    end;
  end;
  for c : class_t do
    if own_afc[1 - c] then
      afc_kind := (c = 0 ? AFC_TC1 : AFC_TC0);
      place_control(afc_kind, 3, placed, lanes, next_spill, next_kind);
      if placed then
        own_afc[1 - c] := false;
      else
        lanes := 0;
      end;
    end;
  end;

  -- data frame at a frame boundary
  if lanes > 0 & !window[0].open & !window[1].open then
    if can_replay(window[1]) then
      open_frame(1, lanes);
    elsif can_replay(window[0]) then
      open_frame(0, lanes);
    elsif can_send_new(window[1]) then
      open_frame(1, lanes);
    elsif can_send_new(window[0]) then
      open_frame(0, lanes);
    end;
  end;

  if replay_waiting & nac_age >= NAC_CHOICE_AGE then
    error "replayed SOF later than cycle 11";
  end;

  if work & lanes = LANES then
    if idle_cycles = 2 then
      error "frame choice stalled with work waiting";
    end;
    idle_cycles := idle_cycles + 1;
  else
    idle_cycles := 0;
  end;
end;


-- STARTUP

startstate
begin
  for c : class_t do
    undefine window[c];
    window[c].ack := 0;
    window[c].next := 0;
    window[c].send := 0;
    window[c].write := 0;
    window[c].credit := 0;
    window[c].open := false;
    window[c].preempted := false;
    window[c].closing := false;
    window[c].replay_end := 0;
    window[c].credit_due := false;
    undefine decoded_afc[c];
    decoded_afc[c].valid := false;
    own_afc[c] := true;
  end;
  decoded_nac := false;
  own_nac := false;
  spill := 0;
  undefine spill_kind;
  retry := 0;
  acked_since_replay := false;
  requests_left := REQUESTS;
  nac_age := 0;
  replay_waiting := false;
  idle_cycles := 0;
  finish := RUNS_ON;
end;


-- ENVIRONMENT BETWEEN CYCLES

ruleset c : class_t do
  rule "intake writes a frame"
    window[c].write < (c = 0 ? FRAMES_TC0 : FRAMES_TC1) & window[c].write < window[c].ack + RING
    -- the slot of a frame still being read stays owned after its AFC
    & !((window[c].open | window[c].closing) & window[c].open_seq + RING = window[c].write)
  ==>
  begin
    window[c].write := window[c].write + 1;
  end;

  rule "own receiver asks for an AFC"
    !own_afc[c] & requests_left > 0
  ==>
  begin
    own_afc[c] := true;
    requests_left := requests_left - 1;
  end;
end;

rule "own receiver asks for a NAC"
  !own_nac & requests_left > 0
==>
begin
  own_nac := true;
  requests_left := requests_left - 1;
end;


-- ONE CYCLE

ruleset at : finish_t do
  rule "open data frame ends in the next cycle"
    finish = RUNS_ON & at != RUNS_ON & (window[0].open | window[1].open)
    & (at = BOTH_END -> window[0].open & window[1].open)
  ==>
  begin
    finish := at;
  end;
end;

-- An AFC acknowledges one more frame already chosen or none, and its credit
-- either stands or covers every frame chosen so far.
ruleset event : event_t; ack_tc0 : 0..1; ack_tc1 : 0..1; grant : boolean do
  rule "cycle"
    window[0].ack + ack_tc0 <= window[0].send & window[1].ack + ack_tc1 <= window[1].send
    & (event = AFC | event = AFC_NAC | (ack_tc0 = 0 & ack_tc1 = 0 & !grant))
  ==>
  var next_spill : lane_t;
      next_kind : control_t;
      afc_pending : array [class_t] of afc_t;
      nac_pending : boolean;
      was_waiting : boolean;
      port_ack : array [class_t] of pointer_t;
      port_credit : array [class_t] of credit_t;
  begin
    port_ack[0] := window[0].ack + ack_tc0;
    port_credit[0] := (grant ? window[0].send + SLOTS : window[0].credit);
    port_credit[1] := (grant ? window[1].send + SLOTS : window[1].credit);
    port_ack[1] := window[1].ack + ack_tc1;

    -- credit written in the last cycle is usable by this choice
    for c : class_t do
      if window[c].credit_due then
        assert window[c].credit > window[c].send "credit not usable in cycle 6";
        window[c].credit_due := false;
      end;
    end;

    -- choice reads the state written in the last cycle
    choose(next_spill, next_kind);
    spill := next_spill;
    if spill > 0 then
      spill_kind := next_kind;
    else
      undefine spill_kind;
    end;
    finish := RUNS_ON;

    -- update from the event decoded in the last cycle, AFC first
    afc_pending := decoded_afc;
    nac_pending := decoded_nac;
    for c : class_t do
      if afc_pending[c].valid then
        apply_afc(c, afc_pending[c]);
      end;
    end;
    -- the age is the cycle of the next choice, counted from the NAC at the port
    was_waiting := replay_waiting;
    if replay_waiting & nac_age < NAC_CHOICE_AGE + 1 then
      nac_age := nac_age + 1;
    end;
    if nac_pending then
      start_replay();
      if replay_waiting & !was_waiting then
        nac_age := 6;
      end;
    end;
    if !replay_waiting then
      nac_age := 0;
    end;

    -- decode stage output for the next cycle
    decoded_nac := (event = NAC | event = AFC_NAC);
    decoded_afc[0].valid := (event = AFC | event = AFC_NAC);
    decoded_afc[1].valid := decoded_afc[0].valid;
    for c : class_t do
      if decoded_afc[c].valid then
        decoded_afc[c].ack := port_ack[c];
        decoded_afc[c].credit := port_credit[c];
      else
        undefine decoded_afc[c].ack;
        undefine decoded_afc[c].credit;
      end;
    end;
  end;
end;


-- PROPERTIES

invariant "window within the replay ring"
  forall c : class_t do
    window[c].ack <= window[c].next & window[c].next <= window[c].send
    & window[c].send <= window[c].write & window[c].write <= window[c].ack + RING
    & window[c].send - window[c].ack <= WINDOW
  end;

invariant "retry count clears on acknowledgement"
  acked_since_replay -> retry = 0;

invariant "credit within the peer receive slots"
  forall c : class_t do window[c].credit <= window[c].ack + SLOTS + WINDOW end;
