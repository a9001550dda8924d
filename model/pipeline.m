-- Scoreboard and cache pipeline

const
  WORD_COUNT : 3;
  ENTRY_COUNT : 2;
  WAY_COUNT : 2;
  BUFFER_DEPTH : 2;
  TAG_WAIT_LIMIT : 4;
  DRAIN_LIMIT : 40;
  LANE_A : 0;
  LANE_B : 1;

type
  Lane : 0..1;
  Word : scalarset(WORD_COUNT);
  Entry : 0..ENTRY_COUNT - 1;
  Way : 0..WAY_COUNT - 1;
  BufferSlot : 0..BUFFER_DEPTH - 1;
  Ahead : 0..ENTRY_COUNT;

  -- An entry number, or ENTRY_COUNT for none
  EntryOrNone : 0..ENTRY_COUNT;

  -- A data value is the word it belongs to and whether it is the latest
  -- value of that word in the serial order of atomics.
  Value : record
    word : Word;
    fresh : boolean;
  end;

  TagWay : record
    valid : boolean;
    pending : boolean;
    word : Word;
  end;

  TagWays : array [Way] of TagWay;

  -- Stage 1: decoded command and its registered match vector
  Command : record
    valid : boolean;
    post : boolean;
    word : Word;
    match : array [Entry] of boolean;
    ahead : Ahead;
  end;

  -- Atomic that left stage 1 at the previous edge
  Bypass : record
    valid : boolean;
    entry : Entry;
    word : Word;
  end;

  EntryState : enum { FREE, WAITING, PARKED, REPLAY, ISSUED };

  ScoreboardEntry : record
    state : EntryState;
    word : Word;
    lane : Lane;
    predecessor : Entry;
    ahead : Ahead;
  end;

  Source : enum { DATA, FILL, FORWARD };

  -- Edge 2: issued, tag row read
  Issue : record
    valid : boolean;
    entry : Entry;
    dependent : boolean;
    replay : boolean;
    way : Way;
    fill : Value;
  end;

  -- Edge 3: tag compared, data read
  Read : record
    valid : boolean;
    entry : Entry;
    way : Way;
    source : Source;
    fill : Value;
  end;

  -- Edge 4: old value registered
  Old : record
    valid : boolean;
    entry : Entry;
    way : Way;
    value : Value;
  end;

  -- Edge 5: result registered and queued
  Result : record
    valid : boolean;
    value : Value;
  end;

  WriteBuffer : record
    data : array [BufferSlot] of Value;
    count : 0..BUFFER_DEPTH;
  end;

  TagWrite : record
    valid : boolean;
    way : TagWays;
    replace : Way;
    age : 0..TAG_WAIT_LIMIT;
  end;

  FillRegister : record
    valid : boolean;
    entry : Entry;
    data : Value;
  end;

  Trigger : enum { EMPTY, HELD, RELEASED };

  InputKind : enum { NONE, ATOMIC, POST };

  Input : record
    kind : InputKind;
    word : Word;
  end;

  -- Every variable below, for the copy that an edge builds
  State : record
    command : array [Lane] of Command;
    last : array [Lane] of Bypass;
    entry : array [Entry] of ScoreboardEntry;
    issue : array [Lane] of Issue;
    read : array [Lane] of Read;
    old : array [Lane] of Old;
    result : array [Lane] of Result;
    tags : TagWays;
    replace : Way;
    tag_write : TagWrite;
    buffer : array [Way] of WriteBuffer;
    data : array [Way] of Value;
    memory : array [Word] of Value;
    fill : FillRegister;
    trigger : Trigger;
  end;

var
  -- Stage 1 and scoreboard
  command : array [Lane] of Command;
  last : array [Lane] of Bypass;
  entry : array [Entry] of ScoreboardEntry;

  -- Lanes, edges 2 to 5
  issue : array [Lane] of Issue;
  read : array [Lane] of Read;
  old : array [Lane] of Old;
  result : array [Lane] of Result;

  -- Tag and data macros of bank 0, set 0
  tags : TagWays;
  replace : Way;
  tag_write : TagWrite;
  buffer : array [Way] of WriteBuffer;
  data : array [Way] of Value;

  -- Host memory, fill register and one trigger entry
  memory : array [Word] of Value;
  fill : FillRegister;
  trigger : Trigger;

-- State copies

