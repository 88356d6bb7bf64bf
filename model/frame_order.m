-- sizes
const
  PARTITIONS : 2;
  HALVES : 2;
  TRAILER_RECORDS : 2;
  QUEUE_DEPTH : 2;

-- readout reset between header and trailer
-- without the discard the core side goes on writing the dump into the cleared
-- queue and the board decodes a residual as a tagged record (DISCARD_AFTER_CLEAR false)
  DISCARD_AFTER_CLEAR : true;

type
  Partition : 0..PARTITIONS - 1;
  Half : 0..HALVES - 1;
  TrailerIndex : 0..TRAILER_RECORDS - 1;
  QueueIndex : 0..QUEUE_DEPTH - 1;

  Kind : enum { NULL, CARRY, HEADER, RESIDUAL, TRAILER };

  Message : record
    valid : boolean;
    kind : Kind;
    partition : Partition;
    half : Half;
    index : TrailerIndex;
    frame : boolean;
  end;

  Control : enum { RUN, SETTLE, DRAIN, PATH_EMPTY, HEADER_WRITE, DUMP, DUMP_WAIT, TRAILER_WRITE };
  PartitionState : enum { COUNTING, DRAINING, DUMPING };
  Expect : enum { TAGGED, RESIDUALS, TRAILERS };

var
  -- frame controller
  control : Control;
  frame : boolean;
  acknowledged : array [Partition] of boolean;
  dump_partition : Partition;
  trailer_next : 0..TRAILER_RECORDS;
  discard : boolean;

  -- requests and answers
  drain_req : array [Partition] of boolean;
  drain_ack : array [Partition] of boolean;
  dump_req : array [Partition] of boolean;
  dump_done : array [Partition] of boolean;

  -- partitions, each with the frame of its oldest event or carry
  in_transit : array [Partition] of boolean;
  buffered : array [Partition] of boolean;
  carry_held : array [Partition] of boolean;
  in_transit_frame : array [Partition] of boolean;
  buffered_frame : array [Partition] of boolean;
  carry_frame : array [Partition] of boolean;
  partition_state : array [Partition] of PartitionState;
  dump_next : array [Partition] of 0..HALVES;
  partition_fifo : array [Partition] of Message;
  top_fifo : array [Partition] of Message;

  -- carry queue and readout
  queue : array [QueueIndex] of Message;
  queue_count : 0..QUEUE_DEPTH;
  rdo_reset : boolean;
  packer : Message;
  beat : array [0..1] of Message;

  -- board decoder
  expect : Expect;
  expect_partition : Partition;
  expect_half : Half;
  expect_trailer : TrailerIndex;

-- records
procedure ClearRecord(var r : Message);
begin
  undefine r;
  r.valid := false;
end;

function Tagged(r : Message) : boolean;
begin
  return r.kind != RESIDUAL;
end;

function CarryOf(r : Message; p : Partition; f : boolean) : boolean;
begin
  return r.valid & r.kind = CARRY & r.partition = p & r.frame = f;
end;

-- carries of frame f and partition p that have not reached the queue, or the board
function CarryUpstream(p : Partition; f : boolean) : boolean;
begin
  return (buffered[p] & buffered_frame[p] = f)
       | (carry_held[p] & carry_frame[p] = f)
       | (in_transit[p] & in_transit_frame[p] = f)
       | CarryOf(partition_fifo[p], p, f) | CarryOf(top_fifo[p], p, f);
end;

function CarryPending(p : Partition; f : boolean) : boolean;
begin
  return CarryUpstream(p, f)
       | (exists i : QueueIndex do i < queue_count & CarryOf(queue[i], p, f) end)
       | CarryOf(packer, p, f) | CarryOf(beat[0], p, f) | CarryOf(beat[1], p, f);
end;

function TopPathEmpty() : boolean;
begin
  return forall p : Partition do !top_fifo[p].valid & !partition_fifo[p].valid end;
end;

