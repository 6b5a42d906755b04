-- ----------------------------------------------------------------
-- hor_messages.m    Message model of slots, vectors and records
-- ----------------------------------------------------------------

-- RELEASE_RULE 0 frees a slot under the slot grant of the interface
-- specification. RELEASE_RULE 1 counts a suppressed boundary as the read
-- of its vectors and does not wait for the parts to be written.
-- SUFFIX_RULE 0 sends the S beat of a block before its first record, and
-- SUFFIX_RULE 1 after its last record. Only both at 0 may pass.

const
  LANES        : 2;
  SLOTS        : 3;
  SEQUENCES    : 6;
  BUFFER       : 2;
  RECORDS      : 3;
  QUEUE        : 2;
  STRADDLES    : 1;
  RELEASE_RULE : 0;
  SUFFIX_RULE  : 0;

type
  Lane      : 0..LANES-1;
  Slot      : 0..SLOTS-1;
  Sequence  : 0..SEQUENCES-1;
  Count     : 0..RECORDS;
  Index     : 0..RECORDS-1;
  Fill      : 0..BUFFER;
  Position  : 0..BUFFER-1;
  QueueFill : 0..QUEUE;
  QueueSlot : 0..QUEUE-1;
  Straddle  : 0..STRADDLES;
  Part      : enum { VectorP, VectorS };
  Kind      : enum { EmptyBlock, LastHit, Hit };

  Block : record
    sequence  : Sequence;
    lane      : Lane;
    first     : boolean;
    sent      : Count;
    ended     : boolean;
    loaded    : boolean;
    consumedS : boolean;
    consumedP : boolean;
    straddles : Straddle;
    taken     : Count;
    closed    : boolean;
    retired   : boolean;
  end;

  Stored : record
    sequence : Sequence;
    index    : Index;
    last     : boolean;
    empty    : boolean;
  end;

  Beat : record
    slot     : Slot;
    part     : Part;
    sequence : Sequence;
  end;

var
  -- block index and slot table
  granted    : array [Slot] of boolean;
  table      : array [Slot] of Block;
  nextBlock  : Sequence;
  freeNext   : Sequence;
  afterReset : boolean;

  -- boundary beats that the senders still owe, by block
  pendingS   : array [Sequence] of boolean;
  pendingP   : array [Sequence] of boolean;

  -- boundary unit
  queue      : array [QueueSlot] of Beat;
  queued     : QueueFill;
  presentS   : array [Slot] of boolean;
  presentP   : array [Slot] of boolean;
  wordS      : array [Slot] of Sequence;
  wordP      : array [Slot] of Sequence;

  -- lane record buffers
  buffer     : array [Lane] of array [Position] of Stored;
  fill       : array [Lane] of Fill;

  -- stitch and merge front
  loadNext   : Sequence;
  loadedAny  : boolean;
  retiring   : Sequence;

-- ----------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------

function slotOf(sequence : Sequence) : Slot;
begin
  return sequence % SLOTS;
end;

function following(sequence : Sequence) : Sequence;
begin
  return (sequence + 1) % SEQUENCES;
end;

function preceding(sequence : Sequence) : Sequence;
begin
  return (sequence + SEQUENCES - 1) % SEQUENCES;
end;

function distance(origin : Sequence; target : Sequence) : 0..SEQUENCES-1;
begin
  return (target + SEQUENCES - origin) % SEQUENCES;
end;

-- descriptor taken and block not yet retired
function inFlight(sequence : Sequence) : boolean;
begin
  return distance(retiring, sequence) < distance(retiring, nextBlock);
end;

function owns(sequence : Sequence) : boolean;
begin
  return granted[slotOf(sequence)] & table[slotOf(sequence)].sequence = sequence;
end;

-- oldest block of a lane with records left to send
function laneBusy(lane : Lane) : boolean;
var
  sequence : Sequence;
