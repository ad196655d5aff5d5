const
  ports: 2;
  banks: 1;
  slice_depth: 2;
  top_depth: 2;
  queue_depth: 2;
  ack_max: 2;
  down_choice: ack_max + 1;

  -- widths of the counts, clog2(depth + 3) bits as in the RTL
  acked_max: 7;
  done_max: 7;

  both_check: true;
  down_held_count: true;
  -- liveness is checked apart, at slice_depth and top_depth 1
  liveness_check: false;
  same_bank_check: true;

  writes_max: top_depth + 2;
  masks: 4;
  no_write: masks * banks;
  bank_sets: 2;

type
  -- slice 0 is held in full, slice 1 only as its retirements
  slice_t: 0..1;
  port_t: scalarset(ports);
  bank_t: 0..banks - 1;
  head_t: 0..1;
  queue_index_t: 0..queue_depth - 1;
  ack_t: 0..ack_max;
  choice_t: 0..down_choice;
  advance_t: 0..writes_max;

  -- the tag, issue order modulo 2, stands for handle and count
  tag_t: scalarset(2);

  members_t: array [port_t] of boolean;

  top_entry_t: record
    tag: tag_t;
    bank: bank_t;
    slices: array [slice_t] of boolean;
  end;

  -- ghost record of a write from its top push to its top retirement, with its
  -- members and acknowledgements in slice 0 until that slice retires it
  write_t: record
    bank: bank_t;
    slices: array [slice_t] of boolean;
    retired: array [slice_t] of boolean;
    members: members_t;
    acked: members_t;
  end;

var
  -- slice 0
  held: boolean;
  held_members: members_t;
  slice_store: array [0..slice_depth - 1] of members_t;
  slice_level: 0..slice_depth;
  slice_valid: array [head_t] of boolean;
  slice_stage: array [head_t] of members_t;
  acked: array [port_t] of 0..acked_max;
  advance: array [port_t] of advance_t;

  -- dec_valid of both slices
  dec_valid: array [slice_t] of array [head_t] of boolean;

  -- top
  top_store: array [0..top_depth - 1] of top_entry_t;
  top_level: 0..top_depth;
  top_valid: array [head_t] of boolean;
  top_stage: array [head_t] of top_entry_t;
  retired: array [slice_t] of array [head_t] of boolean;
  done: array [slice_t] of 0..done_max;

  -- bank queues
  queue_store: array [bank_t] of array [queue_index_t] of tag_t;
  queue_head: array [bank_t] of queue_index_t;
  queue_tail: array [bank_t] of queue_index_t;
  occupied: array [bank_t] of 0..queue_depth;

  -- ghost state: writes in issue order with the tag of the oldest, whether the
  -- youngest is still in the slice input registers, the decrements each
  -- bank queue should hold, and PORT_DOWN bits that no longer change, so that
  -- the liveness check cannot leave a deadlock by changing them
  writes: array [0..writes_max - 1] of write_t;
  write_count: 0..writes_max;
  oldest_tag: tag_t;
  in_input: boolean;
  unacked: array [port_t] of 0..writes_max;
  other_waiting: 0..writes_max;
  expected: array [bank_t] of array [queue_index_t] of tag_t;
  down_fixed: boolean;
  fixed_down: array [port_t] of boolean;

function same_members(a: members_t; b: members_t): boolean;
begin
  return forall p: port_t do a[p] = b[p] endforall;
end;

function tag_of(i: 0..writes_max): tag_t;
var
  other: tag_t;
begin
  for t: tag_t do
    if t != oldest_tag then
      other := t;
    endif;
  endfor;
  return i % 2 = 0 ? oldest_tag : other;
end;

-- choices of the clock rule, one per port in loop order
function choice(index: 0..ports - 1; first: choice_t; second: choice_t): choice_t;
begin
  return index = 0 ? first : second;
end;

-- a port is taken down only where that differs from an advance of 0, unless
-- its bit is fixed
function acks_open(first: choice_t; second: choice_t): boolean;
var
  index: 0..ports;
  open: boolean;
  c: choice_t;
  writing: boolean;
