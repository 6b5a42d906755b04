-- ----------------------------------------------------------------
-- hor_merge.m    Cycle model of the merge front and its credits
-- ----------------------------------------------------------------

-- SWAP_RULE 0 is rule 3 of the merge front in the block specification.
-- SWAP_RULE 1 swaps the channels as the end record is taken.
-- CREDIT_RULE 0 is rule 4, grants and slot-tagged credits from one pool
-- per channel. CREDIT_RULE 1 gives every lane its own credits of each
-- channel and returns a credit to the lane that used it. CREDIT_RULE 2
-- grants the pool of a channel to the lane of its block and also returns
-- a credit to the lane that used it. Only both at 0 may pass.

const
  LANES        : 2;
  SLOTS        : 3;
  SEQUENCES    : 6;
  STAGING      : 2;
  STRADDLE     : 4;
  WALK_LIMIT   : 2;
  RECORDS      : 2;
  LOW_COLUMN   : 2;
  HIGH_COLUMN  : 5;
  ALL_COLUMNS  : 8;
  SWAP_RULE    : 0;
  CREDIT_RULE  : 0;

type
  Lane             : 0..LANES-1;
  Slot             : 0..SLOTS-1;
  Sequence         : 0..SEQUENCES-1;
  Channel          : 0..1;
  Offset           : 0..ALL_COLUMNS;
  Code             : 0..3;
  Index            : 0..RECORDS-1;
  Count            : 0..RECORDS;
  Credit           : 0..STAGING;
  Fill             : 0..STAGING;
  Position         : 0..STAGING-1;
  StraddleFill     : 0..STRADDLE;
  StraddlePosition : 0..STRADDLE-1;
  Arrival          : enum { EmptyBlock, HitLow, LastLow, LastHigh };

  -- slot table entry, with the counts that the checks need
  Block : record
    sequence       : Sequence;
    lane           : Lane;
    code           : Code;
    generated      : Count;
    lastOffset     : Offset;
    ended          : boolean;
    taken          : Count;
    takenStraddles : Count;
    retired        : boolean;
    consumedP      : boolean;
  end;

  -- record in a lane register or a staging FIFO
  Entry : record
    sequence : Sequence;
    index    : Index;
    offset   : Offset;
    empty    : boolean;
    ends     : boolean;
    lane     : Lane;
  end;

  StraddleEntry : record
    done     : boolean;
    sequence : Sequence;
    column   : Offset;
    index    : Index;
  end;

  Counter : record
    open  : boolean;
    tag   : Slot;
    count : Credit;
  end;

  LaneState : record
    headValid       : boolean;
    head            : Entry;
    deliveryValid   : boolean;
    delivery        : Entry;
    deliveryChannel : Channel;
    counter         : array [Channel] of Counter;
  end;

  -- The credit returned to the lane that used it, in CREDIT_RULE 1 and 2,
  -- travels beside a grant.
  Message : record
    valid      : boolean;
    grant      : boolean;
    lane       : Lane;
    slot       : Slot;
    amount     : Credit;
    returned   : boolean;
    returnLane : Lane;
  end;

  ChannelState : record
    target  : Sequence;
    granted : boolean;
    fifo    : array [Position] of Entry;
    fill    : Fill;
    message : Message;
    pool    : Credit;
  end;

  Machine : record
    granted        : array [Slot] of boolean;
    table          : array [Slot] of Block;
    nextBlock      : Sequence;
    lanes          : array [Lane] of LaneState;
    channels       : array [Channel] of ChannelState;
    loadNext       : Sequence;
    loadedAny      : boolean;
    walking        : boolean;
    walkSequence   : Sequence;
    walkIndex      : Count;
    frontierValid  : boolean;
    frontierSlot   : Slot;
    frontierOffset : Offset;
    straddle       : array [StraddlePosition] of StraddleEntry;
    straddleFill   : StraddleFill;
    current        : Sequence;
    endTaken       : boolean;
  end;

var
  m : Machine;

-- ----------------------------------------------------------------
-- Sequence arithmetic and straddle codes
-- ----------------------------------------------------------------

function slotOf(sequence : Sequence) : Slot;
begin
  return sequence % SLOTS;
end;

function channelOf(sequence : Sequence) : Channel;
begin
  return sequence % 2;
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

