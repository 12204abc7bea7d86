-- ----------------------------------------------------------------------
-- message.m    Message model of the top and two slices
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  SLICE_COUNT   : 2;
  LEAF_COUNT    : 2;
  NODE_COUNT    : 2;
  ID_COUNT      : 2;
  CREDITS       : 1;
  QUEUE_DEPTH   : 1;
  CONTEXT_COUNT : 1;
  FRAME_KEYS    : 2;

-- ======================================================================
-- Types
-- ======================================================================

type
  -- Root r is hashed to slice r, so one index serves both.
  slice_t       : 0..SLICE_COUNT-1;
  leaf_t        : 0..LEAF_COUNT-1;
  node_t        : 0..NODE_COUNT-1;
  id_t          : scalarset(ID_COUNT);
  parity_t      : 0..1;
  context_t     : 0..CONTEXT_COUNT-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  id_index_t    : 0..ID_COUNT-1;
  id_count_t    : 0..ID_COUNT;
  credit_t      : 0..CREDITS;
  frame_count_t : 0..FRAME_KEYS;
  key_index_t   : 0..SLICE_COUNT*LEAF_COUNT-1;

  key_t : record
    root : slice_t;
    leaf : leaf_t;
  end;

  kind_t : enum { KIND_LOOKUP, KIND_EVICT, KIND_MARKER };

  -- Dispatch item (key, eviction or end-of-frame marker)
  item_t : record
    kind  : kind_t;
    key   : key_t;
    frame : parity_t;
  end;

  -- Key link
  key_message_t : record
    kind       : kind_t;
    leaf       : leaf_t;
    alloc_root : boolean;
    root_ptr   : node_t;
    frame      : parity_t;
  end;

  -- Result link
  result_t : record
    leaf    : leaf_t;
    brick   : id_t;
    new     : boolean;
    drop    : boolean;
    evicted : boolean;
    frame   : parity_t;
  end;

  -- Root link
  root_message_t : record
    valid : boolean;
    fail  : boolean;
    ptr   : node_t;
  end;

  context_phase_t : enum { CONTEXT_IDLE, CONTEXT_DESCEND, CONTEXT_RESULT };

  context_state_t : record
    phase   : context_phase_t;
    message : key_message_t;
    result  : result_t;
    claim   : node_t;
  end;

  -- Null pointers, null slots and empty entries are left undefined.
  slice_state_t : record
    key_queue    : array[queue_index_t] of key_message_t;
    key_count    : queue_count_t;
    context      : array[context_t] of context_state_t;
    result_queue : array[queue_index_t] of result_t;
    result_count : queue_count_t;
    free_nodes   : 0..NODE_COUNT;
    root_node    : node_t;
    leaf_node    : array[leaf_t] of node_t;
    slot         : array[leaf_t] of id_t;
    buffer       : array[0..CREDITS-1] of id_t;
    buffer_count : credit_t;
    grant_link   : id_t;
    credit_link  : credit_t;
    root_link    : root_message_t;
    in_reset     : boolean;
  end;

  register_state_t : enum { ENTRY_NONE, ENTRY_PENDING, ENTRY_WRITTEN };

  register_entry_t : record
    state : register_state_t;
    ptr   : node_t;
  end;

  lookup_stage_t : record
    valid : boolean;
    item  : item_t;
    data  : array[slice_t] of node_t;
    stale : boolean;
  end;

  rmw_phase_t : enum { RMW_IDLE, RMW_WRITE };

  rmw_state_t : record
    phase : rmw_phase_t;
    root  : slice_t;
    ptr   : node_t;
    data  : array[slice_t] of node_t;
  end;

  quarantine_entry_t : record
    brick : id_t;
    tag   : parity_t;
  end;

  clear_phase_t : enum { CLEAR_NONE, CLEAR_DRAIN, CLEAR_RESET, CLEAR_FILL };

-- ======================================================================
-- State
-- ======================================================================