procedure save(var t : State);
begin
  t.command := command;
  t.last := last;
  t.entry := entry;
  t.issue := issue;
  t.read := read;
  t.old := old;
  t.result := result;
  t.tags := tags;
  t.replace := replace;
  t.tag_write := tag_write;
  t.buffer := buffer;
  t.data := data;
  t.memory := memory;
  t.fill := fill;
  t.trigger := trigger;
end;

procedure restore(var t : State);
begin
  command := t.command;
  last := t.last;
  entry := t.entry;
  issue := t.issue;
  read := t.read;
  old := t.old;
  result := t.result;
  tags := t.tags;
  replace := t.replace;
  tag_write := t.tag_write;
  buffer := t.buffer;
  data := t.data;
  memory := t.memory;
  fill := t.fill;
  trigger := t.trigger;
end;

-- Helpers on the state before an edge

function other(w : Way) : Way;
begin
  return WAY_COUNT - 1 - w;
end;

function in_read(e : Entry) : boolean;
begin
  return exists l : Lane do read[l].valid & read[l].entry = e end;
end;

function in_old(e : Entry) : boolean;
begin
  return exists l : Lane do old[l].valid & old[l].entry = e end;
end;

function read_lane(e : Entry) : Lane;
begin
  for l : Lane do
    if read[l].valid & read[l].entry = e then
      return l;
    end;
  end;
  error "entry is not at the data read";
end;

-- A lookup sees a waiting tag write in place of the row it read
function view(v : Way) : TagWay;
begin
  if tag_write.valid then
    return tag_write.way[v];
  end;
  return tags[v];
end;

function view_replace() : Way;
begin
  if tag_write.valid then
    return tag_write.replace;
  end;
  return replace;
end;

-- A way is held from the tag compare until its write is queued
function held(v : Way) : boolean;
begin
  return exists l : Lane do
    (issue[l].valid & issue[l].dependent & issue[l].way = v)
    | (read[l].valid & read[l].way = v)
    | (old[l].valid & old[l].way = v)
  end;
end;

-- Newest value of a way: write buffer first, then the macro
function newest(v : Way) : Value;
begin
  if buffer[v].count > 0 then
    return buffer[v].data[buffer[v].count - 1];
  end;
  return data[v];
end;

-- Writes still in the lanes count against the write buffer
function buffer_full() : boolean;
var
  writes : 0..3 * 2;
begin
  writes := 0;
  for l : Lane do
    if issue[l].valid then writes := writes + 1; end;
    if read[l].valid then writes := writes + 1; end;
    if old[l].valid then writes := writes + 1; end;
  end;
  return exists v : Way do buffer[v].count + writes >= BUFFER_DEPTH end;
end;

function has_successor(e : Entry) : boolean;
begin
  return exists f : Entry do
    entry[f].state != FREE & !isundefined(entry[f].predecessor) & entry[f].predecessor = e
  end;
end;

-- Youngest atomic of its word that a stage 1 command must follow: those
-- that left stage 1 at the previous edge (lane B after lane A), else the
-- entry of the match vector that nothing follows yet.
function youngest(l : Lane) : EntryOrNone;
var
  found : EntryOrNone;
begin
  if last[LANE_B].valid & last[LANE_B].word = command[l].word then
    return last[LANE_B].entry;
  end;
  if last[LANE_A].valid & last[LANE_A].word = command[l].word then
    return last[LANE_A].entry;
  end;
  found := ENTRY_COUNT;
  for e : Entry do
    if command[l].match[e] & entry[e].state != FREE & !has_successor(e) then
      assert found = ENTRY_COUNT "two chains for one word";
      found := e;
    end;
  end;
  return found;
end;

-- Every atomic has completed. A posted atomic waits for a completion and
-- may stay.
function quiet() : boolean;
begin
  return !fill.valid & !tag_write.valid
    & (forall l : Lane do
         !command[l].valid & !issue[l].valid & !read[l].valid & !old[l].valid
       end)
    & (forall e : Entry do entry[e].state = FREE end)
    & (forall v : Way do buffer[v].count = 0 end);
end;

