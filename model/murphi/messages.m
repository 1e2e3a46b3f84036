-- Map engine: messages between banks, overflow store, allocator and merge

const
  BANKS        : 2;
  BLOCKS       : 2;
  VALUES       : 2;
  OUTSTANDING  : 2;
  SEQS         : 2;
  SPILL_DEPTH  : 2;
  ANSWER_DEPTH : 2;
  PIPE_DEPTH   : 2;
  WAITED_DEPTH : 1;
  BUDGET       : 4;

type
  bank_t   : scalarset(BANKS);
  block_t  : scalarset(BLOCKS);
  value_t  : scalarset(VALUES);
  seq_t    : 0 .. SEQS - 1;

  line_kind_t : enum { COMPRESSED, POINTER, UNMAPPED };
  line_t : record
    kind  : line_kind_t;
    value : value_t;
    block : block_t;
  end;

  op_t : enum { LOOKUP, UPDATE, EVICT, FILL_LINE, FILL_UNMAPPED, FILL_PLAIN };
  status_t : enum { ST_OK, ST_OK_OVERFLOW, ST_UNMAPPED, ST_FULL };

  request_t : record
    op    : op_t;
    value : value_t;
    seq   : seq_t;
  end;

  msg_kind_t : enum { MSG_WRITE, MSG_ALLOC_WRITE, MSG_READ_ENTRY, MSG_READ_BLOCK, MSG_FREE, MSG_SPARE };
  message_t : record
    kind  : msg_kind_t;
    block : block_t;
    value : value_t;
  end;

  answer_kind_t : enum { IN_BLOCK_NUM, IN_FULL, IN_ENTRY_DATA, IN_BLOCK_DATA, IN_SPARE, IN_SPARE_NONE };
  answer_t : record
    kind  : answer_kind_t;
    block : block_t;
    value : value_t;
  end;

  response_t : record
    slot   : bank_t;
    seq    : seq_t;
    status : status_t;
    value  : value_t;
  end;

  -- bank work in progress, one slot per bank
  phase_t : enum { IDLE, WAIT_ENTRY, WAIT_BLOCK, DECIDE, WAIT_ALLOC, WAIT_EVICT_SPACE, RESPOND };
  work_t : record
    phase    : phase_t;
    op       : op_t;
    value    : value_t;
    seq      : seq_t;
    waited   : boolean;
    promised : boolean;
    promise  : block_t;
    held     : boolean;
    block    : block_t;
    status   : status_t;
    answer   : value_t;
  end;

  bank_state_t : record
    line          : line_t;
    work          : work_t;
    requests      : array [0 .. OUTSTANDING - 1] of request_t;
    request_count : 0 .. OUTSTANDING;
    fill          : request_t;
    fill_valid    : boolean;
    spare         : array [block_t] of boolean;
    spare_asked   : boolean;
    spill         : array [0 .. SPILL_DEPTH - 1] of message_t;
    spill_count   : 0 .. SPILL_DEPTH;
    answers       : array [0 .. ANSWER_DEPTH - 1] of answer_t;
    answer_count  : 0 .. ANSWER_DEPTH;
    reserved      : 0 .. ANSWER_DEPTH;
    pipe          : array [0 .. PIPE_DEPTH - 1] of response_t;
    pipe_count    : 0 .. PIPE_DEPTH;
    waited        : array [0 .. WAITED_DEPTH - 1] of response_t;
    waited_count  : 0 .. WAITED_DEPTH;
    waited_credit : 0 .. WAITED_DEPTH;
    credit_return : boolean;
  end;

var
  bank        : array [bank_t] of bank_state_t;
  free_map    : array [block_t] of boolean;
  block_data  : array [block_t] of value_t;
  resp_fifo   : response_t;
  resp_valid  : boolean;
  evict_valid : boolean;
  evict_slot  : bank_t;

  -- reference state, one slot per bank
  ref_mapped  : array [bank_t] of boolean;
  ref_value   : array [bank_t] of value_t;
  next_seq    : array [bank_t] of seq_t;
  next_answer : array [bank_t] of seq_t;
  outstanding : array [bank_t] of 0 .. OUTSTANDING;
  budget      : 0 .. BUDGET;

