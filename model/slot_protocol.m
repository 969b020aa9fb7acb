const
  RING: 4;
  WINDOW: 2;
  LANES: 2;
  MAX_COUNT: 2;
  -- true gives the reading in which an end of draw closes every allocated slot
  EOD_CLOSES_ALLOCATED: false;

type
  seq_t: 0..7;
  slot_t: 0..3;
  distance_t: 0..7;
  lane_t: 0..1;
  count_t: 0..MAX_COUNT;
  -- lane choice: 0 unused, 1 next first reference, 2 + s repeat of slot s
  choice_t: 0..5;

var
  -- block
  alloc_seq: seq_t;
  release_seq: seq_t;
  close_seq: seq_t;
  newest_end: seq_t;
  written: array [slot_t] of boolean;
  count: array [slot_t] of count_t;

  -- upstream
  up_first: seq_t;
  up_close: seq_t;
  up_written: array [slot_t] of boolean;

  -- vertex write in flight
  vw_valid: boolean;
  vw_slot: slot_t;

  -- reference beat in flight
  rs_valid: boolean;
  rs_used: array [lane_t] of boolean;
  rs_slot: array [lane_t] of slot_t;
  rs_end_of_draw: boolean;

function dist(a: seq_t; b: seq_t): distance_t;
begin
  return (a + 8 - b) % 8;
end;

function seq_add(a: seq_t; n: distance_t): seq_t;
begin
  return (a + n) % 8;
end;

function slot_of(a: seq_t): slot_t;
begin
  return a % RING;
end;

-- ring position of slot s counted from the release pointer
function offset(s: slot_t): distance_t;
begin
  return (s + RING - slot_of(release_seq)) % RING;
end;

function is_allocated(s: slot_t): boolean;
begin
  return offset(s) < dist(alloc_seq, release_seq);
end;

function is_closed(s: slot_t): boolean;
begin
  return offset(s) < dist(close_seq, release_seq);
end;

function is_open(s: slot_t): boolean;
begin
  return is_allocated(s) & !is_closed(s);
end;

-- upstream view: slot s has a first reference and is not closed
function up_open(s: slot_t): boolean;
begin
  return (s + RING - slot_of(up_close)) % RING < dist(up_first, up_close);
end;

startstate
begin
  alloc_seq := 0;
  release_seq := 0;
  close_seq := 0;
  newest_end := 0;
  up_first := 0;
  up_close := 0;
  for s: slot_t do
    written[s] := false;
    count[s] := 0;
    up_written[s] := true;
  end;
  vw_valid := false;
  vw_slot := 0;
  rs_valid := false;
  for l: lane_t do
    rs_used[l] := false;
    rs_slot[l] := 0;
  end;
  rs_end_of_draw := false;
  undefine vw_slot;
  undefine rs_slot;
end;

-- slot handed out on the allocation port
rule "allocate"
  dist(alloc_seq, release_seq) < RING
==>
begin
  assert !written[slot_of(alloc_seq)] "slot handed out while marked written";
  assert count[slot_of(alloc_seq)] = 0 "slot handed out with references";
  up_written[slot_of(alloc_seq)] := false;
  alloc_seq := seq_add(alloc_seq, 1);
end;

-- upstream writes an allocated slot once
ruleset s: slot_t do
  rule "send vertex write"
    !vw_valid & !up_written[s]
  ==>
  begin
    up_written[s] := true;
    vw_valid := true;
    vw_slot := s;
  end;
end;

rule "accept vertex write"
  vw_valid
==>
begin
  assert is_allocated(vw_slot) "write to a slot that is not allocated";
  assert !written[vw_slot] "second write to a slot";
  written[vw_slot] := true;
  vw_valid := false;
  undefine vw_slot;
end;

-- upstream sends a beat of up to two references
ruleset c0: choice_t; c1: choice_t; eod: boolean do
  rule "send beat"
    !rs_valid &
    (c0 != 1 | dist(alloc_seq, up_first) >= 1) &
    (c1 != 1 | dist(alloc_seq, up_first) >= (c0 = 1 ? 2 : 1)) &
    (c0 < 2 | up_open(c0 - 2)) &
    (c1 < 2 | up_open(c1 - 2)) &
    (c0 != 0 | c1 = 0)
  ==>
  var first: seq_t;
  begin
    first := up_first;
    rs_used[0] := c0 != 0;
    rs_used[1] := c1 != 0;
    if c0 = 1 then
      rs_slot[0] := slot_of(first);
      first := seq_add(first, 1);
    elsif c0 >= 2 then
      rs_slot[0] := c0 - 2;
    end;
    if c1 = 1 then
      rs_slot[1] := slot_of(first);
      first := seq_add(first, 1);
    elsif c1 >= 2 then
      rs_slot[1] := c1 - 2;
    end;
    up_first := first;
    if eod then
      up_close := up_first;
    elsif dist(up_first, up_close) > WINDOW then
      up_close := (up_first + 8 - WINDOW) % 8;
    end;
    rs_end_of_draw := eod;
    rs_valid := true;
  end;
end;

rule "accept beat"
  rs_valid &
  (!rs_used[0] | count[rs_slot[0]] < MAX_COUNT) &
  (!rs_used[1] | count[rs_slot[1]] < MAX_COUNT) &
  (!rs_used[0] | !rs_used[1] | rs_slot[0] != rs_slot[1] | count[rs_slot[0]] + 2 <= MAX_COUNT)
==>
var newest: seq_t;
begin
  for l: lane_t do
    if rs_used[l] then
      assert is_open(rs_slot[l]) "reference to a slot that is not open";
      count[rs_slot[l]] := count[rs_slot[l]] + 1;
      newest := seq_add(release_seq, offset(rs_slot[l]) + 1);
      if dist(newest, release_seq) > dist(newest_end, release_seq) then
        newest_end := newest;
      end;
    end;
  end;
  if rs_end_of_draw then
    if EOD_CLOSES_ALLOCATED then
      close_seq := alloc_seq;
    else
      close_seq := newest_end;
    end;
  elsif dist(newest_end, close_seq) > WINDOW & dist(newest_end, release_seq) > WINDOW then
    close_seq := (newest_end + 8 - WINDOW) % 8;
  end;
  rs_valid := false;
  for l: lane_t do
    rs_used[l] := false;
  end;
  rs_end_of_draw := false;
  undefine rs_slot;
end;

-- the walker retires a reference
ruleset s: slot_t do
  rule "retire"
    count[s] > 0
  ==>
  begin
    count[s] := count[s] - 1;
  end;
end;

-- oldest slot released once closed, written and unreferenced
rule "release"
  dist(close_seq, release_seq) > 0 &
  written[slot_of(release_seq)] &
  count[slot_of(release_seq)] = 0
==>
begin
  written[slot_of(release_seq)] := false;
  release_seq := seq_add(release_seq, 1);
end;

invariant "pointers in ring order"
  dist(close_seq, release_seq) <= dist(newest_end, release_seq) &
  dist(newest_end, release_seq) <= dist(alloc_seq, release_seq) &
  dist(alloc_seq, release_seq) <= RING;

invariant "a beat in flight names only open slots"
  rs_valid ->
  forall l: lane_t do
    !rs_used[l] | is_open(rs_slot[l])
  end;

invariant "released slots hold no references"
  forall s: slot_t do
    is_allocated(s) | (count[s] = 0 & !written[s])
  end;

invariant "upstream closure never behind the block"
  dist(up_close, release_seq) >= dist(close_seq, release_seq) &
  dist(up_first, release_seq) <= dist(alloc_seq, release_seq);

liveness "every allocated slot can be released"
  alloc_seq = release_seq;
