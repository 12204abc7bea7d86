-- ----------------------------------------------------------------------
-- pipeline.m    Cycle model of one slice's descent engine
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  CONTEXT_COUNT : 3;
  BANK_COUNT    : 2;
  NODE_COUNT    : 4;
  SLOT_COUNT    : 2;
  ID_COUNT      : 2;
  CREDITS       : 1;
  KEY_DEPTH     : 1;
  RESULT_DEPTH  : 1;
  FIFO_DEPTH    : 4;
  REFILL_LEVEL  : 2;
  KEY_COUNT     : 2;
  FLIGHT_MAX    : 5;

-- ======================================================================
-- Types
-- ======================================================================

type
  context_t    : 0..CONTEXT_COUNT-1;
  rank_t       : 0..CONTEXT_COUNT-1;
  bank_t       : 0..BANK_COUNT-1;
  node_t       : 0..NODE_COUNT-1;
  slot_index_t : 0..SLOT_COUNT-1;
  id_t         : 0..ID_COUNT-1;
  key_index_t  : 0..KEY_COUNT-1;
  level_t      : 0..1;
  -- The two parities are symmetric, so the checker folds them together.
  parity_t     : scalarset(2);
  fifo_index_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;

  -- A slot holds a node index or a brick ID; the value is undefined when null.
  slot_t : record
    valid : boolean;
    value : 0..NODE_COUNT-1;
  end;

  node_word_t : array[slot_index_t] of slot_t;

  node_role_t : enum { NODE_LISTED, NODE_POPPED, NODE_ROOT, NODE_LEAF };

  node_state_t : record
    role    : node_role_t;
    written : boolean;
  end;

  kind_t : enum { KIND_LOOKUP, KIND_EVICT };

  key_message_t : record
    key        : key_index_t;
    kind       : kind_t;
    alloc_root : boolean;
    root_ptr   : node_t;
    frame      : parity_t;
  end;

  result_t : record
    key     : key_index_t;
    brick   : id_t;
    new     : boolean;
    drop    : boolean;
    evicted : boolean;
    frame   : parity_t;
  end;

  phase_t : enum {
    PHASE_IDLE,
    PHASE_REQUEST,
    PHASE_ADDRESS,
    PHASE_READ,
    PHASE_DECIDE,
    PHASE_RESERVE,
    PHASE_WRITE_REQUEST,
    PHASE_WRITE,
    PHASE_RESULT
  };

  context_state_t : record
    phase       : phase_t;
    rank        : rank_t;
    message     : key_message_t;
    level       : level_t;
    node        : node_t;
    data        : node_word_t;
    stale       : boolean;
    claim       : node_t;
    new_root    : node_t;
    new_leaf    : node_t;
    brick       : id_t;
    brick_held  : boolean;
    write_child : boolean;
    result      : result_t;
  end;

  refill_phase_t : enum { REFILL_IDLE, REFILL_REQUEST, REFILL_ADDRESS, REFILL_READ };

  bank_state_t : record
    head         : node_t;
    fifo         : array[fifo_index_t] of node_t;
    fifo_count   : fifo_count_t;
    refill       : refill_phase_t;
    refill_data  : node_word_t;
  end;

  root_message_t : record
    valid : boolean;
    fail  : boolean;
    ptr   : node_t;
  end;

  slice_state_t : record
    memory       : array[node_t] of node_word_t;
    node_state   : array[node_t] of node_state_t;
    bank         : array[bank_t] of bank_state_t;
    context      : array[context_t] of context_state_t;
    key_queue    : array[0..KEY_DEPTH-1] of key_message_t;
    key_count    : 0..KEY_DEPTH;
    result_queue : array[0..RESULT_DEPTH-1] of result_t;
    result_count : 0..RESULT_DEPTH;
    buffer       : array[0..CREDITS-1] of id_t;
    buffer_count : 0..CREDITS;
    brick_empty  : boolean;
    credit_out   : boolean;
    root_out     : root_message_t;
  end;

  -- What the top knows of each brick ID
  id_owner_state_t : enum { ID_FREE, ID_GRANTED, ID_OWNED, ID_QUARANTINED };

  id_owner_t : record
    state : id_owner_state_t;
    key   : key_index_t;
  end;

  -- Key link traffic (0 none, 1 + k lookup of key k, KEY_COUNT + 1 eviction of key 0)
  send_t : 0..KEY_COUNT+1;

  -- Bank taken this cycle by a descent of another root (BANK_COUNT for none)
  foreign_t : 0..BANK_COUNT;

