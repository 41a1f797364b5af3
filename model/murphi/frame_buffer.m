-- Frame buffer protocol between the lanes, the frame table, the framer and the output link

const
  LANE_COUNT: 2;
  FRAME_COUNT: 4;
  WINDOW: 2;
  WORD_COUNT: 4;
  REGION_WORDS: 1;
  ADMIT_FREE: 2;
  LINK_DEPTH: 1;

  -- Each switch below is a design decision. Setting one to false (or ENTRY_RULE
  -- below 2) brings back the counterexample that led to it.
  WIDE_POINTERS: true;
  WINDOW_CLOSES_AT_START: true;
  RESET_CLEARS_DONE: true;
  RESET_HELD_UNTIL_SEEN: true;
  STALL_IN_RESET: true;
  ARM_ON_ENTRY: true;
  ENTRY_RULE: 2;

type
  lane_t: 0..LANE_COUNT-1;
  frame_t: 0..FRAME_COUNT-1;
  distance_t: 0..FRAME_COUNT-1;
  slot_t: 0..WINDOW-1;
  address_t: 0..WORD_COUNT-1;
  pointer_t: 0..2*WORD_COUNT-1;
  count_t: 0..WORD_COUNT;
  region_t: 0..REGION_WORDS;
  link_index_t: 0..LINK_DEPTH-1;

  entry_t: record
    frame: frame_t;
    start: pointer_t;
    count: count_t;
  end;

  lane_record_t: record
    expected: frame_t;
    past: boolean;
    frame_start: pointer_t;
    write_pointer: pointer_t;
    release_pointer: pointer_t;
    partial: boolean;
    newest: frame_t;
    word: array [address_t] of frame_t;
    table: array [slot_t] of entry_t;
  end;

  framer_state_t: enum { idle, header, reading, draining };
  beat_kind_t: enum { frame_header, lane_data, frame_trailer };

  token_t: record
    kind: beat_kind_t;
    frame: frame_t;
  end;

var
  lane: array [lane_t] of lane_record_t;

  send: frame_t;
  framer: framer_state_t;
  read_lane: 0..LANE_COUNT;
  read_index: count_t;
  present: array [lane_t] of boolean;

  link: array [link_index_t] of token_t;
  link_count: 0..LINK_DEPTH;
  link_in_reset: boolean;
  done_pending: boolean;
  reset_pending: boolean;

  quiet: boolean;

  -- output checker
  next_out: frame_t;
  repeat_allowed: boolean;
  receiving: frame_t;

-- pointer arithmetic

function distance(origin: frame_t; target: frame_t): distance_t;
begin
  return (target + FRAME_COUNT - origin) % FRAME_COUNT;
end;

function used(k: lane_t): count_t;
begin
  if WIDE_POINTERS then
    return (lane[k].write_pointer + 2*WORD_COUNT - lane[k].release_pointer) % (2*WORD_COUNT);
  else
    return (lane[k].write_pointer + 2*WORD_COUNT - lane[k].release_pointer) % WORD_COUNT;
  end;
end;

function owned(k: lane_t; p: pointer_t): boolean;
begin
  return (p + 2*WORD_COUNT - lane[k].release_pointer) % (2*WORD_COUNT)
       < (lane[k].write_pointer + 2*WORD_COUNT - lane[k].release_pointer) % (2*WORD_COUNT);
end;

-- window and table rule

function writable(k: lane_t; g: frame_t): boolean;
var d: distance_t;
begin
  d := distance(send, g);
  if d >= WINDOW then
    return false;
  end;
  if WINDOW_CLOSES_AT_START & d = 0 & framer != idle then
    return false;
  end;
  if ENTRY_RULE = 1 then
    return isundefined(lane[k].table[g % WINDOW].frame);
  end;
  if ENTRY_RULE = 2 & !isundefined(lane[k].newest) then
    return d > distance(send, lane[k].newest);
  end;
  return true;
end;

-- buffer writes

procedure write_word(k: lane_t; g: frame_t);
var p: pointer_t;
begin
  p := lane[k].write_pointer;
  assert used(k) < WORD_COUNT "write pointer passes release pointer";
  assert isundefined(lane[k].word[p % WORD_COUNT]) "unsent word overwritten";
  lane[k].word[p % WORD_COUNT] := g;
  lane[k].write_pointer := (p + 1) % (2*WORD_COUNT);
end;

procedure discard(k: lane_t);
var p: pointer_t;
begin
  p := lane[k].frame_start;
  while p != lane[k].write_pointer do
    undefine lane[k].word[p % WORD_COUNT];
    p := (p + 1) % (2*WORD_COUNT);
  end;
  lane[k].write_pointer := lane[k].frame_start;
  lane[k].partial := false;
end;

-- output link

procedure push(kind: beat_kind_t);
begin
  -- Writes into a beat FIFO held in reset are lost.
  if !link_in_reset then
    assert link_count < LINK_DEPTH "beat FIFO overflow";
    link[link_count].kind := kind;
    link[link_count].frame := send;
    link_count := link_count + 1;
  end;
