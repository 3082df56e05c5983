-- Reorder and retry pipeline model

const
  SEQ: 4;
  DEPTH: 2;
  IN_FLIGHT: 3;        -- flits between e_rx and their verdict
  DECODE_AGE: 13;      -- header classified
  OUTPUT_AGE: 17;      -- first beat at w_rx when cut through
  VERDICT_AGE: 24;     -- last beat at w_rx, CRC verdict
  FLIT_CYCLES: 8;
  READ_AHEAD: 2;       -- drain reads done this many cycles before its last beat

  -- which half to check, they share no state
  RECEIVE_SIDE: true;

  -- rule switches
  PREDECESSOR_RULE: true;     -- cut through only behind a delivered or cut-through predecessor
  RELEASE_DROPS_RETRY: true;  -- an ACK release drops a held retry_valid for that flit
  NAK_NEEDS_STORE: true;      -- only a flit taken into its slot raises the NAK limit or sends a range NAK

type
  seq_t: 0..SEQ-1;
  slot_t: 0..DEPTH-1;
  age_t: 0..VERDICT_AGE;
  class_t: enum { expected_flit, ahead_flit, other_flit };

  flit_s: record
    age: age_t;
    seq: seq_t;
    class: class_t;
    stored: boolean;
    cut: boolean;
    behind: boolean;
  end;

var
  -- receive
  pipe: array [0..IN_FLIGHT-1] of flit_s;
  used: array [0..IN_FLIGHT-1] of boolean;
  since_start: 0..FLIT_CYCLES;
  started: boolean;
  expected: seq_t;
  slot_valid: array [slot_t] of boolean;
  slot_filling: array [slot_t] of boolean;
  drain_left: 0..FLIT_CYCLES;
  drain_seq: seq_t;
  last_cut_bad: boolean;
  host_next: seq_t;
  nak_limit: seq_t;
  nak_sent: array [seq_t] of boolean;

  -- transmit
  ack_base: seq_t;
  next_seq: seq_t;
  marked: array [slot_t] of boolean;
  retry_valid: boolean;
  retry_seq: seq_t;

function seq_diff(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ - earlier) % SEQ;
end;

function outstanding(): 0..SEQ-1;
begin
  return seq_diff(next_seq, ack_base);
end;

-- flit cut through and not yet at its verdict
function cut_pending(): boolean;
begin
  for i: 0..IN_FLIGHT-1 do
    if used[i] & pipe[i].cut & pipe[i].age >= DECODE_AGE then return true; endif;
  endfor;
  return false;
end;

function cut_pending_seq(): seq_t;
begin
  for i: 0..IN_FLIGHT-1 do
    if used[i] & pipe[i].cut & pipe[i].age >= DECODE_AGE then return pipe[i].seq; endif;
  endfor;
  error "no flit cut through";
  return 0;
end;

function cut_on_wrx(): boolean;
begin
  for i: 0..IN_FLIGHT-1 do
    if used[i] & pipe[i].cut & pipe[i].age >= OUTPUT_AGE then return true; endif;
  endfor;
  return false;
end;

-- slot being filled by a flit that is only stored
function stored_filling(): boolean;
begin
  for i: 0..IN_FLIGHT-1 do
    if used[i] & pipe[i].stored & !pipe[i].cut & pipe[i].age >= DECODE_AGE then return true; endif;
  endfor;
  return false;
end;

-- The RTL takes a limit that expected has passed as zero. Here the limit is
-- checked to stay within the window, because a space of four sequences
-- cannot tell a stale limit from one ahead.
function limit_dist(): seq_t;
begin
  return seq_diff(nak_limit, expected);
end;

-- flit that can still fill the slot of s
function can_fill(s: seq_t): boolean;
begin
  for i: 0..IN_FLIGHT-1 do
    if used[i] & pipe[i].seq = s & (pipe[i].age < DECODE_AGE | pipe[i].stored) then return true; endif;
  endfor;
  return false;
end;

procedure advance_expected();
begin
  nak_sent[expected] := false;
  expected := (expected + 1) % SEQ;
end;

procedure host_sees(s: seq_t);
begin
  assert s = host_next "w_rx delivered a flit out of order or twice";
  host_next := (host_next + 1) % SEQ;
