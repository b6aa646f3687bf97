-- Buffer manager descriptor pipeline

const
  NF: 2;
  NC: 3;

type
  flow_t: scalarset(NF);
  cell_t: scalarset(NC);
  fill_t: 0..NC;
  index_t: 0..NC-1;
  word_t: 0..1;
  bit_t: 0..1;
  rr_t: 0..1;
  kind_t: enum { ACC_NONE, ACC_FILL, ACC_DEQ, ACC_READ, ACC_WRITE };
  op_t: enum { ENQ, DEQ, ARD, AWR };
  owner_t: enum { FREE, INGRESS, QUEUED, ASSEMBLER };

  -- word 0 uses head, tail and fill, word 1 uses value
  dword_t: record
    head: cell_t;
    tail: cell_t;
    fill: fill_t;
    value: bit_t;
  end;

  stage_t: record
    op: op_t;
    flow: flow_t;
    word: word_t;
    cell: cell_t;
    data: dword_t;
    hit: boolean;
    hit_data: dword_t;
    link_hit: boolean;
    link_cell: cell_t;
    link_data: cell_t;
  end;

  queue_t: record
    len: fill_t;
    item: array [index_t] of cell_t;
  end;

var
  -- macros
  desc: array [flow_t] of array [word_t] of dword_t;
  desc_out: dword_t;
  link: array [cell_t] of cell_t;
  link_out: cell_t;

  -- pipeline
  valid1: boolean;
  valid2: boolean;
  valid3: boolean;
  valid4: boolean;
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;
  rr: rr_t;
  deq_busy: boolean;
  acc_busy: boolean;
  release_wait: boolean;

  -- free list
  free_head: cell_t;
  free_tail: cell_t;
  free_count: fill_t;
  pop_wait: boolean;
  alloc_valid: boolean;
  alloc_cell: cell_t;

  -- inputs of the cycle
  alloc_take: boolean;
  enq_valid: boolean;
  enq_flow: flow_t;
  enq_cell: cell_t;
  rls_valid: boolean;
  rls_cell: cell_t;

  -- cells held by the ingress and the assembler, oldest first
  held_ingress: queue_t;
  held_assembler: queue_t;

  -- requests held until their acknowledge
  deq_req: boolean;
  deq_flow: flow_t;
  acc_req: boolean;
  acc_we: boolean;
  acc_flow: flow_t;
  acc_word: word_t;
  acc_wdata: bit_t;

  -- assembler's count of cells that it may dequeue
  budget: array [flow_t] of fill_t;

  -- reference state
  owner: array [cell_t] of owner_t;
  order: array [flow_t] of queue_t;
  ref_fill: array [flow_t] of fill_t;
  ref_value: array [flow_t] of bit_t;