-- ======================================================================
-- State
-- ======================================================================

var
  slice        : slice_state_t;

  -- Top side of the links
  root_ptr     : node_t;
  root_pending : boolean;
  frame        : parity_t;
  in_flight    : 0..FLIGHT_MAX;
  owner        : array[id_t] of id_owner_t;
  credit       : 0..CREDITS;
  grant_link   : id_t;

-- ======================================================================
-- Keys and nodes
-- ======================================================================

-- Both keys take root slot 0 and share one leaf node.
function octant(key : key_index_t; level : level_t) : slot_index_t;
begin
  if level = 0 then
    return key / 2;
  endif;
  return key % 2;
end;

function bank_of(node : node_t) : bank_t;
begin
  return node % BANK_COUNT;
end;

-- Node written by a context in a write request
function write_node(ctx : context_state_t) : node_t;
begin
  if ctx.write_child then
    return ctx.new_leaf;
  elsif ctx.message.alloc_root then
    return ctx.new_root;
  endif;
  return ctx.node;
end;

function empty_word() : node_word_t;
var
  word : node_word_t;
begin
  for i : slot_index_t do
    word[i].valid := false;
    undefine word[i].value;
  endfor;
  return word;
end;

function claimed(state : slice_state_t; node : node_t; self : context_t) : boolean;
begin
  return exists c : context_t do
    c != self & !isundefined(state.context[c].claim) & state.context[c].claim = node
  endexists;
end;

function fifo_total(state : slice_state_t) : 0..BANK_COUNT*FIFO_DEPTH;
var
  total : 0..BANK_COUNT*FIFO_DEPTH;
begin
  total := 0;
  for b : bank_t do
    total := total + state.bank[b].fifo_count;
  endfor;
  return total;
end;

-- More popped-ahead nodes can still come from a list or a refill in flight.
function nodes_coming(state : slice_state_t) : boolean;
begin
  return exists b : bank_t do
    !isundefined(state.bank[b].head) | state.bank[b].refill != REFILL_IDLE
  endexists;
end;

procedure take_node(var state : slice_state_t; var node : node_t);
var
  chosen : bank_t;
begin
  chosen := 0;
  if state.bank[1].fifo_count > state.bank[0].fifo_count then
    chosen := 1;
  endif;
  node := state.bank[chosen].fifo[0];
  for i : fifo_index_t do
    if i < state.bank[chosen].fifo_count - 1 then
      state.bank[chosen].fifo[i] := state.bank[chosen].fifo[i + 1];
    endif;
  endfor;
  state.bank[chosen].fifo_count := state.bank[chosen].fifo_count - 1;
  undefine state.bank[chosen].fifo[state.bank[chosen].fifo_count];
end;

procedure push_fifo(var state : slice_state_t; b : bank_t; node : node_t);
begin
  assert state.bank[b].fifo_count < FIFO_DEPTH "popped-ahead FIFO overflow";
  state.bank[b].fifo[state.bank[b].fifo_count] := node;
  state.bank[b].fifo_count := state.bank[b].fifo_count + 1;
  assert state.node_state[node].role = NODE_LISTED "refill of a node that is not listed";
  state.node_state[node].role := NODE_POPPED;
end;

-- ======================================================================
-- Result helpers
-- ======================================================================

-- Only the result, the claim and a carried brick ID stay defined.
procedure finish(var ctx : context_state_t; drop : boolean; new : boolean);
var
  kept : context_state_t;
