const
  seq_count: 8;
  entries: 4;
  window_size: 2;
  prefetch_depth: 2;
  tag_count: 16;
  link_depth: 1;

type
  seq_t: 0..seq_count - 1;
  entry_t: 0..entries - 1;
  tag_t: 0..tag_count - 1;
  read_t: enum { idle, sending, retiring };

  descriptor_t: record
    seq: seq_t;
    tag: tag_t;
  end;

  ack_t: record
    seq: seq_t;
    retry: boolean;
  end;

var
  -- port pointers
  wr_ptr: seq_t;
  send_ptr: seq_t;
  high_ptr: seq_t;
  ack_ptr: seq_t;
  ret_ptr: seq_t;

  -- issue register and storage
  issue_valid: boolean;
  replay: array [entry_t] of tag_t;
  window: array [0..window_size - 1] of tag_t;

  -- read port, data valid in the cycle after the read edge
  read_kind: read_t;
  read_seq: seq_t;
  read_data: tag_t;

  prefetch: array [0..prefetch_depth - 1] of descriptor_t;
  prefetch_count: 0..prefetch_depth;
  egress_valid: boolean;
  egress: descriptor_t;
  retire_valid: boolean;
  ack_valid: boolean;
  ack_in: ack_t;

  -- links
  down: array [0..link_depth - 1] of descriptor_t;
  down_count: 0..link_depth;
  up: array [0..link_depth - 1] of ack_t;
  up_count: 0..link_depth;

  -- partner
  expected: seq_t;
  nak_sent: boolean;
  nak_due: boolean;
  ack_due: boolean;

  -- ghost state: the handle of each entry is its sequence number modulo 16, so
  -- a stale or misplaced copy never matches; wr_lap and expected_lap extend
  -- wr_ptr and expected to that range
  wr_lap: boolean;
  expected_lap: boolean;
  retired: boolean;

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + seq_count - first) % seq_count;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % seq_count;
end;

function tag_of(s: seq_t): tag_t;
begin
  return (wr_ptr + (wr_lap ? seq_count : 0) + tag_count - distance(s, wr_ptr)) % tag_count;
end;

function partner_has(s: seq_t): boolean;
var
  behind: 0..tag_count - 1;
begin
  behind := (expected + (expected_lap ? seq_count : 0) + tag_count - tag_of(s)) % tag_count;
  return behind >= 1 & behind <= entries;
end;

procedure advance_send();
begin
  if send_ptr = high_ptr then
    high_ptr := next(send_ptr);
  endif;
  send_ptr := next(send_ptr);
end;

startstate
begin
  wr_ptr := 0;
  send_ptr := 0;
  high_ptr := 0;
  ack_ptr := 0;
  ret_ptr := 0;
  issue_valid := false;
  undefine replay;
  undefine window;
  read_kind := idle;
  undefine read_seq;
  undefine read_data;
  undefine prefetch;
  prefetch_count := 0;
  egress_valid := false;
  undefine egress;
  retire_valid := false;
  ack_valid := false;
  undefine ack_in;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  expected := 0;
  nak_sent := false;
  nak_due := false;
  ack_due := false;
  wr_lap := false;
  expected_lap := false;
  retired := false;
end;

-- one clock edge of the port
--   arrive      a descriptor for the issue register
--   ready       eg_ready
--   room        coalescer takes the retirement register
--   take        acknowledge register captures the head of the up link
--   foreign     acknowledge input holds a foreign retry this cycle, 1 or 3 behind
--               ack_ptr, or 1 or 3 ahead of high_ptr
ruleset arrive: boolean; ready: boolean; room: boolean; take: boolean;
        foreign: 0..4 do
rule "clock"
  (ready -> egress_valid & down_count < link_depth) &
  (room -> retire_valid) &
  (take -> up_count > 0) &
  (foreign != 0 -> !ack_valid)