function holds(sequence : Sequence) : boolean;
begin
  return m.granted[slotOf(sequence)] & m.table[slotOf(sequence)].sequence = sequence;
end;

-- Bit 0 of a code sets a straddle hit at LOW_COLUMN, bit 1 one at
-- HIGH_COLUMN. Code 0 also stands for a suppressed boundary.
function straddleCount(code : Code) : Count;
begin
  return code % 2 + code / 2;
end;

function straddleColumn(code : Code; index : Index) : Offset;
begin
  if index = 0 & code % 2 = 1 then
    return LOW_COLUMN;
  endif;
  return HIGH_COLUMN;
end;

function straddlesAtMost(code : Code; offset : Offset) : Count;
var
  count : Count;
begin
  count := 0;
  if code % 2 = 1 & LOW_COLUMN <= offset then
    count := count + 1;
  endif;
  if code / 2 = 1 & HIGH_COLUMN <= offset then
    count := count + 1;
  endif;
  return count;
end;

-- oldest block of a lane whose records are not all sent
function laneBusy(lane : Lane) : boolean;
var
  sequence : Sequence;
begin
  for step : 0..SLOTS-1 do
    sequence := (m.current + step) % SEQUENCES;
    if step < distance(m.current, m.nextBlock) then
      if m.table[slotOf(sequence)].lane = lane & !m.table[slotOf(sequence)].ended then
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
    sequence := (m.current + step) % SEQUENCES;
    if step < distance(m.current, m.nextBlock) then
      if m.table[slotOf(sequence)].lane = lane & !m.table[slotOf(sequence)].ended then
        return sequence;
      endif;
    endif;
  endfor;
  error "lane has no block to send";
end;

function frontierPassed(offset : Offset) : boolean;
begin
  if !m.frontierValid | m.frontierSlot != slotOf(m.current) then
    return false;
  endif;
  return m.frontierOffset = ALL_COLUMNS | m.frontierOffset > offset;
end;

-- A lane delivers on a channel under the rule of the variant. Under rule
-- 4 a grant to the lane counts in the cycle in which it arrives.
function laneDelivers(lane : Lane; channel : Channel) : boolean;
begin
  if !m.lanes[lane].headValid then
    return false;
  endif;
  alias counter : m.lanes[lane].counter[channel] do
  alias message : m.channels[channel].message do
    if CREDIT_RULE = 0 then
      if message.valid & message.grant & message.lane = lane then
        return message.amount > 0 & message.slot = slotOf(m.lanes[lane].head.sequence);
      endif;
      return counter.open & counter.count > 0
           & counter.tag = slotOf(m.lanes[lane].head.sequence);
    endif;
    return counter.count > 0 & holds(m.channels[channel].target)
         & slotOf(m.channels[channel].target) = slotOf(m.lanes[lane].head.sequence);
  endalias;
  endalias;
end;

-- ----------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------

startstate "reset"
begin
  undefine m;
  for slot : Slot do
    m.granted[slot] := false;
  endfor;
  m.nextBlock := 0;

  for lane : Lane do
    m.lanes[lane].headValid     := false;
    m.lanes[lane].deliveryValid := false;
    for channel : Channel do
      m.lanes[lane].counter[channel].open := false;
      if CREDIT_RULE = 1 then
        m.lanes[lane].counter[channel].count := STAGING;
      else
        m.lanes[lane].counter[channel].count := 0;
      endif;
    endfor;
  endfor;

  for channel : Channel do
    m.channels[channel].target        := channel;
    m.channels[channel].granted       := CREDIT_RULE = 1;
    m.channels[channel].fill          := 0;
    m.channels[channel].message.valid    := false;
    m.channels[channel].message.returned := false;
    if CREDIT_RULE = 2 then
      m.channels[channel].pool := STAGING;
    endif;
  endfor;

  m.loadNext      := 0;
  m.loadedAny     := false;
  m.walking       := false;
  m.frontierValid := false;
  m.straddleFill  := 0;
  m.current       := 0;
  m.endTaken      := false;
end;

-- ----------------------------------------------------------------
-- Descriptor link
-- ----------------------------------------------------------------