begin
  undefine kept;
  kept.result.key := ctx.message.key;
  kept.result.frame := ctx.message.frame;
  kept.result.evicted := ctx.message.kind = KIND_EVICT;
  kept.result.drop := drop;
  kept.result.new := new;
  if !drop then
    kept.result.brick := ctx.brick;
  endif;
  kept.brick_held := ctx.brick_held;
  if ctx.brick_held then
    kept.brick := ctx.brick;
  endif;
  if !isundefined(ctx.claim) then
    kept.claim := ctx.claim;
  endif;
  kept.rank := ctx.rank;
  kept.phase := PHASE_RESULT;
  ctx := kept;
end;

-- ======================================================================
-- One core cycle
-- ======================================================================

procedure cycle(send : send_t; flip : boolean; ready : boolean; foreign : foreign_t);
var
  old         : slice_state_t;
  claimed_now : array[node_t] of boolean;
  requesting  : array[context_t] of boolean;
  winner      : context_t;
  won         : boolean;
  best_rank   : rank_t;
  id_taken    : boolean;
  result_done : boolean;
  slot        : slot_t;
  word        : node_word_t;
  node        : node_t;
  need        : 0..2;
  idle_found  : boolean;
  message     : key_message_t;
  busy        : 0..CONTEXT_COUNT;
  next_frame  : parity_t;
