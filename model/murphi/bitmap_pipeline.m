-- ============================================================================
-- bitmap_pipeline.m  One lane's bitmap banks, merge and scanner by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Bank 0 holds a memory-class word (0) and, in its last row, a flop-class
-- word (2); bank 1 holds a memory-class word (1). Two bits a word are
-- enough to tell an OR from an overwrite. These are the smallest sizes at
-- which two words of one bank, both mask classes, the scanner and the
-- second bank's input register meet. Three words also fill the scanner's
-- output register and both staging entries.
const
  ROWS        : 2;
  BITS        : 2;
  WORDS       : 3;
  SCAN_SHARE  : 3;
  SCAN_LIMIT  : 7;
  HOLD_LIMIT  : 3;
  STAGE_DEPTH : 2;
  WORD_CREDIT : 3;

type
  bank_t  : 0..1;
  row_t   : 0..ROWS-1;
  bit_t   : scalarset(BITS);
  word_t  : 0..WORDS-1;
  next_t  : 0..WORDS;
  mask_t  : array [bit_t] of boolean;
  kind_t  : enum { MERGE, SCAN };
  share_t : 0..SCAN_SHARE;
  wait_t  : 0..SCAN_LIMIT;
  age_t   : 0..HOLD_LIMIT;
  entry_t : scalarset(STAGE_DEPTH);
  count_t : 0..STAGE_DEPTH;
  held_count_t : 0..WORD_CREDIT;
  control_t : enum { NONE, START, STOP };

  operation_t : record
    valid : boolean;
    kind  : kind_t;
    row   : row_t;
    mask  : mask_t;
  end;

  held_t : record
    valid : boolean;
    row   : row_t;
    mask  : mask_t;
  end;

  bank_state_t : record
    memory     : array [row_t] of mask_t;
    read_data  : mask_t;
    read_known : boolean;
    hold       : held_t;
    read_stage : operation_t;
    write_stage: operation_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank          : array [bank_t] of bank_state_t;
  walk_active   : boolean;
  walk_row      : row_t;

  -- set port, lane side and top side
  set_valid     : boolean;
  set_word      : word_t;
  set_mask      : mask_t;
  set_ready     : boolean;

  -- scanner
  pass_active   : boolean;
  stopping      : boolean;
  next_word     : next_t;
  out_valid     : boolean;
  write_back    : boolean;
  out_word      : word_t;
  out_mask      : mask_t;
  scan_done     : boolean;
  passed        : share_t;
  stage_word    : array [entry_t] of word_t;
  stage_mask    : array [entry_t] of mask_t;
  stage_head    : entry_t;
  stage_tail    : entry_t;
  stage_count   : count_t;

  -- reference bitmap, words carried by the scanner, progress counters
  reference     : array [word_t] of mask_t;
  scan_reference: array [word_t] of mask_t;
  carried       : array [word_t] of boolean;
  scan_wait     : wait_t;
  hold_age      : array [bank_t] of age_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function bank_of (w : word_t) : bank_t;
begin
  return w % 2;
end;

function row_of (w : word_t) : row_t;
begin
  return w / 2;
end;

function word_of (b : bank_t; r : row_t) : word_t;
begin
  return r * 2 + b;
end;

-- Stands for row 127 of bank 0 (word 254)
function flop_class (b : bank_t; r : row_t) : boolean;
begin
  return b = 0 & r = ROWS-1;
end;

function empty (m : mask_t) : boolean;
begin
  for i : bit_t do
    if m[i] then return false; end;
  end;
  return true;
end;

function merged (a : mask_t; b : mask_t) : mask_t;
var u : mask_t;
begin
  for i : bit_t do
    u[i] := a[i] | b[i];
  end;
  return u;
end;

function zero_mask () : mask_t;
var z : mask_t;
begin
  for i : bit_t do
    z[i] := false;
  end;
  return z;
end;

function ones_mask () : mask_t;
var o : mask_t;
begin
  for i : bit_t do
    o[i] := true;
  end;
  return o;
end;

function scans_reading () : held_count_t;
var n : held_count_t;
begin
  n := 0;
  for b : bank_t do
    if bank[b].read_stage.valid & bank[b].read_stage.kind = SCAN then n := n + 1; end;
  end;
  return n;
end;

function scans_clearing () : held_count_t;
var n : held_count_t;
begin
  n := 0;
  for b : bank_t do
    if bank[b].write_stage.valid & bank[b].write_stage.kind = SCAN then n := n + 1; end;
  end;
  return n;
