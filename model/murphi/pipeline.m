-- CONSTANTS

const
  QUEUES: 3;
  FIFO_DEPTH: 4;
  RETURN_WAIT: 2;            -- cycles a response FIFO head may wait before ret_grant
  WAIT_BOUND: 8;             -- cycles the head of queue 0 may wait

  -- Arbiter rule. With both false, as before the plan was revised, a read
  -- that lacks its memory in one cycle and a slot in the next can wait forever.
  PROTECT_FIRST_VALID: true; -- protect the first valid head at or after the pointer
  HOLD_ALWAYS: true;         -- mask its memory and the reads whatever it lacks

-- TYPES

type
  queue_t: 0..QUEUES-1;
  op_t: enum { READ, VOID, UPDATE };
  resource_t: enum { CTX, LINE0, LINE1 };
  address_t: 0..1;
  value_t: 0..3;
  word_t: 0..4;              -- FOREIGN for any word but the watched one
  count_t: 0..FIFO_DEPTH;

  head_t: record
    valid: boolean;
    op: op_t;
    res: resource_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    res: resource_t;
    addr: address_t;
    mask: value_t;
    rdata: word_t;
    expect: value_t;
  end;

  wreg_t: record
    valid: boolean;
    res: resource_t;
    addr: address_t;
    word: word_t;
  end;

const
  FOREIGN: 4;

-- STATE

var
  head: array [queue_t] of head_t;
  ptr: queue_t;
  rstage: stage_t;
  wreg: wreg_t;
  fifo_count: count_t;
  return_wait: 0..RETURN_WAIT;
  mem: value_t;              -- watched word: context, address 0
  gold: value_t;             -- the same word with every granted update applied
  wait0: 0..WAIT_BOUND;
  pick: 0..QUEUES;           -- grant of this cycle, QUEUES for none
  protected: 0..QUEUES;      -- protected head, QUEUES for none

-- FUNCTIONS

function bit(x: value_t; i: 0..1): 0..1;
begin
  if i = 0 then return x % 2; else return x / 2; endif;
end;

function merge(old: value_t; data: value_t; mask: value_t): value_t;
var b0, b1: 0..1;
begin
  b0 := (bit(mask, 0) = 1) ? bit(data, 0) : bit(old, 0);
  b1 := (bit(mask, 1) = 1) ? bit(data, 1) : bit(old, 1);
  return b0 + 2 * b1;
end;

function flip(x: value_t; k: value_t): value_t;
var b0, b1: 0..1;
begin
  b0 := (bit(x, 0) + bit(k, 0)) % 2;
  b1 := (bit(x, 1) + bit(k, 1)) % 2;
  return b0 + 2 * b1;
end;

function watched(res: resource_t; addr: address_t): boolean;
begin
  return res = CTX & addr = 0;
end;

function next_queue(q: queue_t): queue_t;
begin
  return (q + 1) % QUEUES;
end;

function needs_slot(q: queue_t): boolean;
begin
  return head[q].op != UPDATE;
end;

function resource_busy(q: queue_t): boolean;
begin
  return head[q].op != VOID & wreg.valid & wreg.res = head[q].res;
end;

function slot_free(): boolean;
var used: 0..FIFO_DEPTH+1;
begin
  used := fifo_count;
  if rstage.valid & rstage.op != UPDATE then used := used + 1; endif;
  return used <= FIFO_DEPTH - 1;
end;

function ready(q: queue_t): boolean;
begin
  return head[q].valid & !resource_busy(q) & (!needs_slot(q) | slot_free());
end;

function protected_head(): 0..QUEUES;
var q: queue_t;
begin
  q := ptr;
  for i: 0..QUEUES-1 do
    if head[q].valid then return q; endif;
    if !PROTECT_FIRST_VALID then return QUEUES; endif;
    q := next_queue(q);
  endfor;
  return QUEUES;
end;

-- Without HOLD_ALWAYS a mask applies only while the protected head lacks
-- what it guards.
function eligible(q: queue_t; p: 0..QUEUES): boolean;
var same_memory, both_read: boolean;
begin
  if !ready(q) then return false; endif;
  if p = QUEUES | q = p then return true; endif;
  same_memory := head[p].op != VOID & head[q].op != VOID
                 & head[q].res = head[p].res;
  both_read := needs_slot(p) & needs_slot(q);
  return !(same_memory & (HOLD_ALWAYS | resource_busy(p)))
         & !(both_read & (HOLD_ALWAYS | !slot_free()));
end;

-- Round robin from the pointer
procedure arbitrate();
var q: queue_t;
begin
  protected := protected_head();
  pick := QUEUES;
  q := ptr;
  for i: 0..QUEUES-1 do
    if pick = QUEUES & eligible(q, protected) then
      pick := q;
    endif;
    q := next_queue(q);
  endfor;
end;

-- The choice of a cycle gives the address of a context access and the mask
-- of an update of the watched word: 0 is address 1, 1 to 3 are address 0
-- with that mask. Other grants take choice 0 only.
function canonical(g: 0..QUEUES; choice: value_t): boolean;
begin
  if g = QUEUES then return choice = 0; endif;
  if head[g].op = VOID then return choice = 0; endif;
  if head[g].res != CTX then return choice = 0; endif;
  if head[g].op = READ then return choice <= 1; endif;
  return true;
end;

-- INITIAL STATE