var
  slices           : array[slice_t] of slice_state_t;

  -- Root table word and register table
  word             : array[slice_t] of node_t;
  registers        : array[slice_t] of register_entry_t;
  lookup_address   : lookup_stage_t;
  lookup_data      : lookup_stage_t;
  rmw              : rmw_state_t;

  -- Brick free list and quarantine
  free_list        : array[id_index_t] of id_t;
  free_count       : id_count_t;
  quarantine       : array[id_index_t] of quarantine_entry_t;
  quarantine_count : id_count_t;
  credit           : array[slice_t] of credit_t;

  -- Frames and bitmaps
  current_frame    : parity_t;
  frame_open       : array[parity_t] of boolean;
  marker_sent      : array[parity_t] of boolean;
  in_flight        : array[parity_t] of frame_count_t;
  bitmap           : array[parity_t] of array[id_t] of key_index_t;
  bitmap_clean     : array[parity_t] of boolean;

  -- Front end and commands
  front_frame      : parity_t;
  front_keys       : frame_count_t;
  front_started    : boolean;
  evict_busy       : boolean;
  clear_phase      : clear_phase_t;

  -- Allocations whose new result has not yet been listed
  new_pending      : array[id_t] of boolean;

-- ======================================================================
-- Queue helpers
-- ======================================================================

procedure push_free(brick : id_t);
begin
  assert free_count < ID_COUNT "free list overflow";
  free_list[free_count] := brick;
  free_count := free_count + 1;
end;

function pop_free() : id_t;
var
  brick : id_t;
begin
  brick := free_list[0];
  for i : id_index_t do
    if i < free_count - 1 then
      free_list[i] := free_list[i + 1];
    endif;
  endfor;
  free_count := free_count - 1;
  undefine free_list[free_count];
  return brick;
end;

procedure push_key(s : slice_t; message : key_message_t);
begin
  assert slices[s].key_count < QUEUE_DEPTH "key queue overflow";
  slices[s].key_queue[slices[s].key_count] := message;
  slices[s].key_count := slices[s].key_count + 1;
end;

function pop_key(s : slice_t) : key_message_t;
var
  message : key_message_t;
begin
  message := slices[s].key_queue[0];
  for i : queue_index_t do
    if i < slices[s].key_count - 1 then
      slices[s].key_queue[i] := slices[s].key_queue[i + 1];
    endif;
  endfor;
  slices[s].key_count := slices[s].key_count - 1;
  undefine slices[s].key_queue[slices[s].key_count];
  return message;
end;

function pop_result(s : slice_t) : result_t;
var
  result : result_t;
begin
  result := slices[s].result_queue[0];
  for i : queue_index_t do
    if i < slices[s].result_count - 1 then
      slices[s].result_queue[i] := slices[s].result_queue[i + 1];
    endif;
  endfor;
  slices[s].result_count := slices[s].result_count - 1;
  undefine slices[s].result_queue[slices[s].result_count];
  return result;
end;

function pop_node(s : slice_t) : node_t;
begin
  assert slices[s].free_nodes > 0 "node pool underflow";
  slices[s].free_nodes := slices[s].free_nodes - 1;
  return NODE_COUNT - 1 - slices[s].free_nodes;
end;

function pop_buffer(s : slice_t) : id_t;
var
  brick : id_t;
begin
  brick := slices[s].buffer[0];
  for i : 0..CREDITS-1 do
    if i < slices[s].buffer_count - 1 then
      slices[s].buffer[i] := slices[s].buffer[i + 1];
    endif;
  endfor;
  slices[s].buffer_count := slices[s].buffer_count - 1;
  undefine slices[s].buffer[slices[s].buffer_count];
  return brick;
end;

-- ======================================================================
-- Predicates
-- ======================================================================

function brick_empty(s : slice_t) : boolean;
begin
  return free_count = 0 & isundefined(slices[s].grant_link);
end;