end;

-- header decode
procedure decode(i: 0..IN_FLIGHT-1);
var s: seq_t; d: seq_t; r: slot_t; effective: seq_t; predecessor_ok: boolean; any_valid: boolean;
    others_filling: boolean;
begin
  s := pipe[i].seq;
  d := seq_diff(s, expected);
  r := s % DEPTH;

  -- classify against expected and the flit being cut through
  if d = 0 | (cut_pending() & (cut_pending_seq() + 1) % SEQ = s) then
    pipe[i].class := expected_flit;
  elsif d < DEPTH then
    pipe[i].class := ahead_flit;
  endif;

  if d >= DEPTH then return; endif;
  if slot_valid[r] | slot_filling[r] then return; endif;

  -- every stored or cut flit is written to its slot
  any_valid := false;
  for k: slot_t do any_valid := any_valid | slot_valid[k]; endfor;
  others_filling := stored_filling();
  slot_filling[r] := true;
  pipe[i].stored := true;

  effective := expected;
  if cut_pending() then effective := (cut_pending_seq() + 1) % SEQ; endif;
  predecessor_ok := (s = expected & drain_left = 0)
                    | (cut_pending() & (cut_pending_seq() + 1) % SEQ = s);
  if s = effective & (predecessor_ok | !PREDECESSOR_RULE)
     & drain_left <= READ_AHEAD & !any_valid & !others_filling then
    pipe[i].cut := true;
    pipe[i].behind := cut_pending();
  endif;
end;

-- CRC verdict at the last beat
procedure verdict(i: 0..IN_FLIGHT-1; good: boolean);
var s: seq_t; r: slot_t; bad: boolean; d: seq_t; low: seq_t; counted: boolean;
begin
  s := pipe[i].seq;
  r := s % DEPTH;

  -- NAK the gap below a good ahead flit and raise the limit past it
  d := seq_diff(s, expected);
  low := limit_dist();
  counted := good & pipe[i].class != other_flit & d < DEPTH & (pipe[i].stored | !NAK_NEEDS_STORE);
  if counted & pipe[i].class = ahead_flit & d > low then
    for k: 0..DEPTH-1 do
      if low <= k & k < d then nak_sent[(expected + k) % SEQ] := true; endif;
    endfor;
  endif;
  if counted & d >= low then nak_limit := (s + 1) % SEQ; endif;

  -- NAK a failed expected flit
  -- A copy that fails after another copy was delivered gets a NAK too, which
  -- the far end ignores, so only a NAK within the window is kept.
  if !good & pipe[i].class = expected_flit & d < DEPTH then nak_sent[s] := true; endif;

  if pipe[i].cut then
    bad := !good | (pipe[i].behind & last_cut_bad);
    last_cut_bad := bad;
    if !bad then
      host_sees(s);
      slot_filling[r] := false;
      advance_expected();
      return;
    endif;
  endif;
  if pipe[i].stored then
    slot_filling[r] := false;
    slot_valid[r] := good;
  endif;
end;

-- transmit side of a control flit, ACK before NAK
procedure accept_control(ack: 0..SEQ; nak_first: seq_t; nak_count: 0..DEPTH);
var start: seq_t;
begin
  if ack < outstanding() then
    for k: 0..DEPTH-1 do
      if k <= ack then
        marked[(ack_base + k) % DEPTH] := false;
        if RELEASE_DROPS_RETRY & retry_valid & retry_seq = (ack_base + k) % SEQ then
          retry_valid := false;
          undefine retry_seq;
        endif;
      endif;
    endfor;
    ack_base := (ack_base + ack + 1) % SEQ;
  endif;
  start := seq_diff(nak_first, ack_base);
  for k: 0..DEPTH-1 do
    if k < nak_count & start + k < outstanding() then
      marked[(nak_first + k) % DEPTH] := true;
    endif;
  endfor;
end;

startstate
  undefine pipe;
  for i: 0..IN_FLIGHT-1 do used[i] := false; endfor;
  since_start := FLIT_CYCLES;
  started := false;
  expected := 0;
  for r: slot_t do
    slot_valid[r] := false;
    slot_filling[r] := false;
    marked[r] := false;
  endfor;
  drain_left := 0;
  undefine drain_seq;
  last_cut_bad := false;
  host_next := 0;
  nak_limit := 0;
  for s: seq_t do nak_sent[s] := false; endfor;
  ack_base := 0;
  next_seq := 0;
  retry_valid := false;
  undefine retry_seq;