-- queue write port
-- records of a frame whose header was cleared are dropped here, through the trailer
procedure WriteQueue(r : Message);
begin
  assert !rdo_reset "queue written in reset";
  if !discard then
    assert queue_count < QUEUE_DEPTH "queue overrun";
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;
end;

procedure PopQueue();
begin
  for i : QueueIndex do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  ClearRecord(queue[QUEUE_DEPTH - 1]);
  queue_count := queue_count - 1;
end;

function QueueHasRoom() : boolean;
begin
  return !rdo_reset & (discard | queue_count < QUEUE_DEPTH);
end;

-- board decoder
procedure Decode(r : Message);
begin
  switch expect
  case TAGGED:
    switch r.kind
    case CARRY:
    case HEADER:
      expect := RESIDUALS;
      expect_partition := 0;
      expect_half := 0;
    case RESIDUAL:
      error "residual decoded as a tagged record";
    case TRAILER:
      error "trailer without its header";
    else
      error "null record decoded";
    end;
  case RESIDUALS:
    assert r.kind = RESIDUAL "tagged record inside the dump";
    assert r.partition = expect_partition & r.half = expect_half "residual out of position";
    assert !CarryPending(r.partition, r.frame) "residual ahead of a carry of its bin";
    if expect_half < HALVES - 1 then
      expect_half := expect_half + 1;
    elsif expect_partition < PARTITIONS - 1 then
      expect_partition := expect_partition + 1;
      expect_half := 0;
    else
      expect := TRAILERS;
      expect_trailer := 0;
      undefine expect_partition;
      undefine expect_half;
    end;
  case TRAILERS:
    switch r.kind
    case TRAILER:
      assert r.index = expect_trailer "trailer out of order";
      if expect_trailer < TRAILER_RECORDS - 1 then
        expect_trailer := expect_trailer + 1;
      else
        expect := TAGGED;
        undefine expect_trailer;
      end;
    else
      error "record after the last residual is not a trailer";
    end;
  end;
end;

-- event side
ruleset p : Partition do
  rule "event accepted"
    control = RUN & !in_transit[p]
  ==>
  begin
    in_transit[p] := true;
    in_transit_frame[p] := frame;
  end;

  rule "event reaches its buffer"
    in_transit[p]
  ==>
  begin
    if !buffered[p] then
      buffered_frame[p] := in_transit_frame[p];
    end;
    in_transit[p] := false;
    undefine in_transit_frame[p];
    buffered[p] := true;
  end;
end;

rule "frame marker accepted"
  control = RUN
==>
begin
  control := SETTLE;
  frame := !frame;
end;

rule "drain requested"
  control = SETTLE & (forall p : Partition do !in_transit[p] end)
==>
begin
  for p : Partition do
    assert !drain_req[p] "drain request still pending";
    drain_req[p] := true;
    acknowledged[p] := false;
  end;
  control := DRAIN;
end;