function frame_ready(f : parity_t) : boolean;
begin
  return frame_open[f] | (!frame_open[1 - f] & bitmap_clean[f]);
end;

function root_value_known(r : slice_t) : boolean;
begin
  return registers[r].state != ENTRY_PENDING;
end;

-- Valid only when the value is known
function root_value_null(r : slice_t) : boolean;
begin
  if registers[r].state = ENTRY_WRITTEN then
    return false;
  endif;
  return isundefined(lookup_data.data[r]);
end;

function claimed_by_other(s : slice_t; c : context_t; node : node_t) : boolean;
begin
  return exists other : context_t do
    other != c & !isundefined(slices[s].context[other].claim)
    & slices[s].context[other].claim = node
  endexists;
end;

function path_blocked(s : slice_t; c : context_t) : boolean;
var
  leaf : leaf_t;
begin
  leaf := slices[s].context[c].message.leaf;
  if !isundefined(slices[s].root_node) then
    if claimed_by_other(s, c, slices[s].root_node) then
      return true;
    endif;
  endif;
  if !isundefined(slices[s].leaf_node[leaf]) then
    if claimed_by_other(s, c, slices[s].leaf_node[leaf]) then
      return true;
    endif;
  endif;
  return false;
end;

function nodes_needed(s : slice_t; c : context_t) : 0..2;
var
  count : 0..2;
begin
  count := 0;
  if slices[s].context[c].message.alloc_root then
    count := count + 1;
  endif;
  if isundefined(slices[s].leaf_node[slices[s].context[c].message.leaf]) then
    count := count + 1;
  endif;
  return count;
end;

function is_hit(s : slice_t; c : context_t) : boolean;
begin
  return !slices[s].context[c].message.alloc_root
       & !isundefined(slices[s].slot[slices[s].context[c].message.leaf]);
end;

-- A descent that needs a brick ID waits only while one can still come.
function descent_waits(s : slice_t; c : context_t) : boolean;
begin
  if slices[s].context[c].message.kind = KIND_EVICT | is_hit(s, c) then
    return false;
  endif;
  if slices[s].free_nodes < nodes_needed(s, c) then
    return false;
  endif;
  return slices[s].buffer_count = 0 & !brick_empty(s);
end;

function slice_idle(s : slice_t) : boolean;
begin
  return slices[s].key_count = 0 & slices[s].result_count = 0
       & !slices[s].root_link.valid
       & forall c : context_t do
           slices[s].context[c].phase = CONTEXT_IDLE
         endforall;
end;

function keys_drained() : boolean;
begin
  return !lookup_address.valid & !lookup_data.valid & rmw.phase = RMW_IDLE
       & forall s : slice_t do slice_idle(s) endforall;
end;

-- ======================================================================
-- Brick ID holders
-- ======================================================================

procedure count_holder(var count : array[id_t] of 0..16; brick : id_t);
begin
  if count[brick] < 16 then
    count[brick] := count[brick] + 1;
  endif;
end;

-- Exactly one holder each, or at most one while a map clear has taken IDs back
function holders_ok(exact : boolean) : boolean;
var
  count : array[id_t] of 0..16;
begin
  for b : id_t do
    count[b] := 0;
  endfor;
  for i : id_index_t do
    if i < free_count then
      count_holder(count, free_list[i]);
    endif;
    if i < quarantine_count then
      count_holder(count, quarantine[i].brick);
    endif;
  endfor;
  for s : slice_t do
    if !isundefined(slices[s].grant_link) then
      count_holder(count, slices[s].grant_link);
    endif;
    for i : 0..CREDITS-1 do
      if i < slices[s].buffer_count then
        count_holder(count, slices[s].buffer[i]);
      endif;
    endfor;
    for l : leaf_t do
      if !isundefined(slices[s].slot[l]) then
        count_holder(count, slices[s].slot[l]);
      endif;
    endfor;
    -- An evicted ID travels in its result until the top takes it.
    for c : context_t do
      if slices[s].context[c].phase = CONTEXT_RESULT then
        if slices[s].context[c].result.evicted & !slices[s].context[c].result.drop then
          count_holder(count, slices[s].context[c].result.brick);
        endif;
      endif;
    endfor;
    for i : queue_index_t do
      if i < slices[s].result_count then
        if slices[s].result_queue[i].evicted & !slices[s].result_queue[i].drop then
          count_holder(count, slices[s].result_queue[i].brick);
        endif;
      endif;
    endfor;
  endfor;
  for b : id_t do
    if count[b] > 1 | (exact & count[b] = 0) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ======================================================================
