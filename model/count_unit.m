const
  RING: 4;
  SLOTS_PER_WORD: 2;
  WORDS: RING / SLOTS_PER_WORD;
  SEQS: 2 * RING;
  ENTRIES: 2;
  LIMIT: 2;
  -- increments of the two beats that count_ready can no longer stop
  RESERVE: 2;
  WINDOW: 2;
  -- true writes a zero to the table at release, without masking evictions
  RELEASE_WRITES_ZERO: false;
  -- false clears the evicting mark at the data stage instead of the sum
  MARK_UNTIL_SUM: true;
  -- false lets a read follow an eviction read on the same macro
  SPACE_READS: true;
  -- false lets a clash in the word register show as a wrong count
  WORD_ASSERT: true;
  -- 0 evicts each eligible entry at once, 1 lets each cycle hold evictions back
  EVICT_HOLD: 0;

type
  seq_t: 0..(SEQS - 1);
  slot_t: 0..(RING - 1);
  word_t: 0..(WORDS - 1);
  macro_t: 0..1;
  field_t: 0..(SLOTS_PER_WORD - 1);
  entry_t: 0..(ENTRIES - 1);
  ref_t: 0..(LIMIT - 1);
  count_t: 0..LIMIT;
  delta_t: -LIMIT..LIMIT;
  change_t: -2..1;
  word_count_t: 0..WORDS;

  record_t: record
    present: boolean;
    has_inc: boolean;
    delta: array [field_t] of change_t;
  end;

  entry_rec_t: record
    valid: boolean;
    evicting: boolean;
    word: word_t;
    delta: array [field_t] of delta_t;
  end;

  stage_t: record
    valid: boolean;
    prefetch: boolean;
    entry: entry_t;
    word: word_t;
    data: array [field_t] of count_t;
    delta: array [field_t] of delta_t;
  end;

var
  -- front end: registered ready, increment register, close pointer
  rs_ready: boolean;
  r0_valid: boolean;
  r0_slot: slot_t;
  close_seq: seq_t;
  newest_end: seq_t;

  -- allocator and written scoreboard
  alloc_seq: seq_t;
  release_seq: seq_t;
  written: array [slot_t] of boolean;

  -- references between acceptance and retirement
  ref_valid: array [ref_t] of boolean;
  ref_ready: array [ref_t] of boolean;
  ref_slot: array [ref_t] of slot_t;
  truth: array [slot_t] of count_t;

  -- count unit
  merge: array [word_t] of record_t;
  buffer: array [entry_t] of entry_rec_t;
  read_stage: array [macro_t] of stage_t;
  data_stage: array [macro_t] of stage_t;
  sum_stage: array [macro_t] of stage_t;
  write_stage: array [macro_t] of stage_t;
  -- the word register of each macro: read data, then the sum that is written
  word_data: array [macro_t] of array [field_t] of count_t;
  table: array [word_t] of array [field_t] of count_t;
  nonzero_words: word_count_t;
  outstanding: count_t;
  current_valid: boolean;
  current: array [field_t] of count_t;
  current_add: array [field_t] of change_t;
  next_valid: boolean;
  next_count: array [field_t] of count_t;
  next_add: array [field_t] of change_t;
  check_seq: seq_t;
  release_valid: boolean;
  close_delay: array [0..2] of seq_t;
  written_now: boolean;
  written_ahead: boolean;

function dist(a: seq_t; b: seq_t): 0..(SEQS - 1);
begin
  return (a + SEQS - b) % SEQS;
end;

function slot_of(a: seq_t): slot_t;
begin
  return a % RING;
end;

function word_of(s: slot_t): word_t;
begin
  return s / SLOTS_PER_WORD;
end;

function seq_in(s: slot_t; base: seq_t): seq_t;
begin
  return (base + (s + RING - slot_of(base)) % RING) % SEQS;
end;

function is_open(s: slot_t): boolean;
var position: 0..(SEQS - 1);
begin
  position := dist(seq_in(s, release_seq), release_seq);
  return position < dist(alloc_seq, release_seq) & position >= dist(close_seq, release_seq);
end;

function entry_delta(w: word_t; f: field_t): delta_t;
begin
  for e: entry_t do
    if buffer[e].valid & buffer[e].word = w then
      return buffer[e].delta[f];
    end;
  end;
  return 0;
