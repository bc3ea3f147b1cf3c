-- ===========================================================================
-- rsu_messages.m
-- Message model of the ordering and replay protocol
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  LANES       : 2;
  BANKS       : 2;
  ROWS        : 2;
  QUEUE_DEPTH : 4;
  FLIGHT      : 3;
  WARPS       : 3;
  MAX_STORES  : 3;

type
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  row_t    : 0..ROWS-1;
  value_t  : 0..2*MAX_STORES+1;
  slot_t   : 0..FLIGHT-1;
  fill_t   : 0..FLIGHT;
  entry_i  : 0..QUEUE_DEPTH;
  count_t  : 0..QUEUE_DEPTH+1;
  sum_t    : 0..QUEUE_DEPTH+FLIGHT+WARPS+1;
  seq_t    : 0..WARPS;
  warp_i   : 0..WARPS-1;
  op_t     : enum { LOAD, STORE };
  phase_t  : enum { ISSUED, CAPTURED, ASSEMBLED };

  -- one word per row and bank, so a bank row is one value
  lane_req_t : record
    active : boolean;
    bank   : bank_t;
    row    : row_t;
    value  : value_t;
  end;

  warp_t : record
    valid   : boolean;
    op      : op_t;
    seq     : seq_t;
    started : boolean;  -- first pass issued
    lane    : array [lane_t] of lane_req_t;
    pend    : array [lane_t] of boolean;
  end;

  pass_t : record
    op        : op_t;
    seq       : seq_t;
    last      : boolean;
    phase     : phase_t;
    use       : array [bank_t] of boolean;
    row       : array [bank_t] of row_t;
    value     : array [bank_t] of value_t;  -- store data, or load result due
    read_wait : array [bank_t] of boolean;  -- READ not yet answered
    base      : array [bank_t] of value_t;  -- DATA of the read
    owed      : array [bank_t] of array [slot_t] of boolean;  -- FWD still due from an older store
    got       : array [bank_t] of array [slot_t] of boolean;
    got_value : array [bank_t] of array [slot_t] of value_t;
  end;

  entry_t : record
    row   : row_t;
    value : value_t;
    seq   : seq_t;
  end;

  -- one spare entry, so that an overflow is reported by the invariant
  queue_t : record
    count : count_t;
    entry : array [entry_i] of entry_t;
  end;

  memory_t : array [bank_t] of array [row_t] of value_t;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  accepted  : seq_t;
  stores    : 0..MAX_STORES;
  loads     : seq_t;
  waiting   : array [warp_i] of warp_t;  -- accepted warps, oldest at bank control
  fill      : fill_t;                    -- passes in flight, oldest at 0
  pipe      : array [slot_t] of pass_t;
  rsp_count : seq_t;                     -- RSP messages not yet taken, in order
  rsp_next  : seq_t;
  queue     : array [bank_t] of queue_t;
  macro     : memory_t;
  reference : memory_t;                  -- request order
  issued    : memory_t;                  -- pass order
  last_entry : array [bank_t] of seq_t;  -- seq + 1 of the last ENTRY, 0 for none

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function store_holds(k : slot_t; b : bank_t; r : row_t) : boolean;
begin
  if k >= fill then return false; end;
  if pipe[k].op != STORE then return false; end;
  if !pipe[k].use[b] then return false; end;
  return pipe[k].row[b] = r;
end;

function credits_used(b : bank_t) : sum_t;
var n : sum_t;
begin
  n := queue[b].count;
  for k : slot_t do
    if k < fill then
      if pipe[k].op = STORE & pipe[k].use[b] then n := n + 1; end;
    end;
  end;
  return n;
end;

function warp_bank(w : warp_t; b : bank_t) : boolean;
begin
  for i : lane_t do
    if w.lane[i].active & w.lane[i].bank = b then return true; end;
  end;
  return false;
end;

-- A store is uncharged when both lanes write one bank row, so each of its
-- passes writes whole rows and reads no bank.
function charged(w : warp_t) : boolean;
begin
  if w.op != STORE then return false; end;
  if !w.lane[0].active | !w.lane[1].active then return true; end;
  if w.lane[0].bank != w.lane[1].bank | w.lane[0].row != w.lane[1].row then return true; end;
  return false;
end;

function waiting_count() : seq_t;
var n : seq_t;
begin
  n := 0;
  for j : warp_i do
    if waiting[j].valid then n := n + 1; end;
  end;
  return n;
end;

