-- Credit protocol of the ingress writer

const
  FLOWS: 2;
  POOL: 3;
  QMAX: 2;
  CHAN: 2;
  ENQ_DEPTH: 2;
  SPARE_MAX: 4;
  SW_OPS: 2;

type
  flow_t: 0..FLOWS-1;
  flow_id_t: 0..FLOWS;
  count_t: 0..POOL;
  quota_t: 0..QMAX;
  spare_t: 0..SPARE_MAX;
  ops_t: 0..SW_OPS;
  chan_index_t: 0..CHAN-1;
  chan_count_t: 0..CHAN;
  enq_index_t: 0..ENQ_DEPTH-1;
  enq_count_t: 0..ENQ_DEPTH;
  frame_t: enum { GOOD, BAD_FIRST, BAD_LATER };

  cell_t: record
    flow: flow_id_t;
    frame: frame_t;
    legit: boolean;
    stale: boolean;
  end;

  word_stage_t: record
    valid: boolean;
    flow: flow_t;
    frame: frame_t;
    flushed: boolean;
    legit: boolean;
  end;

  enq_entry_t: record
    flow: flow_t;
    flushed: boolean;
  end;

var
  -- client
  credits: array [flow_t] of count_t;
  misbehaved: array [flow_t] of boolean;

  -- client to block cell stream (input register and FIFO)
  chan: array [chan_index_t] of cell_t;
  chan_count: chan_count_t;

  -- provisioning
  enabled: array [flow_t] of boolean;
  quota: array [flow_t] of quota_t;
  flush_owed: array [flow_t] of boolean;
  sw_ops: ops_t;

  -- credit state of the block
  held: array [flow_t] of count_t;
  claims: array [flow_t] of count_t;
  total: count_t;
  candidate: array [flow_t] of boolean;

  -- cells inside the ingress
  word_stage: word_stage_t;
  enq: array [enq_index_t] of enq_entry_t;
  enq_count: enq_count_t;
  spares: spare_t;

  -- pool, queues and releases
  free: count_t;
  queue: array [flow_t] of count_t;
  discard: array [flow_t] of count_t;
  releasing: array [flow_t] of count_t;

-- helpers

function word_cells(f: flow_t): count_t;
begin
  if word_stage.valid & word_stage.flow = f then
    return 1;
  end;
  return 0;
end;