end;

-- the table as read after the write in the write register lands
function table_count(w: word_t; f: field_t): count_t;
begin
  if write_stage[w % 2].valid & write_stage[w % 2].word = w then
    return word_data[w % 2][f];
  end;
  return table[w][f];
end;

function r0_on(s: slot_t): 0..1;
begin
  if r0_valid & r0_slot = s then
    return 1;
  end;
  return 0;
end;

-- increment records waiting for an entry, counted as count_ready counts them
function reserved(): 0..32;
var total: 0..32;
begin
  total := nonzero_words;
  for e: entry_t do
    if buffer[e].valid then
      total := total + 1;
    end;
  end;
  for w: word_t do
    if merge[w].present & merge[w].has_inc then
      total := total + 1;
    end;
  end;
  if r0_valid then
    total := total + 1;
  end;
  return total;
end;

function count_ready(): boolean;
begin
  return reserved() + RESERVE <= ENTRIES & outstanding + r0_on(r0_slot) + RESERVE <= LIMIT;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  stage.prefetch := false;
  stage.entry := 0;
  stage.word := 0;
  for f: field_t do
    stage.data[f] := 0;
    stage.delta[f] := 0;
  end;
end;

startstate
begin
  rs_ready := false;
  r0_valid := false;
  r0_slot := 0;
  close_seq := 0;
  newest_end := 0;
  alloc_seq := RING;
  release_seq := 0;
  for s: slot_t do
    written[s] := false;
    truth[s] := 0;
  end;
  for r: ref_t do
    ref_valid[r] := false;
    ref_ready[r] := false;
    ref_slot[r] := 0;
  end;
  for w: word_t do
    merge[w].present := false;
    merge[w].has_inc := false;
    for f: field_t do
      merge[w].delta[f] := 0;
      table[w][f] := 0;
    end;
  end;
  for e: entry_t do
    buffer[e].valid := false;
    buffer[e].evicting := false;
    buffer[e].word := 0;
    for f: field_t do
      buffer[e].delta[f] := 0;
    end;
  end;
  for m: macro_t do
    clear_stage(read_stage[m]);
    clear_stage(data_stage[m]);
    clear_stage(sum_stage[m]);
    clear_stage(write_stage[m]);
    for f: field_t do
      word_data[m][f] := 0;
    end;
  end;
  nonzero_words := 0;
  outstanding := 0;
  current_valid := false;
  next_valid := false;
  for f: field_t do
    current[f] := 0;
    current_add[f] := 0;
    next_count[f] := 0;
    next_add[f] := 0;
  end;
  check_seq := 0;
  release_valid := false;
  for i: 0..2 do
    close_delay[i] := 0;
  end;
  written_now := false;
  written_ahead := false;
end;

-- the upstream takes every slot as soon as it is offered
-- write: the oldest allocated slot not yet written is written
-- beat: 0 none, 1 + s a beat naming slot s
-- close: the beat ends a draw
-- retire: bit r retires reference r
-- hold: 0 lets every macro evict its lowest eligible entry
ruleset write: boolean; beat: 0..RING; close: boolean; retire: 0..3; hold: 0..EVICT_HOLD do
rule "clock"
  (beat = 0 | (rs_ready & is_open(beat - 1))) &
  (!close | rs_ready) &
  (retire % 2 = 0 | (ref_valid[0] & ref_ready[0])) &
  (retire / 2 = 0 | (ref_valid[1] & ref_ready[1]))
==>
var
  word_current: word_t;
  word_next: word_t;
  field: field_t;
  slot: slot_t;
  release: boolean;
  crossing: boolean;
  written_ok: boolean;
  lanes: array [word_t] of record_t;
  next_buffer: array [entry_t] of entry_rec_t;
  next_read: array [macro_t] of stage_t;
  next_word: array [macro_t] of array [field_t] of count_t;
  next_table: array [word_t] of array [field_t] of count_t;
  load_valid: boolean;
  load_word: word_t;
  load: array [field_t] of count_t;
  found: boolean;
  prefetch_word: word_t;
  prefetch: boolean;
  candidate: boolean;
  old_nonzero: boolean;
  new_nonzero: boolean;
  seq: seq_t;
  position: 0..(SEQS - 1);
  dec_count: 0..2;
  ready: boolean;
