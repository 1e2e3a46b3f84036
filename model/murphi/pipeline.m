-- Map engine: one bank pipeline, cycle by cycle, with the overflow store abstracted

const
  SLOTS     : 2;
  ENTRIES   : 2;
  BLOCKS    : 2;
  PUB_DEPTH : 2;
  HOLDING   : 2;
  PARK      : 2;
  QUEUE     : 4;
  IDS       : 4;
  SEQS      : 4;
  BUDGET    : 3;

type
  slot_t   : 0 .. SLOTS - 1;
  entry_t  : 0 .. ENTRIES - 1;
  block_t  : 0 .. BLOCKS - 1;
  value_t  : 0 .. 1;
  stage_t  : 0 .. 7;
  pub_t    : 0 .. PUB_DEPTH - 1;
  id_t     : 0 .. IDS - 1;
  seq_t    : 0 .. SEQS - 1;
  pas_t    : array [entry_t] of value_t;

  storage_t : record
    overflow : boolean;
    block    : block_t;
  end;

  line_t : record
    overflow : boolean;
    block    : block_t;
    pas      : pas_t;
  end;

  fit_t : enum { FIT_UNKNOWN, FIT_NEW, FIT_REGISTERED };

  -- pending-update buffer entry, also the holding register contents
  entry_state_t : record
    valid      : boolean;
    slot       : slot_t;
    id         : id_t;
    classified : boolean;
    waiting    : boolean;
    pas_known  : boolean;
    pas        : pas_t;
    fit        : fit_t;
    storage    : storage_t;
    promised   : boolean;
    promise    : block_t;
    unresolved : boolean;
    young      : boolean;
  end;

  kind_t : enum { LOOKUP, UPDATE };
  wait_t : enum { NOT_PARKED, WAIT_ENTRY, WAIT_BLOCK, WAIT_ALLOC, BEHIND, READY };

  op_t : record
    valid     : boolean;
    kind      : kind_t;
    slot      : slot_t;
    entry     : entry_t;
    value     : value_t;
    seq       : seq_t;
    pub       : pub_t;
    matched   : boolean;
    match_id  : id_t;
    provisional : boolean;
    park_mark : boolean;
    settled   : boolean;
    line      : line_t;
    pas       : pas_t;
    old_pas   : pas_t;
    pas_ready : boolean;
    storage   : storage_t;
    decided   : boolean;
    new_store : storage_t;
    free_old  : boolean;
    full      : boolean;
    wait      : wait_t;
    answer    : value_t;
  end;

  msg_kind_t : enum { MSG_WRITE, MSG_ALLOC_WRITE, MSG_READ_ENTRY, MSG_READ_BLOCK, MSG_FREE };
  message_t : record
    kind  : msg_kind_t;
    block : block_t;
    entry : entry_t;
    pas   : pas_t;
  end;

  answer_kind_t : enum { IN_BLOCK_NUM, IN_FULL, IN_ENTRY_DATA, IN_BLOCK_DATA };
  answer_t : record
    kind  : answer_kind_t;
    block : block_t;
    pas   : pas_t;
    value : value_t;
  end;

var
  held         : op_t;
  stage        : array [stage_t] of op_t;
  pub          : array [pub_t] of entry_state_t;
  holding      : array [0 .. HOLDING - 1] of entry_state_t;
  park         : array [0 .. PARK - 1] of op_t;
  park_count   : 0 .. PARK;
  waiter       : array [pub_t] of op_t;
  waiter_count : 0 .. PUB_DEPTH;
  sram         : array [slot_t] of line_t;
  spare        : array [block_t] of boolean;
  free_map     : array [block_t] of boolean;
  other_bank   : array [block_t] of boolean;
  other_moves  : 0 .. 2;
  block_data   : array [block_t] of pas_t;
  queue        : array [0 .. QUEUE - 1] of message_t;
  queue_count  : 0 .. QUEUE;
  answers      : array [0 .. QUEUE - 1] of answer_t;
  answer_count : 0 .. QUEUE;
  next_id      : id_t;
  budget       : 0 .. BUDGET;

  -- reference state
  ref_pas      : array [slot_t] of pas_t;
  next_seq     : array [slot_t] of seq_t;
  next_answer  : array [slot_t] of seq_t;