ruleset lane : Lane do
  rule "descriptor"
    !m.granted[slotOf(m.nextBlock)]
  ==>
  var
    slot : Slot;
  begin
    slot := slotOf(m.nextBlock);
    m.granted[slot] := true;
    undefine m.table[slot];
    m.table[slot].sequence       := m.nextBlock;
    m.table[slot].lane           := lane;
    m.table[slot].generated      := 0;
    m.table[slot].ended          := false;
    m.table[slot].taken          := 0;
    m.table[slot].takenStraddles := 0;
    m.table[slot].retired        := false;
    m.table[slot].consumedP      := false;
    m.nextBlock := following(m.nextBlock);
  end;
endruleset;

-- ----------------------------------------------------------------
-- Record into the head of the lane's prefetch buffer
-- ----------------------------------------------------------------

-- A block sends an empty-block record, one last record at LOW_COLUMN or
-- HIGH_COLUMN, or a record at LOW_COLUMN and a last one at HIGH_COLUMN.
function recordAllowed(lane : Lane; arrival : Arrival) : boolean;
var
  slot : Slot;
begin
  if m.lanes[lane].headValid | !laneBusy(lane) then
    return false;
  endif;
  slot := slotOf(laneBlock(lane));
  switch arrival
    case EmptyBlock, HitLow, LastLow:
      return m.table[slot].generated = 0;
  else
    return true;
  endswitch;
end;

ruleset lane : Lane; arrival : Arrival do
  rule "record"
    recordAllowed(lane, arrival)
  ==>
  var
    sequence : Sequence;
    slot     : Slot;
  begin
    sequence := laneBlock(lane);
    slot     := slotOf(sequence);
    alias head : m.lanes[lane].head do
      head.sequence := sequence;
      head.index    := m.table[slot].generated;
      head.empty    := arrival = EmptyBlock;
      head.ends     := arrival != HitLow;
      head.lane     := lane;
      switch arrival
        case EmptyBlock:
          undefine head.offset;
        case HitLow, LastLow:
          head.offset := LOW_COLUMN;
      else
        head.offset := HIGH_COLUMN;
      endswitch;
    endalias;
    m.lanes[lane].headValid := true;
    m.table[slot].generated := m.table[slot].generated + 1;
    if arrival = HitLow then
      m.table[slot].lastOffset := LOW_COLUMN;
    else
      m.table[slot].ended := true;
      undefine m.table[slot].lastOffset;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------
-- Stitch load and start of the walk
-- ----------------------------------------------------------------

-- The first column of the boundary into block n enters emission once the
-- previous walk has pushed its done marker, while block n-2 may still be
-- retiring, and its first push waits until block n-2 has retired. The
-- first boundary after reset is suppressed. The frontier is published as
-- the first column enters emission, and the model takes that as the load.
ruleset code : Code do
  rule "stitch load"
    !m.walking & holds(m.loadNext) & distance(m.current, m.loadNext) <= 2
    & (m.loadedAny | code = 0)
  ==>
  var
    previous : Sequence;
  begin
    if m.loadedAny then
      previous := preceding(m.loadNext);
      if !holds(previous) then
        error "prefix vector read after its block left the slot";
      endif;
      m.table[slotOf(previous)].consumedP := true;
    endif;
    m.table[slotOf(m.loadNext)].code := code;
    m.walking       := true;
    m.walkSequence  := m.loadNext;
    m.walkIndex     := 0;
    m.frontierValid := true;
    m.frontierSlot  := slotOf(m.loadNext);
    if straddleCount(code) > 0 then
      m.frontierOffset := straddleColumn(code, 0);
    else
      m.frontierOffset := ALL_COLUMNS;
    endif;
    m.loadNext  := following(m.loadNext);
    m.loadedAny := true;
  end;
endruleset;

-- ----------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------