begin
  ready := count_ready();
  word_current := word_of(slot_of(check_seq));
  word_next := (word_current + 1) % WORDS;

  -- release check of the slot at check_seq
  field := check_seq % SLOTS_PER_WORD;
  slot := slot_of(check_seq);
  written_ok := release_valid ? written_ahead : written_now;
  release := current_valid & current[field] = 0 & written_ok & close_delay[2] != check_seq;
  crossing := release & field = SLOTS_PER_WORD - 1;
  if release then
    assert truth[slot] = 0 "release while referenced";
    assert written[slot] "release before written";
    assert dist(close_seq, check_seq) > 0 & dist(close_seq, check_seq) <= RING "release before closed";
  end;

  -- lanes at the input this cycle
  for w: word_t do
    lanes[w].present := false;
    lanes[w].has_inc := false;
    for f: field_t do
      lanes[w].delta[f] := 0;
    end;
  end;
  dec_count := 0;
  if r0_valid then
    lanes[word_of(r0_slot)].present := true;
    lanes[word_of(r0_slot)].has_inc := true;
    lanes[word_of(r0_slot)].delta[r0_slot % SLOTS_PER_WORD] := 1;
  end;
  for r: ref_t do
    if (r = 0 & retire % 2 = 1) | (r = 1 & retire / 2 = 1) then
      lanes[word_of(ref_slot[r])].present := true;
      lanes[word_of(ref_slot[r])].delta[ref_slot[r] % SLOTS_PER_WORD] := lanes[word_of(ref_slot[r])].delta[ref_slot[r] % SLOTS_PER_WORD] - 1;
      truth[ref_slot[r]] := truth[ref_slot[r]] - 1;
      ref_valid[r] := false;
      ref_ready[r] := false;
      ref_slot[r] := 0;
      dec_count := dec_count + 1;
    end;
  end;

  -- prefetch return or eviction sum, then the eviction write
  next_table := table;
  next_buffer := buffer;
  load_valid := false;
  load_word := 0;
  for f: field_t do
    load[f] := 0;
  end;
  for m: macro_t do
    if sum_stage[m].valid then
      if sum_stage[m].prefetch then
        load_valid := true;
        load_word := sum_stage[m].word;
        for f: field_t do
          load[f] := word_data[m][f] + sum_stage[m].delta[f];
        end;
      else
        old_nonzero := false;
        new_nonzero := false;
        for f: field_t do
          if word_data[m][f] != 0 then
            old_nonzero := true;
          end;
          assert sum_stage[m].delta[f] = buffer[sum_stage[m].entry].delta[f] "eviction delta taken at the data stage";
          if word_data[m][f] + sum_stage[m].delta[f] != 0 then
            new_nonzero := true;
          end;
        end;
        if old_nonzero & !new_nonzero then
          nonzero_words := nonzero_words - 1;
        elsif new_nonzero & !old_nonzero then
          nonzero_words := nonzero_words + 1;
        end;
        next_buffer[sum_stage[m].entry].valid := false;
        next_buffer[sum_stage[m].entry].evicting := false;
        for f: field_t do
          next_buffer[sum_stage[m].entry].delta[f] := 0;
        end;
      end;
    end;
    if data_stage[m].valid & !data_stage[m].prefetch & !MARK_UNTIL_SUM then
      next_buffer[data_stage[m].entry].evicting := false;
    end;
    if write_stage[m].valid then
      next_table[write_stage[m].word] := word_data[m];
    end;
  end;
  if RELEASE_WRITES_ZERO & release then
    next_table[word_current][field] := 0;
    for e: entry_t do
      if next_buffer[e].valid & next_buffer[e].word = word_current then
        next_buffer[e].delta[field] := 0;
      end;
    end;
  end;

  -- prefetch of the release words
  prefetch := false;
  prefetch_word := 0;
  if !current_valid then
    prefetch := true;
    prefetch_word := word_current;
  elsif !next_valid then
    prefetch := true;
    prefetch_word := word_next;
  end;
  for m: macro_t do
    if (read_stage[m].valid & read_stage[m].prefetch) | (data_stage[m].valid & data_stage[m].prefetch) |
       (sum_stage[m].valid & sum_stage[m].prefetch) then
      prefetch := false;
    end;
  end;
  if SPACE_READS & read_stage[prefetch_word % 2].valid & !read_stage[prefetch_word % 2].prefetch then
    prefetch := false;
  end;
  for e: entry_t do
    if buffer[e].valid & buffer[e].evicting & buffer[e].word = prefetch_word then
      prefetch := false;
    end;
  end;

  -- read stage: prefetch first, then one eviction a macro
  for m: macro_t do
    clear_stage(next_read[m]);
    if prefetch & prefetch_word % 2 = m then
      next_read[m].valid := true;
      next_read[m].prefetch := true;
      next_read[m].word := prefetch_word;
    elsif hold = 0 & !(SPACE_READS & read_stage[m].valid & !read_stage[m].prefetch) then
      found := false;
      for e: entry_t do
        candidate := buffer[e].valid & !buffer[e].evicting & buffer[e].word % 2 = m;
        if candidate & !found then
          found := true;
          next_read[m].valid := true;
          next_read[m].entry := e;
          next_read[m].word := buffer[e].word;
          next_buffer[e].evicting := true;
        end;
      end;
    end;
  end;

  -- records of the last cycle merge into the buffer
  for w: word_t do
    if merge[w].present then
      found := false;
      for e: entry_t do
        if buffer[e].valid & buffer[e].word = w then
          found := true;
          next_buffer[e].valid := true;
          for f: field_t do
            next_buffer[e].delta[f] := next_buffer[e].delta[f] + merge[w].delta[f];
          end;
        end;
      end;
      if !found then
        for e: entry_t do
          if !buffer[e].valid & !next_buffer[e].valid & !found then
            found := true;
            next_buffer[e].valid := true;
            next_buffer[e].evicting := false;
            next_buffer[e].word := w;
            for f: field_t do
              next_buffer[e].delta[f] := merge[w].delta[f];
            end;
          end;
        end;
        assert found "count buffer overflow";
      end;
    end;
  end;

  -- absolute copies of the release words
  if crossing then
    if next_valid then
      for f: field_t do
        current[f] := next_count[f] + next_add[f];
      end;
      current_valid := true;
    elsif load_valid & load_word = word_next then
      current := load;
      current_valid := true;
    else
      current_valid := false;
    end;
    next_valid := false;
    for f: field_t do
      current_add[f] := merge[word_next].delta[f];
      next_add[f] := 0;
    end;
  else
    if current_valid then
      for f: field_t do
        current[f] := current[f] + current_add[f];
      end;
    elsif load_valid & load_word = word_current then
      current := load;
      current_valid := true;
    end;
    if next_valid then
      for f: field_t do
        next_count[f] := next_count[f] + next_add[f];
      end;
    elsif load_valid & load_word = word_next then
      next_count := load;
      next_valid := true;
    end;
    for f: field_t do
      current_add[f] := merge[word_current].delta[f];
      next_add[f] := merge[word_next].delta[f];
    end;
  end;
  if !current_valid then
    for f: field_t do
      current[f] := 0;
      current_add[f] := 0;
    end;
  end;
  if !next_valid then
    for f: field_t do
      next_count[f] := 0;
      next_add[f] := 0;
    end;
  end;

  -- pipeline registers
  -- the data stage registers the read word in the word register, and the
  -- pending delta of the word with the records that merge in this cycle
  for m: macro_t do
    next_word[m] := word_data[m];
    if sum_stage[m].valid & !sum_stage[m].prefetch then
      for f: field_t do
        next_word[m][f] := word_data[m][f] + sum_stage[m].delta[f];
      end;
    elsif data_stage[m].valid then
      next_word[m] := data_stage[m].data;
    end;
    if WORD_ASSERT then
      assert !(sum_stage[m].valid & !sum_stage[m].prefetch & data_stage[m].valid) "word register taken twice";
    end;
    clear_stage(write_stage[m]);
    if sum_stage[m].valid & !sum_stage[m].prefetch then
      write_stage[m].valid := true;
      write_stage[m].word := sum_stage[m].word;
    end;
    sum_stage[m] := data_stage[m];
    if data_stage[m].valid then
      for f: field_t do
        sum_stage[m].data[f] := 0;
        sum_stage[m].delta[f] := entry_delta(data_stage[m].word, f) + merge[data_stage[m].word].delta[f];
      end;
    end;
    data_stage[m] := read_stage[m];
    if read_stage[m].valid then
      data_stage[m].data := table[read_stage[m].word];
    end;
    -- an idle word register is cleared, to keep the state count down
    if !sum_stage[m].valid & !write_stage[m].valid then
      for f: field_t do
        next_word[m][f] := 0;
      end;
    end;
  end;
  word_data := next_word;
  read_stage := next_read;
  table := next_table;
  buffer := next_buffer;
  for e: entry_t do
    if !buffer[e].valid then
      buffer[e].word := 0;
    end;
  end;
  merge := lanes;
  outstanding := outstanding + (r0_valid ? 1 : 0) - dec_count;

  -- written lookahead and close delay
  written_now := written[slot_of(check_seq)];
  written_ahead := written[slot_of((check_seq + 1) % SEQS)];
  close_delay[2] := close_delay[1];
  close_delay[1] := close_delay[0];
  close_delay[0] := close_seq;
  if release then
    check_seq := (check_seq + 1) % SEQS;
  end;

  -- allocator and scoreboard follow the registered release
  if release_valid then
    written[slot_of(release_seq)] := false;
    release_seq := (release_seq + 1) % SEQS;
  end;
  release_valid := release;
  alloc_seq := (release_seq + RING) % SEQS;
  if write then
    found := false;
    for i: 0..(RING - 1) do
      seq := (release_seq + i) % SEQS;
      if !found & i < dist(alloc_seq, release_seq) & !written[slot_of(seq)] then
        found := true;
        written[slot_of(seq)] := true;
      end;
    end;
  end;

  -- references that have left the increment register may retire
  for r: ref_t do
    ref_ready[r] := ref_valid[r];
  end;

  -- front end accepts a beat and moves the close pointer
  r0_valid := false;
  r0_slot := 0;
  if beat > 0 then
    r0_valid := true;
    r0_slot := beat - 1;
    truth[beat - 1] := truth[beat - 1] + 1;
    found := false;
    for r: ref_t do
      if !ref_valid[r] & !found then
        found := true;
        ref_valid[r] := true;
        ref_ready[r] := false;
        ref_slot[r] := beat - 1;
      end;
    end;
    assert found "more references in flight than the limit";
    seq := (seq_in(beat - 1, release_seq) + 1) % SEQS;
    if dist(seq, release_seq) > dist(newest_end, release_seq) then
      newest_end := seq;
    end;
  end;
  if close then
    close_seq := newest_end;
  elsif dist(newest_end, close_seq) > WINDOW then
    close_seq := (newest_end + SEQS - WINDOW) % SEQS;
  end;
  rs_ready := ready;