-- helpers

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var e : entry_state_t);
begin
  undefine e;
  e.valid := false;
end;

procedure send(m : message_t);
begin
  assert queue_count < QUEUE "message queue overrun";
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure respond(op : op_t; full : boolean; value : value_t);
begin
  assert op.seq = next_answer[op.slot] "responses of a slot out of acceptance order";
  next_answer[op.slot] := (next_answer[op.slot] + 1) % SEQS;
  if op.kind = UPDATE & !full then
    ref_pas[op.slot][op.entry] := op.value;
  end;
  if op.kind = LOOKUP then
    assert value = ref_pas[op.slot][op.entry] "lookup answers a stale value";
  end;
end;

-- The bank matches the entry of a slot that holds the youngest mark. The mark
-- moves at stage 0 and comes back at stage 2 when a provisional update parks,
-- so it can differ from the youngest entry by age.
function youngest(s : slot_t) : 0 .. PUB_DEPTH;
begin
  for i : pub_t do
    if pub[i].valid & pub[i].slot = s & pub[i].young then
      return i;
    end;
  end;
  return PUB_DEPTH;
end;

-- a matched entry is found by id, in the buffer or in a holding register
function find_pub(id : id_t) : 0 .. PUB_DEPTH;
begin
  for i : pub_t do
    if pub[i].valid & pub[i].id = id then
      return i;
    end;
  end;
  return PUB_DEPTH;
end;

function find_holding(id : id_t) : 0 .. HOLDING;
begin
  for i : 0 .. HOLDING - 1 do
    if holding[i].valid & holding[i].id = id then
      return i;
    end;
  end;
  return HOLDING;
end;

function matched_entry(id : id_t) : entry_state_t;
var p : 0 .. PUB_DEPTH;
var h : 0 .. HOLDING;
begin
  p := find_pub(id);
  if p < PUB_DEPTH then
    return pub[p];
  end;
  h := find_holding(id);
  if h < HOLDING then
    return holding[h];
  end;
  error "matched entry lost before its reader";
  return holding[0];
end;