-- queue helpers

procedure send_message(b : bank_t; kind : msg_kind_t);
begin
  assert bank[b].spill_count < SPILL_DEPTH "spill queue overrun";
  bank[b].spill[bank[b].spill_count].kind := kind;
  bank[b].spill_count := bank[b].spill_count + 1;
end;

procedure send_block_message(b : bank_t; kind : msg_kind_t; block : block_t);
begin
  send_message(b, kind);
  bank[b].spill[bank[b].spill_count - 1].block := block;
end;

procedure send_write(b : bank_t; block : block_t; value : value_t);
begin
  send_block_message(b, MSG_WRITE, block);
  bank[b].spill[bank[b].spill_count - 1].value := value;
end;

procedure send_alloc_write(b : bank_t; value : value_t);
begin
  send_message(b, MSG_ALLOC_WRITE);
  bank[b].spill[bank[b].spill_count - 1].value := value;
  bank[b].reserved := bank[b].reserved + 1;
end;

procedure pop_message(b : bank_t);
begin
  for i : 0 .. SPILL_DEPTH - 2 do
    bank[b].spill[i] := bank[b].spill[i + 1];
  end;
  bank[b].spill_count := bank[b].spill_count - 1;
  undefine bank[b].spill[bank[b].spill_count];
end;

procedure send_answer(b : bank_t; kind : answer_kind_t);
begin
  if bank[b].answer_count >= ANSWER_DEPTH then
    error "answer without reserved space";
  end;
  bank[b].answers[bank[b].answer_count].kind := kind;
  bank[b].answer_count := bank[b].answer_count + 1;
end;

procedure send_block_answer(b : bank_t; kind : answer_kind_t; block : block_t);
begin
  send_answer(b, kind);
  bank[b].answers[bank[b].answer_count - 1].block := block;
end;

procedure send_data_answer(b : bank_t; kind : answer_kind_t; value : value_t);
begin
  send_answer(b, kind);
  bank[b].answers[bank[b].answer_count - 1].value := value;
end;

procedure pop_answer(b : bank_t);
begin
  for i : 0 .. ANSWER_DEPTH - 2 do
    bank[b].answers[i] := bank[b].answers[i + 1];
  end;
  bank[b].answer_count := bank[b].answer_count - 1;
  undefine bank[b].answers[bank[b].answer_count];
  bank[b].reserved := bank[b].reserved - 1;
end;

procedure pop_request(b : bank_t);
begin
  for i : 0 .. OUTSTANDING - 2 do
    bank[b].requests[i] := bank[b].requests[i + 1];
  end;
  bank[b].request_count := bank[b].request_count - 1;
  undefine bank[b].requests[bank[b].request_count];
end;

function spill_free(b : bank_t; n : 0 .. 2) : boolean;
begin
  return bank[b].spill_count + n <= SPILL_DEPTH;
end;

function answer_free(b : bank_t) : boolean;
begin
  return bank[b].reserved < ANSWER_DEPTH;
end;

-- a spare that no update holds as its promise
function unpromised_spare(b : bank_t) : boolean;
begin
  for k : block_t do
    if bank[b].spare[k] & !(bank[b].work.promised & bank[b].work.promise = k) then
      return true;
    end;
  end;
  return false;
end;

function pick_unpromised_spare(b : bank_t) : block_t;
var found : block_t;
begin
  undefine found;
  for k : block_t do
    if bank[b].spare[k] & !(bank[b].work.promised & bank[b].work.promise = k) then
      found := k;
    end;
  end;
  assert !isundefined(found) "no spare";
  return found;
end;