end;
end;

invariant "counts match accepted minus retired"
  forall s: slot_t do
    truth[s] = table_count(word_of(s), s % SLOTS_PER_WORD) + entry_delta(word_of(s), s % SLOTS_PER_WORD) + merge[word_of(s)].delta[s % SLOTS_PER_WORD] + r0_on(s)
  end;

invariant "release copies match the counts"
  (current_valid ->
    forall f: field_t do
      current[f] + current_add[f] + merge[word_of(slot_of(check_seq))].delta[f] + r0_on(word_of(slot_of(check_seq)) * SLOTS_PER_WORD + f)
        = truth[word_of(slot_of(check_seq)) * SLOTS_PER_WORD + f]
    end) &
  (next_valid ->
    forall f: field_t do
      next_count[f] + next_add[f] + merge[(word_of(slot_of(check_seq)) + 1) % WORDS].delta[f] + r0_on(((word_of(slot_of(check_seq)) + 1) % WORDS) * SLOTS_PER_WORD + f)
        = truth[((word_of(slot_of(check_seq)) + 1) % WORDS) * SLOTS_PER_WORD + f]
    end);

invariant "release in ring order"
  check_seq = (release_seq + (release_valid ? 1 : 0)) % SEQS &
  dist(close_seq, release_seq) <= dist(alloc_seq, release_seq) &
  dist(alloc_seq, release_seq) <= RING;

invariant "one entry a word"
  forall e: entry_t do
    forall g: entry_t do
      e = g | !buffer[e].valid | !buffer[g].valid | buffer[e].word != buffer[g].word
    end
  end;

liveness "a release is always reachable"
  release_valid;
