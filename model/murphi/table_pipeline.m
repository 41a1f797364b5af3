-- Frame table port, cycle by cycle: a lane's trailer write against the framer's entry read and clear

const
  FRAME_COUNT: 4;
  WINDOW: 2;
  NONE: FRAME_COUNT;

  -- Each switch below is a design decision. Reverting it brings back its counterexample.
  ADVANCE_AFTER_CLEAR: true;
  READ_AFTER_START: true;

type
  frame_t: 0..FRAME_COUNT-1;
  entry_t: 0..FRAME_COUNT;
  slot_t: 0..WINDOW-1;
  framer_state_t: enum { idle, reading, waiting, sending, clearing };

var
  -- frame table, frame number of each valid entry
  table: array [slot_t] of entry_t;

  -- lane 0
  expected: frame_t;
  newest: entry_t;
  check_valid: boolean;
  check_frame: entry_t;
  write_valid: boolean;
  write_frame: entry_t;

  -- framer registers
  send: frame_t;
  busy: boolean;
  framer: framer_state_t;
  read_data_valid: boolean;
  read_data: entry_t;
  ecc_valid: boolean;
  ecc_data: entry_t;
  present: boolean;

function distance(origin: frame_t; target: frame_t): frame_t;
begin
  return (target + FRAME_COUNT - origin) % FRAME_COUNT;
end;

function writable(g: frame_t): boolean;
begin
  if distance(send, g) >= WINDOW then
    return false;
  end;
  if busy & g = send then
    return false;
  end;
  if newest != NONE then
    return distance(send, g) > distance(send, newest);
  end;
  return true;
end;

startstate "core reset"
  for t: slot_t do table[t] := NONE; end;
  expected := 0;
  newest := NONE;
  check_valid := false;
  check_frame := NONE;
  write_valid := false;
  write_frame := NONE;
  send := 0;
  busy := false;
  framer := idle;
  read_data_valid := false;
  read_data := NONE;
  ecc_valid := false;
  ecc_data := NONE;
  present := false;
end;

-- One rule is one core clock cycle. The inputs of the cycle are the ruleset
-- parameters: a trailer from the lane, the framer's timeout, the end of sending.
ruleset trailer: boolean; timeout: boolean; sent: boolean do
  rule "clock"
    !(trailer & (check_valid | write_valid))
  ==>
  var port_used: boolean;
  var next_table: array [slot_t] of entry_t;
  var next_check_valid: boolean;
  var next_check_frame: entry_t;
  var next_write_valid: boolean;
  var next_write_frame: entry_t;
  var next_send: frame_t;
  var next_busy: boolean;
  var next_framer: framer_state_t;
  var next_read_valid: boolean;
  var next_read_data: entry_t;
  var next_present: boolean;
  begin
    next_table := table;
    port_used := false;
    next_send := send;
    next_busy := busy;
    next_framer := framer;
    next_present := present;
    next_read_valid := false;
    next_read_data := NONE;

    -- trailer arrives
    next_check_valid := trailer;
    if trailer then
      next_check_frame := expected;
      expected := (expected + 1) % FRAME_COUNT;
    else
      next_check_frame := NONE;
    end;

    -- window check on registered send and busy
    next_write_valid := false;
    next_write_frame := NONE;
    if check_valid then
      if writable(check_frame) then
        next_write_valid := true;
        next_write_frame := check_frame;
        newest := check_frame;
      end;
    end;

    -- table write of the trailer has priority
    if write_valid then
      assert table[write_frame % WINDOW] = NONE "unsent table entry overwritten";
      next_table[write_frame % WINDOW] := write_frame;
      port_used := true;
      if framer = waiting | framer = sending | (framer = clearing & ADVANCE_AFTER_CLEAR) then
        assert write_frame != send "table entry written after the framer read it";
      end;
    end;

    -- framer
    switch framer
    case idle:
      if (distance(send, expected) >= 1 & distance(send, expected) < FRAME_COUNT / 2 + 1)
         | newest != NONE | timeout then
        next_busy := true;
        next_framer := reading;
        if !READ_AFTER_START & !port_used then
          port_used := true;
          next_read_valid := true;
          next_read_data := table[send % WINDOW];
          next_framer := waiting;
        end;
      end;
    case reading:
      if !port_used then
        port_used := true;
        next_read_valid := true;
        if table[send % WINDOW] != NONE then
          next_read_data := table[send % WINDOW];
        end;
        next_framer := waiting;
      end;
    case waiting:
      if ecc_valid then
        next_present := ecc_data != NONE;
        if next_present then
          next_present := ecc_data = send;
        end;
        next_framer := sending;
      end;
    case sending:
      if sent then
        next_framer := clearing;
        if !ADVANCE_AFTER_CLEAR then
          next_send := (send + 1) % FRAME_COUNT;
          next_busy := false;
        end;
      end;
    case clearing:
      if !port_used then
        port_used := true;
        if ADVANCE_AFTER_CLEAR then
          if present then
            assert table[send % WINDOW] != NONE "present entry vanished";
            next_table[send % WINDOW] := NONE;
            if newest = send then
              newest := NONE;
            end;
          end;
          next_send := (send + 1) % FRAME_COUNT;
          next_busy := false;
        else
          if present then
            assert table[(send + FRAME_COUNT - 1) % WINDOW] != NONE "entry of a later frame cleared";
            assert table[(send + FRAME_COUNT - 1) % WINDOW] = (send + FRAME_COUNT - 1) % FRAME_COUNT
              "entry of a later frame cleared";
            next_table[(send + FRAME_COUNT - 1) % WINDOW] := NONE;
            if newest = (send + FRAME_COUNT - 1) % FRAME_COUNT then
              newest := NONE;
            end;
          end;
        end;
        next_framer := idle;
        next_present := false;
      end;
    end;

    -- registers
    table := next_table;
    check_valid := next_check_valid;
    check_frame := next_check_frame;
    write_valid := next_write_valid;
    write_frame := next_write_frame;
    ecc_valid := read_data_valid;
    ecc_data := read_data;
    read_data_valid := next_read_valid;
    read_data := next_read_data;
    send := next_send;
    busy := next_busy;
    framer := next_framer;
    present := next_present;
  end;
end;

invariant "table entries lie in the window"
  forall s: slot_t do
    table[s] = NONE
    | (distance(send, table[s]) < WINDOW & table[s] % WINDOW = s)
  endforall;

liveness "every closed entry is sent"
  framer = idle
  & newest = NONE
  & !check_valid
  & !write_valid;