-- Throttle: room for the store at bank control before its first pass, every
-- charged store behind it, and the request itself, whatever its kind.
function port_open() : boolean;
var n : sum_t;
begin
  if accepted = WARPS then return false; end;
  for b : bank_t do
    n := credits_used(b) + 1;
    if waiting[0].valid & !waiting[0].started & waiting[0].op = STORE & warp_bank(waiting[0], b) then
      n := n + 1;
    end;
    for j : warp_i do
      if j > 0 & waiting[j].valid & charged(waiting[j]) then n := n + 1; end;
    end;
    if n > QUEUE_DEPTH then return false; end;
  end;
  return true;
end;

-- Replay passes keep room for the stores behind them: the next warp when it
-- is charged, and every store after it.
function replay_room() : boolean;
var n : sum_t;
begin
  if waiting[0].op != STORE then return true; end;
  for b : bank_t do
    if warp_bank(waiting[0], b) then
      n := credits_used(b) + 1;
      for j : warp_i do
        if j = 1 & waiting[j].valid & charged(waiting[j]) then n := n + 1; end;
        if j > 1 & waiting[j].valid & waiting[j].op = STORE then n := n + 1; end;
      end;
      if n > QUEUE_DEPTH then return false; end;
    end;
  end;
  return true;
end;

-- newest value of a row: youngest store in flight, else youngest entry, else macro
function newest(b : bank_t; r : row_t) : value_t;
var v : value_t;
begin
  v := macro[b][r];
  for e : entry_i do
    if e < queue[b].count then
      if queue[b].entry[e].row = r then v := queue[b].entry[e].value; end;
    end;
  end;
  for k : slot_t do
    if store_holds(k, b, r) then v := pipe[k].value[b]; end;
  end;
  return v;
end;

function quiet() : boolean;
begin
  if waiting_count() != 0 | fill != 0 | rsp_count != 0 then return false; end;
  for b : bank_t do
    if queue[b].count != 0 then return false; end;
  end;
  return true;
end;