end;

function scan_in_flight () : boolean;
begin
  return scans_reading() + scans_clearing() > 0;
end;

-- Words held or in flight as the scanner counts them from its registers
function words_held () : 0..WORD_CREDIT+2;
var n : 0..WORD_CREDIT+2;
begin
  n := stage_count + scans_reading() + scans_clearing();
  if out_valid | write_back then n := n + 1; end;
  return n;
end;

-- Whether the scanner's request in this state is kind k for word w
function requested (k : kind_t; w : word_t) : boolean;
begin
  if write_back then
    return k = MERGE & w = out_word;
  end;
  return k = SCAN & pass_active & !stopping & next_word = w & words_held() < WORD_CREDIT;
end;

-- The staging entries are alike, so they form a scalarset. Head and tail
-- move to the other entry, or stay with a single entry.
function other (e : entry_t) : entry_t;
begin
  for f : entry_t do
    if f != e then return f; end;
  end;
  return e;
end;

function stage_live (e : entry_t) : boolean;
begin
  return stage_count = STAGE_DEPTH | (stage_count = 1 & e = stage_head);
end;

-- Content of word w as the bank will hold it once its operation in flight
-- completes. Masks waiting in an input register are not yet part of it.
function bank_view (w : word_t) : mask_t;
var b : bank_t; r : row_t; m : mask_t;
begin
  b := bank_of(w);
  r := row_of(w);
  m := bank[b].memory[r];
  if bank[b].read_stage.valid & bank[b].read_stage.kind = MERGE & bank[b].read_stage.row = r then
    m := merged(m, bank[b].read_stage.mask);
  end;
  if bank[b].write_stage.valid & bank[b].write_stage.row = r then
    if bank[b].write_stage.kind = MERGE then
      m := merged(m, bank[b].write_stage.mask);
    else
      m := bank[b].write_stage.mask;
    end;
  end;
  return m;
end;

function bitmap_matches () : boolean;
var m : mask_t;
begin
  for w : word_t do
    m := bank_view(w);
    for i : bit_t do
      if m[i] != reference[w][i] then return false; end;
    end;
  end;
  return true;
end;

function same (a : mask_t; b : mask_t) : boolean;
begin
  for i : bit_t do
    if a[i] != b[i] then return false; end;
  end;
  return true;
end;

-- Places in the scanner where word w is held, with its mask checked
-- against the word that the scan read took from the reference
function places_of (w : word_t) : 0..STAGE_DEPTH+2;
var n : 0..STAGE_DEPTH+2;
begin
  n := 0;
  if bank[bank_of(w)].write_stage.valid & bank[bank_of(w)].write_stage.kind = SCAN
     & bank[bank_of(w)].write_stage.row = row_of(w) then
    n := n + 1;
  end;
  for e : entry_t do
    if stage_live(e) & stage_word[e] = w then
      if !carried[w] | !same(stage_mask[e], scan_reference[w]) then return STAGE_DEPTH+2; end;
      n := n + 1;
    end;
  end;
  if (out_valid | write_back) & out_word = w then
    if !carried[w] | !same(out_mask, scan_reference[w]) then return STAGE_DEPTH+2; end;
    n := n + 1;
  end;
  return n;
end;

function words_carried () : 0..WORDS;
var n : 0..WORDS;
begin
  n := 0;
  for w : word_t do
    if carried[w] then n := n + 1; end;
  end;
  return n;
end;

procedure clear_operation (var o : operation_t);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.row;
  undefine o.mask;
end;

procedure clear_hold (var h : held_t);
begin
  h.valid := false;
  undefine h.row;
  undefine h.mask;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for b : bank_t do
    for r : row_t do
      bank[b].memory[r] := zero_mask();
    end;
    undefine bank[b].read_data;
    bank[b].read_known := false;
    clear_hold(bank[b].hold);
    clear_operation(bank[b].read_stage);
    clear_operation(bank[b].write_stage);
    hold_age[b] := 0;
  end;
  walk_active := true;
  walk_row := 0;

  set_valid := false;
  undefine set_word;
  undefine set_mask;
  set_ready := false;

  pass_active := false;
  stopping := false;
  undefine next_word;
  out_valid := false;
  write_back := false;
  undefine out_word;
  undefine out_mask;
  scan_done := true;
  passed := 0;
  undefine stage_word;
  undefine stage_mask;
  for e : entry_t do
    stage_head := e;
    stage_tail := e;
  end;
  stage_count := 0;

  -- the walk leaves every bit set, so the reference starts all ones
  for w : word_t do
    reference[w] := ones_mask();
    carried[w] := false;
  end;
  undefine scan_reference;
  scan_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------

