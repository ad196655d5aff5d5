const
  seq_count: 8;
  entries: 4;
  prefetch_depth: 2;
  order_depth: 4;
  tag_count: 16;
  link_depth: 1;
  retry_window_check: true;
  down_held_count: true;
  down_withdraw: true;

type
  fixed_t: enum { bit_free, bit_clear, bit_set };
  seq_t: 0..seq_count - 1;
  entry_t: 0..entries - 1;
  slot_t: 0..prefetch_depth - 1;
  tag_t: 0..tag_count - 1;

  descriptor_t: record
    seq: seq_t;
    tag: tag_t;
  end;

  ack_t: record
    seq: seq_t;
    retry: boolean;
  end;

var
  -- low in the cycle after an edge that reset the link
  ack_ready: boolean;

  -- port pointers
  wr_ptr: seq_t;
  send_ptr: seq_t;
  fetch_ptr: seq_t;
  high_ptr: seq_t;
  ack_ptr: seq_t;

  -- issue input of this cycle, written at the next edge, and the issue
  -- register, which holds entry wr_ptr - 1
  issue_valid: boolean;
  issue_held: boolean;
  replay: array [entry_t] of tag_t;

  -- acknowledgement register
  ack_held: boolean;
  ack_in: ack_t;
  ack_advance: 0..entries;
  rewind: boolean;

  -- read port, data valid in the cycle after the read edge
  fetch_pending: boolean;
  retry_pending: boolean;
  head_made: boolean;
  read_slot: slot_t;
  read_data: tag_t;

  -- first resent entry at the last edge
  head_sent: boolean;
  head_parked: boolean;

  -- prefetch entries indexed by seq[0]
  prefetch: array [slot_t] of tag_t;
  prefetch_count: 0..prefetch_depth;
  egress_valid: boolean;
  egress: descriptor_t;

  -- slice retirement, seen from this port: order_head is the port's entry at
  -- the head of the order FIFO and acked the port's count. The earlier writes
  -- in the FIFO ahead of order_head were written before the port's link was
  -- last reset
  earlier: 0..order_depth;
  order_head: seq_t;
  acked: 0..order_depth;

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
  -- wr_ptr and expected to that range. ack_genuine marks a partner word in the
  -- acknowledgement register, read_met_write a read whose row was written at
  -- its edge, wire_next the number the eg_ pins must carry next and
  -- old_pending an old descriptor still allowed after a restart.
  -- egress_discarded marks an egress register that kept its descriptor
  -- through a link reset, and down_fixed a PORT_DOWN bit that no longer
  -- changes, so that a deadlock cannot be left by changing it
  wr_lap: boolean;
  expected_lap: boolean;
  ack_genuine: boolean;
  read_met_write: boolean;
  wire_next: seq_t;
  old_pending: boolean;
  egress_discarded: boolean;
  down_fixed: fixed_t;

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
  return behind >= 1 & behind <= order_depth;
end;

function same_row(a: seq_t; b: seq_t): boolean;
begin
  return a % entries = b % entries;
end;

procedure use_read_data();
begin
  assert !read_met_write "read data that met a write used";
  assert !isundefined(read_data) "descriptor loaded with the wrong handle";
end;

procedure check_load(s: seq_t; t: tag_t);
begin
  assert t = tag_of(s) "descriptor loaded with the wrong handle";
end;

-- the port and its partner behave alike under a shift of every sequence
-- number by k, with the handles shifted by k modulo 16, so each state is
-- stored with ack_ptr at 0
function shift_seq(s: seq_t; k: seq_t): seq_t;
begin
  return (s + seq_count - k) % seq_count;
end;

function shift_tag(t: tag_t; k: seq_t): tag_t;
begin
  return (t + tag_count - k) % tag_count;
end;

procedure rotate(k: seq_t);
var
  old_replay: array [entry_t] of tag_t;
  old_prefetch: array [slot_t] of tag_t;
  full: 0..tag_count - 1;