-- Initialization
-- ======================================================================

procedure reset_slice(s : slice_t);
begin
  undefine slices[s];
  slices[s].key_count := 0;
  slices[s].result_count := 0;
  for c : context_t do
    slices[s].context[c].phase := CONTEXT_IDLE;
  endfor;
  slices[s].free_nodes := NODE_COUNT;
  slices[s].buffer_count := 0;
  slices[s].credit_link := 0;
  slices[s].root_link.valid := false;
  slices[s].in_reset := false;
end;

procedure reset_top();
begin
  undefine word;
  for r : slice_t do
    registers[r].state := ENTRY_NONE;
    undefine registers[r].ptr;
  endfor;
  for b : id_t do
    new_pending[b] := false;
  endfor;
  undefine lookup_address;
  lookup_address.valid := false;
  undefine lookup_data;
  lookup_data.valid := false;
  undefine rmw;
  rmw.phase := RMW_IDLE;
  undefine free_list;
  free_count := 0;
  undefine quarantine;
  quarantine_count := 0;
  undefine bitmap;
  for f : parity_t do
    frame_open[f] := false;
    marker_sent[f] := false;
    in_flight[f] := 0;
    bitmap_clean[f] := true;
  endfor;
  current_frame := 1;
  front_frame := 0;
  front_keys := 0;
  front_started := false;
  evict_busy := false;
end;

procedure fill_free_list();
begin
  for b : id_t do
    push_free(b);
  endfor;
end;

startstate "initialized"
begin
  for s : slice_t do
    reset_slice(s);
    credit[s] := CREDITS;
  endfor;
  reset_top();
  fill_free_list();
  clear_phase := CLEAR_NONE;
end;

-- ======================================================================
-- Front end and APB commands
-- ======================================================================

-- Root 1 uses only its first key, which is enough for the sibling race.
ruleset r : slice_t; l : leaf_t do
  rule "front end sends a key"
    (r = 0 | l = 0)
    & clear_phase = CLEAR_NONE & front_keys < FRAME_KEYS & !lookup_address.valid
  ==>
  begin
    lookup_address.valid := true;
    lookup_address.item.kind := KIND_LOOKUP;
    lookup_address.item.key.root := r;
    lookup_address.item.key.leaf := l;
    lookup_address.item.frame := front_frame;
    front_keys := front_keys + 1;
    front_started := true;
  endrule;
endruleset;

-- Map clear closes an open frame with its marker and then stops the front end.
rule "front end sends the end-of-frame marker"
  !lookup_address.valid
  & (clear_phase = CLEAR_NONE | (clear_phase = CLEAR_DRAIN & front_started))
==>
begin
  lookup_address.valid := true;
  lookup_address.item.kind := KIND_MARKER;
  lookup_address.item.frame := front_frame;
  front_frame := 1 - front_frame;
  front_keys := 0;
  front_started := false;
endrule;

-- Evictions take key 0 of root 0, which shares its root with another key.
ruleset r : slice_t; l : leaf_t do
  rule "APB evicts a brick"
    r = 0 & l = 0
    & clear_phase = CLEAR_NONE & !evict_busy & quarantine_count < ID_COUNT
    & !lookup_address.valid
  ==>
  begin
    lookup_address.valid := true;
    lookup_address.item.kind := KIND_EVICT;
    lookup_address.item.key.root := r;
    lookup_address.item.key.leaf := l;
    evict_busy := true;
  endrule;