-- ready: the lane's bm_scan_ready in this cycle.
-- control: scan_start or scan_stop pulse in this cycle.
procedure advance (ready : boolean; control : control_t);
var
  transfer      : boolean;
  arrive_bank   : bank_t;
  arrive_row    : row_t;
  request_valid : boolean;
  request_bank  : bank_t;
  request_kind  : kind_t;
  request_row   : row_t;
  request_mask  : mask_t;
  in_flight     : boolean;
  arriving      : boolean;
  candidate     : held_t;
  forward       : boolean;
  grant_scan    : boolean;
  grant_mask    : boolean;
  scan_granted  : boolean;
  passed_by     : boolean;
  delivered     : boolean;
  out_free      : boolean;
  read_word     : word_t;
  data          : mask_t;
  next_bank     : array [bank_t] of bank_state_t;
  stop_now      : boolean;
begin
  -- set port transfer
  transfer := set_valid & set_ready;
  if transfer then
    arrive_bank := bank_of(set_word);
    arrive_row := row_of(set_word);
    assert !bank[arrive_bank].hold.valid "set mask accepted with its bank's input register full";
  end;

  -- scanner request in this cycle
  request_valid := false;
  if write_back then
    request_valid := true;
    request_bank := bank_of(out_word);
    request_kind := MERGE;
    request_row := row_of(out_word);
    request_mask := out_mask;
  elsif pass_active & !stopping & next_word < WORDS & words_held() < WORD_CREDIT then
    request_valid := true;
    request_bank := bank_of(next_word);
    request_kind := SCAN;
    request_row := row_of(next_word);
    request_mask := zero_mask();
  end;

  -- per-bank arbitration, forwarding and pipeline advance
  scan_granted := false;
  passed_by := false;
  next_bank := bank;
  for b : bank_t do
    next_bank[b].write_stage := bank[b].read_stage;
    clear_operation(next_bank[b].read_stage);
    clear_hold(next_bank[b].hold);

    candidate := bank[b].hold;
    arriving := transfer & arrive_bank = b;
    if arriving then
      candidate.valid := true;
      candidate.row := arrive_row;
      candidate.mask := set_mask;
    end;

    forward := false;
    grant_scan := false;
    grant_mask := false;
    -- the reference word moves to the scanner when the scan read is taken
    if bank[b].read_stage.valid & bank[b].read_stage.kind = SCAN then
      read_word := word_of(b, bank[b].read_stage.row);
      assert !carried[read_word] "scanner reads a word that it still holds";
      carried[read_word] := true;
      scan_reference[read_word] := reference[read_word];
      reference[read_word] := zero_mask();
    end;

    if !walk_active then
      if bank[b].read_stage.valid then
        -- set-merge forwarding into the write of the next cycle
        if candidate.valid & candidate.row = bank[b].read_stage.row then
          forward := true;
          reference[word_of(b, candidate.row)] := merged(reference[word_of(b, candidate.row)], candidate.mask);
          next_bank[b].write_stage.mask := merged(bank[b].read_stage.mask, candidate.mask);
        end;
      else
        -- a held mask of either class goes ahead of a request not yet due
        if request_valid & request_bank = b
           & (passed = SCAN_SHARE
              | (!bank[b].hold.valid & (!arriving | flop_class(b, arrive_row)))) then
          grant_scan := true;
        elsif candidate.valid then
          grant_mask := true;
        end;
      end;
    end;

    if grant_scan then
      scan_granted := true;
      next_bank[b].read_stage.valid := true;
      next_bank[b].read_stage.kind := request_kind;
      next_bank[b].read_stage.row := request_row;
      next_bank[b].read_stage.mask := request_mask;
      if request_kind = MERGE then
        reference[word_of(b, request_row)] := merged(reference[word_of(b, request_row)], request_mask);
        carried[word_of(b, request_row)] := false;
        undefine scan_reference[word_of(b, request_row)];
      end;
    elsif grant_mask then
      next_bank[b].read_stage.valid := true;
      next_bank[b].read_stage.kind := MERGE;
      next_bank[b].read_stage.row := candidate.row;
      next_bank[b].read_stage.mask := candidate.mask;
      reference[word_of(b, candidate.row)] := merged(reference[word_of(b, candidate.row)], candidate.mask);
      if request_valid & request_bank = b then
        passed_by := true;
      end;
    end;

    if candidate.valid & !forward & !grant_mask then
      next_bank[b].hold := candidate;
      if hold_age[b] < HOLD_LIMIT then
        hold_age[b] := hold_age[b] + 1;
      else
        error "set mask waited too long in its input register";
      end;
    else
      hold_age[b] := 0;
    end;

    -- bank port at the edge
    assert !(bank[b].read_stage.valid & bank[b].write_stage.valid) "two accesses on one bank port";
    if walk_active then
      next_bank[b].memory[walk_row] := ones_mask();
      next_bank[b].read_known := false;
      undefine next_bank[b].read_data;
    elsif bank[b].write_stage.valid then
      if bank[b].write_stage.kind = MERGE then
        assert bank[b].read_known "merge uses unknown read data";
        data := merged(bank[b].read_data, bank[b].write_stage.mask);
      else
        data := bank[b].write_stage.mask;
      end;
      next_bank[b].memory[bank[b].write_stage.row] := data;
      next_bank[b].read_known := false;
      undefine next_bank[b].read_data;
    elsif bank[b].read_stage.valid then
      next_bank[b].read_data := bank[b].memory[bank[b].read_stage.row];
      next_bank[b].read_known := true;
    else
      -- an idle bank holds its read data, but nothing may use it after the
      -- cycle that follows the read, so it is dropped from the state
      next_bank[b].read_known := false;
      undefine next_bank[b].read_data;
    end;
  end;

  -- scanner share
  if scan_granted | !request_valid then
    passed := 0;
  elsif passed_by then
    assert passed < SCAN_SHARE "scanner passed more often than its share";
    passed := passed + 1;
  end;
  if request_valid & !scan_granted then
    if scan_wait < SCAN_LIMIT then
      scan_wait := scan_wait + 1;
    else
      error "scanner waited more than its limit for a bank";
    end;
  else
    scan_wait := 0;
  end;

  -- scan output register: delivery to the lane
  delivered := out_valid & ready;
  out_free := (!out_valid & !write_back) | delivered;
  if delivered then
    assert !empty(out_mask) "zero word delivered";
    assert carried[out_word] "word delivered twice";
    assert same(out_mask, scan_reference[out_word]) "delivered word differs from the reference";
    out_valid := false;
    carried[out_word] := false;
    undefine scan_reference[out_word];
  end;

  -- scan stop: a word not taken by the lane is written back
  stop_now := control = STOP & pass_active;
  if stop_now then
    stopping := true;
    if out_valid then
      out_valid := false;
      write_back := true;
    end;
  end;

  -- scanner grant
  if scan_granted then
    if request_kind = SCAN then
      next_word := next_word + 1;
    else
      write_back := false;
    end;
  end;

  -- output register load from the oldest staging entry
  if out_free & stage_count > 0 then
    assert !out_valid & !write_back "scan output register overwritten";
    out_word := stage_word[stage_head];
    out_mask := stage_mask[stage_head];
    if stopping then
      write_back := true;
    else
      out_valid := true;
    end;
    stage_head := other(stage_head);
    stage_count := stage_count - 1;
  end;

  -- scan capture at the end of the clear cycle, always into the tail entry
  for b : bank_t do
    if !walk_active & bank[b].write_stage.valid & bank[b].write_stage.kind = SCAN then
      read_word := word_of(b, bank[b].write_stage.row);
      assert bank[b].read_known "scan captures unknown read data";
      assert same(bank[b].read_data, scan_reference[read_word]) "scan word differs from the reference";
      assert stage_count < STAGE_DEPTH "capture into a full staging entry";
      stage_word[stage_tail] := read_word;
      stage_mask[stage_tail] := bank[b].read_data;
      if empty(bank[b].read_data) then
        carried[read_word] := false;
        undefine scan_reference[read_word];
      else
        stage_tail := other(stage_tail);
        stage_count := stage_count + 1;
      end;
    end;
  end;

  bank := next_bank;
  if !out_valid & !write_back then
    undefine out_word;
    undefine out_mask;
  end;
  for e : entry_t do
    if !stage_live(e) then
      undefine stage_word[e];
      undefine stage_mask[e];
    end;
  end;

  -- end of pass
  if pass_active then
    in_flight := scan_in_flight();
    if !in_flight & !out_valid & !write_back & stage_count = 0 & (stopping | next_word = WORDS) then
      pass_active := false;
      stopping := false;
      scan_done := true;
      undefine next_word;
    end;
  end;
  if control = START then
    pass_active := true;
    stopping := false;
    scan_done := false;
    next_word := 0;
  end;

  -- A stop turns a waiting scan request into the write-back of a held word.
  -- That is a new request, which keeps the share count of the old one.
  if request_valid & !scan_granted & !requested(request_kind, word_of(request_bank, request_row)) then
    scan_wait := 0;
  end;

  -- initialization walk
  if walk_active then
    if walk_row = ROWS-1 then
      walk_active := false;
    else
      walk_row := walk_row + 1;
    end;
  end;

  -- set_ready is a register: both input registers free in the next cycle
  set_ready := !walk_active & !bank[0].hold.valid & !bank[1].hold.valid;

  -- an offer that did not transfer stays on the port
  if transfer then
    set_valid := false;
    undefine set_word;
    undefine set_mask;
  end;