endstartstate;

-- beat 0 of a flit at e_rx, any sequence
ruleset s: seq_t do
  rule "flit starts"
    RECEIVE_SIDE & !started & since_start = FLIT_CYCLES & exists i: 0..IN_FLIGHT-1 do !used[i] endexists
  ==>
  var slot: 0..IN_FLIGHT-1;
  begin
    for i: 0..IN_FLIGHT-1 do if !used[i] then slot := i; endif; endfor;
    used[slot] := true;
    pipe[slot].age := 0;
    pipe[slot].seq := s;
    pipe[slot].class := other_flit;
    pipe[slot].stored := false;
    pipe[slot].cut := false;
    pipe[slot].behind := false;
    since_start := 0;
    started := true;
  endrule;
endruleset;

-- one core cycle of the receive side, good is the verdict of a flit at its last beat
ruleset good: boolean do
  rule "receive cycle"
    RECEIVE_SIDE & (good | exists i: 0..IN_FLIGHT-1 do used[i] & pipe[i].age = VERDICT_AGE - 1 endexists)
  ==>
  begin
    -- retire the drain beat
    if drain_left > 0 then
      drain_left := drain_left - 1;
      if drain_left = 0 then
        host_sees(drain_seq);
        undefine drain_seq;
      endif;
    endif;

    -- age the flits
    for i: 0..IN_FLIGHT-1 do
      if used[i] then
        pipe[i].age := pipe[i].age + 1;
        if pipe[i].age = DECODE_AGE then decode(i); endif;
        if pipe[i].age = VERDICT_AGE then
          verdict(i, good);
          used[i] := false;
          undefine pipe[i];
        endif;
      endif;
    endfor;

    -- start the drain of expected when w_rx is free
    if drain_left = 0 & slot_valid[expected % DEPTH] & !cut_pending() then
      slot_valid[expected % DEPTH] := false;
      drain_seq := expected;
      drain_left := FLIT_CYCLES;
      advance_expected();
    endif;

    if since_start < FLIT_CYCLES then since_start := since_start + 1; endif;
    started := false;
  endrule;
endruleset;

-- transmit side: a new flit, a control flit, the retry grant, the window register
rule "new flit"
  !RECEIVE_SIDE & outstanding() < DEPTH
==>
  next_seq := (next_seq + 1) % SEQ;
endrule;

ruleset ack: 0..SEQ; nak_first: seq_t; nak_count: 0..DEPTH do
  rule "control flit accepted"
    !RECEIVE_SIDE
  ==>
    accept_control(ack, nak_first, nak_count);
  endrule;
endruleset;

rule "retry taken"
  !RECEIVE_SIDE & retry_valid
==>
  assert seq_diff(retry_seq, ack_base) < outstanding() "retry of a released flit";
  marked[retry_seq % DEPTH] := false;
  retry_valid := false;
  undefine retry_seq;
endrule;

rule "window registers the oldest marked flit"
  !RECEIVE_SIDE & !retry_valid & exists k: slot_t do marked[k] endexists
==>
  for k: 0..DEPTH-1 do
    if !retry_valid & k < outstanding() & marked[(ack_base + k) % DEPTH] then
      retry_valid := true;
      retry_seq := (ack_base + k) % SEQ;
    endif;
  endfor;
endrule;

invariant "w_rx carries one flit at a time"
  !(drain_left > 0 & cut_on_wrx());

invariant "outstanding within depth"
  outstanding() <= DEPTH;

invariant "NAK limit within the window"
  seq_diff(nak_limit, expected) <= DEPTH;

-- A flit below the limit that is neither stored nor NAKed and that no flit in
-- flight can fill is left to the far end's replay timer.
invariant "every missing flit below the NAK limit is NAKed"
  forall s: seq_t do
    seq_diff(s, expected) < limit_dist() -> slot_valid[s % DEPTH] | nak_sent[s] | can_fill(s)
  endforall;