endruleset;

rule "APB requests a map clear"
  clear_phase = CLEAR_NONE & !evict_busy
==>
begin
  clear_phase := CLEAR_DRAIN;
endrule;

-- ======================================================================
-- Dispatch
-- ======================================================================

rule "root table read"
  lookup_address.valid & !lookup_data.valid
==>
begin
  lookup_data.valid := true;
  lookup_data.item := lookup_address.item;
  lookup_data.stale := false;
  if lookup_address.item.kind != KIND_MARKER then
    lookup_data.data := word;
  endif;
  undefine lookup_address;
  lookup_address.valid := false;
endrule;

procedure open_frame(f : parity_t);
begin
  if !frame_open[f] then
    assert !frame_open[1 - f] & bitmap_clean[f] "frame opened before its predecessor closed";
    frame_open[f] := true;
    marker_sent[f] := false;
    in_flight[f] := 0;
    bitmap_clean[f] := false;
    current_frame := f;
  endif;
end;

-- A written entry is kept only while a lookup holds data read before the write.
procedure retire_written();
begin
  for r : slice_t do
    if registers[r].state = ENTRY_WRITTEN then
      registers[r].state := ENTRY_NONE;
      undefine registers[r].ptr;
    endif;
  endfor;
end;

procedure retire_lookup();
begin
  undefine lookup_data;
  lookup_data.valid := false;
  retire_written();
end;

rule "dispatch sends a marker"
  lookup_data.valid & lookup_data.item.kind = KIND_MARKER
  & frame_ready(lookup_data.item.frame)
==>
begin
  open_frame(lookup_data.item.frame);
  marker_sent[lookup_data.item.frame] := true;
  retire_lookup();
endrule;

rule "dispatch sends a key"
  lookup_data.valid & lookup_data.item.kind = KIND_LOOKUP
  & frame_ready(lookup_data.item.frame)
  & root_value_known(lookup_data.item.key.root)
  & slices[lookup_data.item.key.root].key_count < QUEUE_DEPTH
==>
var
  message : key_message_t;
  r       : slice_t;
  f       : parity_t;
begin
  r := lookup_data.item.key.root;
  f := lookup_data.item.frame;
  open_frame(f);
  message.kind := KIND_LOOKUP;
  message.leaf := lookup_data.item.key.leaf;
  message.frame := f;
  if root_value_null(r) then
    message.alloc_root := true;
    registers[r].state := ENTRY_PENDING;
  elsif registers[r].state = ENTRY_WRITTEN then
    message.alloc_root := false;
    message.root_ptr := registers[r].ptr;
  else
    message.alloc_root := false;
    message.root_ptr := lookup_data.data[r];
  endif;
  push_key(r, message);
  assert in_flight[f] < FRAME_KEYS "in-flight count overflow";
  in_flight[f] := in_flight[f] + 1;
  retire_lookup();
endrule;

rule "dispatch sends an eviction"
  lookup_data.valid & lookup_data.item.kind = KIND_EVICT
  & root_value_known(lookup_data.item.key.root)
  & (root_value_null(lookup_data.item.key.root)
     | slices[lookup_data.item.key.root].key_count < QUEUE_DEPTH)
==>
var
  message : key_message_t;
  r       : slice_t;
begin
  r := lookup_data.item.key.root;
  if root_value_null(r) then
    -- The root holds no brick, so the top answers with a miss.
    evict_busy := false;
  else
    message.kind := KIND_EVICT;
    message.leaf := lookup_data.item.key.leaf;
    message.alloc_root := false;
    if registers[r].state = ENTRY_WRITTEN then
      message.root_ptr := registers[r].ptr;
    else
      message.root_ptr := lookup_data.data[r];
    endif;
    push_key(r, message);
  endif;
  retire_lookup();
endrule;

-- ======================================================================
-- Root messages and read-modify-write of the root word
-- ======================================================================