procedure drain_oldest(b : bank_t);
begin
  macro[b][queue[b].entry[0].row] := queue[b].entry[0].value;
  for e : entry_i do
    if e + 1 < queue[b].count then
      queue[b].entry[e] := queue[b].entry[e + 1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
end;

procedure remove_oldest_warp();
begin
  for j : warp_i do
    if j + 1 < WARPS then
      waiting[j] := waiting[j + 1];
    end;
  end;
  undefine waiting[WARPS - 1];
  waiting[WARPS - 1].valid := false;
end;

procedure remove_oldest_pass();
begin
  for k : slot_t do
    if k + 1 < fill then
      pipe[k] := pipe[k + 1];
      for b : bank_t do
        -- the leaving store is older than every other source, so its FWD
        -- folds into the read data
        if pipe[k + 1].got[b][0] then
          pipe[k].base[b] := pipe[k + 1].got_value[b][0];
        end;
        for j : slot_t do
          if j + 1 < FLIGHT then
            pipe[k].owed[b][j] := pipe[k + 1].owed[b][j + 1];
            pipe[k].got[b][j] := pipe[k + 1].got[b][j + 1];
            if pipe[k + 1].got[b][j + 1] then
              pipe[k].got_value[b][j] := pipe[k + 1].got_value[b][j + 1];
            else
              undefine pipe[k].got_value[b][j];
            end;
          end;
        end;
        pipe[k].owed[b][FLIGHT - 1] := false;
        pipe[k].got[b][FLIGHT - 1] := false;
        undefine pipe[k].got_value[b][FLIGHT - 1];
      end;
    end;
  end;
  fill := fill - 1;
  undefine pipe[fill];
end;

-- ---------------------------------------------------------------------------
-- REQ: requests arrive one at a time while the throttle is open
-- ---------------------------------------------------------------------------

ruleset op : op_t; bank0 : bank_t; row0 : row_t; on1 : boolean; bank1 : bank_t; row1 : row_t do
  rule "REQ"
    port_open()
    & (on1 | (bank1 = 0 & row1 = 0))
    & (accepted > 0 | (bank0 = 0 & row0 = 0))
  ==>
  var w : warp_t;
      n : seq_t;
  begin
    undefine w;
    w.valid := true;
    w.op := op;
    w.started := false;
    w.lane[0].active := true;
    w.lane[0].bank := bank0;
    w.lane[0].row := row0;
    w.lane[1].active := on1;
    if on1 then
      w.lane[1].bank := bank1;
      w.lane[1].row := row1;
    end;
    if op = STORE then
      stores := stores + 1;
      w.seq := accepted;
      for i : lane_t do
        if w.lane[i].active then
          w.lane[i].value := 2 * stores + i;
          reference[w.lane[i].bank][w.lane[i].row] := w.lane[i].value;
        end;
      end;
    else
      w.seq := loads;
      loads := loads + 1;
      for i : lane_t do
        if w.lane[i].active then
          w.lane[i].value := reference[w.lane[i].bank][w.lane[i].row];
        end;
      end;
    end;
    for i : lane_t do
      w.pend[i] := w.lane[i].active;
    end;
    n := waiting_count();
    waiting[n] := w;
    accepted := accepted + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- PASS: pass select, credits and READ messages
-- ---------------------------------------------------------------------------

rule "PASS"
  waiting[0].valid & fill < FLIGHT & (!waiting[0].started | replay_room())
==>
var win_found : array [bank_t] of boolean;
    win_row : array [bank_t] of row_t;
    served : array [lane_t] of boolean;
    writer : array [lane_t] of boolean;
    p : pass_t;
    b : bank_t;
begin
  -- per bank, the row of the lowest pending lane wins
  for k : bank_t do win_found[k] := false; undefine win_row[k]; end;
  for i : lane_t do
    served[i] := false;
    if waiting[0].pend[i] then
      if !win_found[waiting[0].lane[i].bank] then
        win_found[waiting[0].lane[i].bank] := true;
        win_row[waiting[0].lane[i].bank] := waiting[0].lane[i].row;
      end;
      if waiting[0].lane[i].row = win_row[waiting[0].lane[i].bank] then served[i] := true; end;
    end;
  end;

  -- one word per bank row: lanes on one row write one word, the higher lane wins
  writer := served;
  if waiting[0].op = STORE & served[0] & served[1] then
    if waiting[0].lane[0].bank = waiting[0].lane[1].bank then writer[0] := false; end;
  end;

  undefine p;
  p.op := waiting[0].op;
  p.seq := waiting[0].seq;
  p.phase := ISSUED;
  for k : bank_t do
    p.use[k] := false;
    p.read_wait[k] := false;
    for j : slot_t do
      p.owed[k][j] := false;
      p.got[k][j] := false;
    end;
  end;
  for i : lane_t do
    if writer[i] then
      b := waiting[0].lane[i].bank;
      p.use[b] := true;
      p.row[b] := waiting[0].lane[i].row;
      p.value[b] := waiting[0].lane[i].value;
    end;
  end;

  for k : bank_t do
    if p.use[k] then
      if p.op = LOAD then
        p.read_wait[k] := true;
      else
        issued[k][p.row[k]] := p.value[k];
      end;
    end;
  end;

  -- An uncharged store holds no bank port, so every bank drains its oldest
  -- entry in the same slot. The throttle relies on this drain.
  if p.op = STORE & !charged(waiting[0]) then
    for k : bank_t do
      if queue[k].count > 0 then drain_oldest(k); end;
    end;
  end;

  for i : lane_t do
    if served[i] then waiting[0].pend[i] := false; end;
  end;
  waiting[0].started := true;
  p.last := !waiting[0].pend[0] & !waiting[0].pend[1];
  pipe[fill] := p;
  fill := fill + 1;
  if p.last then remove_oldest_warp(); end;
end;

-- ---------------------------------------------------------------------------
-- READ and DATA: the bank answers with the youngest entry of the row, else
-- the macro, and marks every older store still in flight as owing a FWD
-- ---------------------------------------------------------------------------

ruleset k : slot_t; b : bank_t do
  rule "READ"
    k < fill & pipe[k].phase = ISSUED & pipe[k].read_wait[b]
    & forall j : slot_t do j >= k | !pipe[j].read_wait[b] end
  ==>
  var r : row_t;
  begin
    r := pipe[k].row[b];
    pipe[k].base[b] := macro[b][r];
    for e : entry_i do
      if e < queue[b].count then
        if queue[b].entry[e].row = r then pipe[k].base[b] := queue[b].entry[e].value; end;
      end;
    end;
    for j : slot_t do
      if j < k & store_holds(j, b, r) then pipe[k].owed[b][j] := true; end;
    end;
    pipe[k].read_wait[b] := false;
  end;
end;

-- reads reach each port in pass order, and a pass is captured once all its
-- READs are answered
ruleset k : slot_t do
  rule "capture"
    k < fill & pipe[k].phase = ISSUED
    & !pipe[k].read_wait[0] & !pipe[k].read_wait[1]
    & (k = 0 | pipe[k - 1].phase != ISSUED)
  ==>
  begin
    pipe[k].phase := CAPTURED;
  end;
end;

-- ---------------------------------------------------------------------------
-- FWD: an older store hands its word to a reader that captured before the
-- store's ENTRY
-- ---------------------------------------------------------------------------

ruleset j : slot_t; k : slot_t; b : bank_t do
  rule "FWD"
    j < k & k < fill & pipe[k].owed[b][j] & pipe[j].phase = ASSEMBLED
  ==>
  begin
    assert pipe[k].phase != ASSEMBLED & !pipe[k].read_wait[b] "FWD arrived at a reader that does not expect it";
    assert store_holds(j, b, pipe[k].row[b]) "FWD from a pass that is not a store of the row";
    pipe[k].got[b][j] := true;
    pipe[k].got_value[b][j] := pipe[j].value[b];
    pipe[k].owed[b][j] := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Assembly: the youngest forward over the read data. In the pipeline every
-- owed FWD is on the wires in the assembly cycle, which the guard stands for.
-- ---------------------------------------------------------------------------

ruleset k : slot_t do
  rule "assemble"
    k < fill & pipe[k].phase = CAPTURED
    & (k = 0 | pipe[k - 1].phase = ASSEMBLED)
    & forall b : bank_t do forall j : slot_t do !pipe[k].owed[b][j] end end
  ==>
  var v : value_t;
  begin
    if pipe[k].op = LOAD then
      for b : bank_t do
        if pipe[k].use[b] then
          v := pipe[k].base[b];
          for j : slot_t do
            if pipe[k].got[b][j] then v := pipe[k].got_value[b][j]; end;
          end;
          assert v = pipe[k].value[b] "load read a stale value";
        end;
      end;
    end;
    pipe[k].phase := ASSEMBLED;
  end;
end;

-- ---------------------------------------------------------------------------
-- ENTRY and RSP: the oldest pass leaves once no reader still waits for its FWD
-- ---------------------------------------------------------------------------

rule "ENTRY or RSP"
  fill > 0 & pipe[0].phase = ASSEMBLED
  & forall k : slot_t do !(k > 0 & k < fill & (pipe[k].owed[0][0] | pipe[k].owed[1][0])) end
==>
var c : count_t;
begin
  if pipe[0].op = STORE then
    for b : bank_t do
      if pipe[0].use[b] then
        c := queue[b].count;
        assert last_entry[b] <= pipe[0].seq "ENTRY out of order";
        queue[b].entry[c].row := pipe[0].row[b];
        queue[b].entry[c].value := pipe[0].value[b];
        queue[b].entry[c].seq := pipe[0].seq;
        queue[b].count := c + 1;
        last_entry[b] := pipe[0].seq;
      end;
    end;
  elsif pipe[0].last then
    rsp_count := rsp_count + 1;
  end;
  remove_oldest_pass();
end;

-- ---------------------------------------------------------------------------
-- DRAIN: oldest entry into the macro
-- ---------------------------------------------------------------------------

ruleset b : bank_t do
  rule "DRAIN"
    queue[b].count > 0
  ==>
  begin
    drain_oldest(b);
  end;
end;

-- ---------------------------------------------------------------------------
-- Response port
-- ---------------------------------------------------------------------------

rule "take RSP"
  rsp_count > 0
==>
begin
  assert rsp_next < loads "RSP for a load that was never accepted";
  rsp_next := rsp_next + 1;
  rsp_count := rsp_count - 1;
end;

rule "finished"
  accepted = WARPS & quiet()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  accepted := 0;
  stores := 0;
  loads := 0;
  for j : warp_i do
    undefine waiting[j];
    waiting[j].valid := false;
  end;
  fill := 0;
  undefine pipe;
  rsp_count := 0;
  rsp_next := 0;
  for b : bank_t do
    undefine queue[b];
    queue[b].count := 0;
    last_entry[b] := 0;
    for r : row_t do
      macro[b][r] := 0;
      reference[b][r] := 0;
      issued[b][r] := 0;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no write queue overflows"
  forall b : bank_t do queue[b].count <= QUEUE_DEPTH end;

invariant "one owner holds the newest value of every row"
  forall b : bank_t do forall r : row_t do newest(b, r) = issued[b][r] end end;

invariant "no lost store"
  quiet() -> macro = reference;

invariant "every load answered once"
  quiet() -> rsp_next = loads;

liveness "traffic drains" quiet();

liveness "throttle reopens" accepted = WARPS | port_open();

cover "reader owed a forward"
  exists k : slot_t do exists b : bank_t do exists j : slot_t do
    k < fill & pipe[k].owed[b][j] end end end;
cover "write queue full" queue[0].count = QUEUE_DEPTH | queue[1].count = QUEUE_DEPTH;
cover "read served from a queue entry"
  exists k : slot_t do k < fill & pipe[k].op = LOAD & pipe[k].phase = CAPTURED
    & exists b : bank_t do pipe[k].use[b] & queue[b].count > 0 end end;
cover "throttle closed with requests left" accepted < WARPS & !port_open();
cover "replay pass waits for a credit"
  waiting[0].valid & waiting[0].started & fill < FLIGHT & !replay_room();
cover "store accepted behind a replay"
  waiting[0].valid & waiting[0].started & waiting[1].valid & waiting[1].op = STORE;