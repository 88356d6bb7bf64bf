-- sizes
const
  ENTRIES : 2;
  WORDS : 3;
  COUNTERS : 1;
  SATURATION : 2;
  WRAP : 2;

-- carry path
-- one register with a pick rule that looks only at the registers loses a carry
-- while the record path is blocked (CARRY_REGISTERS 1, COUNT_WRAPS false)
  CARRY_REGISTERS : 2;
  COUNT_WRAPS : true;

type
  Word : scalarset(WORDS);
  Counter : scalarset(COUNTERS);
  Entry : 1..ENTRIES;
  Rank : 0..ENTRIES - 1;
  Pending : 0..SATURATION;
  Value : 0..WRAP - 1;
  Lane : 0..1;
  Slot : 1..CARRY_REGISTERS;
  Tally : 0..63;

  Increment : record
    valid : boolean;
    word : Word;
    counter : Counter;
  end;

  BufferEntry : record
    valid : boolean;
    closed : boolean;
    word : Word;
    age : Rank;
    count : array [Counter] of Pending;
  end;

  Operation : record
    valid : boolean;
    word : Word;
    count : array [Counter] of Pending;
    data : array [Counter] of Value;
  end;

  CarryRecord : record
    valid : boolean;
    word : Word;
    mask : array [Counter] of boolean;
  end;

  Row : array [Lane] of Increment;

var
  odd_edge : boolean;
  head : Row;
  buffer : array [Entry] of BufferEntry;
  read_stage : Operation;
  capture_stage : Operation;
  sum_stage : Operation;
  carry : array [Slot] of CarryRecord;
  sram : array [Word] of array [Counter] of Value;

-- increments issued less WRAP for each carry bit the record path has taken
  outstanding : array [Word] of array [Counter] of Tally;

-- idle values
procedure ClearIncrement(var lane : Increment);
begin
  undefine lane;
  lane.valid := false;
end;