ruleset s : slice_t do
  rule "top takes a root message"
    slices[s].root_link.valid & rmw.phase = RMW_IDLE
  ==>
  begin
    assert registers[s].state = ENTRY_PENDING "root message for a root that is not pending";
    if slices[s].root_link.fail then
      registers[s].state := ENTRY_NONE;
      -- The key that waits on this root is finished as a counted drop.
      if lookup_data.valid then
        if lookup_data.item.kind != KIND_MARKER & lookup_data.item.key.root = s then
          if lookup_data.item.kind = KIND_EVICT then
            evict_busy := false;
            retire_lookup();
          elsif frame_ready(lookup_data.item.frame) then
            open_frame(lookup_data.item.frame);
            retire_lookup();
          endif;
        endif;
      endif;
    else
      rmw.phase := RMW_WRITE;
      rmw.root := s;
      rmw.ptr := slices[s].root_link.ptr;
      rmw.data := word;
    endif;
    undefine slices[s].root_link;
    slices[s].root_link.valid := false;
  endrule;
endruleset;

rule "root word write"
  rmw.phase = RMW_WRITE
==>
var
  r       : slice_t;
  sibling : slice_t;
begin
  r := rmw.root;
  sibling := 1 - r;
  assert isundefined(rmw.data[r]) "root allocated twice";
  if isundefined(word[sibling]) then
    assert isundefined(rmw.data[sibling]) "root write based on a stale read";
  else
    assert !isundefined(rmw.data[sibling]) "root write loses its sibling";
    assert rmw.data[sibling] = word[sibling] "root write loses its sibling";
  endif;
  word := rmw.data;
  word[r] := rmw.ptr;
  registers[r].state := ENTRY_NONE;
  if lookup_data.valid then
    registers[r].state := ENTRY_WRITTEN;
    registers[r].ptr := rmw.ptr;
    lookup_data.stale := true;
  endif;
  undefine rmw;
  rmw.phase := RMW_IDLE;
endrule;

-- ======================================================================
-- Brick grants and credits
-- ======================================================================

ruleset s : slice_t do
  rule "top grants a brick ID"
    clear_phase != CLEAR_RESET & !slices[s].in_reset
    & credit[s] > 0 & free_count > 0 & isundefined(slices[s].grant_link)
  ==>
  begin
    slices[s].grant_link := pop_free();
    credit[s] := credit[s] - 1;
  endrule;

  rule "slice takes a grant"
    !isundefined(slices[s].grant_link)
  ==>
  begin
    if !slices[s].in_reset then
      assert slices[s].buffer_count < CREDITS "grant without a credit";
      slices[s].buffer[slices[s].buffer_count] := slices[s].grant_link;
      slices[s].buffer_count := slices[s].buffer_count + 1;
    endif;
    undefine slices[s].grant_link;
  endrule;

  rule "top takes a credit"
    slices[s].credit_link > 0
  ==>
  begin
    if !slices[s].in_reset then
      assert credit[s] < CREDITS "credit overflow";
      credit[s] := credit[s] + 1;
    endif;
    slices[s].credit_link := slices[s].credit_link - 1;
  endrule;
endruleset;

-- ======================================================================
-- Slice
-- ======================================================================