begin
  for step : 0..SLOTS-1 do
    sequence := (retiring + step) % SEQUENCES;
    if step < distance(retiring, nextBlock) then
      if table[slotOf(sequence)].lane = lane & !table[slotOf(sequence)].ended then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function laneBlock(lane : Lane) : Sequence;
var
  sequence : Sequence;
begin
  for step : 0..SLOTS-1 do
    sequence := (retiring + step) % SEQUENCES;
    if step < distance(retiring, nextBlock) then
      if table[slotOf(sequence)].lane = lane & !table[slotOf(sequence)].ended then
        return sequence;
      endif;
    endif;
  endfor;
  error "lane has no block to send";
end;

-- ----------------------------------------------------------------
-- Boundary beat acceptance
-- ----------------------------------------------------------------

-- A beat of a block that does not own its slot is a message that no
-- state of the block expects.
procedure acceptBeat(slot : Slot; part : Part; sequence : Sequence);
begin
  if !owns(sequence) then
    error "boundary beat of a block whose slot was freed";
  endif;
  for entry : QueueSlot do
    if entry < queued then
      if queue[entry].slot = slot & queue[entry].part = part then
        error "second beat of one part";
      endif;
    endif;
  endfor;
  if (part = VectorS & presentS[slot]) | (part = VectorP & presentP[slot]) then
    error "second beat of one part";
  endif;

  queue[queued].slot     := slot;
  queue[queued].part     := part;
  queue[queued].sequence := sequence;
  queued := queued + 1;
end;

-- ----------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------

startstate "reset"
begin
  for slot : Slot do
    granted[slot]  := false;
    undefine table[slot];
    presentS[slot] := false;
    presentP[slot] := false;
    undefine wordS[slot];
    undefine wordP[slot];
  endfor;
  for sequence : Sequence do
    pendingS[sequence] := false;
    pendingP[sequence] := false;
  endfor;
  for lane : Lane do
    undefine buffer[lane];
    fill[lane] := 0;
  endfor;
  undefine queue;
  queued     := 0;
  nextBlock  := 0;
  freeNext   := 0;
  afterReset := true;
  loadNext   := 0;
  loadedAny  := false;
  retiring   := 0;
end;

-- ----------------------------------------------------------------
-- Descriptor link and slot grant
-- ----------------------------------------------------------------

-- The first descriptor after reset is taken as the first of a file.
ruleset lane : Lane; first : boolean do
  rule "descriptor"
    !granted[slotOf(nextBlock)] & (first | !afterReset)
  ==>
  var
    slot : Slot;
  begin
    slot := slotOf(nextBlock);
    if pendingS[nextBlock] | pendingP[nextBlock] then
      error "sequence number reused while a beat of its block is unsent";
    endif;
    granted[slot] := true;
    undefine table[slot];
    table[slot].sequence  := nextBlock;
    table[slot].lane      := lane;
    table[slot].first     := first;
    table[slot].sent      := 0;
    table[slot].ended     := false;
    table[slot].loaded    := false;
    table[slot].consumedS := false;
    table[slot].consumedP := false;
    table[slot].taken     := 0;
    table[slot].closed    := false;
    table[slot].retired   := false;
    if SUFFIX_RULE = 0 then
      pendingS[nextBlock] := true;
    endif;
    nextBlock  := following(nextBlock);
    afterReset := false;
  end;
endruleset;

-- ----------------------------------------------------------------
-- Boundary link and write queue
-- ----------------------------------------------------------------

-- The boundary link never waits for the record links.
ruleset sequence : Sequence do
  rule "S beat"
    pendingS[sequence] & queued < QUEUE
  ==>
  begin
    acceptBeat(slotOf(sequence), VectorS, sequence);
    pendingS[sequence] := false;
  end;

  rule "P beat"
    pendingP[sequence] & queued < QUEUE
  ==>
  begin
    acceptBeat(slotOf(sequence), VectorP, sequence);
    pendingP[sequence] := false;
  end;
endruleset;

rule "vector write"
  queued > 0