end;

function link_accepts(): boolean;
begin
  if link_in_reset then
    return !STALL_IN_RESET;
  end;
  return link_count < LINK_DEPTH;
end;

-- framer

procedure skip_empty();
begin
  while read_lane < LANE_COUNT
      & (!present[read_lane] | read_index >= lane[read_lane].table[send % WINDOW].count) do
    read_lane := read_lane + 1;
    read_index := 0;
  end;
end;

-- The model keeps frame numbers relative to the next frame to send and
-- addresses relative to each release pointer, so send and release_pointer
-- stay 0. This removes rotated copies of every state and changes no rule.

function back(f: frame_t): frame_t;
begin
  return (f + FRAME_COUNT - 1) % FRAME_COUNT;
end;

procedure renumber();
var entries: array [slot_t] of entry_t;
var words: array [address_t] of frame_t;
var shift: pointer_t;
begin
  for k: lane_t do
    lane[k].expected := back(lane[k].expected);
    if !isundefined(lane[k].newest) then
      lane[k].newest := back(lane[k].newest);
    end;

    shift := lane[k].release_pointer;
    undefine words;
    for a: address_t do
      if !isundefined(lane[k].word[(a + shift) % WORD_COUNT]) then
        words[a] := back(lane[k].word[(a + shift) % WORD_COUNT]);
      end;
    end;
    lane[k].word := words;
    lane[k].write_pointer := (lane[k].write_pointer + 2*WORD_COUNT - shift) % (2*WORD_COUNT);
    lane[k].frame_start := (lane[k].frame_start + 2*WORD_COUNT - shift) % (2*WORD_COUNT);
    lane[k].release_pointer := 0;

    undefine entries;
    for s: slot_t do
      if !isundefined(lane[k].table[s].frame) then
        entries[back(lane[k].table[s].frame) % WINDOW].frame := back(lane[k].table[s].frame);
        entries[back(lane[k].table[s].frame) % WINDOW].start := (lane[k].table[s].start + 2*WORD_COUNT - shift) % (2*WORD_COUNT);
        entries[back(lane[k].table[s].frame) % WINDOW].count := lane[k].table[s].count;
      end;
    end;
    lane[k].table := entries;
  end;

  for i: link_index_t do
    if !isundefined(link[i].frame) then
      link[i].frame := back(link[i].frame);
    end;
  end;
  next_out := back(next_out);
  if !isundefined(receiving) then
    receiving := back(receiving);
  end;
end;

procedure release();
var slot: slot_t;
var p: pointer_t;
var last: pointer_t;
begin
  slot := send % WINDOW;
  for k: lane_t do
    if present[k] then
      assert lane[k].table[slot].start = lane[k].release_pointer "frame released out of buffer order";
      last := (lane[k].table[slot].start + lane[k].table[slot].count) % (2*WORD_COUNT);
      p := lane[k].release_pointer;
      while p != last do
        undefine lane[k].word[p % WORD_COUNT];
        p := (p + 1) % (2*WORD_COUNT);
      end;
      lane[k].release_pointer := last;
      undefine lane[k].table[slot];
      if !isundefined(lane[k].newest) then
        if lane[k].newest = send then
          undefine lane[k].newest;
        end;
      end;
    else
      assert isundefined(lane[k].table[slot].frame) | lane[k].table[slot].frame != send
        "table entry written after its frame started";
    end;
    lane[k].past := lane[k].past & lane[k].expected != (send + 1) % FRAME_COUNT;
  end;
  renumber();
  framer := idle;
  undefine present;
  undefine read_lane;
  undefine read_index;
end;

-- initial state

startstate "core reset"
  for k: lane_t do
    lane[k].expected := 0;
    lane[k].past := false;
    lane[k].frame_start := 0;
    lane[k].write_pointer := 0;
    lane[k].release_pointer := 0;
    lane[k].partial := false;
    undefine lane[k].newest;
    undefine lane[k].word;
    undefine lane[k].table;
  end;
  send := 0;
  framer := idle;
  undefine read_lane;
  undefine read_index;
  undefine present;
  undefine link;
  link_count := 0;
  link_in_reset := false;
  done_pending := false;
  reset_pending := false;
  quiet := false;
  next_out := 0;
  repeat_allowed := false;
  undefine receiving;
end;

-- lane input

ruleset k: lane_t; words: region_t; partial: boolean do
  rule "region admitted"
    !quiet
    & (words > 0 | partial)
    & WORD_COUNT - used(k) >= ADMIT_FREE
    & writable(k, lane[k].expected)
  ==>
  begin
    for i := 1 to REGION_WORDS do
      if i <= words then
        write_word(k, lane[k].expected);
      end;
    end;
    lane[k].partial := partial;
  end;
end;