-- Mark every copy of a word stale in the next state
procedure stale(var n : State; w : Word);
begin
  for v : Way do
    for i : BufferSlot do
      if i < n.buffer[v].count & n.buffer[v].data[i].word = w then
        n.buffer[v].data[i].fresh := false;
      end;
    end;
    if !isundefined(n.data[v].word) & n.data[v].word = w then
      n.data[v].fresh := false;
    end;
  end;
  for l : Lane do
    if n.issue[l].valid & n.issue[l].replay & n.issue[l].fill.word = w then
      n.issue[l].fill.fresh := false;
    end;
    if n.read[l].valid & n.read[l].source = FILL & n.read[l].fill.word = w then
      n.read[l].fill.fresh := false;
    end;
    if n.old[l].valid & n.old[l].value.word = w then
      n.old[l].value.fresh := false;
    end;
    if n.result[l].valid & n.result[l].value.word = w then
      n.result[l].value.fresh := false;
    end;
  end;
  n.memory[w].fresh := false;
  if n.fill.valid & n.fill.data.word = w then
    n.fill.data.fresh := false;
  end;
end;

-- One core clock edge. Decisions read the state before the edge, and
-- the next state is built in a copy.
procedure edge(a : Input; b : Input; fill_choice : EntryOrNone);
var
  n : State;
  input : array [Lane] of Input;
  allocated : array [Lane] of EntryOrNone;
  target : array [Lane] of EntryOrNone;
  dependent : array [Lane] of EntryOrNone;
  dependent_way : array [Lane] of Way;
  pick : EntryOrNone;
  pick_lane : Lane;
  next_free : EntryOrNone;
  reads : array [Way] of boolean;
  executed : array [Word] of boolean;
  executed_lane : array [Word] of Lane;
  tag_written : boolean;
  new_way : TagWays;
  new_replace : Way;
  row : TagWays;
  hit : boolean;
  hit_way : Way;
  victim : Way;
  found : boolean;
  value : Value;
  count : Ahead;
