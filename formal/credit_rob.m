-- SIZES
const
  BANKS: 2;
  FIFO_DEPTH: 2;
  ROB_SIZE: 4;
  CHILDREN: 6;
  PIPE_DEPTH: 2;                -- requests past the FIFO inside one bank

-- FIXES
-- Each one set to false reproduces one fault of the link.
  CREDIT_ON_LEAVE: true;        -- false: the bank pulses a credit when an entry is written
  ROB_WRAP_BIT: true;           -- false: ROB full is taken from pointers without the wrap bit
  RETIRE_IN_ORDER: true;        -- false: any entry with a result is retired
  KEEP_PULSE: true;             -- false: a pulse in a dispatch cycle is lost
  KEEP_DISPATCH: true;          -- false: a dispatch in a pulse cycle takes no credit
  OWN_TAG: true;                -- false: a result carries the tag of another request in the bank
  FRESH_TAG: true;              -- false: a result carries the tag of the bank's previous result
  DROP_RESULT: true;            -- false: a dropped child returns no result

type
  bank_t: 0..BANKS-1;
  tag_t: 0..ROB_SIZE-1;
  child_t: 0..CHILDREN-1;
  count_t: 0..CHILDREN;
  credit_t: 0..FIFO_DEPTH;
  pulse_t: 0..ROB_SIZE;

  message: record
    tag: tag_t;
    child: child_t;             -- stands for the key and features the request carries
  end;

  queue: record
    count: 0..ROB_SIZE;
    entry: array [0..ROB_SIZE-1] of message;
  end;

  rob_entry: record
    busy: boolean;
    done: boolean;
    child: child_t;
    bank: bank_t;
    data: child_t;              -- result as returned by the bank
  end;

var
  -- TOP
  presented: boolean;           -- a child waits in the hash register
  next_bank: bank_t;
  issued: count_t;
  retired: count_t;
  credits: array [bank_t] of credit_t;
  rob: array [tag_t] of rob_entry;
  rob_head: tag_t;
  rob_used: 0..ROB_SIZE;

  -- LINKS AND BANKS
  request_link: array [bank_t] of queue;
  fifo: array [bank_t] of queue;
  pipe: array [bank_t] of queue;
  result_link: array [bank_t] of queue;
  pulses: array [bank_t] of pulse_t;
  last_tag: array [bank_t] of tag_t;

-- QUEUES
procedure push(var q: queue; m: message);
begin
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure take(var q: queue; i: 0..ROB_SIZE-1; var m: message);
begin
  m := q.entry[i];
  for j: 0..ROB_SIZE-2 do
    if j >= i & j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function rob_has_room(): boolean;
begin
  if ROB_WRAP_BIT then
    return rob_used < ROB_SIZE;
  end;
  -- Without the wrap bit equal pointers read as empty, so a full ROB takes one more child.
  return (rob_used % ROB_SIZE) < ROB_SIZE;
end;

procedure dispatch(b: bank_t);
var m: message;
var tag: tag_t;
begin
  tag := (rob_head + rob_used) % ROB_SIZE;
  if rob[tag].busy then
    error "tag owned by two children";
  end;
  rob[tag].busy := true;
  rob[tag].done := false;
  rob[tag].child := issued;
  rob[tag].bank := b;
  rob_used := rob_used + 1;
  m.tag := tag;
  m.child := issued;
  push(request_link[b], m);
  issued := issued + 1;
  presented := false;
  undefine next_bank;
end;

procedure return_credit(b: bank_t);
begin
  if credits[b] = FIFO_DEPTH then
    error "credit above FIFO depth";
  end;
  credits[b] := credits[b] + 1;
end;

procedure retire(tag: tag_t);
begin
  if rob[tag].child != retired then
    error "retired out of child order";
  end;
  if rob[tag].data != rob[tag].child then
    error "result landed in the entry of another child";
  end;
  retired := retired + 1;
  undefine rob[tag];
  rob[tag].busy := false;
  rob_used := rob_used - 1;
end;