ruleset k: lane_t; t: frame_t do
  rule "trailer"
    !quiet
  ==>
  var e: frame_t;
  var slot: slot_t;
  begin
    e := lane[k].expected;

    -- frames e to t are closed
    if distance(e, send) <= distance(e, t) then
      lane[k].past := true;
    end;

    if t = e & writable(k, e) then
      if lane[k].partial then
        write_word(k, e);
        lane[k].partial := false;
      end;
      slot := e % WINDOW;
      assert isundefined(lane[k].table[slot].frame) "unsent table entry overwritten";
      lane[k].table[slot].frame := e;
      lane[k].table[slot].start := lane[k].frame_start;
      lane[k].table[slot].count := (lane[k].write_pointer + 2*WORD_COUNT - lane[k].frame_start) % (2*WORD_COUNT);
      lane[k].newest := e;
    else
      discard(k);
    end;

    lane[k].expected := (t + 1) % FRAME_COUNT;
    lane[k].frame_start := lane[k].write_pointer;
  end;
end;

rule "input stops"
  !quiet
==>
begin
  quiet := true;
end;

-- framer

-- The timeout runs while any lane has closed S or holds an unsent entry. The
-- expected frame alone can wrap past S and hide a lane's unsent entries.
rule "framer starts frame"
  framer = idle
  & exists k: lane_t do lane[k].past | (ARM_ON_ENTRY & !isundefined(lane[k].newest)) endexists
==>
begin
  for k: lane_t do
    present[k] := !isundefined(lane[k].table[send % WINDOW].frame)
                & lane[k].table[send % WINDOW].frame = send;
  end;
  framer := header;
end;

rule "framer sends header"
  framer = header
  & link_accepts()
==>
begin
  push(frame_header);
  framer := reading;
  read_lane := 0;
  read_index := 0;
  skip_empty();
end;

rule "framer reads word"
  framer = reading
  & read_lane < LANE_COUNT
  & link_accepts()
==>
var p: pointer_t;
var k: lane_t;
begin
  k := read_lane;
  p := (lane[k].table[send % WINDOW].start + read_index) % (2*WORD_COUNT);
  assert owned(k, p) "framer reads a released word";
  assert !isundefined(lane[k].word[p % WORD_COUNT]) "framer reads an empty word";
  assert lane[k].word[p % WORD_COUNT] = send "framer reads a word of another frame";
  push(lane_data);
  read_index := read_index + 1;
  skip_empty();
end;

rule "framer sends trailer"
  framer = reading
  & read_lane = LANE_COUNT
  & link_accepts()
==>
begin
  push(frame_trailer);
  framer := draining;
end;

rule "framer sees last beat"
  done_pending
==>
begin
  done_pending := false;
  assert framer = draining "unexpected last-beat notice";
  release();
end;

rule "framer sees link reset"
  reset_pending
==>
begin
  reset_pending := false;
  if framer != idle then
    framer := header;
    undefine read_lane;
    undefine read_index;
  end;
end;

-- output link

rule "output beat"
  link_count > 0
  & !link_in_reset
==>
var token: token_t;
begin
  token := link[0];
  for i: link_index_t do
    if i < LINK_DEPTH - 1 then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;

  switch token.kind
  case frame_header:
    assert isundefined(receiving) "frame cut without a link reset";
    assert token.frame = next_out
         | (repeat_allowed & token.frame = (next_out + FRAME_COUNT - 1) % FRAME_COUNT)
      "frame sent out of order or twice";
    receiving := token.frame;
  case lane_data:
    assert !isundefined(receiving) "data beat outside a frame";
    assert token.frame = receiving "beats of two frames mixed";
  case frame_trailer:
    assert !isundefined(receiving) "trailer beat outside a frame";
    assert token.frame = receiving "beats of two frames mixed";
    if token.frame = next_out then
      next_out := (next_out + 1) % FRAME_COUNT;
    end;
    repeat_allowed := false;
    undefine receiving;
    done_pending := true;
  end;
end;

rule "link reset"
  !link_in_reset
  & (framer != idle | link_count > 0 | done_pending)
==>
begin
  undefine link;
  link_count := 0;
  link_in_reset := true;
  reset_pending := true;
  if RESET_CLEARS_DONE then
    done_pending := false;
  end;
  undefine receiving;
  repeat_allowed := true;
end;

rule "link reset released"
  link_in_reset
  & (!RESET_HELD_UNTIL_SEEN | !reset_pending)
==>
begin
  link_in_reset := false;
end;

-- properties

invariant "buffer holds exactly the unsent words"
  forall k: lane_t do
    forall i: address_t do
      (i < (lane[k].write_pointer + 2*WORD_COUNT - lane[k].release_pointer) % (2*WORD_COUNT))
      = !isundefined(lane[k].word[(lane[k].release_pointer + i) % WORD_COUNT])
    endforall
  endforall;

invariant "table entries lie in the window"
  forall k: lane_t do
    forall s: slot_t do
      isundefined(lane[k].table[s].frame)
      | (distance(send, lane[k].table[s].frame) < WINDOW
         & lane[k].table[s].frame % WINDOW = s)
    endforall
  endforall;

liveness "output drains once input stops"
  quiet
  & framer = idle
  & link_count = 0
  & !link_in_reset
  & !done_pending
  & !reset_pending
  & forall k: lane_t do isundefined(lane[k].newest) endforall;