function slot_parked(s : slot_t) : boolean;
begin
  for i : 0 .. PARK - 1 do
    if i < park_count & park[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function slot_unresolved(s : slot_t) : boolean;
begin
  for i : pub_t do
    if pub[i].valid & pub[i].slot = s & pub[i].unresolved then
      return true;
    end;
  end;
  return false;
end;

function unpromised_spare() : 0 .. BLOCKS;
var taken : boolean;
begin
  for k : block_t do
    if spare[k] then
      taken := false;
      for i : pub_t do
        if pub[i].valid & pub[i].promised & pub[i].promise = k then
          taken := true;
        end;
      end;
      if !taken then
        return k;
      end;
    end;
  end;
  return BLOCKS;
end;

function free_pub() : 0 .. PUB_DEPTH;
begin
  for i : pub_t do
    if !pub[i].valid then
      return i;
    end;
  end;
  return PUB_DEPTH;
end;

-- age of an access among the unanswered requests of its slot
function rank(op : op_t) : seq_t;
begin
  return (op.seq + SEQS - next_answer[op.slot]) % SEQS;
end;

-- a request as it came from the link
procedure request_of(from : op_t; var op : op_t);
begin
  clear_op(op);
  op.valid := true;
  op.kind := from.kind;
  op.slot := from.slot;
  op.entry := from.entry;
  if from.kind = UPDATE then op.value := from.value; end;
  op.seq := from.seq;
  op.decided := false;
  op.provisional := false;
  op.park_mark := false;
  op.settled := false;
  op.full := false;
  op.wait := NOT_PARKED;
end;

-- the park queue keeps each slot in acceptance order
procedure to_park(var op : op_t; wait : wait_t);
var at : 0 .. PARK;
begin
  assert park_count < PARK "park queue overrun";
  op.wait := wait;
  at := park_count;
  for j : 0 .. PARK - 1 do
    if at = park_count & j < park_count & park[j].slot = op.slot & rank(park[j]) > rank(op) then
      at := j;
    end;
  end;
  for j : 0 .. PARK - 1 do
    if PARK - 1 - j > at & PARK - 1 - j <= park_count then
      park[PARK - 1 - j] := park[PARK - 2 - j];
    end;
  end;
  park[at] := op;
  park_count := park_count + 1;
end;

procedure unpark(i : 0 .. PARK - 1);
begin
  for j : 0 .. PARK - 2 do
    if j >= i then
      park[j] := park[j + 1];
    end;
  end;
  park_count := park_count - 1;
  clear_op(park[park_count]);
end;

-- block for an update that does not fit: promised spare, unpromised spare, allocator
procedure take_block(var op : op_t);
var k : 0 .. BLOCKS;
begin
  if pub[op.pub].promised then
    spare[pub[op.pub].promise] := false;
    op.new_store.overflow := true;
    op.new_store.block := pub[op.pub].promise;
    pub[op.pub].promised := false;
    undefine pub[op.pub].promise;
  else
    k := unpromised_spare();
    if k < BLOCKS then
      spare[k] := false;
      op.new_store.overflow := true;
      op.new_store.block := k;
    end;
  end;
end;

-- stage 6 fit check, decided by the storage state forwarded from the matched entry
procedure fit_check(var op : op_t; fits : boolean);
var m : message_t;
begin
  undefine op.new_store;
  op.free_old := false;
  op.full := false;
  if fits then
    op.new_store.overflow := false;
    op.free_old := op.storage.overflow;
  elsif op.storage.overflow then
    op.new_store := op.storage;
  else
    take_block(op);
    if isundefined(op.new_store.overflow) then
      undefine m;
      m.kind := MSG_ALLOC_WRITE;
      m.pas := op.pas;
      send(m);
      op.decided := false;
      pub[op.pub].waiting := true;
      return;
    end;
  end;
  op.decided := true;
  pub[op.pub].storage := op.new_store;
  pub[op.pub].fit := FIT_NEW;
  pub[op.pub].unresolved := false;
  if fits & pub[op.pub].promised then
    pub[op.pub].promised := false;
    undefine pub[op.pub].promise;
  end;
end;

-- stage 7 write, the entry moves to a holding register
procedure write_back(var op : op_t);
var m : message_t;
begin
  if !op.full then
    if op.new_store.overflow then
      undefine m;
      m.kind := MSG_WRITE;
      m.block := op.new_store.block;
      m.pas := op.pas;
      send(m);
      undefine sram[op.slot];
      sram[op.slot].overflow := true;
      sram[op.slot].block := op.new_store.block;
    else
      undefine sram[op.slot];
      sram[op.slot].overflow := false;
      sram[op.slot].pas := op.pas;
    end;
    if op.free_old then
      undefine m;
      m.kind := MSG_FREE;
      m.block := op.storage.block;
      send(m);
    end;
  end;
  respond(op, op.full, 0);

  holding[1] := holding[0];
  holding[0] := pub[op.pub];
  holding[0].young := false;
  if op.full then
    -- the slot keeps its old value and storage for later readers
    holding[0].pas := op.old_pas;
    holding[0].storage := op.storage;
  end;
  if pub[op.pub].promised then
    pub[op.pub].promised := false;
  end;
  clear_entry(pub[op.pub]);
end;

-- a lookup answers once no access of its slot is ahead of it, which is the
-- order of the bank's answers at stage 7
procedure answer_lookup(i : stage_t);
var x : entry_state_t;
begin
  if !stage[i].valid | stage[i].kind != LOOKUP | stage[i].provisional then
    return;
  end;
  for j : stage_t do
    if j > i & stage[j].valid & stage[j].slot = stage[i].slot then
      return;
    end;
  end;
  if stage[i].matched & !stage[i].settled then
    x := matched_entry(stage[i].match_id);
    if x.fit = FIT_UNKNOWN then error "lookup status read before the older fit result"; end;
  end;
  if stage[i].wait = READY then
    respond(stage[i], false, stage[i].answer);
  else
    respond(stage[i], false, stage[i].pas[stage[i].entry]);
  end;
  clear_op(stage[i]);
end;

-- an entry that parks at stage 2 marks its provisional forwarders, which are
-- two cycles behind, so they park too
procedure mark_forwarders(id : id_t);
begin
  if stage[0].valid & stage[0].provisional & stage[0].match_id = id then
    stage[0].park_mark := true;
  end;
end;

-- an access in stages 1 and 2 that may still leave for the park queue
function may_park(i : stage_t) : boolean;
begin
  return stage[i].valid & ((!stage[i].matched & !stage[i].pas_ready) | stage[i].provisional);
end;

function park_reserved() : 0 .. PARK + 2;
var n : 0 .. PARK + 2;
begin
  n := park_count;
  if may_park(1) then n := n + 1; end;
  if may_park(2) then n := n + 1; end;
  return n;
end;

-- stage 0 decision: 0 go, 1 wait at stage 0, 2 park behind, 3 park on a waiting entry
function stage0_decision(op : op_t; reissue : boolean) : 0 .. 3;
var y : 0 .. PUB_DEPTH;
begin
  if op.wait = READY then
    return 0;
  end;
  if (!reissue & slot_parked(op.slot)) | slot_unresolved(op.slot) then
    return 2;
  end;
  y := youngest(op.slot);
  if y < PUB_DEPTH then
    if pub[y].waiting then
      return 3;
    end;
    -- only a re-issued access waits for the class, a new request forwards provisionally
    if !pub[y].classified & reissue then
      return 1;
    end;
  end;
  if (!reissue & park_reserved() >= PARK) | park_reserved() > PARK then
    return 1;
  end;
  if op.kind = UPDATE then
    if free_pub() = PUB_DEPTH then
      return 1;
    end;
    if stage[1].valid & stage[1].kind = UPDATE then
      return 1;
    end;
  end;
  -- a new request a cycle behind the update of an unclassified entry parks,
  -- one two cycles behind forwards provisionally
  if y < PUB_DEPTH then
    if !pub[y].classified & stage[1].valid & stage[1].kind = UPDATE & stage[1].pub = y then
      return 2;
    end;
  end;
  return 0;
end;

-- a parked access goes back to stage 0 once nothing ahead of it holds its slot
function can_reissue(i : 0 .. PARK - 1) : boolean;
var y : 0 .. PUB_DEPTH;
begin
  for j : 0 .. PARK - 1 do
    if j < i & park[j].slot = park[i].slot then
      return false;
    end;
  end;
  if park[i].wait = READY then
    return true;
  end;
  if park[i].wait != BEHIND then
    return false;
  end;
  return stage0_decision(park[i], true) = 0;
end;

-- issue at stage 0: match, SRAM read, buffer entry for an update
procedure issue(var op : op_t);
var y : 0 .. PUB_DEPTH;
var p : 0 .. PUB_DEPTH;
var k : 0 .. BLOCKS;
begin
  -- a re-issued update hides its entry again until it passes stage 2
  if op.wait = READY then
    if op.kind = UPDATE then
      pub[op.pub].classified := false;
    end;
    return;
  end;
  y := youngest(op.slot);
  op.matched := y < PUB_DEPTH;
  op.provisional := false;
  op.park_mark := false;
  op.settled := false;
  if op.matched then
    op.match_id := pub[y].id;
    op.provisional := !pub[y].classified;
  end;
  if op.provisional then
    assert stage[2].valid & stage[2].kind = UPDATE & stage[2].pub = y "provisional forward not two cycles behind its update";
  end;
  -- a matched access never uses its own read, so it is dropped from the state
  undefine op.line;
  if !op.matched then
    op.line := sram[op.slot];
  end;
  op.pas_ready := false;
  if op.kind = UPDATE then
    p := free_pub();
    op.pub := p;
    k := unpromised_spare();
    if op.matched then
      pub[y].young := false;
    end;
    pub[p].young := true;
    pub[p].valid := true;
    pub[p].slot := op.slot;
    pub[p].id := next_id;
    next_id := (next_id + 1) % IDS;
    pub[p].classified := false;
    pub[p].waiting := false;
    pub[p].pas_known := false;
    pub[p].fit := FIT_UNKNOWN;
    pub[p].promised := k < BLOCKS;
    if k < BLOCKS then
      pub[p].promise := k;
    end;
    pub[p].unresolved := k = BLOCKS;
  end;
end;

procedure initialize(slot0_overflow : boolean; slot1_overflow : boolean);
begin
  undefine stage;
  undefine pub;
  undefine holding;
  undefine park;
  undefine waiter;
  undefine sram;
  undefine block_data;
  undefine queue;
  undefine answers;
  for i : stage_t do clear_op(stage[i]); end;
  clear_op(held);
  for i : pub_t do clear_entry(pub[i]); end;
  for i : 0 .. HOLDING - 1 do clear_entry(holding[i]); end;
  for i : 0 .. PARK - 1 do clear_op(park[i]); end;
  park_count := 0;
  for i : pub_t do clear_op(waiter[i]); end;
  waiter_count := 0;
  queue_count := 0;
  answer_count := 0;
  next_id := 0;
  budget := BUDGET;
  other_moves := 0;
  for k : block_t do
    spare[k] := false;
    free_map[k] := true;
    other_bank[k] := false;
  end;
  for s : slot_t do
    next_seq[s] := 0;
    next_answer[s] := 0;
    for e : entry_t do
      ref_pas[s][e] := 0;
    end;
    if (s = 0 & slot0_overflow) | (s = 1 & slot1_overflow) then
      sram[s].overflow := true;
      sram[s].block := s;
      free_map[s] := false;
      for e : entry_t do block_data[s][e] := 0; end;
    else
      sram[s].overflow := false;
      for e : entry_t do sram[s].pas[e] := 0; end;
    end;
  end;
end;

ruleset a : boolean; b : boolean do
  startstate "initial lines"
  begin
    initialize(a, b);
  end;
endruleset;

-- one core cycle, with the new request and the fit result as inputs

ruleset request : 0 .. 2; s : slot_t; e : entry_t; v : value_t; fits : boolean do
  rule "cycle"
    (request != 0 | (s = 0 & e = 0 & v = 0)) &
    (request = 2 | v = 0) &
    (request = 0 | (budget > 0 & !held.valid)) &
    ((stage[6].valid & stage[6].kind = UPDATE & !stage[6].decided) | !fits)
  ==>
  var a : answer_t;
  var m : message_t;
  var d : 0 .. 3;
  var x : entry_state_t;
  var op : op_t;
  var y : 0 .. PUB_DEPTH;
  begin
    -- fit results of the last cycle are registered
    for i : pub_t do
      if pub[i].valid & pub[i].fit = FIT_NEW then
        pub[i].fit := FIT_REGISTERED;
      end;
    end;

    -- one overflow answer a cycle wakes its parked access
    if answer_count > 0 then
      a := answers[0];
      for i : 0 .. QUEUE - 2 do answers[i] := answers[i + 1]; end;
      answer_count := answer_count - 1;
      undefine answers[answer_count];
      y := PARK;
      if a.kind = IN_ENTRY_DATA | a.kind = IN_BLOCK_DATA then
        for i : 0 .. PARK - 1 do
          if y = PARK & i < park_count & (park[i].wait = WAIT_ENTRY | park[i].wait = WAIT_BLOCK) then
            y := i;
          end;
        end;
      else
        for i : pub_t do
          if y = PARK & i < waiter_count & waiter[i].wait = WAIT_ALLOC then
            y := i;
          end;
        end;
      end;
      if y = PARK then error "overflow answer not expected"; end;
      switch a.kind
      case IN_ENTRY_DATA:
        if park[y].wait != WAIT_ENTRY then error "ENTRY_DATA not expected"; end;
        park[y].answer := a.value;
        park[y].pas_ready := true;
        park[y].wait := READY;
      case IN_BLOCK_DATA:
        if park[y].wait != WAIT_BLOCK then error "BLOCK_DATA not expected"; end;
        park[y].pas := a.pas;
        park[y].pas_ready := true;
        park[y].storage.overflow := true;
        park[y].storage.block := park[y].line.block;
        -- the entry stays unclassified until the re-issued update passes stage 2 again
        pub[park[y].pub].waiting := false;
        park[y].wait := READY;
      case IN_BLOCK_NUM:
        if waiter[y].wait != WAIT_ALLOC then error "BLOCK_NUM not expected"; end;
        waiter[y].new_store.overflow := true;
        waiter[y].new_store.block := a.block;
        waiter[y].decided := true;
        pub[waiter[y].pub].waiting := false;
        pub[waiter[y].pub].storage := waiter[y].new_store;
        pub[waiter[y].pub].fit := FIT_NEW;
        pub[waiter[y].pub].unresolved := false;
        waiter[y].wait := READY;
      case IN_FULL:
        if waiter[y].wait != WAIT_ALLOC then error "FULL not expected"; end;
        op := waiter[y];
        take_block(op);
        waiter[y] := op;
        if isundefined(op.new_store.overflow) then
          waiter[y].full := true;
          undefine waiter[y].new_store;
        end;
        waiter[y].decided := true;
        pub[waiter[y].pub].waiting := false;
        if !waiter[y].full then
          pub[waiter[y].pub].storage := waiter[y].new_store;
        else
          -- FULL leaves the slot as it was, so later readers must see the old addresses
          pub[waiter[y].pub].pas := waiter[y].old_pas;
          pub[waiter[y].pub].storage := waiter[y].storage;
        end;
        pub[waiter[y].pub].fit := FIT_NEW;
        pub[waiter[y].pub].unresolved := false;
        waiter[y].wait := READY;
      end;
    end;

    -- stage 7 write
    if stage[7].valid then
      write_back(stage[7]);
      clear_op(stage[7]);
    end;

    -- stage 6 fit check, storage state from the matched entry
    if stage[6].valid & stage[6].provisional then
      error "provisional forward not settled by stage 6";
    end;
    answer_lookup(6);
    if stage[6].valid & stage[6].kind = UPDATE & !stage[6].decided then
      if stage[6].matched & !stage[6].settled then
        x := matched_entry(stage[6].match_id);
        if x.fit = FIT_UNKNOWN then error "storage state read before the older fit result"; end;
        stage[6].storage := x.storage;
      end;
      fit_check(stage[6], fits);
      if !stage[6].decided then
        stage[6].wait := WAIT_ALLOC;
        waiter[waiter_count] := stage[6];
        waiter_count := waiter_count + 1;
        clear_op(stage[6]);
      end;
    end;

    -- provisional forwarder at stage 4 takes the outcome
    if stage[5].valid & stage[5].provisional then
      error "provisional forward not settled by stage 5";
    end;
    if stage[6].valid & stage[6].kind = UPDATE & stage[4].valid & stage[4].provisional &
       stage[4].match_id = pub[stage[6].pub].id then
      if stage[4].kind = UPDATE then
        stage[4].storage := pub[stage[6].pub].storage;
      end;
      stage[4].provisional := false;
      stage[4].settled := true;
    end;
    answer_lookup(5);

    -- stage 3 forwarded addresses, read before stage 4 writes its entry at
    -- the end of the cycle
    if stage[3].valid & stage[3].matched & !stage[3].pas_ready then
      x := matched_entry(stage[3].match_id);
      if stage[3].provisional & (!x.classified | x.waiting | x.unresolved) then
        error "provisional forward stays on an unclassified entry";
      end;
      if !x.pas_known then error "addresses read before the older update replaced them"; end;
      stage[3].pas := x.pas;
      stage[3].pas_ready := true;
    end;

    -- stage 4 replace the entry, or answer a lookup
    if stage[4].valid then
      if stage[4].kind = UPDATE then
        if !stage[4].decided then
          stage[4].old_pas := stage[4].pas;
          stage[4].pas[stage[4].entry] := stage[4].value;
          pub[stage[4].pub].pas := stage[4].pas;
          pub[stage[4].pub].pas_known := true;
        end;
      else
        answer_lookup(4);
      end;
    end;

    -- stage 2 provisional forwarder whose update parked, an update gives up its
    -- entry and hands the youngest mark back to the entry that it forwarded from
    if stage[2].valid & stage[2].park_mark then
      if stage[2].kind = UPDATE then
        mark_forwarders(pub[stage[2].pub].id);
        clear_entry(pub[stage[2].pub]);
        y := find_pub(stage[2].match_id);
        if y < PUB_DEPTH then
          pub[y].young := true;
        end;
      end;
      request_of(stage[2], op);
      to_park(op, BEHIND);
      clear_op(stage[2]);
    end;

    -- stage 2 line class
    if stage[2].valid & !stage[2].matched & !stage[2].pas_ready then
      if stage[2].line.overflow then
        undefine m;
        m.block := stage[2].line.block;
        if stage[2].kind = LOOKUP then
          m.kind := MSG_READ_ENTRY;
          m.entry := stage[2].entry;
          send(m);
          to_park(stage[2], WAIT_ENTRY);
        else
          m.kind := MSG_READ_BLOCK;
          send(m);
          pub[stage[2].pub].waiting := true;
          mark_forwarders(pub[stage[2].pub].id);
          to_park(stage[2], WAIT_BLOCK);
        end;
        clear_op(stage[2]);
      else
        stage[2].pas := stage[2].line.pas;
        stage[2].pas_ready := true;
        stage[2].storage.overflow := false;
        undefine stage[2].storage.block;
        if stage[2].kind = UPDATE then
          pub[stage[2].pub].classified := true;
        end;
      end;
    elsif stage[2].valid & stage[2].kind = UPDATE then
      pub[stage[2].pub].classified := true;
    end;

    -- advance, stage 0 only takes an access that can go on
    for i : 0 .. 6 do
      stage[7 - i] := stage[6 - i];
    end;
    clear_op(stage[0]);
    if (stage[5].valid & stage[5].kind = LOOKUP & !(stage[6].valid & stage[6].slot = stage[5].slot) &
        !(stage[7].valid & stage[7].slot = stage[5].slot)) | (stage[7].valid & stage[7].kind = LOOKUP) then
      error "lookup answered late";
    end;

    -- stage 0: a re-issued access first, then the request at the link head
    y := PARK;
    for i : 0 .. PARK - 1 do
      if y = PARK & i < park_count then
        if can_reissue(i) then
          y := i;
        end;
      end;
    end;
    if waiter_count > 0 & waiter[0].wait = READY then
      op := waiter[0];
      for i : 0 .. PUB_DEPTH - 2 do waiter[i] := waiter[i + 1]; end;
      waiter_count := waiter_count - 1;
      clear_op(waiter[waiter_count]);
      issue(op);
      stage[0] := op;
    elsif y < PARK then
      op := park[y];
      unpark(y);
      if op.wait = BEHIND then
        op.wait := NOT_PARKED;
      end;
      issue(op);
      stage[0] := op;
    elsif held.valid then
      d := stage0_decision(held, false);
      if d = 0 then
        issue(held);
        stage[0] := held;
        clear_op(held);
      elsif (d = 2 | d = 3) & park_reserved() < PARK then
        to_park(held, BEHIND);
        clear_op(held);
      end;
    end;

    -- request link
    if request != 0 & !held.valid then
      clear_op(op);
      op.valid := true;
      op.kind := request = 1 ? LOOKUP : UPDATE;
      op.slot := s;
      op.entry := e;
      if request = 2 then op.value := v; end;
      op.seq := next_seq[s];
      op.decided := false;
      op.provisional := false;
      op.park_mark := false;
      op.settled := false;
      op.full := false;
      op.wait := NOT_PARKED;
      next_seq[s] := (next_seq[s] + 1) % SEQS;
      budget := budget - 1;
      held := op;
    end;
  end;
endruleset;

-- overflow store, one message at a time in send order

procedure pop_queue();
begin
  for i : 0 .. QUEUE - 2 do queue[i] := queue[i + 1]; end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure answer(a : answer_t);
begin
  assert answer_count < QUEUE "answer queue overrun";
  answers[answer_count] := a;
  answer_count := answer_count + 1;
end;

rule "serve message"
  queue_count > 0 & queue[0].kind != MSG_ALLOC_WRITE
==>
var m : message_t;
var a : answer_t;
begin
  m := queue[0];
  pop_queue();
  undefine a;
  assert !free_map[m.block] & !spare[m.block] & !other_bank[m.block] "message for a block the bank does not own";
  switch m.kind
  case MSG_WRITE:
    block_data[m.block] := m.pas;
  case MSG_FREE:
    free_map[m.block] := true;
    undefine block_data[m.block];
  case MSG_READ_ENTRY:
    a.kind := IN_ENTRY_DATA;
    a.value := block_data[m.block][m.entry];
    answer(a);
  case MSG_READ_BLOCK:
    a.kind := IN_BLOCK_DATA;
    a.pas := block_data[m.block];
    answer(a);
  end;
end;

ruleset k : block_t do
  rule "serve allocation"
    queue_count > 0 & queue[0].kind = MSG_ALLOC_WRITE & free_map[k]
  ==>
  var a : answer_t;
  begin
    free_map[k] := false;
    block_data[k] := queue[0].pas;
    pop_queue();
    undefine a;
    a.kind := IN_BLOCK_NUM;
    a.block := k;
    answer(a);
  end;

  -- spares refilled in the background
  rule "grant spare"
    free_map[k] & !exists j : block_t do spare[j] endexists
  ==>
  begin
    free_map[k] := false;
    spare[k] := true;
  end;

  -- other banks take and return blocks
  rule "other bank takes a block"
    free_map[k] & other_moves < 2
  ==>
  begin
    free_map[k] := false;
    other_bank[k] := true;
    other_moves := other_moves + 1;
  end;

  rule "other bank frees a block"
    other_bank[k] & other_moves < 2
  ==>
  begin
    other_bank[k] := false;
    free_map[k] := true;
    other_moves := other_moves + 1;
  end;
endruleset;

rule "serve allocation, none free"
  queue_count > 0 & queue[0].kind = MSG_ALLOC_WRITE &
  !exists j : block_t do free_map[j] endexists
==>
var a : answer_t;
begin
  pop_queue();
  undefine a;
  a.kind := IN_FULL;
  answer(a);
end;

-- every request answered: check the map and start again

function idle() : boolean;
begin
  return budget = 0 & !held.valid & waiter_count = 0 & park_count = 0 & queue_count = 0 & answer_count = 0 &
         forall i : stage_t do !stage[i].valid endforall;
end;

function holders(k : block_t) : 0 .. 5;
var n : 0 .. 5;
begin
  n := 0;
  if free_map[k] then n := n + 1; end;
  if spare[k] then n := n + 1; end;
  if other_bank[k] then n := n + 1; end;
  for s : slot_t do
    if sram[s].overflow & sram[s].block = k then n := n + 1; end;
  end;
  return n;
end;

ruleset a : boolean; b : boolean do
  rule "all answered"
    idle()
  ==>
  begin
    initialize(a, b);
  end;
endruleset;

-- every valid entry of a slot is reached by later accesses through the
-- youngest mark
invariant "a slot with buffer entries has a young one"
  forall s : slot_t do
    (exists i : pub_t do pub[i].valid & pub[i].slot = s endexists) ->
    (exists i : pub_t do pub[i].valid & pub[i].slot = s & pub[i].young endexists)
  endforall;

invariant "every block has at most one holder"
  forall k : block_t do holders(k) <= 1 endforall;

invariant "no block leaks"
  idle() -> forall k : block_t do holders(k) = 1 endforall;

invariant "the map holds the last applied update"
  idle() ->
    forall s : slot_t do
      forall e : entry_t do
        (sram[s].overflow -> block_data[sram[s].block][e] = ref_pas[s][e]) &
        (!sram[s].overflow -> sram[s].pas[e] = ref_pas[s][e])
      endforall
    endforall;