begin
  save(n);
  input[LANE_A] := a;
  input[LANE_B] := b;
  for l : Lane do
    undefine n.issue[l];
    n.issue[l].valid := false;
    undefine n.read[l];
    n.read[l].valid := false;
    undefine n.old[l];
    n.old[l].valid := false;
    undefine n.result[l];
    n.result[l].valid := false;
    undefine n.last[l];
    n.last[l].valid := false;
    allocated[l] := ENTRY_COUNT;
    target[l] := ENTRY_COUNT;
    dependent[l] := ENTRY_COUNT;
  end;
  for v : Way do
    reads[v] := false;
  end;
  for w : Word do
    executed[w] := false;
  end;
  tag_written := false;

  -- Decide: stage 1 takes free entries, lane A first
  for l : Lane do
    if command[l].valid & !command[l].post then
      next_free := ENTRY_COUNT;
      for e : Entry do
        if next_free = ENTRY_COUNT & entry[e].state = FREE & allocated[LANE_A] != e then
          next_free := e;
        end;
      end;
      allocated[l] := next_free;
    end;
  end;

  -- Decide: the atomic each new entry follows. Lane B follows lane A at
  -- the same edge. A predecessor whose write is queued at this edge is
  -- already done.
  for l : Lane do
    if allocated[l] != ENTRY_COUNT then
      if l = LANE_B & allocated[LANE_A] != ENTRY_COUNT
         & command[LANE_A].word = command[LANE_B].word then
        target[l] := allocated[LANE_A];
      else
        target[l] := youngest(l);
        if target[l] != ENTRY_COUNT then
          if in_old(target[l]) then
            target[l] := ENTRY_COUNT;
          end;
        end;
      end;
    end;
  end;

  -- Decide: a dependent atomic issues in its predecessor's lane two edges
  -- behind it, ahead of everything else in that lane
  for e : Entry do
    if entry[e].state = WAITING & !isundefined(entry[e].predecessor) then
      if in_read(entry[e].predecessor) then
        alias l : read_lane(entry[e].predecessor) do
          assert dependent[l] = ENTRY_COUNT "two dependents in one lane at one edge";
          dependent[l] := e;
          dependent_way[l] := read[l].way;
        end;
      end;
    end;
  end;
  for k : Lane do
    if target[k] != ENTRY_COUNT & !(k = LANE_B & target[k] = allocated[LANE_A]) then
      if in_read(target[k]) then
        alias l : read_lane(target[k]) do
          assert dependent[l] = ENTRY_COUNT "two dependents in one lane at one edge";
          dependent[l] := allocated[k];
          dependent_way[l] := read[l].way;
        end;
      end;
    end;
  end;

  -- Decide: one lookup per bank and edge, the replay first, then waiting
  -- entries, then stage 1. A tag write that has waited its limit, or a
  -- write buffer without room, stops lookups.
  pick := ENTRY_COUNT;
  if !(tag_write.valid & tag_write.age = TAG_WAIT_LIMIT) & !buffer_full() then
    if fill.valid & dependent[LANE_B] = ENTRY_COUNT then
      pick := fill.entry;
      pick_lane := LANE_B;
    end;
    for e : Entry do
      if pick = ENTRY_COUNT & entry[e].state = WAITING
         & dependent[entry[e].lane] = ENTRY_COUNT then
        if isundefined(entry[e].predecessor) then
          pick := e;
          pick_lane := entry[e].lane;
        elsif in_old(entry[e].predecessor) then
          pick := e;
          pick_lane := entry[e].lane;
        end;
      end;
    end;
    for l : Lane do
      if pick = ENTRY_COUNT & allocated[l] != ENTRY_COUNT & target[l] = ENTRY_COUNT
         & dependent[l] = ENTRY_COUNT then
        pick := allocated[l];
        pick_lane := l;
      end;
    end;
  end;

  -- Edge 5: results leave the lanes and free their entries
  for l : Lane do
    if old[l].valid then
      n.result[l].valid := true;
      n.result[l].value := old[l].value;
      undefine n.entry[old[l].entry];
      n.entry[old[l].entry].state := FREE;
      for f : Entry do
        if entry[f].state != FREE & !isundefined(entry[f].predecessor) then
          if entry[f].predecessor = old[l].entry then
            undefine n.entry[f].predecessor;
          end;
        end;
      end;
    end;
  end;

  -- Edge 4: old value registered, the atomic executes
  for l : Lane do
    if read[l].valid then
      if read[l].source = DATA then
        value := newest(read[l].way);
      elsif read[l].source = FILL then
        value := read[l].fill;
      else
        assert result[l].valid "dependent atomic has nothing to forward";
        value := result[l].value;
      end;
      alias e : entry[read[l].entry] do
        assert !isundefined(value.word) "atomic reads a way that holds no data";
        assert value.word = e.word "atomic reads another word's data";
        assert value.fresh "atomic reads a stale value (lost update)";
        assert e.ahead = 0 "atomic overtakes an older atomic of its lane to the same word";
        assert !executed[e.word] "two atomics of one word execute at one edge";
        executed[e.word] := true;
        executed_lane[e.word] := l;
        n.old[l].valid := true;
        n.old[l].entry := read[l].entry;
        n.old[l].way := read[l].way;
        n.old[l].value := value;

        -- A completion from lane A releases the posted atomic
        if e.lane = LANE_A & trigger = HELD then
          n.trigger := RELEASED;
        end;
      end;
    end;
  end;

  -- Edge 3: tag compare of the atomics issued at the previous edge
  for l : Lane do
    if issue[l].valid then
      alias i : issue[l] do
        alias w : entry[i.entry].word do
          if i.dependent then
            n.read[l].valid := true;
            n.read[l].entry := i.entry;
            n.read[l].way := i.way;
            n.read[l].source := FORWARD;
          else
            for v : Way do
              row[v] := view(v);
            end;
            hit := false;
            for v : Way do
              if (row[v].valid | row[v].pending) & row[v].word = w then
                assert !hit "word in two ways";
                hit := true;
                hit_way := v;
              end;
            end;

            if i.replay then
              assert hit "fill for a way that is not pending";
              assert row[hit_way].pending "fill for a way that is not pending";
              new_way := row;
              new_replace := view_replace();
              new_way[hit_way].valid := true;
              new_way[hit_way].pending := false;
              tag_written := true;
              n.read[l].valid := true;
              n.read[l].entry := i.entry;
              n.read[l].way := hit_way;
              n.read[l].source := FILL;
              n.read[l].fill := i.fill;
            elsif hit then
              assert !row[hit_way].pending "lookup finds its word pending";
              n.read[l].valid := true;
              n.read[l].entry := i.entry;
              n.read[l].way := hit_way;
              n.read[l].source := DATA;
              reads[hit_way] := true;
            else
              -- Miss: an invalid way first, then the replacement bit, then
              -- the other way, never a pending way or one that is held
              found := false;
              for v : Way do
                if !found & !row[v].valid & !row[v].pending & !held(v) then
                  victim := v;
                  found := true;
                end;
              end;
              if !found & !row[view_replace()].pending & !held(view_replace()) then
                victim := view_replace();
                found := true;
              end;
              if !found & !row[other(view_replace())].pending
                 & !held(other(view_replace())) then
                victim := other(view_replace());
                found := true;
              end;

              if found then
                -- Write back the victim, read after its buffered writes
                if row[victim].valid then
                  value := newest(victim);
                  assert !isundefined(value.word) "writeback of a way that holds no data";
                  assert value.word = row[victim].word "writeback carries another word's data";
                  n.memory[value.word] := value;
                  reads[victim] := true;
                end;
                new_way := row;
                new_way[victim].valid := false;
                new_way[victim].pending := true;
                new_way[victim].word := w;
                new_replace := other(victim);
                tag_written := true;
                n.entry[i.entry].state := PARKED;
              else
                -- Both ways pending or held: look up again later
                n.entry[i.entry].state := WAITING;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Edge 2: stage 1 moves into the scoreboard
  for l : Lane do
    if command[l].valid & command[l].post then
      -- A post never waits: it takes the trigger entry or gets an error
      if trigger = EMPTY then
        n.trigger := HELD;
      end;
      undefine n.command[l];
      n.command[l].valid := false;
    elsif allocated[l] != ENTRY_COUNT then
      alias e : allocated[l] do
        n.entry[e].state := WAITING;
        n.entry[e].word := command[l].word;
        n.entry[e].lane := l;
        n.entry[e].ahead := command[l].ahead;
        if target[l] = ENTRY_COUNT then
          undefine n.entry[e].predecessor;
        else
          n.entry[e].predecessor := target[l];
        end;
      end;
      n.last[l].valid := true;
      n.last[l].entry := allocated[l];
      n.last[l].word := command[l].word;
      undefine n.command[l];
      n.command[l].valid := false;
    end;
  end;

  -- Edge 2: issue into the lanes
  for l : Lane do
    if dependent[l] != ENTRY_COUNT then
      assert !(pick != ENTRY_COUNT & pick_lane = l) "lookup and dependent in one lane";
      n.entry[dependent[l]].state := ISSUED;
      n.issue[l].valid := true;
      n.issue[l].entry := dependent[l];
      n.issue[l].dependent := true;
      n.issue[l].replay := false;
      n.issue[l].way := dependent_way[l];
    end;
  end;
  if pick != ENTRY_COUNT then
    n.entry[pick].state := ISSUED;
    n.issue[pick_lane].valid := true;
    n.issue[pick_lane].entry := pick;
    n.issue[pick_lane].dependent := false;
    n.issue[pick_lane].replay := false;
    if fill.valid then
      if fill.entry = pick then
        n.issue[pick_lane].replay := true;
        n.issue[pick_lane].fill := fill.data;
        undefine n.fill;
        n.fill.valid := false;
      end;
    end;
  end;

  -- Write buffers retire at edges without a read, then take the results
  for v : Way do
    if !reads[v] & buffer[v].count > 0 then
      n.data[v] := buffer[v].data[0];
      for i : BufferSlot do
        if i + 1 < buffer[v].count then
          n.buffer[v].data[i] := buffer[v].data[i + 1];
        end;
      end;
      n.buffer[v].count := buffer[v].count - 1;
      undefine n.buffer[v].data[n.buffer[v].count];
    end;
  end;
  for l : Lane do
    if old[l].valid then
      alias v : old[l].way do
        assert n.buffer[v].count < BUFFER_DEPTH "write buffer overflow";
        n.buffer[v].data[n.buffer[v].count] := old[l].value;
        n.buffer[v].count := n.buffer[v].count + 1;
      end;
    end;
  end;

  -- Tag write lands at an edge without a lookup; a new one is merged
  if tag_write.valid & pick = ENTRY_COUNT then
    n.tags := tag_write.way;
    n.replace := tag_write.replace;
    undefine n.tag_write;
    n.tag_write.valid := false;
  elsif tag_write.valid & tag_write.age < TAG_WAIT_LIMIT then
    n.tag_write.age := tag_write.age + 1;
  end;
  if tag_written then
    n.tag_write.way := new_way;
    n.tag_write.replace := new_replace;
    if !n.tag_write.valid then
      n.tag_write.valid := true;
      n.tag_write.age := 0;
    end;
  end;

  -- Fill port: one fill register, ready while it is empty
  if fill_choice != ENTRY_COUNT then
    if !fill.valid & entry[fill_choice].state = PARKED then
      n.fill.valid := true;
      n.fill.entry := fill_choice;
      n.fill.data := memory[entry[fill_choice].word];
      n.entry[fill_choice].state := REPLAY;
    end;
  end;

  -- Execute: every other copy of the word is now stale
  for w : Word do
    if executed[w] then
      stale(n, w);
      n.old[executed_lane[w]].value.fresh := true;
    end;
  end;
  for l : Lane do
    if n.old[l].valid then
      alias w : entry[n.old[l].entry].word do
      alias arrival : entry[n.old[l].entry].lane do
        if executed[w] & executed_lane[w] = l then
          for e : Entry do
            if n.entry[e].state != FREE & e != n.old[l].entry
               & n.entry[e].lane = arrival & n.entry[e].word = w then
              assert n.entry[e].ahead > 0 "lane order count lost";
              n.entry[e].ahead := n.entry[e].ahead - 1;
            end;
          end;
          if n.command[arrival].valid & !n.command[arrival].post
             & n.command[arrival].word = w then
            assert n.command[arrival].ahead > 0 "lane order count lost";
            n.command[arrival].ahead := n.command[arrival].ahead - 1;
          end;
        end;
      end;
      end;
    end;
  end;

  -- Stage 1: a waiting command compares again, an arrival takes a free stage
  for l : Lane do
    if n.command[l].valid then
      if !n.command[l].post then
        for e : Entry do
          n.command[l].match[e] := entry[e].state != FREE & entry[e].word = n.command[l].word;
        end;
      end;
    elsif input[l].kind != NONE then
      n.command[l].valid := true;
      n.command[l].post := input[l].kind = POST;
      if input[l].kind = ATOMIC then
        n.command[l].word := input[l].word;
        for e : Entry do
          n.command[l].match[e] := entry[e].state != FREE & entry[e].word = input[l].word;
        end;
        count := 0;
        for e : Entry do
          if n.entry[e].state != FREE & n.entry[e].lane = l & n.entry[e].word = input[l].word
             & !(exists k : Lane do n.old[k].valid & n.old[k].entry = e end) then
            count := count + 1;
          end;
        end;
        n.command[l].ahead := count;
        if l = LANE_B & n.trigger = RELEASED then
          n.trigger := EMPTY;
        end;
      end;
    end;
  end;

  restore(n);