end;

-- A cycle in which the lane raises no new set mask
ruleset ready : boolean; control : control_t do
rule "cycle"
  (!ready | out_valid)
  & (control != START | (scan_done & !pass_active & !walk_active))
  & (control != STOP | pass_active)
==>
begin
  advance(ready, control);
end;
end;

-- A cycle after which the lane offers one set bit, when its port is free.
-- Single-bit masks are enough, because masks of one word OR together.
ruleset word : word_t; position : bit_t; ready : boolean; control : control_t do
rule "cycle with new set mask"
  (!set_valid | set_ready)
  & (!ready | out_valid)
  & (control != START | (scan_done & !pass_active & !walk_active))
  & (control != STOP | pass_active)
==>
begin
  advance(ready, control);
  set_valid := true;
  set_word := word;
  set_mask := zero_mask();
  set_mask[position] := true;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no set bit lost and none invented"
  walk_active | bitmap_matches();

invariant "a word read by the scanner is held in one place until it leaves"
  forall w : word_t do
    carried[w] -> places_of(w) = 1
  endforall;

invariant "a word not read by the scanner is not held by it"
  forall w : word_t do
    !carried[w] -> places_of(w) = 0
  endforall;

invariant "the scanner holds at most its credit of words"
  words_held() <= WORD_CREDIT & words_carried() <= WORD_CREDIT;