begin
  old := slice;
  for n : node_t do
    claimed_now[n] := false;
  endfor;
  for c : context_t do
    requesting[c] := false;
  endfor;
  slice.credit_out := false;
  undefine slice.root_out;
  slice.root_out.valid := false;

  -- Output register toward the top
  if ready & old.result_count > 0 then
    for i : 0..RESULT_DEPTH-1 do
      if i < old.result_count - 1 then
        slice.result_queue[i] := old.result_queue[i + 1];
      endif;
    endfor;
    slice.result_count := old.result_count - 1;
    undefine slice.result_queue[slice.result_count];
  endif;

  -- Result queue entry, oldest first
  -- The claim is released here, so a later hit queues behind the new result.
  result_done := false;
  for r : rank_t do
    for c : context_t do
      if !result_done & old.context[c].phase = PHASE_RESULT & old.context[c].rank = r
         & old.result_count < RESULT_DEPTH then
        slice.result_queue[slice.result_count] := old.context[c].result;
        slice.result_count := slice.result_count + 1;
        undefine slice.context[c];
        slice.context[c].phase := PHASE_IDLE;
        result_done := true;
      endif;
    endfor;
  endfor;

  -- Decisions on registered read data, oldest first
  for r : rank_t do
    for c : context_t do
      if old.context[c].phase = PHASE_DECIDE & old.context[c].rank = r then
        alias ctx : slice.context[c] do
          slot := ctx.data[octant(ctx.message.key, ctx.level)];
          if slot.valid & ctx.level = 0 then
            -- Valid child pointers never change, so stale data is still good here.
            ctx.level := 1;
            ctx.node := slot.value;
            undefine ctx.data;
            ctx.stale := false;
            ctx.phase := PHASE_REQUEST;
            requesting[c] := !claimed(old, ctx.node, c);
          elsif slot.valid & ctx.message.kind = KIND_LOOKUP then
            ctx.brick := slot.value;
            finish(ctx, false, false);
          elsif !slot.valid & ctx.message.kind = KIND_EVICT then
            finish(ctx, true, false);
          elsif ctx.stale | claimed(old, ctx.node, c) | claimed_now[ctx.node] then
            -- Another descent will write this node, so read it again after its claim.
            undefine ctx.data;
            ctx.stale := false;
            ctx.phase := PHASE_REQUEST;
            requesting[c] := !claimed(old, ctx.node, c);
          else
            ctx.claim := ctx.node;
            claimed_now[ctx.node] := true;
            if ctx.message.kind = KIND_EVICT then
              ctx.brick := slot.value;
              ctx.phase := PHASE_WRITE_REQUEST;
            else
              ctx.phase := PHASE_RESERVE;
            endif;
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- Reservation before the first write, oldest first, at most one ID a cycle
  id_taken := false;
  for r : rank_t do
    for c : context_t do
      if old.context[c].phase = PHASE_RESERVE & old.context[c].rank = r then
        alias ctx : slice.context[c] do
          need := 0;
          if ctx.message.alloc_root then
            need := 2;
          elsif ctx.level = 0 then
            need := 1;
          endif;
          if fifo_total(slice) >= need & slice.buffer_count > 0 & !id_taken then
            if ctx.message.alloc_root then
              take_node(slice, node);
              ctx.new_root := node;
              slice.node_state[node].role := NODE_ROOT;
              ctx.claim := node;
              claimed_now[node] := true;
              slice.root_out.valid := true;
              slice.root_out.fail := false;
              slice.root_out.ptr := node;
            endif;
            if need > 0 then
              take_node(slice, node);
              ctx.new_leaf := node;
              slice.node_state[node].role := NODE_LEAF;
              ctx.write_child := true;
            else
              ctx.write_child := false;
            endif;
            ctx.brick := slice.buffer[0];
            for i : 0..CREDITS-1 do
              if i < slice.buffer_count - 1 then
                slice.buffer[i] := slice.buffer[i + 1];
              endif;
            endfor;
            slice.buffer_count := slice.buffer_count - 1;
            undefine slice.buffer[slice.buffer_count];
            slice.credit_out := true;
            id_taken := true;
            ctx.brick_held := true;
            ctx.phase := PHASE_WRITE_REQUEST;
          elsif (fifo_total(slice) < need & !nodes_coming(slice))
                | (slice.buffer_count = 0 & old.brick_empty) then
            -- Nothing was written, so a drop leaves the map as it was.
            if ctx.message.alloc_root then
              slice.root_out.valid := true;
              slice.root_out.fail := true;
            endif;
            finish(ctx, true, false);
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- Bank accesses granted last cycle
  for c : context_t do
    alias ctx : slice.context[c] do
      if old.context[c].phase = PHASE_ADDRESS then
        assert old.node_state[ctx.node].written
          "read of a node between its pop and its first write";
        ctx.data := old.memory[ctx.node];
        ctx.phase := PHASE_READ;
      elsif old.context[c].phase = PHASE_READ then
        ctx.phase := PHASE_DECIDE;
      elsif old.context[c].phase = PHASE_WRITE then
        if ctx.write_child then
          -- New leaf node, known to be empty
          node := ctx.new_leaf;
          assert !old.node_state[node].written "new node written twice";
          word := empty_word();
          word[octant(ctx.message.key, 1)].valid := true;
          word[octant(ctx.message.key, 1)].value := ctx.brick;
          slice.memory[node] := word;
          slice.node_state[node].written := true;
          ctx.brick_held := false;
          ctx.write_child := false;
          ctx.phase := PHASE_WRITE_REQUEST;
        elsif ctx.message.alloc_root then
          -- New root node
          node := ctx.new_root;
          assert !old.node_state[node].written "new node written twice";
          word := empty_word();
          word[octant(ctx.message.key, 0)].valid := true;
          word[octant(ctx.message.key, 0)].value := ctx.new_leaf;
          slice.memory[node] := word;
          slice.node_state[node].written := true;
          finish(ctx, false, true);
        else
          -- Read-modify-write of the claimed node
          node := ctx.node;
          assert old.memory[node] = ctx.data "write loses another descent's slot";
          word := ctx.data;
          if ctx.message.kind = KIND_EVICT then
            word[octant(ctx.message.key, 1)].valid := false;
            undefine word[octant(ctx.message.key, 1)].value;
            slice.memory[node] := word;
            ctx.brick_held := true;
            finish(ctx, false, false);
          elsif ctx.level = 0 then
            assert !word[octant(ctx.message.key, 0)].valid "slot allocated twice";
            word[octant(ctx.message.key, 0)].valid := true;
            word[octant(ctx.message.key, 0)].value := ctx.new_leaf;
            slice.memory[node] := word;
            finish(ctx, false, true);
          else
            assert !word[octant(ctx.message.key, 1)].valid "slot allocated twice";
            word[octant(ctx.message.key, 1)].valid := true;
            word[octant(ctx.message.key, 1)].value := ctx.brick;
            slice.memory[node] := word;
            ctx.brick_held := false;
            finish(ctx, false, true);
          endif;
        endif;
      endif;
    endalias;
  endfor;

  -- Refill engines
  for b : bank_t do
    alias bank : slice.bank[b] do
      if old.bank[b].refill = REFILL_ADDRESS then
        bank.refill_data := old.memory[old.bank[b].head];
        bank.refill := REFILL_READ;
      elsif old.bank[b].refill = REFILL_READ then
        push_fifo(slice, b, old.bank[b].head);
        if bank.refill_data[1].valid then
          push_fifo(slice, b, bank.refill_data[1].value);
        endif;
        if bank.refill_data[0].valid then
          bank.head := bank.refill_data[0].value;
        else
          undefine bank.head;
        endif;
        undefine bank.refill_data;
        bank.refill := REFILL_IDLE;
      elsif old.bank[b].refill = REFILL_IDLE & !isundefined(old.bank[b].head)
            & old.bank[b].fifo_count <= REFILL_LEVEL then
        bank.refill := REFILL_REQUEST;
      endif;
    endalias;
  endfor;

  -- Bank arbitration, refills first
  for c : context_t do
    if old.context[c].phase = PHASE_REQUEST then
      requesting[c] := !claimed(old, old.context[c].node, c);
    elsif old.context[c].phase = PHASE_WRITE_REQUEST then
      requesting[c] := true;
    endif;
  endfor;
  for b : bank_t do
    if old.bank[b].refill = REFILL_REQUEST then
      slice.bank[b].refill := REFILL_ADDRESS;
    elsif foreign = b then
      -- An older descent of another root takes the bank.
    else
      won := false;
      best_rank := CONTEXT_COUNT - 1;
      for c : context_t do
        if requesting[c] then
          alias ctx : slice.context[c] do
            if ctx.phase = PHASE_WRITE_REQUEST then
              node := write_node(ctx);
            else
              node := ctx.node;
            endif;
            if bank_of(node) = b & (!won | old.context[c].rank < best_rank) then
              won := true;
              winner := c;
              best_rank := old.context[c].rank;
            endif;
          endalias;
        endif;
      endfor;
      if won then
        requesting[winner] := false;
        if slice.context[winner].phase = PHASE_REQUEST then
          slice.context[winner].phase := PHASE_ADDRESS;
          slice.context[winner].stale := false;
        else
          slice.context[winner].phase := PHASE_WRITE;
        endif;
      endif;
    endif;
  endfor;

  -- New claims make every other read of the node stale
  for n : node_t do
    if claimed_now[n] then
      for c : context_t do
        alias ctx : slice.context[c] do
          if ctx.phase = PHASE_ADDRESS | ctx.phase = PHASE_READ | ctx.phase = PHASE_DECIDE then
            if ctx.node = n then
              ctx.stale := true;
            endif;
          endif;
        endalias;
      endfor;
    endif;
  endfor;

  -- Key queue to a free context
  idle_found := false;
  if old.key_count > 0 then
    for c : context_t do
      if !idle_found & old.context[c].phase = PHASE_IDLE then
        idle_found := true;
        message := old.key_queue[0];
        alias ctx : slice.context[c] do
          ctx.message := message;
          ctx.rank := CONTEXT_COUNT - 1;
          ctx.stale := false;
          ctx.brick_held := false;
          ctx.write_child := false;
          ctx.level := 0;
          if message.alloc_root then
            ctx.phase := PHASE_RESERVE;
          else
            ctx.node := message.root_ptr;
            ctx.phase := PHASE_REQUEST;
          endif;
        endalias;
        for i : 0..KEY_DEPTH-1 do
          if i < old.key_count - 1 then
            slice.key_queue[i] := old.key_queue[i + 1];
          endif;
        endfor;
        slice.key_count := old.key_count - 1;
        undefine slice.key_queue[slice.key_count];
      endif;
    endfor;
  endif;

  -- Age ranks, oldest 0
  busy := 0;
  for r : rank_t do
    for c : context_t do
      if old.context[c].phase != PHASE_IDLE & old.context[c].rank = r
         & slice.context[c].phase != PHASE_IDLE then
        slice.context[c].rank := busy;
        busy := busy + 1;
      endif;
    endfor;
  endfor;
  for c : context_t do
    if old.context[c].phase = PHASE_IDLE & slice.context[c].phase != PHASE_IDLE then
      slice.context[c].rank := busy;
    endif;
  endfor;

  -- ====================================================================
  -- Top side
  -- ====================================================================

  -- Grant link into the brick buffer
  if !isundefined(grant_link) then
    assert slice.buffer_count < CREDITS "grant without a credit";
    slice.buffer[slice.buffer_count] := grant_link;
    slice.buffer_count := slice.buffer_count + 1;
  endif;
  slice.brick_empty := isundefined(grant_link)
                       & !(exists i : id_t do owner[i].state = ID_FREE endexists);
  undefine grant_link;
  if old.credit_out then
    assert credit < CREDITS "credit overflow";
    credit := credit + 1;
  endif;
  -- Grants are prompt, one a cycle while a credit and a free ID are left.
  if credit > 0 then
    for i : id_t do
      if isundefined(grant_link) & owner[i].state = ID_FREE then
        grant_link := i;
        owner[i].state := ID_GRANTED;
      endif;
    endfor;
    if !isundefined(grant_link) then
      credit := credit - 1;
    endif;
  endif;

  -- Root link
  if old.root_out.valid then
    assert root_pending "root message for a root that is not pending";
    root_pending := false;
    if !old.root_out.fail then
      root_ptr := old.root_out.ptr;
    endif;
  endif;

  -- Results taken by the top
  if ready & old.result_count > 0 then
    alias result : old.result_queue[0] do
      assert result.frame = frame "result outside its frame";
      if !result.drop then
        alias id : owner[result.brick] do
          if result.evicted then
            assert id.state = ID_OWNED & id.key = result.key "eviction of an ID the key does not own";
            id.state := ID_QUARANTINED;
          elsif result.new then
            assert id.state = ID_GRANTED "new brick with an ID that was not granted";
            id.state := ID_OWNED;
            id.key := result.key;
          else
            assert id.state = ID_OWNED | id.state = ID_QUARANTINED
              "hit listed before its allocation";
            assert id.key = result.key "hit with another key's ID";
          endif;
        endalias;
      endif;
    endalias;
    in_flight := in_flight - 1;
  endif;

  -- Quarantined IDs return once no key is in flight (the frame has closed).
  if in_flight = 0 then
    for i : id_t do
      if owner[i].state = ID_QUARANTINED then
        owner[i].state := ID_FREE;
        undefine owner[i].key;
      endif;
    endfor;
  endif;

  -- Key link
  if send != 0 then
    if flip then
      for p : parity_t do
        if p != frame then
          next_frame := p;
        endif;
      endfor;
      frame := next_frame;
    endif;
    message.frame := frame;
    if send <= KEY_COUNT then
      message.key := send - 1;
      message.kind := KIND_LOOKUP;
    else
      message.key := 0;
      message.kind := KIND_EVICT;
    endif;
    message.alloc_root := isundefined(root_ptr);
    if message.alloc_root then
      undefine message.root_ptr;
      root_pending := true;
    else
      message.root_ptr := root_ptr;
    endif;
    slice.key_queue[slice.key_count] := message;
    slice.key_count := slice.key_count + 1;
    in_flight := in_flight + 1;
  endif;