ruleset s : slice_t; c : context_t do
  rule "slice starts a descent"
    slices[s].key_count > 0 & slices[s].context[c].phase = CONTEXT_IDLE
    & !slices[s].in_reset
  ==>
  begin
    slices[s].context[c].message := pop_key(s);
    slices[s].context[c].phase := CONTEXT_DESCEND;
  endrule;

  -- Read, reserve and write as one step, under the claims of the hazard table
  rule "slice descends"
    slices[s].context[c].phase = CONTEXT_DESCEND
    & !path_blocked(s, c) & !descent_waits(s, c)
  ==>
  var
    message : key_message_t;
    leaf    : leaf_t;
    result  : result_t;
    parent  : node_t;
  begin
    message := slices[s].context[c].message;
    leaf := message.leaf;
    result.leaf := leaf;
    if message.kind = KIND_LOOKUP then
      result.frame := message.frame;
    endif;
    result.new := false;
    result.drop := false;
    result.evicted := message.kind = KIND_EVICT;

    -- Key link checks
    if message.alloc_root then
      assert isundefined(slices[s].root_node) "allocate-root for an allocated root";
      assert !slices[s].root_link.valid "root link busy";
    else
      assert !isundefined(slices[s].root_node) "key for a root the slice does not hold";
      assert message.root_ptr = slices[s].root_node "stale root pointer";
    endif;

    if message.kind = KIND_EVICT then
      -- Eviction
      if isundefined(slices[s].leaf_node[leaf]) | isundefined(slices[s].slot[leaf]) then
        result.drop := true;
      else
        result.brick := slices[s].slot[leaf];
        undefine slices[s].slot[leaf];
        slices[s].context[c].claim := slices[s].leaf_node[leaf];
      endif;
    elsif is_hit(s, c) then
      -- Hit
      result.brick := slices[s].slot[leaf];
    elsif slices[s].free_nodes < nodes_needed(s, c) | slices[s].buffer_count = 0 then
      -- Drop with nothing written
      result.drop := true;
      if message.alloc_root then
        slices[s].root_link.valid := true;
        slices[s].root_link.fail := true;
      endif;
    else
      -- Allocation, reserved before the first write
      if message.alloc_root then
        slices[s].root_node := pop_node(s);
        slices[s].root_link.valid := true;
        slices[s].root_link.fail := false;
        slices[s].root_link.ptr := slices[s].root_node;
        parent := slices[s].root_node;
      else
        parent := slices[s].root_node;
      endif;
      if isundefined(slices[s].leaf_node[leaf]) then
        slices[s].leaf_node[leaf] := pop_node(s);
      elsif !message.alloc_root then
        parent := slices[s].leaf_node[leaf];
      endif;
      assert isundefined(slices[s].slot[leaf]) "slot allocated twice";
      slices[s].slot[leaf] := pop_buffer(s);
      slices[s].credit_link := slices[s].credit_link + 1;
      slices[s].context[c].claim := parent;
      assert !new_pending[slices[s].slot[leaf]] "ID allocated while its last allocation is unlisted";
      new_pending[slices[s].slot[leaf]] := true;
      result.brick := slices[s].slot[leaf];
      result.new := true;
    endif;

    slices[s].context[c].result := result;
    slices[s].context[c].phase := CONTEXT_RESULT;
  endrule;

  -- The claim is released as the result enters the result queue.
  rule "slice queues a result"
    slices[s].context[c].phase = CONTEXT_RESULT & slices[s].result_count < QUEUE_DEPTH
  ==>
  begin
    slices[s].result_queue[slices[s].result_count] := slices[s].context[c].result;
    slices[s].result_count := slices[s].result_count + 1;
    undefine slices[s].context[c];
    slices[s].context[c].phase := CONTEXT_IDLE;
  endrule;
endruleset;

-- ======================================================================
-- Result merge, bitmap and quarantine
-- ======================================================================

ruleset s : slice_t do
  rule "top merges a result"
    slices[s].result_count > 0
  ==>
  var
    result : result_t;
    f      : parity_t;
    key    : key_index_t;
  begin
    result := pop_result(s);
    key := s * LEAF_COUNT + result.leaf;
    if result.evicted then
      assert evict_busy "eviction result without an eviction";
      if !result.drop then
        assert !new_pending[result.brick] "eviction overtook its allocation";
        if frame_open[current_frame] then
          quarantine[quarantine_count].brick := result.brick;
          quarantine[quarantine_count].tag := current_frame;
          quarantine_count := quarantine_count + 1;
        else
          push_free(result.brick);
        endif;
      endif;
      evict_busy := false;
    else
      f := result.frame;
      assert frame_open[f] & f = current_frame "result outside its frame";
      if !result.drop then
        if isundefined(bitmap[f][result.brick]) then
          if result.new then
            assert new_pending[result.brick] "new result without an allocation";
            new_pending[result.brick] := false;
          else
            assert !new_pending[result.brick] "hit listed before its allocation";
          endif;
          bitmap[f][result.brick] := key;
        else
          assert bitmap[f][result.brick] = key "one brick ID listed for two keys in a frame";
          assert !result.new "new brick dropped as a repeat";
        endif;
      endif;
      assert in_flight[f] > 0 "in-flight count underflow";
      in_flight[f] := in_flight[f] - 1;
    endif;
  endrule;
