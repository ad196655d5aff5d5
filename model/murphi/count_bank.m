const
  rows: 2;
  slots: 2;
  handles: 4;
  count_max: 3;
  set_max: 3;
  queue_depth: 2;
  bypass_by_row: true;
  undefined_read_check: true;

type
  row_t: 0..rows - 1;
  slot_t: 0..slots - 1;
  handle_t: 0..handles - 1;
  count_t: 0..count_max;
  amount_t: 1..set_max;
  row_data_t: array [slot_t] of count_t;

  update_t: record
    handle: handle_t;
    set: boolean;
    value: count_t;
  end;

  entry_t: record
    handle: handle_t;
    amount: amount_t;
  end;

var
  sram: array [row_t] of row_data_t;

  -- update read at the last edge, with the sram output of this cycle
  stage_valid: boolean;
  stage: update_t;
  read_data: row_data_t;
  read_undefined: boolean;

  -- row written at the last edge
  row_valid: boolean;
  row_handle: handle_t;
  row_data: row_data_t;

  queue: array [0..queue_depth - 1] of entry_t;
  queue_count: 0..queue_depth;

  -- ghost state: count after every applied update, the decrement not yet
  -- issued, and handles held between set and free
  count: array [handle_t] of count_t;
  owed: array [handle_t] of 0..set_max;
  live: array [handle_t] of boolean;

function row_of(h: handle_t): row_t;
begin
  return h / slots;
end;

function slot_of(h: handle_t): slot_t;
begin
  return h % slots;
end;

function pending(h: handle_t): 0..count_max;
var
  total: 0..count_max;
begin
  total := 0;
  for i: 0..queue_depth - 1 do
    if i < queue_count then
      if queue[i].handle = h then
        total := total + queue[i].amount;
      endif;
    endif;
  endfor;
  if stage_valid then
    if !stage.set & stage.handle = h then
      total := total + stage.value;
    endif;
  endif;
  return total;
end;

function bypass_hit(h: handle_t): boolean;
begin
  if !row_valid then
    return false;
  elsif bypass_by_row then
    return row_of(row_handle) = row_of(h);
  else
    return row_handle = h;
  endif;
end;

startstate
begin
  for r: row_t do
    for s: slot_t do
      sram[r][s] := 0;
    endfor;
  endfor;
  stage_valid := false;
  undefine stage;
  undefine read_data;
  read_undefined := false;
  row_valid := false;
  undefine row_handle;
  undefine row_data;
  undefine queue;
  queue_count := 0;
  for h: handle_t do
    count[h] := 0;
    owed[h] := 0;
    live[h] := false;
  endfor;
end;

-- one clock edge, handle value "handles" standing for no request
--   first       decrement of the older write retired at this edge
--   second      decrement of the younger one
--   hold        the free reservation keeps the queue waiting
--   junk        sram output for a row written at the same edge, when the
--               undefined-read check is off
ruleset set_handle: 0..handles; set_value: 0..set_max; first: 0..handles;
        second: 0..handles; hold: boolean; junk: count_t do
rule "clock"
  (set_handle = handles -> set_value = 0) &
  (set_handle != handles -> !live[set_handle]) &
  (first != handles -> owed[first] > 0 & queue_count < queue_depth) &
  (second != handles -> first != handles & second != first & owed[second] > 0 &
                        queue_count + 1 < queue_depth) &
  (junk != 0 -> !undefined_read_check)
==>
var
  data: row_data_t;
  old: count_t;
  result: count_t;
  row: row_t;
  written: boolean;
  next_valid: boolean;
  next: update_t;
  pop: boolean;
  collide: boolean;
  pushed: array [0..1] of 0..handles;
begin
  -- compute and write the update of this cycle
  written := stage_valid;
  if stage_valid then
    row := row_of(stage.handle);
    if bypass_hit(stage.handle) then
      data := row_data;
    else
      if undefined_read_check then
        assert !read_undefined "update used undefined sram data";
      endif;
      data := read_data;
    endif;
    for s: slot_t do
      assert data[s] = count[row * slots + s] "count differs from sets minus decrements";
    endfor;

    old := data[slot_of(stage.handle)];
    if stage.set then
      result := stage.value;
    else
      assert old >= stage.value "decrement below zero";
      result := old - stage.value;
    endif;
    data[slot_of(stage.handle)] := result;
    count[stage.handle] := result;

    if result = 0 & (stage.set | old != 0) then
      assert live[stage.handle] "handle freed twice";
      assert owed[stage.handle] = 0 & pending(stage.handle) = stage.value * (stage.set ? 0 : 1)
        "handle freed with decrements outstanding";
      live[stage.handle] := false;
    endif;

    sram[row] := data;
    row_valid := true;
    row_handle := stage.handle;
    row_data := data;
  else
    row_valid := false;
    undefine row_handle;
    undefine row_data;
  endif;

  -- select the next update, a set first
  pop := false;
  next_valid := true;
  if set_handle != handles then
    next.handle := set_handle;
    next.set := true;
    next.value := set_value;
    live[set_handle] := true;
    owed[set_handle] := set_value;
  elsif queue_count > 0 & !hold then
    next.handle := queue[0].handle;
    next.set := false;
    next.value := queue[0].amount;
    pop := true;
  else
    next_valid := false;
  endif;

  -- read at this edge
  stage_valid := next_valid;
  if next_valid then
    stage := next;
    collide := false;
    if written then
      collide := row_of(next.handle) = row;
    endif;
    if collide then
      read_undefined := true;
      if undefined_read_check then
        undefine read_data;
      else
        for s: slot_t do
          read_data[s] := junk;
        endfor;
      endif;
    else
      read_undefined := false;
      read_data := sram[row_of(next.handle)];
    endif;
  else
    undefine stage;
    undefine read_data;
    read_undefined := false;
  endif;

  -- bank queue, up to two decrements of a full count, room judged before the pop
  if pop then
    for i: 1..queue_depth - 1 do
      queue[i - 1] := queue[i];
    endfor;
    undefine queue[queue_depth - 1];
    queue_count := queue_count - 1;
  endif;
  pushed[0] := first;
  pushed[1] := second;
  for k: 0..1 do
    if pushed[k] != handles then
      assert queue_count < queue_depth "bank queue overflow";
      queue[queue_count].handle := pushed[k];
      queue[queue_count].amount := owed[pushed[k]];
      owed[pushed[k]] := 0;
      queue_count := queue_count + 1;
    endif;
  endfor;
end;
end;

invariant "no decrement lost"
  forall h: handle_t do
    (stage_valid & stage.set & stage.handle = h ? stage.value : count[h])
      = pending(h) + owed[h]
  endforall;

invariant "free handles hold zero"
  forall h: handle_t do
    !live[h] -> (count[h] = 0 & owed[h] = 0 & pending(h) = 0)
  endforall;

liveness "queue drains"
  queue_count = 0 & !stage_valid;