ruleset stall : boolean do
  rule "cycle"
    true
  ==>
  var
    n             : Machine;
    channel       : Channel;
    slot          : Slot;
    walkSlot      : Slot;
    code          : Code;
    haveRecord    : boolean;
    haveStraddle  : boolean;
    haveDone      : boolean;
    straddleFirst : boolean;
    takeRecord    : boolean;
    takeStraddle  : boolean;
    swap          : boolean;
    popDone       : boolean;
    pushed        : boolean;
    popped        : array [Channel] of boolean;
    poppedEntry   : array [Channel] of Entry;
    endArrived    : array [Channel] of boolean;
    delivered     : array [Lane] of boolean;
    entry         : StraddleEntry;
  begin
    n := m;
    for c : Channel do
      popped[c]     := false;
      endArrived[c] := false;
      undefine poppedEntry[c];
    endfor;

    -- decision inputs
    channel    := channelOf(m.current);
    slot       := slotOf(m.current);
    haveRecord := !m.endTaken & m.channels[channel].fill > 0;
    if haveRecord then
      if m.channels[channel].fifo[0].sequence != m.current then
        error "channel head holds a record of another block";
      endif;
    endif;

    haveStraddle := false;
    haveDone     := false;
    if m.straddleFill > 0 then
      if m.straddle[0].sequence = m.current then
        haveStraddle := !m.straddle[0].done;
        haveDone     := m.straddle[0].done;
      elsif SWAP_RULE = 0 then
        error "straddle head of another block";
      endif;
    endif;

    -- decision, rules 2 and 3
    takeRecord   := false;
    takeStraddle := false;
    swap         := false;
    popDone      := false;
    if !stall then
      if haveRecord then
        alias head : m.channels[channel].fifo[0] do
          straddleFirst := haveStraddle & (head.empty | m.straddle[0].column <= head.offset);
          takeStraddle  := haveStraddle & straddleFirst;
          if haveDone then
            takeRecord := true;
          elsif !head.empty then
            if haveStraddle then
              takeRecord := !straddleFirst;
            else
              takeRecord := frontierPassed(head.offset);
            endif;
          endif;
          if takeRecord & head.ends then
            if SWAP_RULE = 1 then
              swap    := true;
              popDone := haveDone;
            elsif haveDone then
              swap    := true;
              popDone := true;
            else
              n.endTaken := true;
            endif;
          endif;
        endalias;
      elsif m.endTaken then
        takeStraddle := haveStraddle;
        swap         := haveDone;
        popDone      := haveDone;
      endif;
    endif;

    -- straddle hit out
    if takeStraddle then
      alias head : m.straddle[0] do
        code := m.table[slot].code;
        if head.index != m.table[slot].takenStraddles
           | head.column != straddleColumn(code, head.index) then
          error "straddle hit lost, repeated or out of order";
        endif;
      endalias;
      n.table[slot].takenStraddles := m.table[slot].takenStraddles + 1;
    endif;

    -- record out
    if takeRecord then
      alias head : m.channels[channel].fifo[0] do
        if head.index != m.table[slot].taken then
          error "record lost, repeated or out of order";
        endif;
        if !head.empty then
          if straddlesAtMost(m.table[slot].code, head.offset) != m.table[slot].takenStraddles then
            error "record and straddle hits out of offset order";
          endif;
        endif;
        popped[channel]      := true;
        poppedEntry[channel] := head;
      endalias;
      n.table[slot].taken := m.table[slot].taken + 1;
    endif;

    -- retirement and swap
    if swap then
      if !n.table[slot].ended | n.table[slot].taken != n.table[slot].generated then
        error "block retired with records left";
      endif;
      if n.table[slot].takenStraddles != straddleCount(m.table[slot].code) then
        error "block retired with a straddle hit left behind";
      endif;
      n.table[slot].retired := true;
      undefine n.table[slot].lane;
      undefine n.table[slot].code;
      undefine n.table[slot].lastOffset;
      undefine n.table[slot].ended;
      undefine n.table[slot].generated;
      undefine n.table[slot].taken;
      undefine n.table[slot].takenStraddles;
      n.current  := following(m.current);
      n.endTaken := false;
    endif;

    -- straddle FIFO pop
    if takeStraddle | popDone then
      for position : StraddlePosition do
        if position + 1 < m.straddleFill then
          n.straddle[position] := m.straddle[position + 1];
        endif;
      endfor;
      n.straddleFill := m.straddleFill - 1;
      undefine n.straddle[n.straddleFill];
    endif;

    -- Column walk. It advances only while the FIFO holds at most
    -- WALK_LIMIT entries before this cycle's pop and the block before the
    -- walked one is retiring, and pushes the last hit of a boundary
    -- together with its done marker.
    if m.walking & m.straddleFill <= WALK_LIMIT & distance(m.current, m.walkSequence) <= 1 then
      walkSlot := slotOf(m.walkSequence);
      code     := m.table[walkSlot].code;
      if m.walkIndex < straddleCount(code) then
        if n.straddleFill = STRADDLE then
          error "straddle FIFO written while full";
        endif;
        undefine entry;
        entry.done     := false;
        entry.sequence := m.walkSequence;
        entry.column   := straddleColumn(code, m.walkIndex);
        entry.index    := m.walkIndex;
        n.straddle[n.straddleFill] := entry;
        n.straddleFill := n.straddleFill + 1;
        n.walkIndex    := m.walkIndex + 1;
        if n.walkIndex < straddleCount(code) then
          n.frontierOffset := straddleColumn(code, n.walkIndex);
        else
          n.frontierOffset := ALL_COLUMNS;
        endif;
      endif;
      if n.walkIndex = straddleCount(code) then
        if n.straddleFill = STRADDLE then
          error "straddle FIFO written while full";
        endif;
        undefine entry;
        entry.done     := true;
        entry.sequence := m.walkSequence;
        n.straddle[n.straddleFill] := entry;
        n.straddleFill := n.straddleFill + 1;
        n.walking := false;
        undefine n.walkSequence;
        undefine n.walkIndex;
      endif;
    endif;

    -- staging FIFO pop
    for c : Channel do
      if popped[c] then
        for position : Position do
          if position + 1 < m.channels[c].fill then
            n.channels[c].fifo[position] := m.channels[c].fifo[position + 1];
          endif;
        endfor;
        n.channels[c].fill := m.channels[c].fill - 1;
        undefine n.channels[c].fifo[n.channels[c].fill];
      endif;
    endfor;

    -- channel registers write the staging FIFOs
    for c : Channel do
      pushed := false;
      for lane : Lane do
        if m.lanes[lane].deliveryValid & m.lanes[lane].deliveryChannel = c then
          if pushed then
            error "two lanes deliver to one channel in one cycle";
          endif;
          pushed := true;
          if !holds(m.channels[c].target)
             | m.table[slotOf(m.channels[c].target)].lane != lane
             | m.lanes[lane].delivery.sequence != m.channels[c].target then
            error "record delivered to a channel that serves another block";
          endif;
          if n.channels[c].fill = STAGING then
            error "staging FIFO written while full, record lost";
          endif;
          n.channels[c].fifo[n.channels[c].fill] := m.lanes[lane].delivery;
          n.channels[c].fill := n.channels[c].fill + 1;
          if m.lanes[lane].delivery.ends then
            endArrived[c]         := true;
            n.channels[c].target  := (m.channels[c].target + 2) % SEQUENCES;
            n.channels[c].granted := CREDIT_RULE = 1;
          endif;
        endif;
      endfor;
    endfor;

    -- grant and credit messages, from the registered channel state, and
    -- under rule 4 the grant of the block two ahead in the cycle in which
    -- the end record arrives
    for c : Channel do
      undefine n.channels[c].message;
      n.channels[c].message.valid    := false;
      n.channels[c].message.returned := false;
      if CREDIT_RULE = 0 & endArrived[c] & holds(n.channels[c].target) then
        n.channels[c].message.valid  := true;
        n.channels[c].message.grant  := true;
        n.channels[c].message.lane   := m.table[slotOf(n.channels[c].target)].lane;
        n.channels[c].message.slot   := slotOf(n.channels[c].target);
        n.channels[c].message.amount := STAGING - n.channels[c].fill;
        n.channels[c].granted        := true;
      elsif CREDIT_RULE != 1 & !m.channels[c].granted & holds(m.channels[c].target) then
        n.channels[c].message.valid := true;
        n.channels[c].message.grant := true;
        n.channels[c].message.lane  := m.table[slotOf(m.channels[c].target)].lane;
        n.channels[c].message.slot  := slotOf(m.channels[c].target);
        if CREDIT_RULE = 0 then
          n.channels[c].message.amount := STAGING - m.channels[c].fill + (popped[c] ? 1 : 0);
        else
          n.channels[c].message.amount := m.channels[c].pool;
          n.channels[c].pool           := 0;
        endif;
        n.channels[c].granted := true;
      elsif CREDIT_RULE = 0 & popped[c] & m.channels[c].granted & !endArrived[c] then
        n.channels[c].message.valid := true;
        n.channels[c].message.grant := false;
        n.channels[c].message.lane  := m.table[slotOf(m.channels[c].target)].lane;
        n.channels[c].message.slot  := slotOf(m.channels[c].target);
      endif;
      if CREDIT_RULE != 0 & popped[c] then
        n.channels[c].message.returned   := true;
        n.channels[c].message.returnLane := poppedEntry[c].lane;
      endif;
    endfor;

    -- lane delivery by slot and credit
    for lane : Lane do
      delivered[lane] := false;
      n.lanes[lane].deliveryValid := false;
      undefine n.lanes[lane].delivery;
      undefine n.lanes[lane].deliveryChannel;
      for c : Channel do
        if !delivered[lane] & laneDelivers(lane, c) then
          delivered[lane] := true;
          n.lanes[lane].deliveryValid   := true;
          n.lanes[lane].delivery        := m.lanes[lane].head;
          n.lanes[lane].deliveryChannel := c;
        endif;
      endfor;
      if delivered[lane] then
        n.lanes[lane].headValid := false;
        undefine n.lanes[lane].head;
      endif;
    endfor;

    -- lane credit counters take the messages
    for lane : Lane do
      for c : Channel do
        alias message : m.channels[c].message do
        alias counter : n.lanes[lane].counter[c] do
          if CREDIT_RULE = 0 then
            if n.lanes[lane].deliveryValid & n.lanes[lane].deliveryChannel = c
               & m.lanes[lane].head.ends then
              counter.open  := false;
              counter.count := 0;
              undefine counter.tag;
            elsif message.valid & message.grant & message.lane = lane then
              counter.open  := true;
              counter.tag   := message.slot;
              counter.count := message.amount;
              if n.lanes[lane].deliveryValid & n.lanes[lane].deliveryChannel = c then
                counter.count := counter.count - 1;
              endif;
            else
              if message.valid & !message.grant & message.lane = lane
                 & m.lanes[lane].counter[c].open & m.lanes[lane].counter[c].tag = message.slot then
                counter.count := counter.count + 1;
              endif;
              if n.lanes[lane].deliveryValid & n.lanes[lane].deliveryChannel = c then
                counter.count := counter.count - 1;
              endif;
            endif;
          else
            if message.valid & message.grant & message.lane = lane then
              counter.count := counter.count + message.amount;
            endif;
            if message.returned & message.returnLane = lane then
              counter.count := counter.count + 1;
            endif;
            if n.lanes[lane].deliveryValid & n.lanes[lane].deliveryChannel = c then
              counter.count := counter.count - 1;
            endif;
          endif;
        endalias;
        endalias;
      endfor;
    endfor;

    -- slot release once retired and P read
    for s : Slot do
      if n.granted[s] then
        if n.table[s].retired & n.table[s].consumedP then
          n.granted[s] := false;
          undefine n.table[s];
        endif;
      endif;
    endfor;

    m := n;
  end;