-- START
startstate "reset"
  presented := false;
  undefine next_bank;
  issued := 0;
  retired := 0;
  rob_head := 0;
  rob_used := 0;
  for t: tag_t do
    undefine rob[t];
    rob[t].busy := false;
  end;
  for b: bank_t do
    credits[b] := FIFO_DEPTH;
    pulses[b] := 0;
    undefine last_tag[b];
    undefine request_link[b];
    undefine fifo[b];
    undefine pipe[b];
    undefine result_link[b];
    request_link[b].count := 0;
    fifo[b].count := 0;
    pipe[b].count := 0;
    result_link[b].count := 0;
  end;
end;

-- TOP RULES
ruleset b: bank_t do

  rule "child presented"
    !presented & issued < CHILDREN
  ==>
    presented := true;
    next_bank := b;
  end;

  rule "dispatch"
    presented & next_bank = b & credits[b] > 0 & rob_has_room()
  ==>
    credits[b] := credits[b] - 1;
    dispatch(b);
  end;

  -- The credit counter sees a decrement and a returning pulse in one cycle.
  rule "dispatch with credit pulse"
    presented & next_bank = b & credits[b] > 0 & rob_has_room() & pulses[b] > 0
  ==>
    pulses[b] := pulses[b] - 1;
    if KEEP_DISPATCH then
      credits[b] := credits[b] - 1;
    end;
    if KEEP_PULSE then
      return_credit(b);
    end;
    dispatch(b);
  end;

  rule "credit pulse"
    pulses[b] > 0
  ==>
    pulses[b] := pulses[b] - 1;
    return_credit(b);
  end;

  rule "result to ROB"
    result_link[b].count > 0
  ==>
  var m: message;
  begin
    take(result_link[b], 0, m);
    if !rob[m.tag].busy | rob[m.tag].done | rob[m.tag].bank != b then
      error "result for a tag not in flight";
    end;
    rob[m.tag].done := true;
    rob[m.tag].data := m.child;
  end;

end;

rule "retire"
  RETIRE_IN_ORDER & rob_used > 0 & rob[rob_head].done
==>
  retire(rob_head);
  rob_head := (rob_head + 1) % ROB_SIZE;
end;

ruleset t: tag_t do
  rule "retire any"
    !RETIRE_IN_ORDER & rob[t].busy & rob[t].done
  ==>
    retire(t);
  end;
end;

rule "tile end"
  retired = CHILDREN & issued = CHILDREN
==>
  for b: bank_t do
    if credits[b] + pulses[b] != FIFO_DEPTH then
      error "credits missing at tile end";
    end;
  end;
  issued := 0;
  retired := 0;
end;

-- BANK RULES
ruleset b: bank_t do

  rule "request into FIFO"
    request_link[b].count > 0
  ==>
  var m: message;
  begin
    take(request_link[b], 0, m);
    if fifo[b].count = FIFO_DEPTH then
      error "request dropped at full FIFO";
    end;
    push(fifo[b], m);
    if !CREDIT_ON_LEAVE then
      pulses[b] := pulses[b] + 1;
    end;
  end;

  rule "FIFO to pipeline"
    fifo[b].count > 0 & pipe[b].count < PIPE_DEPTH
  ==>
  var m: message;
  begin
    take(fifo[b], 0, m);
    push(pipe[b], m);
    if CREDIT_ON_LEAVE then
      pulses[b] := pulses[b] + 1;
    end;
  end;

  -- Any request in the pipeline may finish first, which covers every latency order.
  ruleset i: 0..PIPE_DEPTH-1 do
    rule "result from pipeline"
      i < pipe[b].count
    ==>
    var m: message;
    var stale: tag_t;
    begin
      take(pipe[b], i, m);
      if !OWN_TAG & pipe[b].count > 0 then
        m.tag := pipe[b].entry[pipe[b].count - 1].tag;
      end;
      if !FRESH_TAG then
        if isundefined(last_tag[b]) then
          last_tag[b] := m.tag;
        else
          stale := last_tag[b];
          last_tag[b] := m.tag;
          m.tag := stale;
        end;
      end;
      push(result_link[b], m);
    end;

    -- A FULL or PROBE drop still owes the ROB its result.
    rule "request dropped in pipeline"
      i < pipe[b].count
    ==>
    var m: message;
    begin
      take(pipe[b], i, m);
      if DROP_RESULT then
        push(result_link[b], m);
      end;
    end;
  end;

end;

-- PROPERTIES
liveness "every child retired"
  retired = CHILDREN;