==>
var
  present: boolean;
  genuine: boolean;
  value: seq_t;
  retry: boolean;
  accept: boolean;
  go_back: boolean;
  egress_free: boolean;
  pop: boolean;
  bypass: boolean;
  send_read: boolean;
  retire_free: boolean;
  retire_want: boolean;
  from_window: boolean;
  retire_window: boolean;
  retire_read: boolean;
  land_send: boolean;
  land_retire: boolean;
  write_entry: entry_t;
  i: 0..link_depth;
begin
  -- acknowledge input
  present := ack_valid | foreign != 0;
  genuine := ack_valid;
  retry := false;
  if ack_valid then
    value := ack_in.seq;
    retry := ack_in.retry;
  elsif foreign != 0 then
    switch foreign
      case 1: value := (ack_ptr + seq_count - 1) % seq_count;
      case 2: value := (ack_ptr + seq_count - 3) % seq_count;
      case 3: value := (high_ptr + 1) % seq_count;
      else value := (high_ptr + 3) % seq_count;
    endswitch;
    retry := true;
  endif;
  accept := present & distance(ack_ptr, value) <= distance(ack_ptr, high_ptr);
  if present then
    if genuine then
      assert accept "partner acknowledgement dropped";
    else
      assert !accept "foreign acknowledgement taken";
    endif;
  endif;

  -- an acknowledge past send_ptr also restarts sending there, because the
  -- entries below it may already be retired and their slots written again
  go_back := accept & (retry | distance(ack_ptr, value) > distance(ack_ptr, send_ptr));

  -- decisions
  egress_free := !egress_valid | ready;
  pop := prefetch_count > 0 & egress_free & !go_back;
  bypass := issue_valid & send_ptr = wr_ptr & prefetch_count = 0 &
            read_kind != sending & !go_back & egress_free;
  send_read := send_ptr != wr_ptr & !go_back &
               prefetch_count + (read_kind = sending ? 1 : 0) - (pop ? 1 : 0) < prefetch_depth;
  retire_free := !retire_valid | room;
  retire_want := ret_ptr != ack_ptr & retire_free & read_kind != retiring;
  from_window := distance(ret_ptr, wr_ptr) <= window_size;
  retire_window := retire_want & from_window;
  retire_read := retire_want & !from_window & !send_read;
  land_send := read_kind = sending & !go_back;
  land_retire := read_kind = retiring;
  write_entry := wr_ptr % entries;

  -- egress and prefetch
  if ready then
    down[down_count] := egress;
    down_count := down_count + 1;
  endif;
  if pop then
    egress := prefetch[0];
    egress_valid := true;
    for j: 0..prefetch_depth - 1 do
      if j + 1 < prefetch_depth then
        prefetch[j] := prefetch[j + 1];
      else
        undefine prefetch[j];
      endif;
    endfor;
    prefetch_count := prefetch_count - 1;
  elsif bypass then
    egress.seq := wr_ptr;
    egress.tag := tag_of(wr_ptr);
    egress_valid := true;
    advance_send();
  elsif ready then
    egress_valid := false;
    undefine egress;
  endif;

  -- read data lands
  if land_send then
    assert prefetch_count < prefetch_depth "prefetch overflow";
    prefetch[prefetch_count].seq := read_seq;
    prefetch[prefetch_count].tag := read_data;
    prefetch_count := prefetch_count + 1;
  endif;
  if land_retire then
    assert read_data = tag_of(read_seq) "retired with the wrong handle";
  endif;

  -- retirement from the handle window
  if retire_window then
    assert partner_has(ret_ptr) "retired before the partner has it";
    assert window[ret_ptr % window_size] = tag_of(ret_ptr) "retired with the wrong handle";
    undefine window[ret_ptr % window_size];
    undefine replay[ret_ptr % entries];
    ret_ptr := next(ret_ptr);
  endif;

  -- read issue
  if send_read then
    read_kind := sending;
    read_seq := send_ptr;
    if issue_valid & send_ptr % entries = write_entry then
      undefine read_data;
    else
      read_data := replay[send_ptr % entries];
    endif;
    advance_send();
  elsif retire_read then
    assert partner_has(ret_ptr) "retired before the partner has it";
    read_kind := retiring;
    read_seq := ret_ptr;
    if issue_valid & ret_ptr % entries = write_entry then
      undefine read_data;
    else
      read_data := replay[ret_ptr % entries];
    endif;
    undefine replay[ret_ptr % entries];
    ret_ptr := next(ret_ptr);
  else
    read_kind := idle;
    undefine read_seq;
    undefine read_data;
  endif;

  -- acknowledge and go back
  if accept then
    ack_ptr := value;
  endif;
  if go_back then
    send_ptr := value;
    undefine prefetch;
    prefetch_count := 0;
  endif;

  -- retirement register
  retired := retire_window | retire_read;
  retire_valid := (retire_valid & !room) | retire_window | land_retire;

  -- replay write
  if issue_valid then
    assert distance(ret_ptr, wr_ptr) < entries "entry overwritten before retirement";
    assert isundefined(replay[write_entry]) "entry overwritten before retirement";
    replay[write_entry] := tag_of(wr_ptr);
    window[wr_ptr % window_size] := tag_of(wr_ptr);
    if wr_ptr = seq_count - 1 then
      wr_lap := !wr_lap;
    endif;
    wr_ptr := next(wr_ptr);
  endif;

  -- issue register
  issue_valid := arrive & distance(ret_ptr, wr_ptr) < entries;

  -- acknowledge register
  if take then
    ack_in := up[0];
    ack_valid := true;
    for j: 0..link_depth - 1 do
      if j + 1 < link_depth then
        up[j] := up[j + 1];
      else
        undefine up[j];
      endif;
    endfor;
    up_count := up_count - 1;
  else
    ack_valid := false;
    undefine ack_in;
  endif;