-- Count cells of one owner
function owned(o: owner_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for c: cell_t do
    if owner[c] = o then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Count cells in the reference queues
function queued(): fill_t;
var n: fill_t;
begin
  n := 0;
  for f: flow_t do
    n := n + order[f].len;
  endfor;
  return n;
end;

-- Check the free list by walking it
function free_list_ok(): boolean;
var c: cell_t;
    seen: array [cell_t] of boolean;
    n: fill_t;
begin
  for d: cell_t do
    seen[d] := false;
  endfor;
  if alloc_valid then
    seen[alloc_cell] := true;
  endif;
  if free_count = 0 | pop_wait then
    return true;
  endif;
  c := free_head;
  n := 1;
  while true do
    if seen[c] | owner[c] != FREE then
      return false;
    endif;
    seen[c] := true;
    if n = free_count then
      return c = free_tail;
    endif;
    if isundefined(link[c]) then
      return false;
    endif;
    c := link[c];
    n := n + 1;
  endwhile;
end;

-- Check one queue against the reference when nothing is in flight
function queue_ok(f: flow_t): boolean;
var c: cell_t;
begin
  if desc[f][0].fill != order[f].len then
    return false;
  endif;
  if order[f].len = 0 then
    return true;
  endif;
  c := desc[f][0].head;
  for i: index_t do
    if i < order[f].len then
      if c != order[f].item[i] then
        return false;
      endif;
      if i = order[f].len - 1 then
        return c = desc[f][0].tail;
      endif;
      if isundefined(link[c]) then
        return false;
      endif;
      c := link[c];
    endif;
  endfor;
  return true;
end;


-- Append a cell to a list
procedure append(var q: queue_t; c: cell_t);
begin
  q.item[q.len] := c;
  q.len := q.len + 1;
end;

-- Remove the oldest cell of a list
procedure shift(var q: queue_t);
begin
  for i: index_t do
    if i < NC - 1 then
      if isundefined(q.item[i + 1]) then
        undefine q.item[i];
      else
        q.item[i] := q.item[i + 1];
      endif;
    endif;
  endfor;
  undefine q.item[NC - 1];
  q.len := q.len - 1;
end;


-- One core cycle with the inputs set
procedure clock();
var
  write_en: boolean;
  write_flow: flow_t;
  write_word: word_t;
  write_data: dword_t;
  link_write_en: boolean;
  link_write_addr: cell_t;
  link_write_data: cell_t;
  push_write: boolean;
  push_addr: cell_t;
  new_word: dword_t;
  deq_read: boolean;
  head: cell_t;
  rls_ready: boolean;
  rls_go: boolean;
  pop_ok: boolean;
  pop_read: boolean;
  pop_last: boolean;
  link_read: boolean;
  link_addr: cell_t;
  link_value: cell_t;
  request: array [rr_t] of boolean;
  deq_go: boolean;
  winner: rr_t;
  win: boolean;
  enq_ready: boolean;
  issue: boolean;
  next0: stage_t;
  next2: stage_t;
  next3: stage_t;
  next4: stage_t;
  desc_value: dword_t;
  ack4: boolean;
  ack2: boolean;
begin
  -- stage 4 update
  write_en := false;
  link_write_en := false;
  ack4 := false;
  undefine write_flow;
  undefine write_word;
  undefine write_data;
  undefine link_write_addr;
  undefine link_write_data;
  if valid4 then
    switch stage4.op
    case ENQ:
      new_word := stage4.data;
      if stage4.data.fill = 0 then
        new_word.head := stage4.cell;
        new_word.tail := stage4.cell;
        new_word.fill := 1;
      else
        link_write_en := true;
        link_write_addr := stage4.data.tail;
        link_write_data := stage4.cell;
        new_word.tail := stage4.cell;
        new_word.fill := stage4.data.fill + 1;
      endif;
      write_en := true;
      write_flow := stage4.flow;
      write_word := 0;
      write_data := new_word;
      ref_fill[stage4.flow] := ref_fill[stage4.flow] + 1;
    case DEQ:
      new_word := stage4.data;
      new_word.fill := stage4.data.fill - 1;
      if new_word.fill != 0 then
        if stage4.link_hit then
          new_word.head := stage4.link_cell;
        else
          new_word.head := stage4.link_data;
        endif;
      else
        -- an empty queue keeps head and tail, which nothing may read
        undefine new_word.head;
        undefine new_word.tail;
      endif;
      write_en := true;
      write_flow := stage4.flow;
      write_word := 0;
      write_data := new_word;
      ref_fill[stage4.flow] := ref_fill[stage4.flow] - 1;
    case AWR:
      write_en := true;
      write_flow := stage4.flow;
      write_word := stage4.word;
      undefine write_data;
      write_data.value := acc_wdata;
      ref_value[stage4.flow] := acc_wdata;
      ack4 := true;
    case ARD:
      if stage4.word = 0 then
        assert stage4.data.fill = ref_fill[stage4.flow] "fill read through the port is wrong";
        budget[stage4.flow] := stage4.data.fill;
      else
        assert stage4.data.value = ref_value[stage4.flow] "word 1 read through the port is wrong";
      endif;
      ack4 := true;
    endswitch;
  endif;

  -- stage 2 dequeue and its link read
  deq_read := valid2 & stage2.op = DEQ;
  undefine head;
  if deq_read then
    assert stage2.data.fill != 0 "dequeue of an empty queue";
    head := stage2.data.head;
    assert order[stage2.flow].len > 0 & order[stage2.flow].item[0] = head "dequeued cell is not the oldest of its flow";
    assert owner[head] = QUEUED "dequeued cell is not queued";
    owner[head] := ASSEMBLER;
    shift(order[stage2.flow]);
    append(held_assembler, head);
    budget[stage2.flow] := budget[stage2.flow] - 1;
  endif;

  -- free list
  rls_ready := !(valid4 & stage4.op = ENQ);
  rls_go := rls_valid & rls_ready;
  pop_ok := (!alloc_valid | alloc_take) & !pop_wait;
  pop_read := pop_ok & free_count >= 2 & !deq_read;
  pop_last := pop_ok & free_count = 1 & !rls_go;
  push_write := rls_go & free_count != 0;
  assert !(push_write & link_write_en) "two link writes in one cycle";
  undefine push_addr;
  if push_write then
    push_addr := free_tail;
  endif;

  if alloc_take then
    assert owner[alloc_cell] = FREE "offered cell is not free";
    owner[alloc_cell] := INGRESS;
    append(held_ingress, alloc_cell);
    -- nothing may read the link of a cell outside the free list and queues
    undefine link[alloc_cell];
  endif;
  if rls_go then
    assert owner[rls_cell] = ASSEMBLER "released cell is not held by the assembler";
    owner[rls_cell] := FREE;
    shift(held_assembler);
  endif;

  -- link read port
  link_read := deq_read | pop_read;
  undefine link_addr;
  if deq_read then
    link_addr := head;
  elsif pop_read then
    link_addr := free_head;
  endif;
  undefine link_value;
  if link_read then
    if link_write_en & link_write_addr = link_addr then
      undefine link_value;
    elsif push_write & push_addr = link_addr then
      undefine link_value;
    elsif !isundefined(link[link_addr]) then
      link_value := link[link_addr];
    endif;
  endif;

  -- stage 0 arbitration
  deq_go := deq_req & !deq_busy;
  request[0] := enq_valid & !release_wait;
  request[1] := acc_req & !acc_busy;
  win := false;
  winner := rr;
  if request[rr] then
    win := true;
  elsif request[1 - rr] then
    win := true;
    winner := 1 - rr;
  endif;
  enq_ready := !deq_go & !release_wait & !(rr = 1 & request[1]);

  undefine next0;
  issue := false;
  if deq_go then
    issue := true;
    next0.op := DEQ;
    next0.flow := deq_flow;
    next0.word := 0;
    deq_busy := true;
  elsif win then
    issue := true;
    rr := 1 - winner;
    if winner = 0 then
      assert enq_ready "enqueue wins without ready";
      next0.op := ENQ;
      next0.flow := enq_flow;
      next0.word := 0;
      next0.cell := enq_cell;
      assert owner[enq_cell] = INGRESS "enqueued cell is not held by the ingress";
      owner[enq_cell] := QUEUED;
      shift(held_ingress);
      append(order[enq_flow], enq_cell);
    else
      if acc_we then
        next0.op := AWR;
      else
        next0.op := ARD;
      endif;
      next0.flow := acc_flow;
      next0.word := acc_word;
      acc_busy := true;
    endif;
  endif;
  if enq_valid & enq_ready then
    assert issue & next0.op = ENQ "enqueue accepted but not issued";
  endif;

  -- stage 0 read and the write that it cannot see
  undefine desc_value;
  if issue & next0.op != AWR then
    next0.hit := write_en & write_flow = next0.flow & write_word = next0.word;
    if next0.hit then
      next0.hit_data := write_data;
    else
      desc_value := desc[next0.flow][next0.word];
    endif;
  endif;

  -- stage 1 to 2
  undefine next2;
  if valid1 then
    next2 := stage1;
    undefine next2.hit;
    undefine next2.hit_data;
    if stage1.op != AWR then
      if write_en & write_flow = stage1.flow & write_word = stage1.word then
        next2.data := write_data;
      elsif stage1.hit then
        next2.data := stage1.hit_data;
      else
        next2.data := desc_out;
      endif;
    endif;
  endif;

  -- stage 2 to 3
  undefine next3;
  if valid2 then
    next3 := stage2;
    if stage2.op != AWR & write_en & write_flow = stage2.flow & write_word = stage2.word then
      next3.data := write_data;
    endif;
    if deq_read then
      next3.cell := head;
      next3.link_hit := link_write_en & link_write_addr = head;
      if next3.link_hit then
        next3.link_cell := link_write_data;
      endif;
    endif;
  endif;

  -- stage 3 to 4
  undefine next4;
  if valid3 then
    next4 := stage3;
    if stage3.op != AWR & write_en & write_flow = stage3.flow & write_word = stage3.word then
      next4.data := write_data;
    endif;
    if stage3.op = DEQ then
      if link_write_en & link_write_addr = stage3.cell then
        next4.link_hit := true;
        next4.link_cell := link_write_data;
      endif;
      if isundefined(link_out) then
        undefine next4.link_data;
      else
        next4.link_data := link_out;
      endif;
    endif;
  endif;

  -- free list registers
  if pop_wait then
    free_head := link_out;
  endif;
  if pop_read | pop_last then
    alloc_valid := true;
    alloc_cell := free_head;
  elsif alloc_take then
    alloc_valid := false;
    undefine alloc_cell;
  endif;
  if rls_go & free_count = 0 then
    free_head := rls_cell;
    free_tail := rls_cell;
  elsif rls_go then
    free_tail := rls_cell;
  endif;
  free_count := free_count + (rls_go ? 1 : 0) - ((pop_read | pop_last) ? 1 : 0);
  if free_count = 0 then
    undefine free_head;
    undefine free_tail;
  endif;
  pop_wait := pop_read;
  release_wait := rls_valid & !rls_ready;

  -- memory writes, after the reads of this cycle
  if write_en then
    desc[write_flow][write_word] := write_data;
  endif;
  if link_write_en then
    link[link_write_addr] := link_write_data;
  endif;
  if rls_go then
    undefine link[rls_cell];
  endif;
  if push_write then
    link[push_addr] := rls_cell;
  endif;

  -- acknowledges end the requests
  ack2 := valid2 & stage2.op = DEQ;
  if ack2 then
    deq_busy := false;
    deq_req := false;
    undefine deq_flow;
  endif;
  if ack4 then
    acc_busy := false;
    acc_req := false;
    undefine acc_we;
    undefine acc_flow;
    undefine acc_word;
    undefine acc_wdata;
  endif;

  -- advance
  if isundefined(desc_value.fill) & isundefined(desc_value.value) then
    undefine desc_out;
  else
    desc_out := desc_value;
  endif;
  if isundefined(link_value) then
    undefine link_out;
  else
    link_out := link_value;
  endif;
  stage4 := next4;
  stage3 := next3;
  stage2 := next2;
  stage1 := next0;
  valid4 := valid3;
  valid3 := valid2;
  valid2 := valid1;
  valid1 := issue;

  alloc_take := false;
  enq_valid := false;
  undefine enq_flow;
  undefine enq_cell;
  rls_valid := false;
  undefine rls_cell;
end;


startstate
var previous: cell_t;
    first: boolean;
begin
  undefine desc;
  for f: flow_t do
    desc[f][0].fill := 0;
    desc[f][1].value := 0;
    undefine order[f];
    order[f].len := 0;
    ref_fill[f] := 0;
    ref_value[f] := 0;
    budget[f] := 0;
  endfor;
  undefine desc_out;
  undefine link;
  undefine link_out;

  -- free list as the initialization leaves it
  first := true;
  for c: cell_t do
    if first then
      free_head := c;
      first := false;
    else
      link[previous] := c;
    endif;
    previous := c;
    owner[c] := FREE;
  endfor;
  free_tail := previous;
  free_count := NC;
  pop_wait := false;
  alloc_valid := false;
  undefine alloc_cell;

  valid1 := false;
  valid2 := false;
  valid3 := false;
  valid4 := false;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  undefine stage4;
  rr := 0;
  deq_busy := false;
  acc_busy := false;
  release_wait := false;

  alloc_take := false;
  enq_valid := false;
  undefine enq_flow;
  undefine enq_cell;
  rls_valid := false;
  undefine rls_cell;
  undefine held_ingress;
  held_ingress.len := 0;
  undefine held_assembler;
  held_assembler.len := 0;
  deq_req := false;
  undefine deq_flow;
  acc_req := false;
  undefine acc_we;
  undefine acc_flow;
  undefine acc_word;
  undefine acc_wdata;
end;


-- Every cycle the environment chooses its inputs. The ingress enqueues and
-- the assembler releases in the order in which they got their cells. A new
-- request of the assembler is a fill read, a dequeue within the fill it read,
-- or a read or write of word 1.
ruleset take: boolean;
        enqueue: boolean;
        enq_to: flow_t;
        kind: kind_t;
        acc_to: flow_t;
        value: bit_t;
        release: boolean do
  rule "cycle"
    (!take | alloc_valid)
    & (!enqueue | held_ingress.len > 0)
    & (!release | held_assembler.len > 0)
    & (kind = ACC_NONE | (!deq_req & !acc_req))
    & (kind != ACC_DEQ | budget[acc_to] > 0)
    & (kind = ACC_WRITE | value = 0)
  ==>
  begin
    alloc_take := take;
    enq_valid := enqueue;
    if enqueue then
      enq_cell := held_ingress.item[0];
      enq_flow := enq_to;
    endif;
    rls_valid := release;
    if release then
      rls_cell := held_assembler.item[0];
    endif;
    switch kind
    case ACC_FILL:
      acc_req := true;
      acc_we := false;
      acc_flow := acc_to;
      acc_word := 0;
    case ACC_DEQ:
      deq_req := true;
      deq_flow := acc_to;
    case ACC_READ:
      acc_req := true;
      acc_we := false;
      acc_flow := acc_to;
      acc_word := 1;
    case ACC_WRITE:
      acc_req := true;
      acc_we := true;
      acc_flow := acc_to;
      acc_word := 1;
      acc_wdata := value;
    else
    endswitch;
    clock();
  end;
endruleset;


invariant "free cells match the free list"
  owned(FREE) = free_count + (alloc_valid ? 1 : 0)
  & free_list_ok();

invariant "queues match the reference when idle"
  (valid1 | valid2 | valid3 | valid4)
  | forall f: flow_t do queue_ok(f) endforall;

invariant "queued cells match the reference"
  owned(QUEUED) = queued();

liveness "every cell can return to the free list"
  forall c: cell_t do owner[c] = FREE endforall;