procedure ClearEntry(var entry : BufferEntry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearOperation(var operation : Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure ClearCarry(var carry_record : CarryRecord);
begin
  undefine carry_record;
  carry_record.valid := false;
end;

-- queries
function AnyMask(mask : array [Counter] of boolean) : boolean;
begin
  return exists c : Counter do mask[c] end;
end;

function InFlight(w : Word) : boolean;
begin
  return (read_stage.valid & read_stage.word = w)
       | (capture_stage.valid & capture_stage.word = w)
       | (sum_stage.valid & sum_stage.word = w);
end;

function FreeCarryRegisters() : 0..CARRY_REGISTERS;
var free : 0..CARRY_REGISTERS;
begin
  free := 0;
  for s : Slot do
    if !carry[s].valid then
      free := free + 1;
    end;
  end;
  return free;
end;

-- reads whose carry is not yet in a register
function Unsummed() : 0..2;
var pending : 0..2;
begin
  pending := 0;
  if read_stage.valid then
    pending := pending + 1;
  end;
  if capture_stage.valid then
    pending := pending + 1;
  end;
  return pending;
end;

function Saturated(entry : BufferEntry) : boolean;
begin
  return exists c : Counter do entry.count[c] = SATURATION end;
end;

function ValidEntries(b : array [Entry] of BufferEntry) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if b[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- drain choice at an odd edge, 0 when none
-- a register that the record path takes at this edge counts as free
function ChooseDrain(pop : boolean) : 0..ENTRIES;
var
  free : 0..CARRY_REGISTERS;
  allowed : boolean;
  choice : 0..ENTRIES;
  choice_saturated : boolean;
begin
  free := FreeCarryRegisters();
  if pop & carry[1].valid then
    free := free + 1;
  end;
  if COUNT_WRAPS then
    allowed := free > Unsummed();
  else
    allowed := free > 0;
  end;
  if !allowed then
    return 0;
  end;

  choice := 0;
  choice_saturated := false;
  for e : Entry do
    if buffer[e].valid & !buffer[e].closed & !InFlight(buffer[e].word) then
      if choice = 0 then
        choice := e;
        choice_saturated := Saturated(buffer[e]);
      elsif Saturated(buffer[e]) & !choice_saturated then
        choice := e;
        choice_saturated := true;
      elsif Saturated(buffer[e]) = choice_saturated & buffer[e].age < buffer[choice].age then
        choice := e;
      end;
    end;
  end;
  return choice;
end;

-- compare, bump and allocate
-- lane 1 is compared after lane 0 has been applied, so two lanes on one word share an entry
procedure Accept(var b : array [Entry] of BufferEntry; var row : Row);
var
  hit : 0..ENTRIES;
  free : 0..ENTRIES;
begin
  for l : Lane do
    if row[l].valid then
      hit := 0;
      free := 0;
      for e : Entry do
        if b[e].valid & !b[e].closed & b[e].word = row[l].word then
          hit := e;
        end;
      end;
      for e : Entry do
        if !b[e].valid & free = 0 then
          free := e;
        end;
      end;

      if hit != 0 then
        if b[hit].count[row[l].counter] < SATURATION then
          b[hit].count[row[l].counter] := b[hit].count[row[l].counter] + 1;
          ClearIncrement(row[l]);
        end;
      elsif free != 0 then
        b[free].valid := true;
        b[free].closed := false;
        b[free].word := row[l].word;
        b[free].age := ValidEntries(b) - 1;
        for c : Counter do
          b[free].count[c] := 0;
        end;
        b[free].count[row[l].counter] := 1;
        ClearIncrement(row[l]);
      end;
    end;
  end;
end;

function RowCompletes() : boolean;
var
  b : array [Entry] of BufferEntry;
  row : Row;
begin
  b := buffer;
  row := head;
  Accept(b, row);
  return !row[0].valid & !row[1].valid;
end;

-- one clock edge
procedure Edge(next_row : Row; pop : boolean);
var
  pick : 0..ENTRIES;
  leaving : 0..ENTRIES;
  sum : 0..2 * WRAP;
  mask : array [Counter] of boolean;
  loaded : boolean;
begin
  pick := 0;
  if odd_edge then
    pick := ChooseDrain(pop);
  end;

  -- coalescing buffer
  Accept(buffer, head);
  if !head[0].valid & !head[1].valid then
    head := next_row;
    for l : Lane do
      if head[l].valid then
        outstanding[head[l].word][head[l].counter] := outstanding[head[l].word][head[l].counter] + 1;
      end;
    end;
  end;

  -- head carry register leaves first
  if pop & carry[1].valid then
    for c : Counter do
      if carry[1].mask[c] then
        outstanding[carry[1].word][c] := outstanding[carry[1].word][c] - WRAP;
      end;
    end;
    for s : Slot do
      if s < CARRY_REGISTERS then
        carry[s] := carry[s + 1];
      end;
    end;
    ClearCarry(carry[CARRY_REGISTERS]);
  end;

  if odd_edge then
    -- write, capture and pick
    if sum_stage.valid then
      for c : Counter do
        sram[sum_stage.word][c] := sum_stage.data[c];
      end;
      ClearOperation(sum_stage);
    end;
    capture_stage := read_stage;
    ClearOperation(read_stage);
    if pick != 0 then
      buffer[pick].closed := true;
    end;
  else
    -- sums, overflow mask and carry
    if capture_stage.valid then
      sum_stage.valid := true;
      sum_stage.word := capture_stage.word;
      undefine sum_stage.count;
      for c : Counter do
        sum := capture_stage.data[c] + capture_stage.count[c];
        mask[c] := sum >= WRAP;
        sum_stage.data[c] := sum % WRAP;
      end;

      -- a mask that finds every carry register full is dropped
      if AnyMask(mask) then
        loaded := false;
        for s : Slot do
          if !carry[s].valid & !loaded then
            carry[s].valid := true;
            carry[s].word := capture_stage.word;
            carry[s].mask := mask;
            loaded := true;
          end;
        end;
      end;
    end;

    -- read of the entry closed at the last odd edge
    leaving := 0;
    for e : Entry do
      if buffer[e].valid & buffer[e].closed then
        assert leaving = 0 "two closed entries";
        leaving := e;
      end;
    end;
    if leaving != 0 then
      assert !(sum_stage.valid & sum_stage.word = buffer[leaving].word) "read of a word whose write is pending";
      read_stage.valid := true;
      read_stage.word := buffer[leaving].word;
      read_stage.count := buffer[leaving].count;
      read_stage.data := sram[buffer[leaving].word];
      for e : Entry do
        if buffer[e].valid & buffer[e].age > buffer[leaving].age then
          buffer[e].age := buffer[e].age - 1;
        end;
      end;
      ClearEntry(buffer[leaving]);
    end;
    ClearOperation(capture_stage);
  end;

  odd_edge := !odd_edge;
end;

-- stimulus
procedure SetLane(var lane : Increment; w : Word; c : Counter);
begin
  lane.valid := true;
  lane.word := w;
  lane.counter := c;
end;

ruleset pop : boolean do
  rule "no new row"
    true
  ==>
  var row : Row;
  begin
    ClearIncrement(row[0]);
    ClearIncrement(row[1]);
    Edge(row, pop);
  end;

  ruleset w : Word; c : Counter do
    rule "lane 0 only"
      RowCompletes()
    ==>
    var row : Row;
    begin
      SetLane(row[0], w, c);
      ClearIncrement(row[1]);
      Edge(row, pop);
    end;

    rule "lane 1 only"
      RowCompletes()
    ==>
    var row : Row;
    begin
      ClearIncrement(row[0]);
      SetLane(row[1], w, c);
      Edge(row, pop);
    end;
  end;

  ruleset w0 : Word; c0 : Counter; w1 : Word; c1 : Counter do
    rule "both lanes"
      RowCompletes()
    ==>
    var row : Row;
    begin
      SetLane(row[0], w0, c0);
      SetLane(row[1], w1, c1);
      Edge(row, pop);
    end;
  end;
end;

startstate
begin
  odd_edge := false;
  for l : Lane do
    ClearIncrement(head[l]);
  end;
  for e : Entry do
    ClearEntry(buffer[e]);
  end;
  ClearOperation(read_stage);
  ClearOperation(capture_stage);
  ClearOperation(sum_stage);
  for s : Slot do
    ClearCarry(carry[s]);
  end;
  for w : Word do
    for c : Counter do
      sram[w][c] := 0;
      outstanding[w][c] := 0;
    end;
  end;
end;

-- properties
function Held(w : Word; c : Counter) : Tally;
var total : Tally;
begin
  -- a pending write stands in for the word that it replaces
  if sum_stage.valid & sum_stage.word = w then
    total := sum_stage.data[c];
  else
    total := sram[w][c];
  end;
  for l : Lane do
    if head[l].valid & head[l].word = w & head[l].counter = c then
      total := total + 1;
    end;
  end;
  for e : Entry do
    if buffer[e].valid & buffer[e].word = w then
      total := total + buffer[e].count[c];
    end;
  end;
  if read_stage.valid & read_stage.word = w then
    total := total + read_stage.count[c];
  end;
  if capture_stage.valid & capture_stage.word = w then
    total := total + capture_stage.count[c];
  end;
  for s : Slot do
    if carry[s].valid & carry[s].word = w & carry[s].mask[c] then
      total := total + WRAP;
    end;
  end;
  return total;
end;

invariant "every increment counted exactly once"
  forall w : Word do
    forall c : Counter do
      outstanding[w][c] = Held(w, c)
    end
  end;

invariant "one open entry per word"
  forall e : Entry do
    forall f : Entry do
      (e != f & buffer[e].valid & buffer[f].valid & buffer[e].word = buffer[f].word)
        -> (buffer[e].closed | buffer[f].closed)
    end
  end;

invariant "ages are distinct"
  forall e : Entry do
    forall f : Entry do
      (e != f & buffer[e].valid & buffer[f].valid) -> buffer[e].age != buffer[f].age
    end
  end;

liveness "pipeline can drain"
  !head[0].valid & !head[1].valid
  & (forall e : Entry do !buffer[e].valid end)
  & !read_stage.valid & !capture_stage.valid & !sum_stage.valid
  & (forall s : Slot do !carry[s].valid end);