begin
  full := shift_tag(wr_ptr + (wr_lap ? seq_count : 0), k);
  wr_ptr := full % seq_count;
  wr_lap := full >= seq_count;
  full := shift_tag(expected + (expected_lap ? seq_count : 0), k);
  expected := full % seq_count;
  expected_lap := full >= seq_count;
  send_ptr := shift_seq(send_ptr, k);
  fetch_ptr := shift_seq(fetch_ptr, k);
  high_ptr := shift_seq(high_ptr, k);
  ack_ptr := shift_seq(ack_ptr, k);
  order_head := shift_seq(order_head, k);
  wire_next := shift_seq(wire_next, k);

  old_replay := replay;
  for e: entry_t do
    if isundefined(old_replay[e]) then
      undefine replay[(e + seq_count - k) % entries];
    else
      replay[(e + seq_count - k) % entries] := shift_tag(old_replay[e], k);
    endif;
  endfor;
  old_prefetch := prefetch;
  for slot: slot_t do
    if isundefined(old_prefetch[slot]) then
      undefine prefetch[(slot + seq_count - k) % prefetch_depth];
    else
      prefetch[(slot + seq_count - k) % prefetch_depth] := shift_tag(old_prefetch[slot], k);
    endif;
  endfor;
  if !isundefined(read_slot) then
    read_slot := (read_slot + seq_count - k) % prefetch_depth;
  endif;
  if !isundefined(read_data) then
    read_data := shift_tag(read_data, k);
  endif;

  if ack_held then
    ack_in.seq := shift_seq(ack_in.seq, k);
  endif;
  if egress_valid then
    egress.seq := shift_seq(egress.seq, k);
    egress.tag := shift_tag(egress.tag, k);
  endif;
  for j: 0..link_depth - 1 do
    if j < down_count then
      down[j].seq := shift_seq(down[j].seq, k);
      down[j].tag := shift_tag(down[j].tag, k);
    endif;
    if j < up_count then
      up[j].seq := shift_seq(up[j].seq, k);
    endif;
  endfor;
end;

startstate
begin
  ack_ready := true;
  wr_ptr := 0;
  send_ptr := 0;
  fetch_ptr := 0;
  high_ptr := 0;
  ack_ptr := 0;
  issue_valid := false;
  issue_held := false;
  undefine replay;
  ack_held := false;
  undefine ack_in;
  ack_advance := 0;
  rewind := false;
  fetch_pending := false;
  retry_pending := false;
  head_made := false;
  undefine read_slot;
  undefine read_data;
  head_sent := false;
  head_parked := false;
  undefine prefetch;
  prefetch_count := 0;
  egress_valid := false;
  undefine egress;
  earlier := 0;
  order_head := 0;
  acked := 0;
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
  ack_genuine := false;
  read_met_write := false;
  wire_next := 0;
  old_pending := false;
  egress_discarded := false;
  down_fixed := bit_free;
end;

-- one clock edge of the port, with the inputs of the cycle before it
--   arrive      issue input for the next cycle, if the port and the order FIFO
--               have room
--   ready       eg_ready
--   take        the ack_ pins carry the head of the up link
--   foreign     the ack_ pins carry a foreign retry, 1 or 3 behind ack_ptr or
--               1 or 3 ahead of high_ptr as the window is checked
--   port_down   PORT_DOWN in the cycle before, which resets the link state
--   head_waits  other members hold an earlier write at the head of the order
--               FIFO, so nothing retires
-- a word taken from the ack_ pins at an edge that resets the link leaves the
-- same state as none, so none is taken there
ruleset arrive: boolean; ready: boolean; take: boolean; foreign: 0..4;
        port_down: boolean; head_waits: boolean do
rule "clock"
  (head_waits -> earlier > 0) &
  (port_down -> !take & foreign = 0) &
  (down_fixed = bit_clear -> !port_down) &
  (down_fixed = bit_set -> port_down) &
  (ready -> egress_valid & down_count < link_depth) &
  (take -> up_count > 0) &
  (foreign != 0 -> !take) &
  (take | foreign != 0 -> ack_ready)