end;

-- ======================================================================
-- Start and the cycle rule
-- ======================================================================

-- The pool may start with a single free node, as a pool near exhaustion does.
ruleset pool_nearly_empty : boolean; first_frame : parity_t do
  startstate "initialized"
  begin
    undefine slice;
    for n : node_t do
      slice.node_state[n].role := NODE_LISTED;
      slice.node_state[n].written := false;
      slice.memory[n] := empty_word();
    endfor;
    for b : bank_t do
      -- Group head in row 0 lists row 1 of the same bank.
      slice.memory[b][1].valid := true;
      slice.memory[b][1].value := b + BANK_COUNT;
      slice.bank[b].head := b;
      slice.bank[b].fifo_count := 0;
      slice.bank[b].refill := REFILL_IDLE;
    endfor;
    if pool_nearly_empty then
      slice.memory[0][1].valid := false;
      undefine slice.memory[0][1].value;
      undefine slice.bank[1].head;
    endif;
    for c : context_t do
      slice.context[c].phase := PHASE_IDLE;
    endfor;
    slice.key_count := 0;
    slice.result_count := 0;
    slice.buffer_count := 0;
    slice.brick_empty := false;
    slice.credit_out := false;
    slice.root_out.valid := false;

    undefine root_ptr;
    root_pending := false;
    frame := first_frame;
    in_flight := 0;
    for i : id_t do
      owner[i].state := ID_FREE;
      undefine owner[i].key;
    endfor;
    credit := CREDITS;
    undefine grant_link;
  endstartstate;