end;

-- Start

startstate "power on"
begin
  for l : Lane do
    undefine command[l];
    command[l].valid := false;
    undefine last[l];
    last[l].valid := false;
    undefine issue[l];
    issue[l].valid := false;
    undefine read[l];
    read[l].valid := false;
    undefine old[l];
    old[l].valid := false;
    undefine result[l];
    result[l].valid := false;
  end;
  for e : Entry do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  for v : Way do
    undefine tags[v];
    tags[v].valid := false;
    tags[v].pending := false;
    undefine buffer[v];
    buffer[v].count := 0;
    undefine data[v];
  end;
  replace := 0;
  undefine tag_write;
  tag_write.valid := false;
  for w : Word do
    memory[w].word := w;
    memory[w].fresh := true;
  end;
  undefine fill;
  fill.valid := false;
  trigger := EMPTY;
end;

function fill_can_return(f : EntryOrNone) : boolean;
begin
  if f = ENTRY_COUNT then
    return true;
  end;
  return !fill.valid & entry[f].state = PARKED;
end;

-- Inputs at each edge: lane A takes an atomic, a post or nothing, lane B an
-- atomic or nothing, and the fill port may return one outstanding fill.

ruleset f : EntryOrNone do
  rule "edge"
    fill_can_return(f)
  ==>
  var
    a : Input;
    b : Input;
  begin
    undefine a;
    a.kind := NONE;
    undefine b;
    b.kind := NONE;
    edge(a, b, f);
  end;

  rule "edge, post on lane A"
    fill_can_return(f)
  ==>
  var
    a : Input;
    b : Input;
  begin
    undefine a;
    a.kind := POST;
    undefine b;
    b.kind := NONE;
    edge(a, b, f);
  end;

  ruleset wa : Word do
    rule "edge, atomic on lane A"
      fill_can_return(f)
    ==>
    var
      a : Input;
      b : Input;
    begin
      a.kind := ATOMIC;
      a.word := wa;
      undefine b;
      b.kind := NONE;
      edge(a, b, f);
    end;
  end;

  ruleset wb : Word do
    rule "edge, atomic on lane B"
      fill_can_return(f)
    ==>
    var
      a : Input;
      b : Input;
    begin
      undefine a;
      a.kind := NONE;
      b.kind := ATOMIC;
      b.word := wb;
      edge(a, b, f);
    end;

    rule "edge, post on lane A, atomic on lane B"
      fill_can_return(f)
    ==>
    var
      a : Input;
      b : Input;
    begin
      undefine a;
      a.kind := POST;
      b.kind := ATOMIC;
      b.word := wb;
      edge(a, b, f);
    end;

    ruleset wa : Word do
      rule "edge, atomics on both lanes"
        fill_can_return(f)
      ==>
      var
        a : Input;
        b : Input;
      begin
        a.kind := ATOMIC;
        a.word := wa;
        b.kind := ATOMIC;
        b.word := wb;
        edge(a, b, f);
      end;
    end;
  end;