function enq_cells(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: enq_index_t do
    if i < enq_count & enq[i].flow = f then
      n := n + 1;
    end;
  end;
  return n;
end;

function word_cells_any(): 0..1;
begin
  if word_stage.valid then
    return 1;
  end;
  return 0;
end;

function sum_held(): 0..FLOWS*POOL;
var n: 0..FLOWS*POOL;
begin
  n := 0;
  for f: flow_t do
    n := n + held[f];
  end;
  return n;
end;

function sum_claims(): 0..FLOWS*POOL;
var n: 0..FLOWS*POOL;
begin
  n := 0;
  for f: flow_t do
    n := n + claims[f];
  end;
  return n;
end;

function pool_in_use(): 0..FLOWS*POOL+SPARE_MAX+1;
var n: 0..FLOWS*POOL+SPARE_MAX+1;
begin
  n := enq_count;
  if word_stage.valid then
    n := n + 1;
  end;
  for f: flow_t do
    n := n + queue[f];
  end;
  return n;
end;

-- a cell that would be reserved needs a spare cell
function would_reserve(c: cell_t): boolean;
begin
  if c.flow = FLOWS then
    return false;
  end;
  return held[c.flow] > 0 & !c.stale & c.frame != BAD_FIRST;
end;

procedure clear_word_stage();
begin
  word_stage.valid := false;
  undefine word_stage.flow;
  undefine word_stage.frame;
  undefine word_stage.flushed;
  undefine word_stage.legit;
end;

procedure pop_chan();
begin
  for i: chan_index_t do
    if i < CHAN - 1 then
      chan[i] := chan[i + 1];
    end;
  end;
  undefine chan[CHAN - 1];
  chan_count := chan_count - 1;
end;

procedure pop_enq();
begin
  for i: enq_index_t do
    if i < ENQ_DEPTH - 1 then
      enq[i] := enq[i + 1];
    end;
  end;
  undefine enq[ENQ_DEPTH - 1];
  enq_count := enq_count - 1;
end;

procedure push_cell(f: flow_id_t; fr: frame_t; lg: boolean);
begin
  chan[chan_count].flow := f;
  chan[chan_count].frame := fr;
  chan[chan_count].legit := lg;
  chan[chan_count].stale := false;
  chan_count := chan_count + 1;
end;

-- claim of a reserved cell that a flush discards inside the ingress
procedure end_claim(f: flow_t);
begin
  assert claims[f] > held[f] "discarded cell without a claim";
  claims[f] := claims[f] - 1;
  total := total - 1;
end;

procedure flush(f: flow_t);
begin
  claims[f] := claims[f] - held[f];
  total := total - held[f];
  held[f] := 0;
  credits[f] := 0;
  for i: chan_index_t do
    if i < chan_count & chan[i].flow = f then
      chan[i].legit := false;
      chan[i].stale := true;
    end;
  end;
  if word_stage.valid & word_stage.flow = f then
    word_stage.flushed := true;
  end;
  for i: enq_index_t do
    if i < enq_count & enq[i].flow = f then
      enq[i].flushed := true;
    end;
  end;
  discard[f] := queue[f];
  flush_owed[f] := false;
  candidate[f] := false;
end;

procedure reset_all();
begin
  for f: flow_t do
    credits[f] := 0;
    misbehaved[f] := false;
    enabled[f] := false;
    quota[f] := 0;
    flush_owed[f] := false;
    held[f] := 0;
    claims[f] := 0;
    candidate[f] := false;
    queue[f] := 0;
    discard[f] := 0;
    releasing[f] := 0;
  end;
  undefine chan;
  chan_count := 0;
  total := 0;
  clear_word_stage();
  undefine enq;
  enq_count := 0;
  spares := 0;
  free := POOL;
end;

startstate "after core reset"
begin
  reset_all();
  sw_ops := SW_OPS;
end;

-- client

ruleset f: flow_t do

  rule "client sends a cell against a credit"
    credits[f] > 0 & chan_count < CHAN
  ==>
  begin
    credits[f] := credits[f] - 1;
    push_cell(f, GOOD, true);
  end;

  -- a dropped cell consumes no credit, so the client keeps it
  ruleset fr: frame_t do
    rule "client sends a badly framed cell with a credit"
      fr != GOOD & credits[f] > 0 & chan_count < CHAN
    ==>
    begin
      push_cell(f, fr, true);
    end;
  end;

end;

ruleset id: flow_id_t do
  ruleset fr: frame_t do
    rule "client sends a cell without a credit"
      chan_count < CHAN & (id = FLOWS | credits[id] = 0)
    ==>
    begin
      if id != FLOWS then
        misbehaved[id] := true;
      end;
      push_cell(id, fr, false);
    end;
  end;
end;

-- credit issue: the scan picks an eligible flow, the issue stage checks
-- enable and the pool again, and a credit kills older picks of its flow

ruleset f: flow_t do

  rule "scan picks a flow"
    !candidate[f] & enabled[f] & claims[f] < quota[f]
  ==>
  begin
    candidate[f] := true;
  end;

  rule "issue stage"
    candidate[f]
  ==>
  begin
    candidate[f] := false;
    if enabled[f] & total < POOL then
      assert claims[f] < quota[f] "credit beyond the quota";
      held[f] := held[f] + 1;
      claims[f] := claims[f] + 1;
      total := total + 1;
      assert credits[f] < POOL "client holds more credits than the pool";
      credits[f] := credits[f] + 1;
    end;
  end;

end;

-- ingress: check the first word, then finish the cell

rule "check a cell"
  chan_count > 0 & !word_stage.valid & (!would_reserve(chan[0]) | spares > 0)
==>
var c: cell_t;
begin
  c := chan[0];
  pop_chan();
  if c.flow = FLOWS then
    assert !c.legit "legit cell with a bad flow number";
  elsif held[c.flow] = 0 | c.stale then
    assert !c.legit | misbehaved[c.flow] "cell with a credit dropped for credit";
  elsif c.frame = BAD_FIRST then
    -- dropped for framing, no credit taken
  else
    -- a cell sent without a credit takes one that the client was given
    if !c.legit & credits[c.flow] > 0 then
      credits[c.flow] := credits[c.flow] - 1;
    end;
    held[c.flow] := held[c.flow] - 1;
    spares := spares - 1;
    word_stage.valid := true;
    word_stage.flow := c.flow;
    word_stage.frame := c.frame;
    word_stage.flushed := false;
    word_stage.legit := c.legit;
  end;
end;

rule "finish a cell"
  word_stage.valid & (word_stage.frame != GOOD | word_stage.flushed | enq_count < ENQ_DEPTH)
==>
begin
  if word_stage.frame = GOOD & !word_stage.flushed then
    enq[enq_count].flow := word_stage.flow;
    enq[enq_count].flushed := false;
    enq_count := enq_count + 1;
  else
    spares := spares + 1;
    if word_stage.flushed then
      end_claim(word_stage.flow);
    else
      held[word_stage.flow] := held[word_stage.flow] + 1;
    end;
  end;
  clear_word_stage();
end;

rule "enqueue or cancel"
  enq_count > 0
==>
var f: flow_t;
begin
  f := enq[0].flow;
  if enq[0].flushed then
    spares := spares + 1;
    end_claim(f);
  else
    queue[f] := queue[f] + 1;
  end;
  pop_enq();
end;

rule "take a spare cell"
  spares + word_cells_any() + enq_count < SPARE_MAX & free > 0
==>
begin
  free := free - 1;
  spares := spares + 1;
end;

-- assembler: sends cells of enabled flows, discards cells that a flush marked

ruleset f: flow_t do

  rule "assembler releases a cell"
    queue[f] > 0 & (enabled[f] | discard[f] > 0)
  ==>
  begin
    queue[f] := queue[f] - 1;
    if discard[f] > 0 then
      discard[f] := discard[f] - 1;
    end;
    free := free + 1;
    releasing[f] := releasing[f] + 1;
  end;

  rule "ingress sees a release"
    releasing[f] > 0
  ==>
  begin
    assert claims[f] > held[f] "release without a cell in the pool";
    releasing[f] := releasing[f] - 1;
    claims[f] := claims[f] - 1;
    total := total - 1;
  end;

end;

-- software: quotas may add up to more than the pool. Two writes are
-- further apart than the credit pipeline is long, so a write ends every
-- pick of its flow that is in flight.

ruleset f: flow_t do

  ruleset q: quota_t do
    rule "software enables a flow"
      sw_ops > 0 & !enabled[f] & !flush_owed[f] & q > 0
    ==>
    begin
      enabled[f] := true;
      quota[f] := q;
      candidate[f] := false;
      sw_ops := sw_ops - 1;
    end;
  end;

  rule "software disables a flow"
    sw_ops > 0 & enabled[f]
  ==>
  begin
    enabled[f] := false;
    flush_owed[f] := true;
    candidate[f] := false;
    sw_ops := sw_ops - 1;
  end;

  rule "software flushes a flow"
    sw_ops > 0 | flush_owed[f]
  ==>
  begin
    if !flush_owed[f] then
      sw_ops := sw_ops - 1;
    end;
    flush(f);
  end;

end;

rule "core reset"
  sw_ops > 0
==>
begin
  reset_all();
  sw_ops := sw_ops - 1;
end;

-- properties

invariant "claims are held credits plus cells"
  forall f: flow_t do
    claims[f] = held[f] + word_cells(f) + enq_cells(f) + queue[f] + releasing[f]
  end;

invariant "total is the sum of claims"
  total = sum_claims();

invariant "claims within the pool"
  sum_claims() <= POOL;

invariant "every cell is somewhere"
  pool_in_use() + free + spares = POOL;

invariant "every held credit has a cell"
  sum_held() <= free + spares;

ruleset f: flow_t do
  liveness "an enabled flow gets a credit"
    (sw_ops = 0 & !flush_owed[f] & enabled[f] & quota[f] > 0) -> claims[f] > 0;

  liveness "a disabled flow's claims end"
    (sw_ops = 0 & !flush_owed[f] & !enabled[f]) -> claims[f] = 0;
end;