begin
  index := 0;
  open := true;
  for p: port_t do
    c := choice(index, first, second);
    writing := held;
    if held then
      writing := held_members[p];
    endif;
    if c != down_choice & c > unacked[p] then
      open := false;
    endif;
    if down_fixed then
      if (c = down_choice) != fixed_down[p] then
        open := false;
      endif;
    elsif c = down_choice & unacked[p] = 0 & !writing then
      open := false;
    endif;
    index := index + 1;
  endfor;
  return open;
end;

function entry_matches(e: top_entry_t; i: 0..writes_max - 1): boolean;
begin
  return e.tag = tag_of(i) & e.bank = writes[i].bank &
         forall s: slice_t do e.slices[s] = writes[i].slices[s] endforall;
end;

-- member masks, bit 2 for slice 1 and bits 1 and 0 for the ports of slice 0:
-- both ports of slice 0 alone, slice 1 alone, and one port of slice 0 with slice 1
function mask_bits(kind: 0..masks - 1): 1..7;
begin
  return kind = 0 ? 3 : kind + 3;
end;

function popped_bank(popped: 0..bank_sets - 1; b: bank_t): boolean;
var
  bits: 0..bank_sets - 1;
begin
  bits := popped;
  for i: 0..banks - 1 do
    if i < b then
      bits := bits / 2;
    endif;
  endfor;
  return bits % 2 = 1;
end;

function queue_next(i: queue_index_t): queue_index_t;
begin
  return (i + 1) % queue_depth;
end;

function stage_count(v: array [head_t] of boolean): 0..2;
begin
  return (v[0] ? 1 : 0) + (v[1] ? 1 : 0);
end;

function written(i: 0..writes_max - 1): boolean;
begin
  return !(in_input & i = write_count - 1);
end;

-- writes a slice has taken and not retired
function slice_held(s: slice_t): 0..writes_max;
var
  total: 0..writes_max;
begin
  total := 0;
  for i: 0..writes_max - 1 do
    if i < write_count then
      if writes[i].slices[s] & !writes[i].retired[s] & written(i) then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- index of the k-th oldest write that slice 0 holds
function slice_entry(k: 0..writes_max): 0..writes_max;
var
  seen: 0..writes_max;
  found: 0..writes_max;
begin
  seen := 0;
  found := writes_max;
  for i: 0..writes_max - 1 do
    if i < write_count & found = writes_max then
      if writes[i].slices[0] & !writes[i].retired[0] then
        if seen = k then
          found := i;
        else
          seen := seen + 1;
        endif;
      endif;
    endif;
  endfor;
  return found;
end;

-- entries a port has acknowledged in writes slice 0 still holds, and written
-- entries it has not acknowledged
function acked_waiting(p: port_t): 0..writes_max;
var
  total: 0..writes_max;
begin
  total := 0;
  for i: 0..writes_max - 1 do
    if i < write_count then
      if writes[i].slices[0] & !writes[i].retired[0] then
        if writes[i].members[p] & writes[i].acked[p] then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

function ackable(p: port_t): 0..writes_max;
var
  total: 0..writes_max;
begin
  total := 0;
  for i: 0..writes_max - 1 do
    if i < write_count then
      if writes[i].slices[0] & !writes[i].retired[0] & written(i) then
        if writes[i].members[p] & !writes[i].acked[p] then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

-- writes a slice has retired that the top has not
function retired_waiting(s: slice_t): 0..writes_max;
var
  total: 0..writes_max;
begin
  total := 0;
  for i: 0..writes_max - 1 do
    if i < write_count then
      if writes[i].retired[s] then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- room for one more write, counting the write still in the slice input register
function room(): boolean;
begin
  return top_level < top_depth & slice_level + (held ? 1 : 0) < slice_depth;
end;

ruleset first_tag: tag_t do
startstate
begin
  held := false;
  undefine held_members;
  undefine slice_store;
  slice_level := 0;
  for k: head_t do
    slice_valid[k] := false;
    top_valid[k] := false;
  endfor;
  undefine slice_stage;
  for p: port_t do
    acked[p] := 0;
    advance[p] := 0;
    unacked[p] := 0;
  endfor;
  other_waiting := 0;

  for s: slice_t do
    for k: head_t do
      dec_valid[s][k] := false;
      retired[s][k] := false;
    endfor;
    done[s] := 0;
  endfor;

  undefine top_store;
  top_level := 0;
  undefine top_stage;

  for b: bank_t do
    undefine queue_store[b];
    queue_head[b] := 0;
    queue_tail[b] := 0;
    occupied[b] := 0;
    undefine expected[b];
  endfor;

  undefine writes;
  write_count := 0;
  oldest_tag := first_tag;
  in_input := false;
  down_fixed := false;
  undefine fixed_down;