end;

-- Deadlock: with no new commands and every fill returned as soon as the
-- fill register is free, the pipeline must empty within DRAIN_LIMIT edges.
-- The check runs on a copy and leaves the state as it was.

rule "drain"
  !quiet()
==>
var
  saved : State;
  a : Input;
  fill_choice : EntryOrNone;
  edges : 0..DRAIN_LIMIT;
begin
  save(saved);
  undefine a;
  a.kind := NONE;
  edges := 0;
  while !quiet() & edges < DRAIN_LIMIT do
    fill_choice := ENTRY_COUNT;
    for e : Entry do
      if fill_choice = ENTRY_COUNT & entry[e].state = PARKED then
        fill_choice := e;
      end;
    end;
    edge(a, a, fill_choice);
    edges := edges + 1;
  end;
  assert quiet() "pipeline does not drain";
  restore(saved);
end;

-- Ownership

function one_way_per_word() : boolean;
var
  row : TagWays;
begin
  for v : Way do
    row[v] := view(v);
  end;
  return forall v : Way do forall u : Way do
    (v != u & (row[v].valid | row[v].pending) & (row[u].valid | row[u].pending))
      -> row[v].word != row[u].word
  end end;
end;

function pending_has_miss() : boolean;
var
  row : TagWays;
begin
  for v : Way do
    row[v] := view(v);
  end;
  return forall v : Way do
    row[v].pending ->
      exists e : Entry do
        (entry[e].state = PARKED | entry[e].state = REPLAY | entry[e].state = ISSUED)
        & entry[e].word = row[v].word
      end
  end;