==>
var
  held_seq: seq_t;
  ack_offset: seq_t;
  ack_take: boolean;
  retry_take: boolean;
  retry_hold: boolean;
  rewind_request: boolean;
  fetch_point: seq_t;
  head_issue: boolean;
  head_ready: boolean;
  head_take: boolean;
  head_read: boolean;
  follow_seq: seq_t;
  follow_read: boolean;
  fetch_restart: seq_t;
  send_base: seq_t;
  fetch_base: seq_t;
  prefetch_base: 0..prefetch_depth;
  landing: boolean;
  eg_open: boolean;
  eg_free: boolean;
  issue_next: boolean;
  bypass_ready: boolean;
  load_prefetch: boolean;
  load_read: boolean;
  eg_load: boolean;
  prefetch_pop: boolean;
  prefetch_push: boolean;
  fetch_bypass_held: boolean;
  fetch_bypass_free: boolean;
  fetch_backlog: boolean;
  fetch_read_held: boolean;
  fetch_read_free: boolean;
  fetch_bypass: boolean;
  fetch_read: boolean;
  fetch_granted: boolean;
  fetch_advance: boolean;
  high_step: boolean;
  ack_after_edge: seq_t;
  high_after_edge: seq_t;
  pin_valid: boolean;
  pin: ack_t;
  pin_retry: boolean;
  pin_clean: boolean;
  read_enable: boolean;
  read_seq: seq_t;
  old_words: 0..2;
  s: seq_t;
  retire: 0..2;