end;
end;

-- one clock edge
--   write      members in slice 0, members in slice 1 and bank of a write
--              taken at this edge, no_write for none
--   ack0/1     new ack_advance of the ports of slice 0, or down_choice for a
--              port whose PORT_DOWN bit is set in the cycle before the edge
--   other      writes slice 1 retires at this edge
--   popped     the banks that take the head of their queue
ruleset write: 0..no_write; ack0: choice_t; ack1: choice_t; other: 0..2;
        popped: 0..bank_sets - 1 do
rule "clock"
  other <= other_waiting & (write = no_write | room()) &
  (popped = 0 | forall b: bank_t do !popped_bank(popped, b) | occupied[b] > 0 endforall) &
  acks_open(ack0, ack1)
==>
var
  new_advance: array [port_t] of advance_t;
  marked: array [port_t] of advance_t;
  pop: array [bank_t] of boolean;
  bits: 1..7;
  index: 0..ports;
  entry: top_entry_t;
  fresh: write_t;

  first_ok: boolean;
  both_ok: boolean;
  one: boolean;
  two: boolean;
  in_first: boolean;
  in_second: boolean;
  slice_first: boolean;
  slice_second: boolean;
  top_first: boolean;
  top_second: boolean;
  room_one: array [bank_t] of boolean;
  room_two: array [bank_t] of boolean;
  second_room: boolean;

  kept_two: boolean;
  kept_one: boolean;
  stored_one: boolean;
  stored_two: boolean;
  fetch_one: boolean;
  fetch_two: boolean;
  fetched: 0..2;
  level: 0..top_depth + 2;
  taken: 0..2;
  sum: 0..acked_max + writes_max + 2;
  found: 0..writes_max;
  left: 0..writes_max;
  removed: 0..2;

  push_first: boolean;
  push_second: boolean;
  tail_after_first: queue_index_t;
  rotated: array [queue_index_t] of tag_t;
  fill: 0..queue_depth + 2;
  next_members: array [head_t] of members_t;
  next_entry: array [head_t] of top_entry_t;
  next_valid: array [head_t] of boolean;