end;

invariant "a word is in at most one way"
  one_way_per_word();

invariant "a pending way belongs to a miss in the scoreboard"
  pending_has_miss();

-- Cases that must be reached

function lookup_behind_tag_write() : boolean;
begin
  return tag_write.valid & exists l : Lane do
    issue[l].valid & !issue[l].dependent & !issue[l].replay
  end;
end;

function miss_finds_replacement_held() : boolean;
var
  row : TagWays;
begin
  for v : Way do
    row[v] := view(v);
  end;
  return held(view_replace()) & exists l : Lane do
    issue[l].valid & !issue[l].dependent & !issue[l].replay
    & !(exists v : Way do
          (row[v].valid | row[v].pending) & row[v].word = entry[issue[l].entry].word
        end)
  end;
end;

cover "dependent atomic two edges behind its predecessor"
  exists l : Lane do issue[l].valid & issue[l].dependent & old[l].valid end;

cover "lane B follows lane A at the same edge"
  last[LANE_A].valid & last[LANE_B].valid & last[LANE_A].word = last[LANE_B].word;

cover "lookup behind a waiting tag write"
  lookup_behind_tag_write();

cover "tag write merged for both ways"
  tag_write.valid & tag_write.way[0].pending & tag_write.way[1].pending
  & !(tags[0].pending & tags[1].pending);

cover "miss finds the replacement way held"
  miss_finds_replacement_held();

cover "lookup held back by a buffered write"
  buffer_full() & (exists v : Way do buffer[v].count > 0 end)
  & exists e : Entry do entry[e].state = WAITING & isundefined(entry[e].predecessor) end;

cover "dependent atomic waits for a replay"
  exists l : Lane do
    read[l].valid & read[l].source = FILL
    & exists e : Entry do
        entry[e].state = WAITING & !isundefined(entry[e].predecessor)
        & entry[e].predecessor = read[l].entry
      end
  end;

cover "post answered with an error"
  command[LANE_A].valid & command[LANE_A].post & trigger != EMPTY;

cover "posted atomic released"
  trigger = RELEASED;
