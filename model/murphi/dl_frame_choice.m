-- Transmit frame choice of one Winkle-DL link end, one rule firing per dl_clk cycle.

const
  WINDOW : 2;          -- frames sent and not acknowledged, per class
  RING : 3;            -- replay slots per class, WINDOW + 1
  SLOTS : 2;           -- receive slots of the peer
  FRAMES_TC0 : 2;      -- frames given by the network layer per run
  FRAMES_TC1 : 1;
  LANES : 8;
  END_LIMIT : 3;       -- frames that may end in one cycle
  REPLAY_LIMIT : 2;
  REQUESTS : 3;        -- AFC and NAC requests of the own receiver per run
  NAC_CHOICE_AGE : 7;  -- last choice cycle for a replayed SOF at cycle 12

type
  class_t : 0..1;
  pointer_t : 0..FRAMES_TC0;
  credit_t : 0..FRAMES_TC0 + SLOTS;
  lane_t : 0..LANES;
  age_t : 0..NAC_CHOICE_AGE + 1;

  -- port events, seen by the update stage one cycle after decode. An AFC
  -- event holds one AFC of each class, which may change nothing.
  event_t : enum { NONE, AFC, NAC, AFC_NAC };

  -- end of an open data frame in this cycle
  finish_t : enum { RUNS_ON, ENDS_AT_2, ENDS_AT_6 };

  window_t : record
    ack : pointer_t;       -- oldest frame not acknowledged
    next : pointer_t;      -- next frame to send, below send during a replay
    send : pointer_t;      -- next frame to send for the first time
    write : pointer_t;     -- next slot the intake fills
    credit : credit_t;     -- cumulative credit from the last AFC
    open : boolean;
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
  retry : 0..REPLAY_LIMIT;
  acked_since_replay : boolean;
  requests_left : 0..REQUESTS;
  nac_age : age_t;                           -- ghost: cycles since the NAC was at the port
  nac_waiting : boolean;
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

  nac_waiting := false;
  for c : class_t do
    alias w : window[c] do
      if w.open then
        w.open := false;
        w.closing := true;
      end;
      w.next := w.ack;
      w.replay_end := w.send;
      if w.ack < w.send then
        nac_waiting := true;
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


-- FRAME CHOICE

-- Opens a data frame at the current lane. Replays need no credit.
procedure open_frame(c : class_t; var lanes : lane_t);
begin
  alias w : window[c] do
    assert !w.open & !w.closing "frame opened twice";
    if can_replay(w) then
      assert w.ack <= w.next & w.next < w.replay_end "replay of a frame outside the unacknowledged set";
      assert c = 1 | (!can_replay(window[1]) & !window[1].closing) "TC0 replayed before TC1";
      if nac_waiting then
        assert nac_age <= NAC_CHOICE_AGE "replayed SOF later than cycle 12";
        nac_waiting := false;
      end;
    else
      assert w.credit > w.send "first transmission without credit";
      assert !nac_waiting "new frame ahead of the replay";
      w.send := w.send + 1;
    end;
    w.open := true;
    w.open_seq := w.next;
    w.next := w.next + 1;
    lanes := 0;
  end;
end;

-- Closures first, then NAC, AFCs (TC1 first) and data frames, while lanes
-- and frame ends last. A control frame may run into the next cycle.
procedure choose(var next_spill : lane_t);
var lanes : lane_t;
    ends : 0..END_LIMIT;
    work : boolean;
begin
  work := spill > 0 | own_nac | own_afc[0] | own_afc[1]
        | window[0].open | window[1].open | window[0].closing | window[1].closing
        | frame_ready(window[0]) | frame_ready(window[1]);

  -- an AFC may have taken away every frame of the replay
  if nac_waiting & !can_replay(window[0]) & !can_replay(window[1]) then
    nac_waiting := false;
  end;

  lanes := LANES - spill;
  ends := (spill > 0 ? 1 : 0);
  next_spill := 0;

  -- open data frame
  if window[1].open then
    if finish = RUNS_ON then
      lanes := 0;
    else
      window[1].open := false;
      ends := ends + 1;
      lanes := (finish = ENDS_AT_2 ? LANES - 2 : LANES - 6);
      if lanes > LANES - spill then
        lanes := LANES - spill;
      end;
    end;
  elsif window[0].open then
    if frame_ready(window[1]) then
      open_frame(1, lanes);
    elsif finish = RUNS_ON then
      lanes := 0;
    else
      window[0].open := false;
      ends := ends + 1;
      lanes := (finish = ENDS_AT_2 ? LANES - 2 : LANES - 6);
      if lanes > LANES - spill then
        lanes := LANES - spill;
      end;
    end;
  end;

  -- TC0 resumes after the TC1 frame that preempted it
  if !window[1].open & window[0].open then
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

  -- own NAC and AFCs
  if own_nac & lanes > 0 & ends < END_LIMIT then
    own_nac := false;
    if lanes >= 2 then
      lanes := lanes - 2;
      ends := ends + 1;
    else
      next_spill := 1;
      lanes := 0;
    end;
  end;
  if own_nac then
    lanes := 0;
  end;
  for c : class_t do
    if own_afc[1 - c] & lanes > 0 & ends < END_LIMIT then
      own_afc[1 - c] := false;
      if lanes >= 3 then
        lanes := lanes - 3;
        ends := ends + 1;
      else
        next_spill := 3 - lanes;
        lanes := 0;
      end;
    end;
    if own_afc[1 - c] then
      lanes := 0;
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

  if nac_waiting & nac_age >= NAC_CHOICE_AGE then
    error "replayed SOF later than cycle 12";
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
  retry := 0;
  acked_since_replay := false;
  requests_left := REQUESTS;
  nac_age := 0;
  nac_waiting := false;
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
    !own_afc[c] & !nac_waiting & requests_left > 0
  ==>
  begin
    own_afc[c] := true;
    requests_left := requests_left - 1;
  end;
end;

-- Requests that become due while a replay waits for its first SOF are left
-- out. AFCs rank above replays, so a stream of them can hold the SOF back
-- without limit.
rule "own receiver asks for a NAC"
  !own_nac & !nac_waiting & requests_left > 0
==>
begin
  own_nac := true;
  requests_left := requests_left - 1;
end;


-- ONE CYCLE

ruleset at : finish_t do
  rule "open data frame ends in the next cycle"
    finish = RUNS_ON & at != RUNS_ON & (window[0].open | window[1].open)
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
    choose(next_spill);
    spill := next_spill;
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
    was_waiting := nac_waiting;
    if nac_waiting & nac_age < NAC_CHOICE_AGE + 1 then
      nac_age := nac_age + 1;
    end;
    if nac_pending then
      start_replay();
      if nac_waiting & !was_waiting then
        nac_age := 6;
      end;
    end;
    if !nac_waiting then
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