endruleset;

-- Another root's descent is offered only where it can take a grant from a context.
function foreign_matters(b : bank_t) : boolean;
begin
  return slice.bank[b].refill != REFILL_REQUEST
       & exists c : context_t do
           (slice.context[c].phase = PHASE_REQUEST
            & bank_of(slice.context[c].node) = b
            & !claimed(slice, slice.context[c].node, c))
           | (slice.context[c].phase = PHASE_WRITE_REQUEST
              & bank_of(write_node(slice.context[c])) = b)
         endexists;
end;

ruleset send : send_t; flip : boolean; ready : boolean; foreign : foreign_t do
  rule "core cycle"
    -- The top holds keys of a pending root and answers evictions of a null root itself.
    (send = 0 | (slice.key_count < KEY_DEPTH & !root_pending & in_flight < FLIGHT_MAX
                 & (send <= KEY_COUNT | !isundefined(root_ptr))))
    -- A new frame starts only when the last one has no key in flight.
    & (!flip | (send != 0 & in_flight = 0))
    & (!ready | slice.result_count > 0)
    & (foreign = BANK_COUNT | foreign_matters(foreign))
  ==>
  begin
    cycle(send, flip, ready, foreign);
  endrule;
endruleset;

-- ======================================================================
-- Properties
-- ======================================================================