-- bank and record path of one partition
ruleset p : Partition do
  ruleset wraps : boolean; more : boolean do
    rule "read-modify-write"
      buffered[p] & !carry_held[p]
    ==>
    begin
      carry_held[p] := wraps;
      if wraps then
        carry_frame[p] := buffered_frame[p];
      end;
      buffered[p] := more;
      if !more then
        undefine buffered_frame[p];
      end;
    end;
  end;

  rule "carry to record fifo"
    carry_held[p] & !partition_fifo[p].valid
  ==>
  begin
    carry_held[p] := false;
    partition_fifo[p].valid := true;
    partition_fifo[p].kind := CARRY;
    partition_fifo[p].partition := p;
    partition_fifo[p].frame := carry_frame[p];
    undefine carry_frame[p];
  end;

  rule "record to top fifo"
    partition_fifo[p].valid & !top_fifo[p].valid
  ==>
  begin
    top_fifo[p] := partition_fifo[p];
    ClearRecord(partition_fifo[p]);
  end;

  rule "arbiter to queue"
    top_fifo[p].valid & QueueHasRoom()
  ==>
  begin
    WriteQueue(top_fifo[p]);
    ClearRecord(top_fifo[p]);
  end;

  rule "partition takes drain request"
    drain_req[p]
  ==>
  begin
    assert partition_state[p] = COUNTING "drain request while draining or dumping";
    drain_req[p] := false;
    partition_state[p] := DRAINING;
  end;

  rule "partition acknowledges drain"
    partition_state[p] = DRAINING & !buffered[p] & !carry_held[p] & !partition_fifo[p].valid
  ==>
  begin
    assert !drain_ack[p] "drain acknowledgement still pending";
    drain_ack[p] := true;
    partition_state[p] := COUNTING;
  end;

  rule "controller takes drain acknowledgement"
    drain_ack[p]
  ==>
  begin
    assert control = DRAIN & !acknowledged[p] "unexpected drain acknowledgement";
    drain_ack[p] := false;
    acknowledged[p] := true;
    if forall q : Partition do acknowledged[q] end then
      control := PATH_EMPTY;
    end;
  end;

  rule "partition takes dump request"
    dump_req[p]
  ==>
  begin
    assert partition_state[p] = COUNTING & !buffered[p] & !carry_held[p] "dump request while busy";
    dump_req[p] := false;
    partition_state[p] := DUMPING;
    dump_next[p] := 0;
  end;

  rule "residual to record fifo"
    partition_state[p] = DUMPING & dump_next[p] < HALVES & !partition_fifo[p].valid
  ==>
  begin
    partition_fifo[p].valid := true;
    partition_fifo[p].kind := RESIDUAL;
    partition_fifo[p].partition := p;
    partition_fifo[p].half := dump_next[p];
    partition_fifo[p].frame := !frame;
    dump_next[p] := dump_next[p] + 1;
  end;

  rule "partition reports dump done"
    partition_state[p] = DUMPING & dump_next[p] = HALVES & !partition_fifo[p].valid
  ==>
  begin
    assert !dump_done[p] "dump done still pending";
    dump_done[p] := true;
    partition_state[p] := COUNTING;
    undefine dump_next[p];
  end;

  rule "controller takes dump done"
    dump_done[p]
  ==>
  begin
    assert control = DUMP & dump_partition = p "unexpected dump done";
    dump_done[p] := false;
    control := DUMP_WAIT;
  end;
end;

-- frame controller
rule "record path empty"
  control = PATH_EMPTY & TopPathEmpty()
==>
begin
  control := HEADER_WRITE;
end;

rule "header written"
  control = HEADER_WRITE & QueueHasRoom()
==>
var header : Message;
begin
  undefine header;
  header.valid := true;
  header.kind := HEADER;
  WriteQueue(header);
  control := DUMP;
  dump_partition := 0;
  dump_req[0] := true;
end;

rule "dump records reached the queue"
  control = DUMP_WAIT & !top_fifo[dump_partition].valid
==>
begin
  if dump_partition < PARTITIONS - 1 then
    dump_partition := dump_partition + 1;
    assert !dump_req[dump_partition] "dump request still pending";
    dump_req[dump_partition] := true;
    control := DUMP;
  else
    undefine dump_partition;
    trailer_next := 0;
    control := TRAILER_WRITE;
  end;
end;

rule "trailer record written"
  control = TRAILER_WRITE & QueueHasRoom()
==>
var trailer : Message;
begin
  undefine trailer;
  trailer.valid := true;
  trailer.kind := TRAILER;
  trailer.index := trailer_next;
  WriteQueue(trailer);
  if trailer_next < TRAILER_RECORDS - 1 then
    trailer_next := trailer_next + 1;
  else
    undefine trailer_next;
    discard := false;
    control := RUN;
  end;
end;

-- readout side
rule "packer takes a record"
  !rdo_reset & !packer.valid & queue_count > 0