function spare_count(b : bank_t) : 0 .. BLOCKS;
var n : 0 .. BLOCKS;
begin
  n := 0;
  for k : block_t do
    if bank[b].spare[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- response to the merge, class by whether the work waited
procedure respond(b : bank_t);
var r : response_t;
begin
  undefine r;
  r.slot := b;
  r.seq := bank[b].work.seq;
  r.status := bank[b].work.status;
  if bank[b].work.op = LOOKUP & bank[b].work.status != ST_UNMAPPED then
    r.value := bank[b].work.answer;
  end;
  if bank[b].work.waited then
    assert bank[b].waited_count < WAITED_DEPTH "waited response overrun";
    bank[b].waited[bank[b].waited_count] := r;
    bank[b].waited_count := bank[b].waited_count + 1;
    bank[b].waited_credit := bank[b].waited_credit + 1;
  else
    assert bank[b].pipe_count < PIPE_DEPTH "pipeline response overrun";
    bank[b].pipe[bank[b].pipe_count] := r;
    bank[b].pipe_count := bank[b].pipe_count + 1;
  end;
end;

procedure finish(b : bank_t);
begin
  undefine bank[b].work;
  bank[b].work.phase := IDLE;
  bank[b].work.promised := false;
  bank[b].work.held := false;
end;

-- response space in the class the work will answer in
function can_respond(b : bank_t) : boolean;
begin
  if bank[b].work.waited then
    return bank[b].waited_count < WAITED_DEPTH;
  end;
  return bank[b].pipe_count < PIPE_DEPTH;
end;

procedure write_line_compressed(b : bank_t; value : value_t);
begin
  undefine bank[b].line;
  bank[b].line.kind := COMPRESSED;
  bank[b].line.value := value;
  ref_mapped[b] := true;
  ref_value[b] := value;
end;

procedure write_line_pointer(b : bank_t; block : block_t; value : value_t);
begin
  undefine bank[b].line;
  bank[b].line.kind := POINTER;
  bank[b].line.block := block;
  ref_mapped[b] := true;
  ref_value[b] := value;
end;

procedure write_line_unmapped(b : bank_t);
begin
  undefine bank[b].line;
  bank[b].line.kind := UNMAPPED;
  ref_mapped[b] := false;
  undefine ref_value[b];
end;

procedure free_old_block(b : bank_t);
begin
  if bank[b].line.kind = POINTER then
    send_block_message(b, MSG_FREE, bank[b].line.block);
  end;
end;

function is_fill(op : op_t) : boolean;
begin
  return op = FILL_LINE | op = FILL_UNMAPPED | op = FILL_PLAIN;
end;

-- new storage for an update or plain fill that does not fit
procedure store_spilled(b : bank_t);
var k : block_t;
begin
  if bank[b].line.kind = POINTER then
    send_write(b, bank[b].line.block, bank[b].work.value);
    write_line_pointer(b, bank[b].line.block, bank[b].work.value);
    bank[b].work.status := ST_OK_OVERFLOW;
    bank[b].work.phase := RESPOND;
  elsif bank[b].work.promised then
    k := bank[b].work.promise;
    bank[b].spare[k] := false;
    bank[b].work.promised := false;
    undefine bank[b].work.promise;
    send_write(b, k, bank[b].work.value);
    write_line_pointer(b, k, bank[b].work.value);
    bank[b].work.status := ST_OK_OVERFLOW;
    bank[b].work.phase := RESPOND;
  elsif unpromised_spare(b) then
    k := pick_unpromised_spare(b);
    bank[b].spare[k] := false;
    send_write(b, k, bank[b].work.value);
    write_line_pointer(b, k, bank[b].work.value);
    bank[b].work.status := ST_OK_OVERFLOW;
    bank[b].work.phase := RESPOND;
  else
    send_alloc_write(b, bank[b].work.value);
    bank[b].work.waited := true;
    bank[b].work.phase := WAIT_ALLOC;
  end;
end;

procedure initialize();
begin
  undefine bank;
  undefine block_data;
  undefine resp_fifo;
  undefine evict_slot;
  undefine ref_value;
  for b : bank_t do
    bank[b].line.kind := UNMAPPED;
    bank[b].work.phase := IDLE;
    bank[b].work.promised := false;
    bank[b].work.held := false;
    bank[b].request_count := 0;
    bank[b].fill_valid := false;
    for k : block_t do
      bank[b].spare[k] := false;
    end;
    bank[b].spare_asked := false;
    bank[b].spill_count := 0;
    bank[b].answer_count := 0;
    bank[b].reserved := 0;
    bank[b].pipe_count := 0;
    bank[b].waited_count := 0;
    bank[b].waited_credit := 0;
    bank[b].credit_return := false;
    ref_mapped[b] := false;
    next_seq[b] := 0;
    next_answer[b] := 0;
    outstanding[b] := 0;
  end;
  for k : block_t do
    free_map[k] := true;
  end;
  budget := BUDGET;
  resp_valid := false;
  evict_valid := false;
end;

startstate
begin
  initialize();
end;

-- requester and fill port

procedure accept(b : bank_t; op : op_t);
begin
  bank[b].requests[bank[b].request_count].op := op;
  bank[b].requests[bank[b].request_count].seq := next_seq[b];
  bank[b].request_count := bank[b].request_count + 1;
  next_seq[b] := (next_seq[b] + 1) % SEQS;
  outstanding[b] := outstanding[b] + 1;
  budget := budget - 1;
end;

procedure accept_fill(b : bank_t; op : op_t);
begin
  bank[b].fill.op := op;
  bank[b].fill_valid := true;
  budget := budget - 1;
end;

ruleset b : bank_t do
  rule "accept lookup"
    outstanding[b] < OUTSTANDING & budget > 0
  ==>
  begin
    accept(b, LOOKUP);
  end;

  rule "accept evict"
    outstanding[b] < OUTSTANDING & budget > 0
  ==>
  begin
    accept(b, EVICT);
  end;

  ruleset v : value_t do
    rule "accept update"
      outstanding[b] < OUTSTANDING & budget > 0
    ==>
    begin
      accept(b, UPDATE);
      bank[b].requests[bank[b].request_count - 1].value := v;
    end;

    rule "accept fill"
      !bank[b].fill_valid & budget > 0
    ==>
    begin
      accept_fill(b, FILL_LINE);
      bank[b].fill.value := v;
    end;

    rule "accept plain fill"
      !bank[b].fill_valid & budget > 0
    ==>
    begin
      accept_fill(b, FILL_PLAIN);
      bank[b].fill.value := v;
    end;
  endruleset;

  -- an unmapped, pointer or malformed beat, all stored unmapped
  rule "accept unmapped fill"
    !bank[b].fill_valid & budget > 0
  ==>
  begin
    accept_fill(b, FILL_UNMAPPED);
  end;
endruleset;

-- bank stage 0, a waiting fill goes first

ruleset b : bank_t do
  rule "start fill"
    bank[b].work.phase = IDLE & bank[b].fill_valid & spill_free(b, 1)
  ==>
  begin
    bank[b].work.op := bank[b].fill.op;
    if bank[b].fill.op = FILL_LINE | bank[b].fill.op = FILL_PLAIN then
      bank[b].work.value := bank[b].fill.value;
    end;
    bank[b].work.waited := false;
    bank[b].fill_valid := false;
    undefine bank[b].fill;

    switch bank[b].work.op
    case FILL_LINE:
      free_old_block(b);
      write_line_compressed(b, bank[b].work.value);
      finish(b);
    case FILL_UNMAPPED:
      free_old_block(b);
      write_line_unmapped(b);
      finish(b);
    case FILL_PLAIN:
      bank[b].work.phase := DECIDE;
    end;
  end;

  rule "start request"
    bank[b].work.phase = IDLE & !bank[b].fill_valid & bank[b].request_count > 0 &
    bank[b].waited_credit = 0 &
    bank[b].pipe_count < PIPE_DEPTH & spill_free(b, 1) & answer_free(b)
  ==>
  var line : line_t;
  begin
    bank[b].work.op := bank[b].requests[0].op;
    if bank[b].requests[0].op = UPDATE then
      bank[b].work.value := bank[b].requests[0].value;
    end;
    bank[b].work.seq := bank[b].requests[0].seq;
    bank[b].work.waited := false;
    pop_request(b);
    line := bank[b].line;

    switch bank[b].work.op
    case LOOKUP:
      switch line.kind
      case COMPRESSED:
        bank[b].work.answer := line.value;
        bank[b].work.status := ST_OK;
        bank[b].work.phase := RESPOND;
      case UNMAPPED:
        bank[b].work.status := ST_UNMAPPED;
        bank[b].work.phase := RESPOND;
      case POINTER:
        send_block_message(b, MSG_READ_ENTRY, line.block);
        bank[b].reserved := bank[b].reserved + 1;
        bank[b].work.waited := true;
        bank[b].work.phase := WAIT_ENTRY;
      end;

    case UPDATE:
      if line.kind = UNMAPPED then
        bank[b].work.status := ST_UNMAPPED;
        bank[b].work.phase := RESPOND;
      else
        if unpromised_spare(b) then
          bank[b].work.promise := pick_unpromised_spare(b);
          bank[b].work.promised := true;
        end;
        if line.kind = POINTER then
          send_block_message(b, MSG_READ_BLOCK, line.block);
          bank[b].reserved := bank[b].reserved + 1;
          bank[b].work.waited := true;
          bank[b].work.phase := WAIT_BLOCK;
        else
          bank[b].work.phase := DECIDE;
        end;
      end;

    case EVICT:
      if line.kind = POINTER then
        send_block_message(b, MSG_READ_BLOCK, line.block);
        bank[b].reserved := bank[b].reserved + 1;
        bank[b].work.waited := true;
        bank[b].work.phase := WAIT_BLOCK;
      else
        bank[b].work.waited := evict_valid;
        bank[b].work.phase := WAIT_EVICT_SPACE;
      end;
    end;
  end;

  -- fit check: the re-encoded line fits or not, chosen freely
  ruleset fits : boolean do
    rule "fit check"
      bank[b].work.phase = DECIDE & spill_free(b, 1) & answer_free(b)
    ==>
    begin
      if bank[b].work.op = UPDATE & bank[b].line.kind = UNMAPPED then
        error "update decides on an unmapped line";
      end;
      if fits then
        free_old_block(b);
        write_line_compressed(b, bank[b].work.value);
        bank[b].work.promised := false;
        undefine bank[b].work.promise;
        bank[b].work.status := ST_OK;
        bank[b].work.phase := RESPOND;
      else
        store_spilled(b);
      end;
      if is_fill(bank[b].work.op) & bank[b].work.phase = RESPOND then
        finish(b);
      end;
    end;
  endruleset;

  -- evict beats into the hub evict buffer
  rule "evict beat"
    bank[b].work.phase = WAIT_EVICT_SPACE & !evict_valid & spill_free(b, 1)
  ==>
  begin
    switch bank[b].line.kind
    case COMPRESSED:
      assert ref_mapped[b] & bank[b].line.value = ref_value[b] "evict sends a stale line";
      bank[b].work.status := ST_OK;
    case UNMAPPED:
      assert !ref_mapped[b] "evict of a mapped slot sends the unmapped line";
      bank[b].work.status := ST_UNMAPPED;
    case POINTER:
      assert ref_mapped[b] & bank[b].work.answer = ref_value[b] "evict sends a stale block";
      send_block_message(b, MSG_FREE, bank[b].line.block);
      bank[b].work.status := ST_OK_OVERFLOW;
    end;
    evict_valid := true;
    evict_slot := b;
    write_line_unmapped(b);
    bank[b].work.phase := RESPOND;
  end;

  rule "respond"
    bank[b].work.phase = RESPOND & can_respond(b)
  ==>
  begin
    if bank[b].work.op = LOOKUP & bank[b].work.status != ST_UNMAPPED then
      assert ref_mapped[b] & bank[b].work.answer = ref_value[b] "lookup answers a stale value";
    end;
    if bank[b].work.op = LOOKUP & bank[b].work.status = ST_UNMAPPED then
      assert !ref_mapped[b] "lookup answers UNMAPPED for a mapped slot";
    end;
    respond(b);
    finish(b);
  end;

  -- overflow answers at the bank
  rule "take answer"
    bank[b].answer_count > 0
  ==>
  var a : answer_t;
  begin
    a := bank[b].answers[0];
    pop_answer(b);

    switch a.kind
    case IN_SPARE:
      if !bank[b].spare_asked then error "SPARE answer not asked for"; end;
      bank[b].spare[a.block] := true;
      bank[b].spare_asked := false;
    case IN_SPARE_NONE:
      if !bank[b].spare_asked then error "SPARE_NONE answer not asked for"; end;
      bank[b].spare_asked := false;
    case IN_ENTRY_DATA:
      if bank[b].work.phase != WAIT_ENTRY then error "ENTRY_DATA not expected"; end;
      bank[b].work.answer := a.value;
      bank[b].work.status := ST_OK_OVERFLOW;
      bank[b].work.phase := RESPOND;
    case IN_BLOCK_DATA:
      if bank[b].work.phase != WAIT_BLOCK then error "BLOCK_DATA not expected"; end;
      if bank[b].work.op = EVICT then
        bank[b].work.answer := a.value;
        bank[b].work.phase := WAIT_EVICT_SPACE;
      else
        assert ref_mapped[b] & a.value = ref_value[b] "update reads a stale block";
        bank[b].work.phase := DECIDE;
      end;
    case IN_BLOCK_NUM:
      if bank[b].work.phase != WAIT_ALLOC then error "BLOCK_NUM not expected"; end;
      write_line_pointer(b, a.block, bank[b].work.value);
      if is_fill(bank[b].work.op) then
        finish(b);
      else
        bank[b].work.status := ST_OK_OVERFLOW;
        bank[b].work.phase := RESPOND;
      end;
    case IN_FULL:
      if bank[b].work.phase != WAIT_ALLOC then error "FULL not expected"; end;
      if unpromised_spare(b) then
        bank[b].work.phase := DECIDE;
        store_spilled(b);
        if is_fill(bank[b].work.op) then
          finish(b);
        end;
      elsif is_fill(bank[b].work.op) then
        write_line_unmapped(b);
        finish(b);
      else
        bank[b].work.status := ST_FULL;
        bank[b].work.phase := RESPOND;
      end;
    end;
  end;

  -- spares refilled in the background, asked again only while the allocator has blocks
  rule "ask spare"
    !bank[b].spare_asked & spare_count(b) < 1 & spill_free(b, 1) & answer_free(b) &
    exists k : block_t do free_map[k] endexists
  ==>
  begin
    send_message(b, MSG_SPARE);
    bank[b].reserved := bank[b].reserved + 1;
    bank[b].spare_asked := true;
  end;

  -- overflow store serves each bank's queue in order
  rule "serve message"
    bank[b].spill_count > 0 &
    bank[b].spill[0].kind != MSG_ALLOC_WRITE & bank[b].spill[0].kind != MSG_SPARE
  ==>
  var m : message_t;
  begin
    m := bank[b].spill[0];
    pop_message(b);

    switch m.kind
    case MSG_WRITE:
      assert !free_map[m.block] "WRITE to a free block";
      block_data[m.block] := m.value;
    case MSG_READ_ENTRY:
      assert !free_map[m.block] "READ_ENTRY of a free block";
      send_data_answer(b, IN_ENTRY_DATA, block_data[m.block]);
    case MSG_READ_BLOCK:
      assert !free_map[m.block] "READ_BLOCK of a free block";
      send_data_answer(b, IN_BLOCK_DATA, block_data[m.block]);
    case MSG_FREE:
      assert !free_map[m.block] "FREE of a free block";
      free_map[m.block] := true;
      undefine block_data[m.block];
    end;
  end;

  -- allocator takes any free block
  ruleset k : block_t do
    rule "serve allocation"
      bank[b].spill_count > 0 & free_map[k] &
      (bank[b].spill[0].kind = MSG_ALLOC_WRITE | bank[b].spill[0].kind = MSG_SPARE)
    ==>
    var m : message_t;
    begin
      m := bank[b].spill[0];
      pop_message(b);
      free_map[k] := false;
      if m.kind = MSG_ALLOC_WRITE then
        block_data[k] := m.value;
        send_block_answer(b, IN_BLOCK_NUM, k);
      else
        send_block_answer(b, IN_SPARE, k);
      end;
    end;
  endruleset;

  rule "serve allocation, none free"
    bank[b].spill_count > 0 &
    (bank[b].spill[0].kind = MSG_ALLOC_WRITE | bank[b].spill[0].kind = MSG_SPARE) &
    !exists j : block_t do free_map[j] endexists
  ==>
  var m : message_t;
  begin
    m := bank[b].spill[0];
    pop_message(b);
    if m.kind = MSG_ALLOC_WRITE then
      send_answer(b, IN_FULL);
    else
      send_answer(b, IN_SPARE_NONE);
    end;
  end;

  -- response merge, pipeline class first
  rule "merge pipeline response"
    bank[b].pipe_count > 0 & !resp_valid
  ==>
  begin
    resp_fifo := bank[b].pipe[0];
    resp_valid := true;
    for i : 0 .. PIPE_DEPTH - 2 do
      bank[b].pipe[i] := bank[b].pipe[i + 1];
    end;
    bank[b].pipe_count := bank[b].pipe_count - 1;
    undefine bank[b].pipe[bank[b].pipe_count];
  end;

  rule "merge waited response"
    bank[b].waited_count > 0 & !resp_valid &
    !exists j : bank_t do bank[j].pipe_count > 0 endexists
  ==>
  begin
    resp_fifo := bank[b].waited[0];
    resp_valid := true;
    for i : 0 .. WAITED_DEPTH - 1 do
      if i + 1 < WAITED_DEPTH then
        bank[b].waited[i] := bank[b].waited[i + 1];
      end;
    end;
    bank[b].waited_count := bank[b].waited_count - 1;
    undefine bank[b].waited[bank[b].waited_count];
    bank[b].credit_return := true;
  end;

  rule "waited credit"
    bank[b].credit_return
  ==>
  begin
    bank[b].credit_return := false;
    bank[b].waited_credit := bank[b].waited_credit - 1;
  end;
endruleset;

-- requester takes responses

rule "response port"
  resp_valid
==>
var r : response_t;
begin
  r := resp_fifo;
  assert r.seq = next_answer[r.slot] "responses of a slot out of acceptance order";
  next_answer[r.slot] := (next_answer[r.slot] + 1) % SEQS;
  outstanding[r.slot] := outstanding[r.slot] - 1;
  undefine resp_fifo;
  resp_valid := false;
end;

-- every operation done, so start the next run from reset

rule "all answered"
  forall b : bank_t do
    budget = 0 & outstanding[b] = 0 & !bank[b].fill_valid & bank[b].work.phase = IDLE &
    bank[b].spill_count = 0 & bank[b].answer_count = 0 & !bank[b].credit_return
  endforall & !resp_valid & !evict_valid
==>
begin
  initialize();
end;

rule "evict port"
  evict_valid
==>
begin
  evict_valid := false;
  undefine evict_slot;
end;

-- every block has exactly one holder

function holders(k : block_t) : 0 .. 8;
var n : 0 .. 8;
begin
  n := 0;
  if free_map[k] then n := n + 1; end;
  for b : bank_t do
    if bank[b].spare[k] then n := n + 1; end;
    if bank[b].line.kind = POINTER & bank[b].line.block = k then n := n + 1; end;
    for i : 0 .. SPILL_DEPTH - 1 do
      if i < bank[b].spill_count & bank[b].spill[i].kind = MSG_FREE & bank[b].spill[i].block = k then
        n := n + 1;
      end;
    end;
    for i : 0 .. ANSWER_DEPTH - 1 do
      if i < bank[b].answer_count & (bank[b].answers[i].kind = IN_SPARE | bank[b].answers[i].kind = IN_BLOCK_NUM) &
         bank[b].answers[i].block = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every block has exactly one holder"
  forall k : block_t do holders(k) = 1 endforall;

invariant "a block holds the value of its slot"
  forall b : bank_t do
    bank[b].line.kind = POINTER ->
      (ref_mapped[b] &
       ((!isundefined(block_data[bank[b].line.block]) & block_data[bank[b].line.block] = ref_value[b]) |
        exists i : 0 .. SPILL_DEPTH - 1 do
          i < bank[b].spill_count & bank[b].spill[i].kind = MSG_WRITE & bank[b].spill[i].block = bank[b].line.block
        endexists))
  endforall;