invariant "one read-and-clear in each of its cycles"
  scans_reading() <= 1 & scans_clearing() <= 1;

invariant "one input register waits at a time"
  !(bank[0].hold.valid & bank[1].hold.valid);

invariant "set masks wait while the walk runs"
  !walk_active | (!set_ready & !pass_active);

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "mask written in place of a scan clear"
  exists b : bank_t do
    bank[b].write_stage.valid & bank[b].write_stage.kind = SCAN & !empty(bank[b].write_stage.mask)
  endexists;

cover "mask forwarded into a merge write"
  exists b : bank_t do
    bank[b].write_stage.valid & bank[b].write_stage.kind = MERGE
    & forall i : bit_t do bank[b].write_stage.mask[i] endforall
  endexists;

cover "scanner takes its share ahead of a memory-class mask"
  exists b : bank_t do
    bank[b].read_stage.valid & bank[b].read_stage.kind = SCAN
    & bank[b].hold.valid & !flop_class(b, bank[b].hold.row)
  endexists;

cover "flop-class mask waits behind the scanner"
  bank[0].read_stage.valid & bank[0].read_stage.kind = SCAN
  & bank[0].hold.valid & flop_class(0, bank[0].hold.row);

cover "held flop-class mask goes ahead of a scan request"
  bank[0].read_stage.valid & bank[0].read_stage.kind = MERGE
  & flop_class(0, bank[0].read_stage.row) & passed > 0
  & (requested(SCAN, 0) | requested(SCAN, 2));

cover "masks to two words of one bank"
  bank[0].hold.valid & bank[0].read_stage.valid & bank[0].read_stage.kind = MERGE
  & bank[0].hold.row != bank[0].read_stage.row;

cover "stopped scan word written back"
  write_back & pass_active;

cover "staged words written back after a stop"
  write_back & stage_count = STAGE_DEPTH;

cover "two read-and-clears in flight"
  scans_reading() = 1 & scans_clearing() = 1;

cover "output register and both staging entries full"
  (out_valid | write_back) & stage_count = STAGE_DEPTH;

cover "capture into the last free staging entry"
  out_valid & stage_count = STAGE_DEPTH-1 & scans_clearing() = 1;

cover "scanner waits its longest"
  scan_wait = SCAN_LIMIT;