begin
  -- a port that is down counts its unacknowledged entries and the one being
  -- written as acknowledged
  index := 0;
  for p: port_t do
    if choice(index, ack0, ack1) = down_choice then
      marked[p] := unacked[p];
      if held then
        if held_members[p] then
          marked[p] := marked[p] + 1;
        endif;
      endif;
      new_advance[p] := down_held_count ? marked[p] : marked[p] - unacked[p];
    else
      new_advance[p] := choice(index, ack0, ack1);
      marked[p] := new_advance[p];
    endif;
    index := index + 1;
  endfor;
  for b: bank_t do
    pop[b] := popped_bank(popped, b);
  endfor;

  -- slice decision, from registers only
  first_ok := true;
  both_ok := true;
  for p: port_t do
    one := acked[p] >= 1;
    two := acked[p] >= 2;
    in_first := slice_valid[0] & slice_stage[0][p];
    in_second := slice_valid[1] & slice_stage[1][p];
    if in_first & !one then
      first_ok := false;
    endif;
    if in_first & in_second then
      if both_check then
        if !two then both_ok := false; endif;
      else
        if !one then both_ok := false; endif;
      endif;
    elsif (in_first | in_second) & !one then
      both_ok := false;
    endif;
  endfor;
  slice_first := slice_valid[0] & first_ok;
  slice_second := slice_first & slice_valid[1] & both_ok;

  -- top decision, queue room judged before this edge's pops
  for b: bank_t do
    room_one[b] := occupied[b] < queue_depth;
    room_two[b] := occupied[b] < queue_depth - 1;
  endfor;
  first_ok := true;
  both_ok := true;
  for s: slice_t do
    one := done[s] >= 1;
    two := done[s] >= 2;
    in_first := top_valid[0] & top_stage[0].slices[s];
    in_second := top_valid[1] & top_stage[1].slices[s];
    if in_first & !one then
      first_ok := false;
    endif;
    if in_first & in_second then
      if !two then both_ok := false; endif;
    elsif (in_first | in_second) & !one then
      both_ok := false;
    endif;
  endfor;
  top_first := top_valid[0] & first_ok & room_one[top_stage[0].bank];
  top_second := false;
  if top_first & top_valid[1] then
    if top_stage[0].bank = top_stage[1].bank & same_bank_check then
      second_room := room_two[top_stage[1].bank];
    else
      second_room := room_one[top_stage[1].bank];
    endif;
    top_second := both_ok & second_room;
  endif;

  -- top retirements against the ghost writes, before this edge's slice retirements
  removed := 0;
  for k: head_t do
    if k = 0 & top_first | k = 1 & top_second then
      assert write_count > k "top retired a write it never took";
      assert entry_matches(top_stage[k], k) "top retired out of issue order";
      for s: slice_t do
        assert !writes[k].slices[s] | writes[k].retired[s] "top retired a write before its slices";
      endfor;
      removed := removed + 1;
    endif;
  endfor;
  for i: 0..writes_max - 1 do
    if i + removed < write_count then
      writes[i] := writes[i + removed];
    elsif i < write_count then
      undefine writes[i];
    endif;
  endfor;
  write_count := write_count - removed;
  if removed = 1 then
    oldest_tag := tag_of(1);
  endif;

  -- slice 0 retirements against the ghost writes
  for k: head_t do
    if k = 0 & slice_first | k = 1 & slice_second then
      found := slice_entry(0);
      assert found < write_count & written(found) "slice retired a write it never took";
      assert same_members(slice_stage[k], writes[found].members) "slice retired out of issue order";
      for p: port_t do
        assert !writes[found].members[p] | writes[found].acked[p]
          "slice retired a write before every member acknowledged it";
      endfor;
      writes[found].retired[0] := true;
      undefine writes[found].members;
      undefine writes[found].acked;
    endif;
  endfor;

  -- slice 1 retirements, oldest first
  left := other;
  for i: 0..writes_max - 1 do
    if left > 0 & i < write_count then
      if writes[i].slices[1] & !writes[i].retired[1] then
        writes[i].retired[1] := true;
        left := left - 1;
      endif;
    endif;
  endfor;

  -- acknowledgements and discards of this edge, oldest entries first
  for p: port_t do
    left := marked[p];
    for i: 0..writes_max - 1 do
      if left > 0 & i < write_count then
        if writes[i].slices[0] & !writes[i].retired[0] then
          if writes[i].members[p] & !writes[i].acked[p] then
            writes[i].acked[p] := true;
            left := left - 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- top counts, from the dec_valid of the last edge
  for s: slice_t do
    taken := 0;
    if top_first & top_stage[0].slices[s] then taken := taken + 1; endif;
    if top_second & top_stage[1].slices[s] then taken := taken + 1; endif;
    sum := done[s] + (retired[s][0] ? 1 : 0) + (retired[s][1] ? 1 : 0);
    assert sum >= taken "retired count below zero";
    assert sum - taken <= done_max "retired count exceeds its width";
    done[s] := sum - taken;
  endfor;
  retired := dec_valid;

  -- slice 0 counts
  for p: port_t do
    taken := 0;
    if slice_first & slice_stage[0][p] then taken := taken + 1; endif;
    if slice_second & slice_stage[1][p] then taken := taken + 1; endif;
    sum := acked[p] + advance[p];
    assert sum >= taken "acknowledged count below zero";
    assert sum - taken <= acked_max "acknowledged count exceeds its width";
    acked[p] := sum - taken;
    advance[p] := new_advance[p];
  endfor;

  -- slice 0 head stage and store
  kept_two := slice_valid[1] & !slice_first;
  kept_one := slice_valid[1] & slice_first & !slice_second |
              slice_valid[0] & !slice_valid[1] & !slice_first;
  stored_one := slice_level >= 1;
  stored_two := slice_level >= 2;
  fetch_two := !kept_two & !kept_one & stored_two;
  fetch_one := stored_one & !kept_two & !fetch_two;

  next_valid[0] := kept_two | kept_one | stored_one;
  next_valid[1] := kept_two | kept_one & stored_one | stored_two;
  undefine next_members;
  if kept_two | kept_one then
    next_members[0] := slice_first ? slice_stage[1] : slice_stage[0];
  elsif stored_one then
    next_members[0] := slice_store[0];
  endif;
  if kept_one then
    if stored_one then
      next_members[1] := slice_store[0];
    endif;
  elsif kept_two then
    next_members[1] := slice_stage[1];
  elsif stored_two then
    next_members[1] := slice_store[1];
  endif;
  slice_valid := next_valid;
  slice_stage := next_members;

  fetched := (fetch_one ? 1 : 0) + (fetch_two ? 2 : 0);
  for i: 0..slice_depth - 1 do
    if i + fetched < slice_level then
      slice_store[i] := slice_store[i + fetched];
    else
      undefine slice_store[i];
    endif;
  endfor;
  level := slice_level - fetched;
  if held then
    assert level < slice_depth "slice order FIFO overflow";
    slice_store[level] := held_members;
    level := level + 1;
  endif;
  slice_level := level;

  dec_valid[0][0] := slice_first;
  dec_valid[0][1] := slice_second;
  dec_valid[1][0] := other >= 1;
  dec_valid[1][1] := other >= 2;

  -- bank queues
  for b: bank_t do
    push_first := top_first & top_stage[0].bank = b;
    push_second := top_second & top_stage[1].bank = b;
    tail_after_first := push_first ? queue_next(queue_tail[b]) : queue_tail[b];

    if pop[b] then
      assert queue_store[b][queue_head[b]] = expected[b][0] "bank queue gave the wrong decrement";
      for i: queue_index_t do
        if i + 1 < occupied[b] then
          expected[b][i] := expected[b][i + 1];
        else
          undefine expected[b][i];
        endif;
      endfor;
      undefine queue_store[b][queue_head[b]];
      queue_head[b] := queue_next(queue_head[b]);
    endif;

    fill := occupied[b] - (pop[b] ? 1 : 0);
    for k: head_t do
      if k = 0 & push_first | k = 1 & push_second then
        assert fill < queue_depth "bank queue overflow";
        expected[b][fill] := top_stage[k].tag;
        fill := fill + 1;
      endif;
    endfor;
    if push_first then
      queue_store[b][queue_tail[b]] := top_stage[0].tag;
    endif;
    if push_second then
      queue_store[b][tail_after_first] := top_stage[1].tag;
    endif;
    queue_tail[b] := push_second ? queue_next(tail_after_first) : tail_after_first;
    occupied[b] := fill;

    -- rotate the queue so that its head is entry 0, which merges states that
    -- differ only in where the pointers stand
    if queue_head[b] != 0 then
      rotated := queue_store[b];
      for i: queue_index_t do
        if isundefined(rotated[(queue_head[b] + i) % queue_depth]) then
          undefine queue_store[b][i];
        else
          queue_store[b][i] := rotated[(queue_head[b] + i) % queue_depth];
        endif;
      endfor;
      queue_tail[b] := (queue_tail[b] + queue_depth - queue_head[b]) % queue_depth;
      queue_head[b] := 0;
    endif;
  endfor;

  -- top head stage and store
  kept_two := top_valid[1] & !top_first;
  kept_one := top_valid[1] & top_first & !top_second |
              top_valid[0] & !top_valid[1] & !top_first;
  stored_one := top_level >= 1;
  stored_two := top_level >= 2;
  fetch_two := !kept_two & !kept_one & stored_two;
  fetch_one := stored_one & !kept_two & !fetch_two;

  next_valid[0] := kept_two | kept_one | stored_one;
  next_valid[1] := kept_two | kept_one & stored_one | stored_two;
  undefine next_entry;
  if kept_two | kept_one then
    next_entry[0] := top_first ? top_stage[1] : top_stage[0];
  elsif stored_one then
    next_entry[0] := top_store[0];
  endif;
  if kept_one then
    if stored_one then
      next_entry[1] := top_store[0];
    endif;
  elsif kept_two then
    next_entry[1] := top_stage[1];
  elsif stored_two then
    next_entry[1] := top_store[1];
  endif;
  top_valid := next_valid;
  top_stage := next_entry;

  fetched := (fetch_one ? 1 : 0) + (fetch_two ? 2 : 0);
  for i: 0..top_depth - 1 do
    if i + fetched < top_level then
      top_store[i] := top_store[i + fetched];
    else
      undefine top_store[i];
    endif;
  endfor;
  level := top_level - fetched;

  -- write taken at this edge: top push and slice input registers
  if write = no_write then
    held := false;
    undefine held_members;
    in_input := false;
  else
    bits := mask_bits(write % masks);
    entry.tag := tag_of(write_count);
    entry.bank := write / masks;
    entry.slices[0] := bits % 4 != 0;
    entry.slices[1] := bits >= 4;
    assert level < top_depth "top order FIFO overflow";
    top_store[level] := entry;
    level := level + 1;

    undefine fresh;
    fresh.bank := entry.bank;
    fresh.slices := entry.slices;
    for s: slice_t do
      fresh.retired[s] := false;
    endfor;
    held := entry.slices[0];
    if held then
      index := 0;
      for p: port_t do
        held_members[p] := (bits / (index + 1)) % 2 = 1;
        fresh.acked[p] := false;
        index := index + 1;
      endfor;
      fresh.members := held_members;
    else
      undefine held_members;
    endif;
    assert write_count < writes_max "top order FIFO overflow";
    writes[write_count] := fresh;
    write_count := write_count + 1;
    in_input := true;
  endif;
  top_level := level;

  -- choices open at the next edge
  for p: port_t do
    unacked[p] := ackable(p);
  endfor;
  other_waiting := slice_held(1);