end;
end;

-- partner: takes the expected descriptor or reports it damaged, drops the rest
ruleset damaged: boolean do
rule "partner receives"
  down_count > 0 & (damaged -> down[0].seq = expected)
==>
var
  word: descriptor_t;
begin
  word := down[0];
  for j: 0..link_depth - 1 do
    if j + 1 < link_depth then
      down[j] := down[j + 1];
    else
      undefine down[j];
    endif;
  endfor;
  down_count := down_count - 1;

  if damaged then
    nak_due := true;
    nak_sent := true;
  elsif word.seq = expected then
    assert word.tag = (expected + (expected_lap ? seq_count : 0)) % tag_count
      "descriptor with the wrong handle";
    if expected = seq_count - 1 then
      expected_lap := !expected_lap;
    endif;
    expected := next(expected);
    nak_sent := false;
    ack_due := true;
  elsif !nak_sent then
    nak_due := true;
    nak_sent := true;
  endif;
end;
end;

-- cumulative acknowledge, retry when a descriptor was damaged or out of order,
-- and at other times by choice
ruleset retry: boolean do
rule "partner acknowledges"
  up_count < link_depth & (ack_due | nak_due) & (retry -> !nak_due)
==>
begin
  up[up_count].seq := expected;
  up[up_count].retry := retry | nak_due;
  up_count := up_count + 1;
  ack_due := false;
  nak_due := false;
end;
end;

invariant "pointer order"
  distance(ret_ptr, ack_ptr) <= distance(ret_ptr, high_ptr) &
  distance(ret_ptr, high_ptr) <= distance(ret_ptr, wr_ptr) &
  distance(ret_ptr, wr_ptr) <= entries;

invariant "send_ptr inside the window"
  distance(ack_ptr, send_ptr) <= distance(ack_ptr, high_ptr);

invariant "partner inside the window"
  distance(ack_ptr, expected) <= distance(ack_ptr, high_ptr);

liveness "retirement always goes on"
  retired | ret_ptr = wr_ptr;