==>
begin
  assert !(queue[0].kind = RESIDUAL & queue[0].half != 0) "second residual without the first";
  packer := queue[0];
  PopQueue();
end;

rule "two tagged records in one beat"
  !rdo_reset & packer.valid & Tagged(packer) & queue_count > 0 & Tagged(queue[0]) & !beat[0].valid
==>
begin
  beat[0] := packer;
  beat[1] := queue[0];
  ClearRecord(packer);
  PopQueue();
end;

rule "tagged record with a null"
  !rdo_reset & packer.valid & Tagged(packer) & !beat[0].valid
==>
begin
  beat[0] := packer;
  undefine beat[1];
  beat[1].valid := true;
  beat[1].kind := NULL;
  ClearRecord(packer);
end;

rule "two residuals in one beat"
  !rdo_reset & packer.valid & !Tagged(packer) & queue_count > 0 & !beat[0].valid
==>
begin
  assert queue[0].kind = RESIDUAL & queue[0].partition = packer.partition & queue[0].half = packer.half + 1
    "residual paired with another record";
  beat[0] := packer;
  beat[1] := queue[0];
  ClearRecord(packer);
  PopQueue();
end;

rule "board takes the beat"
  !rdo_reset & beat[0].valid
==>
begin
  assert Tagged(beat[0]) = Tagged(beat[1]) "tagged record and residual in one beat";
  for i : 0..1 do
    if beat[i].kind != NULL then
      Decode(beat[i]);
    end;
  end;
  ClearRecord(beat[0]);
  ClearRecord(beat[1]);
end;

-- readout reset
rule "readout reset asserted"
  !rdo_reset
==>
begin
  rdo_reset := true;
  for i : QueueIndex do
    ClearRecord(queue[i]);
  end;
  queue_count := 0;
  ClearRecord(packer);
  ClearRecord(beat[0]);
  ClearRecord(beat[1]);
  if DISCARD_AFTER_CLEAR & (control = DUMP | control = DUMP_WAIT | control = TRAILER_WRITE) then
    discard := true;
  end;
  expect := TAGGED;
  undefine expect_partition;
  undefine expect_half;
  undefine expect_trailer;
end;

rule "readout reset released"
  rdo_reset
==>
begin
  rdo_reset := false;
end;

startstate
begin
  control := RUN;
  frame := false;
  undefine dump_partition;
  undefine trailer_next;
  discard := false;
  for p : Partition do
    acknowledged[p] := false;
    drain_req[p] := false;
    drain_ack[p] := false;
    dump_req[p] := false;
    dump_done[p] := false;
    in_transit[p] := false;
    buffered[p] := false;
    carry_held[p] := false;
    undefine in_transit_frame[p];
    undefine buffered_frame[p];
    undefine carry_frame[p];
    partition_state[p] := COUNTING;
    undefine dump_next[p];
    ClearRecord(partition_fifo[p]);
    ClearRecord(top_fifo[p]);
  end;
  for i : QueueIndex do
    ClearRecord(queue[i]);
  end;
  queue_count := 0;
  rdo_reset := false;
  ClearRecord(packer);
  ClearRecord(beat[0]);
  ClearRecord(beat[1]);
  expect := TAGGED;
  undefine expect_partition;
  undefine expect_half;
  undefine expect_trailer;
end;

-- properties
invariant "discard only between header and trailer"
  discard -> (control = DUMP | control = DUMP_WAIT | control = TRAILER_WRITE);

invariant "every carry is queued before the header"
  (control = DUMP | control = DUMP_WAIT | control = TRAILER_WRITE)
    -> (forall p : Partition do !CarryUpstream(p, !frame) end);

liveness "frame can complete"
  control = RUN & expect = TAGGED & queue_count = 0 & !packer.valid & !beat[0].valid
  & (forall p : Partition do
       !in_transit[p] & !buffered[p] & !carry_held[p]
       & !partition_fifo[p].valid & !top_fifo[p].valid
     end);