ruleset start: queue_t do
  startstate "reset"
  begin
    for q: queue_t do
      undefine head[q];
      head[q].valid := false;
    endfor;
    ptr := start;
    undefine rstage;
    rstage.valid := false;
    undefine wreg;
    wreg.valid := false;
    fifo_count := 0;
    return_wait := 0;
    mem := 0;
    gold := 0;
    wait0 := 0;
    arbitrate();
  end;
end;

-- QUEUE HEADS

-- kind 0 is a void read, 1 to 3 a read and 4 to 6 an update of CTX, LINE0
-- and LINE1. The next head of a queue can appear in any cycle.
ruleset q: queue_t; kind: 0..6 do
  rule "head"
    !head[q].valid
  ==>
  begin
    head[q].valid := true;
    if kind = 0 then
      head[q].op := VOID;
    else
      head[q].op := (kind <= 3) ? READ : UPDATE;
      switch (kind - 1) % 3
        case 0: head[q].res := CTX;
        case 1: head[q].res := LINE0;
        else head[q].res := LINE1;
      endswitch;
    endif;
    arbitrate();
  end;
end;

-- CLOCK

-- An update of the watched word inverts the bytes under its mask, so every
-- byte it writes changes and a lost byte always shows.
ruleset pop: boolean; choice: value_t do
  rule "cycle"
    (pop -> fifo_count > 0)
    & (!pop & fifo_count > 0 -> return_wait < RETURN_WAIT)
    & canonical(pick, choice)
  ==>
  var
    g: 0..QUEUES;
    addr: address_t;
    word: word_t;
    merged: value_t;
    next_stage: stage_t;
    next_wreg: wreg_t;
    next_count: 0..FIFO_DEPTH+1;
    push: boolean;
  begin
    g := pick;

    -- STAGE A
    undefine next_stage;
    next_stage.valid := false;
    if g != QUEUES then
      alias h: head[g] do
        if h.op != VOID & wreg.valid & wreg.res = h.res then
          error "A and W on one resource in one cycle";
        endif;
        next_stage.valid := true;
        next_stage.op := h.op;
        if h.op != VOID then
          addr := (h.res = CTX & choice = 0) ? 1 : 0;
          next_stage.res := h.res;
          next_stage.addr := addr;
          if watched(h.res, addr) then
            next_stage.rdata := mem;
            if h.op = UPDATE then
              next_stage.mask := choice;
              gold := flip(gold, choice);
            endif;
            next_stage.expect := gold;
          else
            next_stage.rdata := FOREIGN;
          endif;
        endif;
      endalias;
    endif;

    -- STAGE R
    undefine next_wreg;
    next_wreg.valid := false;
    push := false;
    if rstage.valid then
      if rstage.op = UPDATE then
        next_wreg.valid := true;
        next_wreg.res := rstage.res;
        next_wreg.addr := rstage.addr;
        next_wreg.word := FOREIGN;
      else
        push := true;
      endif;
      if rstage.op != VOID & watched(rstage.res, rstage.addr) then
        if wreg.valid & wreg.res = rstage.res & wreg.addr = rstage.addr then
          word := wreg.word;
        else
          word := rstage.rdata;
        endif;
        if word = FOREIGN then
          error "data of another word";
        endif;
        if rstage.op = READ then
          assert word = rstage.expect "read misses an earlier update";
        else
          merged := merge(word, rstage.expect, rstage.mask);
          assert merged = rstage.expect "update lost";
          next_wreg.word := merged;
        endif;
      endif;
    endif;

    -- STAGE W
    if wreg.valid & watched(wreg.res, wreg.addr) then
      mem := wreg.word;
    endif;

    -- RESPONSE FIFO
    next_count := fifo_count;
    if pop then next_count := next_count - 1; endif;
    if push then next_count := next_count + 1; endif;
    assert next_count <= FIFO_DEPTH "response FIFO overflow";
    if next_count = 0 | pop | fifo_count = 0 then
      return_wait := 0;
    else
      return_wait := return_wait + 1;
    endif;
    fifo_count := next_count;

    -- WAIT OF QUEUE 0
    if head[0].valid & g != 0 then
      assert wait0 < WAIT_BOUND "head of queue 0 starved";
      wait0 := wait0 + 1;
    else
      wait0 := 0;
    endif;

    -- POINTER AND HEADS
    if protected != QUEUES & g != protected then
      ptr := protected;
    elsif g != QUEUES then
      ptr := next_queue(g);
    endif;
    if g != QUEUES then
      undefine head[g];
      head[g].valid := false;
    endif;
    rstage := next_stage;
    wreg := next_wreg;

    -- Only differences between words matter, so every word is taken
    -- relative to the memory and the memory is kept at zero.
    if mem != 0 then
      gold := flip(gold, mem);
      if rstage.valid & rstage.op != VOID & watched(rstage.res, rstage.addr) then
        rstage.rdata := flip(rstage.rdata, mem);
        rstage.expect := flip(rstage.expect, mem);
      endif;
      if wreg.valid & watched(wreg.res, wreg.addr) then
        wreg.word := flip(wreg.word, mem);
      endif;
      mem := 0;
    endif;
    arbitrate();
  end;
end;

-- PROPERTIES

invariant "memory matches reference when no update is in flight"
  (!rstage.valid | rstage.op != UPDATE | !watched(rstage.res, rstage.addr))
  & (!wreg.valid | !watched(wreg.res, wreg.addr))
  -> mem = gold;