begin
  held_seq := (wr_ptr + seq_count - 1) % seq_count;

  -- acknowledgement register and window
  ack_take := false;
  retry_take := false;
  retry_hold := false;
  rewind_request := false;
  undefine ack_offset;
  if rewind then
    fetch_point := ack_ptr;
  else
    fetch_point := fetch_ptr;
  endif;
  if ack_held then
    ack_offset := distance(ack_ptr, ack_in.seq);
    ack_take := ack_offset <= distance(ack_ptr, high_ptr);
    retry_take := ack_take & ack_in.retry;
    retry_hold := ack_in.retry;
    rewind_request := ack_take & (ack_in.retry | ack_offset > distance(ack_ptr, fetch_point));
    if ack_genuine then
      assert ack_take "partner acknowledgement dropped";
    else
      assert !ack_take "foreign acknowledgement taken";
    endif;
  endif;

  -- first resent entry, from the read of the last edge or the issue register
  head_issue := false;
  undefine follow_seq;
  follow_read := false;
  if retry_hold then
    head_issue := issue_held & held_seq = ack_in.seq;
    follow_seq := next(ack_in.seq);
    follow_read := (head_made | head_issue) & follow_seq != wr_ptr &
                   !(issue_valid & same_row(follow_seq, wr_ptr));
  endif;
  head_ready := retry_hold & (head_made | head_issue);
  if retry_window_check then
    head_take := retry_take & head_ready;
  else
    head_take := head_ready;
  endif;
  head_read := head_take & head_made;

  -- restart one edge after the acknowledgement register
  if retry_pending then
    fetch_restart := (ack_ptr + 2) % seq_count;
  elsif head_sent | head_parked then
    fetch_restart := next(ack_ptr);
  else
    fetch_restart := ack_ptr;
  endif;
  if rewind then
    send_base := head_sent ? next(ack_ptr) : ack_ptr;
    fetch_base := fetch_restart;
    prefetch_base := head_parked ? 1 : 0;
    landing := retry_pending;
  else
    send_base := send_ptr;
    fetch_base := fetch_ptr;
    prefetch_base := prefetch_count;
    landing := fetch_pending;
  endif;

  -- egress and read port decisions, both ways of eg_ready
  assert !(retry_hold & landing) "read landing beside a retry";
  eg_open := !egress_valid | ready;
  eg_free := eg_open & !retry_hold;
  issue_next := issue_held & fetch_base = held_seq & !landing;
  bypass_ready := issue_next & send_base = held_seq;
  load_prefetch := prefetch_base != 0;
  load_read := prefetch_base = 0 & landing;
  eg_load := eg_free & (load_prefetch | load_read | bypass_ready);
  prefetch_pop := eg_free & load_prefetch;

  fetch_bypass_held := issue_next & prefetch_base < prefetch_depth;
  fetch_bypass_free := fetch_bypass_held & !bypass_ready;
  fetch_backlog := fetch_base != wr_ptr & !retry_hold;
  fetch_read_held := fetch_backlog & prefetch_base + (landing ? 1 : 0) < prefetch_depth &
                     !fetch_bypass_held;
  fetch_read_free := fetch_backlog & !bypass_ready & !fetch_bypass_free;
  fetch_bypass := eg_free ? fetch_bypass_free : fetch_bypass_held;
  fetch_read := eg_free ? fetch_read_free : fetch_read_held;
  prefetch_push := (landing & !(eg_free & load_read)) | fetch_bypass;

  high_step := eg_load & send_base = high_ptr;
  if eg_open & head_take then
    high_step := high_step | ack_in.seq = high_ptr;
  endif;
  if ack_take then
    ack_after_edge := ack_in.seq;
  else
    ack_after_edge := ack_ptr;
  endif;
  high_after_edge := high_step ? next(high_ptr) : high_ptr;

  -- ack_ pins of this cycle
  pin_valid := take | foreign != 0;
  undefine pin;
  if take then
    pin := up[0];
  elsif foreign != 0 then
    switch foreign
      case 1: pin.seq := (ack_after_edge + seq_count - 1) % seq_count;
      case 2: pin.seq := (ack_after_edge + seq_count - 3) % seq_count;
      case 3: pin.seq := (high_after_edge + 1) % seq_count;
      else pin.seq := (high_after_edge + 3) % seq_count;
    endswitch;
    pin.retry := true;
  endif;
  pin_retry := pin_valid & pin.retry;
  pin_clean := false;
  if pin_retry then
    pin_clean := pin.seq != (issue_valid ? next(wr_ptr) : wr_ptr) &
                 !(issue_valid & same_row(pin.seq, wr_ptr));
  endif;

  -- a retry on the pins takes the read port from a sending read
  fetch_granted := fetch_read & !pin_retry;
  fetch_advance := (eg_free ? (bypass_ready | fetch_bypass_free) : fetch_bypass_held) | fetch_granted;
  read_enable := pin_retry | follow_read | fetch_read;
  undefine read_seq;
  if pin_retry then
    read_seq := pin.seq;
  elsif retry_hold then
    read_seq := follow_seq;
  elsif fetch_read then
    read_seq := fetch_base;
  endif;

  -- eg_ pins: old descriptors, then every descriptor in order
  if ready then
    assert !egress_discarded "descriptor sent after it was discarded";
    if old_pending then
      old_pending := false;
    else
      assert egress.seq = wire_next "descriptor out of order";
      wire_next := next(wire_next);
    endif;
    down[down_count] := egress;
    down_count := down_count + 1;
  endif;

  -- egress register
  if eg_load then
    if load_prefetch then
      egress.tag := prefetch[send_base % prefetch_depth];
    elsif load_read then
      use_read_data();
      egress.tag := read_data;
    else
      egress.tag := tag_of(held_seq);
    endif;
    egress.seq := send_base;
    egress_valid := true;
    egress_discarded := false;
    check_load(egress.seq, egress.tag);
  elsif eg_open & head_take then
    if head_read then
      use_read_data();
      egress.tag := read_data;
    else
      egress.tag := tag_of(held_seq);
    endif;
    egress.seq := ack_in.seq;
    egress_valid := true;
    egress_discarded := false;
    check_load(egress.seq, egress.tag);
  elsif ready then
    egress_valid := false;
    egress_discarded := false;
    undefine egress;
  endif;

  -- prefetch buffer
  if prefetch_pop then
    undefine prefetch[send_base % prefetch_depth];
  endif;
  if landing & !(eg_free & load_read) then
    use_read_data();
    prefetch[read_slot] := read_data;
  endif;
  if fetch_bypass then
    prefetch[held_seq % prefetch_depth] := tag_of(held_seq);
  endif;
  if !eg_open & head_take then
    if head_read then
      use_read_data();
      prefetch[ack_in.seq % prefetch_depth] := read_data;
    else
      prefetch[ack_in.seq % prefetch_depth] := tag_of(held_seq);
    endif;
  endif;
  assert prefetch_base + (prefetch_push ? 1 : 0) - (prefetch_pop ? 1 : 0) <= prefetch_depth
    "prefetch overflow";
  prefetch_count := prefetch_base + (prefetch_push ? 1 : 0) - (prefetch_pop ? 1 : 0);

  -- read issue, X for a row written at the same edge
  read_met_write := false;
  undefine read_data;
  undefine read_slot;
  if read_enable then
    read_slot := read_seq % prefetch_depth;
    if issue_valid & same_row(read_seq, wr_ptr) then
      read_met_write := true;
    elsif !isundefined(replay[read_seq % entries]) then
      read_data := replay[read_seq % entries];
    endif;
  endif;

  -- slice retirement counts the acknowledgements of the previous edge
  if head_waits then
    retire := 0;
  elsif acked < 2 then
    retire := acked;
  else
    retire := 2;
  endif;
  for j: 1..2 do
    if j <= retire then
      if earlier > 0 then
        earlier := earlier - 1;
      else
        assert order_head != ack_ptr "retired before acknowledgement";
        assert partner_has(order_head) "retired before the partner has it";
        order_head := next(order_head);
      endif;
    endif;
  endfor;
  acked := acked - retire + ack_advance;

  -- acknowledgement frees entries. While down, every entry held and the one
  -- being written count as acknowledged, and their writes become earlier ones.
  ack_advance := 0;
  if port_down then
    if down_held_count then
      ack_advance := distance(ack_ptr, wr_ptr) + (issue_valid ? 1 : 0);
    else
      ack_advance := issue_valid ? 1 : 0;
    endif;
    earlier := earlier + distance(order_head, wr_ptr) + (issue_valid ? 1 : 0);
  elsif ack_take then
    for j: 0..entries - 1 do
      if j < ack_offset then
        s := (ack_ptr + j) % seq_count;
        assert !isundefined(replay[s % entries]) "entry freed twice";
        undefine replay[s % entries];
      endif;
    endfor;
    ack_advance := ack_offset;
  endif;

  -- replay write, whose row is dead while down
  if issue_valid & !port_down then
    assert distance(ack_after_edge, wr_ptr) < entries "entry overwritten before acknowledgement";
    assert isundefined(replay[wr_ptr % entries]) "entry overwritten before acknowledgement";
    replay[wr_ptr % entries] := tag_of(wr_ptr);
    if wr_ptr = seq_count - 1 then
      wr_lap := !wr_lap;
    endif;
    wr_ptr := next(wr_ptr);
  endif;

  -- pointers and control
  ack_ptr := ack_after_edge;
  high_ptr := high_after_edge;
  send_ptr := (send_base + (eg_load ? 1 : 0)) % seq_count;
  fetch_ptr := (fetch_base + (fetch_advance ? 1 : 0)) % seq_count;
  issue_held := issue_valid;
  fetch_pending := fetch_granted;
  retry_pending := follow_read & !pin_retry;
  head_made := pin_retry & pin_clean;
  head_sent := eg_open & head_take;
  head_parked := !eg_open & head_take;
  rewind := rewind_request;

  -- a restart allows the descriptor in the egress register after the
  -- acknowledgement edge, and without a retry the next one too
  if rewind_request & !port_down then
    old_words := (ready ? 1 : 0) + ((egress_valid & !head_sent) ? 1 : 0);
    assert old_words <= (ack_in.retry ? 1 : 2) "more old descriptors than the interface allows";
    old_pending := egress_valid & !head_sent;
    wire_next := ack_in.seq;
  endif;

  -- acknowledgement register
  ack_held := pin_valid;
  ack_genuine := take;
  if pin_valid then
    ack_in := pin;
  else
    undefine ack_in;
  endif;
  if take then
    for j: 0..link_depth - 1 do
      if j + 1 < link_depth then
        up[j] := up[j + 1];
      else
        undefine up[j];
      endif;
    endfor;
    up_count := up_count - 1;
  endif;

  -- link reset while down. The replay rows keep stale data in the RTL and
  -- are undefined here, so that a read of them is caught. The partner is
  -- held in reset, which empties both links, and expects 0 when released.
  if port_down then
    wr_ptr := 0;
    wr_lap := false;
    send_ptr := 0;
    fetch_ptr := 0;
    high_ptr := 0;
    ack_ptr := 0;
    order_head := 0;
    issue_held := false;
    ack_held := false;
    undefine ack_in;
    ack_genuine := false;
    fetch_pending := false;
    retry_pending := false;
    head_made := false;
    head_sent := false;
    head_parked := false;
    rewind := false;
    prefetch_count := 0;
    if down_withdraw then
      egress_valid := false;
      undefine egress;
    endif;
    egress_discarded := egress_valid;
    undefine replay;

    expected := 0;
    expected_lap := false;
    nak_sent := false;
    nak_due := false;
    ack_due := false;
    undefine down;
    down_count := 0;
    undefine up;
    up_count := 0;
    wire_next := 0;
    old_pending := false;
  endif;
  ack_ready := !port_down;

  -- issue input, needs port room and order FIFO room
  issue_valid := arrive & distance(ack_ptr, wr_ptr) < entries &
                 earlier + distance(order_head, wr_ptr) < order_depth;

  -- registers that the restart overrides, and prefetch entries outside the
  -- buffer, are never read, so they are cleared to keep the state space down
  if rewind then
    send_ptr := ack_ptr;
    fetch_ptr := ack_ptr;
    prefetch_count := 0;
    fetch_pending := false;
  else
    retry_pending := false;
    head_sent := false;
    head_parked := false;
  endif;
  for slot: slot_t do
    if rewind then
      if !(head_parked & ack_ptr % prefetch_depth = slot) then
        undefine prefetch[slot];
      endif;
    elsif prefetch_count = 0 | (prefetch_count = 1 & send_ptr % prefetch_depth != slot) then
      undefine prefetch[slot];
    endif;
  endfor;
  if !(fetch_pending | retry_pending | head_made) then
    read_met_write := false;
    undefine read_data;
    undefine read_slot;
  endif;

  -- every sequence number is taken relative to ack_ptr
  rotate(ack_ptr);