function id_holders_ok() : boolean;
var
  count : array[id_t] of 0..8;
begin
  for i : id_t do
    count[i] := 0;
    if owner[i].state = ID_FREE | owner[i].state = ID_QUARANTINED then
      count[i] := count[i] + 1;
    endif;
  endfor;
  if !isundefined(grant_link) then
    count[grant_link] := count[grant_link] + 1;
  endif;
  for i : 0..CREDITS-1 do
    if i < slice.buffer_count then
      count[slice.buffer[i]] := count[slice.buffer[i]] + 1;
    endif;
  endfor;
  for n : node_t do
    if slice.node_state[n].role = NODE_LEAF & slice.node_state[n].written then
      for s : slot_index_t do
        if slice.memory[n][s].valid then
          count[slice.memory[n][s].value] := count[slice.memory[n][s].value] + 1;
        endif;
      endfor;
    endif;
  endfor;
  for c : context_t do
    if slice.context[c].phase != PHASE_IDLE then
      if slice.context[c].brick_held then
        count[slice.context[c].brick] := count[slice.context[c].brick] + 1;
      endif;
    endif;
  endfor;
  for i : 0..RESULT_DEPTH-1 do
    if i < slice.result_count then
      if slice.result_queue[i].evicted & !slice.result_queue[i].drop then
        count[slice.result_queue[i].brick] := count[slice.result_queue[i].brick] + 1;
      endif;
    endif;
  endfor;
  return forall i : id_t do count[i] = 1 endforall;
end;

invariant "every brick ID has one holder"
  id_holders_ok();

invariant "a node is linked only after it has been written"
  forall n : node_t do
    (slice.node_state[n].role = NODE_ROOT & slice.node_state[n].written)
    -> forall s : slot_index_t do
         slice.memory[n][s].valid
         -> (slice.node_state[slice.memory[n][s].value].role = NODE_LEAF
             & slice.node_state[slice.memory[n][s].value].written)
       endforall
  endforall;

invariant "no node claimed twice"
  forall c : context_t do
    forall d : context_t do
      (c != d & !isundefined(slice.context[c].claim) & !isundefined(slice.context[d].claim))
      -> slice.context[c].claim != slice.context[d].claim
    endforall
  endforall;