end;
end;

invariant "top order FIFO holds the writes in flight"
  write_count = top_level + stage_count(top_valid) &
  forall i: 0..writes_max - 1 do
    i < write_count ->
      (i < stage_count(top_valid) ? entry_matches(top_stage[i], i)
                                  : entry_matches(top_store[i - stage_count(top_valid)], i))
  endforall;

invariant "slice order FIFO holds the writes not retired there"
  slice_held(0) = slice_level + stage_count(slice_valid) &
  forall k: 0..writes_max - 1 do
    k < slice_held(0) ->
      (k < stage_count(slice_valid)
         ? same_members(slice_stage[k], writes[slice_entry(k)].members)
         : same_members(slice_store[k - stage_count(slice_valid)], writes[slice_entry(k)].members))
  endforall;

invariant "acknowledged counts match the acknowledgements"
  forall p: port_t do
    acked[p] + advance[p] = acked_waiting(p) & unacked[p] = ackable(p)
  endforall &
  other_waiting = slice_held(1);

invariant "retired counts match the slice retirements"
  forall s: slice_t do
    done[s] + (retired[s][0] ? 1 : 0) + (retired[s][1] ? 1 : 0) +
      (dec_valid[s][0] ? 1 : 0) + (dec_valid[s][1] ? 1 : 0) = retired_waiting(s)
  endforall;

invariant "bank queues hold their decrements"
  forall b: bank_t do
    forall i: queue_index_t do
      i < occupied[b] -> queue_store[b][(queue_head[b] + i) % queue_depth] = expected[b][i]
    endforall
  endforall;

-- a bit is fixed at 1 only when the port holds no unacknowledged entry, as
-- after every edge at which it is down
function fix_open(first: boolean; second: boolean): boolean;
var
  index: 0..ports;
  open: boolean;
begin
  index := 0;
  open := true;
  for p: port_t do
    if (index = 0 ? first : second) & unacked[p] != 0 then
      open := false;
    endif;
    index := index + 1;
  endfor;
  return open;
end;

ruleset first: boolean; second: boolean do
rule "PORT_DOWN fixed"
  liveness_check & !down_fixed & fix_open(first, second)
==>
var
  index: 0..ports;
begin
  index := 0;
  for p: port_t do
    fixed_down[p] := index = 0 ? first : second;
    index := index + 1;
  endfor;
  down_fixed := true;
end;
end;

liveness "every write retires"
  !liveness_check | !down_fixed |
  (write_count = 0 & forall b: bank_t do occupied[b] = 0 endforall);