==>
begin
  alias beat : queue[0] do
    if beat.part = VectorS then
      wordS[beat.slot]    := beat.sequence;
      presentS[beat.slot] := true;
    else
      wordP[beat.slot]    := beat.sequence;
      presentP[beat.slot] := true;
    endif;
  endalias;
  for entry : QueueSlot do
    if entry + 1 < queued then
      queue[entry] := queue[entry + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

-- ----------------------------------------------------------------
-- Record links into the lane buffers
-- ----------------------------------------------------------------

function recordAllowed(lane : Lane; kind : Kind) : boolean;
var
  sequence : Sequence;
  slot     : Slot;
begin
  if !laneBusy(lane) | fill[lane] >= BUFFER then
    return false;
  endif;
  sequence := laneBlock(lane);
  slot     := slotOf(sequence);
  if pendingS[sequence] then
    return false;
  endif;
  if kind = EmptyBlock then
    return table[slot].sent = 0;
  endif;
  if kind = Hit then
    return table[slot].sent + 1 < RECORDS;
  endif;
  return true;
end;

ruleset lane : Lane; kind : Kind do
  rule "record"
    recordAllowed(lane, kind)
  ==>
  var
    sequence : Sequence;
    slot     : Slot;
  begin
    sequence := laneBlock(lane);
    slot     := slotOf(sequence);
    if !owns(sequence) then
      error "record of a block that does not own its slot";
    endif;
    buffer[lane][fill[lane]].sequence := sequence;
    buffer[lane][fill[lane]].index    := table[slot].sent;
    buffer[lane][fill[lane]].last     := kind = LastHit;
    buffer[lane][fill[lane]].empty    := kind = EmptyBlock;
    fill[lane] := fill[lane] + 1;
    table[slot].sent := table[slot].sent + 1;
    if kind != Hit then
      table[slot].ended  := true;
      pendingP[sequence] := true;
      if SUFFIX_RULE = 1 then
        pendingS[sequence] := true;
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------
-- Stitch load of the boundary into block loadNext
-- ----------------------------------------------------------------

-- Loads are bound only by the descriptors and the parts. The rule that
-- keeps the walk one boundary ahead is checked by the merge-front model.
rule "stitch suppressed"
  inFlight(loadNext) & table[slotOf(loadNext)].first
==>
var
  previous : Slot;
  current  : Slot;
begin
  previous := slotOf(preceding(loadNext));
  current  := slotOf(loadNext);
  if loadedAny then
    if !owns(preceding(loadNext)) then
      error "boundary judged after its earlier block left the slot";
    endif;
    table[previous].consumedP := true;
  endif;
  table[current].consumedS := true;
  table[current].loaded    := true;
  table[current].straddles := 0;
  undefine table[current].first;
  loadNext  := following(loadNext);
  loadedAny := true;
end;

ruleset straddles : Straddle do
  rule "stitch read"
    inFlight(loadNext) & !table[slotOf(loadNext)].first
    & presentP[slotOf(preceding(loadNext))] & presentS[slotOf(loadNext)]
  ==>
  var
    previous : Slot;
    current  : Slot;
  begin
    previous := slotOf(preceding(loadNext));
    current  := slotOf(loadNext);
    if !loadedAny then
      error "boundary stitched into the first block after reset";
    endif;
    if !owns(preceding(loadNext)) then
      error "boundary judged after its earlier block left the slot";
    endif;
    if isundefined(wordP[previous]) | isundefined(wordS[current]) then
      error "stitch read a vector word never written";
    endif;
    if wordP[previous] != preceding(loadNext) | wordS[current] != loadNext then
      error "stitch read a stale vector";
    endif;
    table[previous].consumedP := true;
    table[current].consumedS  := true;
    table[current].loaded     := true;
    table[current].straddles  := straddles;
    undefine table[current].first;
    loadNext := following(loadNext);
  end;
endruleset;

-- ----------------------------------------------------------------
-- Merge front and retirement
-- ----------------------------------------------------------------

function retiringSlot() : Slot;
begin
  return slotOf(retiring);
end;

procedure checkOwner();
begin
  if !owns(retiring) then
    error "retiring block does not own its slot";
  endif;
end;

rule "straddle hit"
  inFlight(retiring) & table[retiringSlot()].loaded & table[retiringSlot()].straddles > 0
==>
begin
  checkOwner();
  table[retiringSlot()].straddles := table[retiringSlot()].straddles - 1;
end;

rule "record hit"
  inFlight(retiring) & table[retiringSlot()].loaded & !table[retiringSlot()].closed
  & fill[table[retiringSlot()].lane] > 0
==>
var
  lane : Lane;
begin
  checkOwner();
  lane := table[retiringSlot()].lane;
  alias head : buffer[lane][0] do
    if head.sequence != retiring then
      error "lane head holds a record of another block";
    endif;
    if head.index != table[retiringSlot()].taken then
      error "record lost, repeated or out of order";
    endif;
    if head.last | head.empty then
      table[retiringSlot()].closed := true;
    endif;
  endalias;
  table[retiringSlot()].taken := table[retiringSlot()].taken + 1;

  for entry : Position do
    if entry + 1 < fill[lane] then
      buffer[lane][entry] := buffer[lane][entry + 1];
    endif;
  endfor;
  fill[lane] := fill[lane] - 1;
  undefine buffer[lane][fill[lane]];
end;

rule "retire"
  inFlight(retiring) & table[retiringSlot()].loaded & table[retiringSlot()].closed
  & table[retiringSlot()].straddles = 0
==>
begin
  checkOwner();
  if table[retiringSlot()].taken != table[retiringSlot()].sent then
    error "block retired with records left";
  endif;
  table[retiringSlot()].retired := true;

  -- fields of a retired block that nothing reads again
  undefine table[retiringSlot()].lane;
  undefine table[retiringSlot()].sent;
  undefine table[retiringSlot()].ended;
  undefine table[retiringSlot()].loaded;
  undefine table[retiringSlot()].straddles;
  undefine table[retiringSlot()].taken;
  undefine table[retiringSlot()].closed;
  retiring := following(retiring);
end;

-- ----------------------------------------------------------------
-- Slot release, in sequence order
-- ----------------------------------------------------------------

function releaseAllowed(slot : Slot) : boolean;
begin
  if !(table[slot].retired & table[slot].consumedS & table[slot].consumedP) then
    return false;
  endif;
  if RELEASE_RULE = 1 then
    return true;
  endif;
  return presentS[slot] & presentP[slot];
end;

rule "release"
  granted[slotOf(freeNext)] & table[slotOf(freeNext)].sequence = freeNext
  & releaseAllowed(slotOf(freeNext))
==>
var
  slot : Slot;
begin
  slot := slotOf(freeNext);
  granted[slot] := false;
  undefine table[slot];
  presentS[slot] := false;
  presentP[slot] := false;
  undefine wordS[slot];
  undefine wordP[slot];
  freeNext := following(freeNext);
end;

-- ----------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------

invariant "blocks in flight fit the slots"
  distance(freeNext, nextBlock) <= SLOTS
  & distance(freeNext, retiring) <= distance(freeNext, nextBlock);

invariant "slot owner matches its sequence"
  forall slot : Slot do
    granted[slot] -> table[slot].sequence % SLOTS = slot
  endforall;

invariant "every block not yet freed holds its slot"
  forall step : 0..SLOTS-1 do
    step < distance(freeNext, nextBlock) -> owns((freeNext + step) % SEQUENCES)
  endforall;

invariant "lane buffer holds only blocks of its lane in flight"
  forall lane : Lane do
    forall entry : Position do
      entry < fill[lane] ->
        (owns(buffer[lane][entry].sequence)
         & inFlight(buffer[lane][entry].sequence)
         & table[slotOf(buffer[lane][entry].sequence)].lane = lane)
    endforall
  endforall;