end;
end;

-- a bit fixed at 1 is fixed after an edge that reset the link, because every
-- state before that edge leads to such a state
ruleset bit: boolean do
rule "PORT_DOWN fixed"
  down_fixed = bit_free & (bit -> !ack_ready)
==>
begin
  down_fixed := bit ? bit_set : bit_clear;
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
  distance(ack_ptr, high_ptr) <= distance(ack_ptr, wr_ptr) &
  distance(ack_ptr, wr_ptr) <= entries &
  distance(order_head, ack_ptr) <= distance(order_head, wr_ptr) &
  earlier + distance(order_head, wr_ptr) <= order_depth;

-- send_ptr may lag ack_ptr while acknowledged entries already taken still leave
invariant "send and fetch pointers"
  distance(ack_ptr, fetch_ptr) <= distance(ack_ptr, wr_ptr) &
  distance(send_ptr, fetch_ptr) <= prefetch_depth &
  distance(send_ptr, high_ptr) <= distance(send_ptr, wr_ptr);

invariant "taken entries in the prefetch buffer or the read in flight"
  !rewind -> distance(send_ptr, fetch_ptr) = prefetch_count + (fetch_pending ? 1 : 0);

invariant "partner inside the window"
  distance(ack_ptr, expected) <= distance(ack_ptr, high_ptr);

invariant "every entry counted once, acknowledged or discarded"
  earlier + distance(order_head, ack_ptr) = acked + ack_advance;

invariant "acknowledged entries freed"
  forall s: seq_t do
    distance(ack_ptr, s) < distance(ack_ptr, wr_ptr) ->
      (!isundefined(replay[s % entries]) & replay[s % entries] = tag_of(s))
  endforall &
  forall e: entry_t do
    !isundefined(replay[e]) ->
      distance(ack_ptr, (ack_ptr + (e + entries - ack_ptr % entries) % entries) % seq_count)
        < distance(ack_ptr, wr_ptr)
  endforall;

liveness "retirement always goes on"
  down_fixed = bit_free | (earlier = 0 & order_head = wr_ptr);