endruleset;

ruleset f : parity_t do
  -- The bitmap clear is taken as finished at the close, so its stall is not modelled.
  rule "frame closes"
    frame_open[f] & marker_sent[f] & in_flight[f] = 0
  ==>
  var
    kept : id_count_t;
  begin
    frame_open[f] := false;
    marker_sent[f] := false;
    undefine bitmap[f];
    bitmap_clean[f] := true;

    -- Release the IDs evicted while this frame was open
    kept := 0;
    for i : id_index_t do
      if i < quarantine_count then
        if quarantine[i].tag = f then
          push_free(quarantine[i].brick);
        else
          quarantine[kept] := quarantine[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i : id_index_t do
      if i >= kept then
        undefine quarantine[i];
      endif;
    endfor;
    quarantine_count := kept;
  endrule;
endruleset;

-- ======================================================================
-- Map clear
-- ======================================================================

rule "map clear resets the slices"
  clear_phase = CLEAR_DRAIN & keys_drained() & !front_started
  & !frame_open[0] & !frame_open[1] & !evict_busy
==>
begin
  assert quarantine_count = 0 "quarantine holds IDs after the drain";
  for s : slice_t do
    -- Links keep their contents; the slice ignores them in reset.
    undefine slices[s].key_queue;
    undefine slices[s].result_queue;
    undefine slices[s].context;
    for c : context_t do
      slices[s].context[c].phase := CONTEXT_IDLE;
    endfor;
    undefine slices[s].root_node;
    undefine slices[s].leaf_node;
    undefine slices[s].slot;
    undefine slices[s].buffer;
    slices[s].buffer_count := 0;
    slices[s].free_nodes := NODE_COUNT;
    slices[s].in_reset := true;
    credit[s] := 0;
  endfor;
  undefine word;
  undefine free_list;
  free_count := 0;
  clear_phase := CLEAR_RESET;
endrule;

-- The reset outlasts the link round trip, so nothing is left on the links.
rule "map clear releases the slices"
  clear_phase = CLEAR_RESET
  & forall s : slice_t do
      isundefined(slices[s].grant_link) & slices[s].credit_link = 0
    endforall
==>
begin
  for s : slice_t do
    slices[s].in_reset := false;
    credit[s] := CREDITS;
  endfor;
  clear_phase := CLEAR_FILL;
endrule;

rule "map clear refills the free list"
  clear_phase = CLEAR_FILL
==>
begin
  reset_top();
  fill_free_list();
  clear_phase := CLEAR_NONE;
endrule;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "every brick ID has one holder"
  holders_ok(clear_phase = CLEAR_NONE | clear_phase = CLEAR_DRAIN);

invariant "credits balance"
  (clear_phase = CLEAR_NONE | clear_phase = CLEAR_DRAIN)
  -> forall s : slice_t do
       credit[s] + slices[s].credit_link + slices[s].buffer_count
       + (isundefined(slices[s].grant_link) ? 0 : 1) = CREDITS
     endforall;

invariant "root table points at the root node"
  forall r : slice_t do
    !isundefined(word[r]) -> (!isundefined(slices[r].root_node) & word[r] = slices[r].root_node)
  endforall;

liveness "every key finishes"
  keys_drained();