endruleset;

-- ----------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------

-- credits that lane counters and messages hold for the channel's block
function usable(channel : Channel) : 0..2*STAGING+2;
var
  count : 0..2*STAGING+2;
  slot  : Slot;
begin
  count := 0;
  slot  := slotOf(m.channels[channel].target);
  for lane : Lane do
    alias counter : m.lanes[lane].counter[channel] do
      if counter.open then
        if counter.tag = slot then
          count := count + counter.count;
        endif;
      endif;
    endalias;
    if m.lanes[lane].deliveryValid & m.lanes[lane].deliveryChannel = channel then
      count := count + 1;
    endif;
  endfor;
  alias message : m.channels[channel].message do
    if message.valid then
      if message.grant then
        count := count + message.amount;
      elsif m.lanes[message.lane].counter[channel].open then
        if m.lanes[message.lane].counter[channel].tag = message.slot & message.slot = slot then
          count := count + 1;
        endif;
      endif;
    endif;
  endalias;
  return count;
end;

invariant "credits never above free staging entries"
  CREDIT_RULE != 0 |
  forall channel : Channel do
    m.channels[channel].fill + usable(channel) <= STAGING
  endforall;

invariant "blocks in flight fit the slots"
  distance(m.current, m.nextBlock) <= SLOTS;

invariant "straddle FIFO holds the retiring block and the next one only"
  SWAP_RULE != 0 |
  forall position : StraddlePosition do
    position < m.straddleFill ->
      distance(m.current, m.straddle[position].sequence) <= 1
  endforall;
