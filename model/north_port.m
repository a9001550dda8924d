-- North port messages

const
  WAY_COUNT : 2;
  ENTRY_COUNT : 3;
  WORD_COUNT : 3;
  ENGINE_DEPTH : 6;
  HOST_DEPTH : 2;
  RESET_LIMIT : 2;

type
  Word : scalarset(WORD_COUNT);
  Way : 0..WAY_COUNT - 1;
  Entry : 0..ENTRY_COUNT - 1;
  EngineSlot : 0..ENGINE_DEPTH - 1;
  HostSlot : 0..HOST_DEPTH - 1;
  Generation : 0..1;

  -- A data value is the word it belongs to and whether it is the latest
  -- value of that word in the serial order of atomics.
  Value : record
    word : Word;
    fresh : boolean;
  end;

  Line : record
    valid : boolean;
    pending : boolean;
    word : Word;
    data : Value;
  end;

  EntryState : enum { FREE, WAIT_WAY, MISS, PARKED };

  ScoreboardEntry : record
    state : EntryState;
    word : Word;
    way : Way;
    sent : boolean;
    predecessor : Entry;
  end;

  Request : record
    write : boolean;
    word : Word;
    data : Value;
    generation : Generation;
    entry : Entry;
  end;

  FillSlot : record
    valid : boolean;
    data : Value;
  end;

var
  -- Cache set and scoreboard
  line : array [Way] of Line;
  replace : Way;
  entry : array [Entry] of ScoreboardEntry;

  -- Requests not yet taken by the host, in order
  engine : array [EngineSlot] of Request;
  engine_count : 0..ENGINE_DEPTH;

  -- Host: requests in order, fills by id
  host : array [HostSlot] of Request;
  host_count : 0..HOST_DEPTH;
  memory : array [Word] of Value;
  fill : array [Generation] of array [Entry] of FillSlot;

  -- Core reset state, kept through core resets
  generation : Generation;
  outstanding : 0..ENTRY_COUNT;
  draining : boolean;
  resets_left : 0..RESET_LIMIT;

-- Functions

function other(w : Way) : Way;
begin
  return WAY_COUNT - 1 - w;
end;

function hit_way_exists(w : Word) : boolean;
begin
  return exists i : Way do
    line[i].valid & !line[i].pending & line[i].word = w
  end;
end;

function hit_way(w : Word) : Way;
begin
  for i : Way do
    if line[i].valid & !line[i].pending & line[i].word = w then
      return i;
    end;
  end;
  error "no way holds the word";
end;

function busy(w : Word) : boolean;
begin
  return exists e : Entry do
    entry[e].state != FREE & entry[e].word = w
  end;
end;

function free_entry_exists() : boolean;
begin
  return exists e : Entry do entry[e].state = FREE end;
end;

function first_free() : Entry;
begin
  for e : Entry do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

-- Find the youngest entry of a word, the one no other entry waits behind
function tail(w : Word) : Entry;
begin
  for e : Entry do
    if entry[e].state != FREE & entry[e].word = w
       & !(exists f : Entry do
             entry[f].state = PARKED
             & !isundefined(entry[f].predecessor)
             & entry[f].predecessor = e
           end) then
      return e;
    end;
  end;
  error "word has no tail entry";
end;

function way_free_exists() : boolean;
begin
  return exists i : Way do !line[i].pending end;
end;

-- Mark every copy of a word stale
procedure stale(w : Word);
begin
  for i : Way do
    if !isundefined(line[i].data.word) & line[i].data.word = w then
      line[i].data.fresh := false;
    end;
  end;
  for i : EngineSlot do
    if i < engine_count & engine[i].write & engine[i].word = w then
      engine[i].data.fresh := false;
    end;
  end;
  for i : HostSlot do
    if i < host_count & host[i].write & host[i].word = w then
      host[i].data.fresh := false;
    end;
  end;
  memory[w].fresh := false;
  for g : Generation do
    for e : Entry do
      if fill[g][e].valid & fill[g][e].data.word = w then
        fill[g][e].data.fresh := false;
      end;
    end;
  end;
end;

-- Check the old value of an atomic and leave its result in the line
procedure execute(i : Way; w : Word);
begin
  assert line[i].data.word = w "atomic reads another word's data";
  assert line[i].data.fresh "atomic reads a stale value (lost update)";
  stale(w);
  line[i].data.word := w;
  line[i].data.fresh := true;
end;

procedure push_engine(write : boolean; w : Word; e : Entry; i : Way);
begin
  assert engine_count < ENGINE_DEPTH "engine queue overflow";
  engine[engine_count].write := write;
  engine[engine_count].word := w;
  if write then
    engine[engine_count].data := line[i].data;
  else
    undefine engine[engine_count].data;
  end;
  engine[engine_count].generation := generation;
  engine[engine_count].entry := e;
  engine_count := engine_count + 1;
end;

-- Reserve a victim way for a miss, or leave the entry waiting for one.
-- An invalid way is taken first, then the way named by the replacement
-- bit, then the other way; a pending way is never taken.
procedure reserve(e : Entry);
var
  victim : Way;
  found : boolean;
begin
  found := false;
  for i : Way do
    if !found & !line[i].valid & !line[i].pending then
      victim := i;
      found := true;
    end;
  end;
  if !found & !line[replace].pending then
    victim := replace;
    found := true;
  end;
  if !found & !line[other(replace)].pending then
    victim := other(replace);
    found := true;
  end;

  if !found then
    entry[e].state := WAIT_WAY;
    undefine entry[e].way;
    undefine entry[e].sent;
    undefine entry[e].predecessor;
  else
    -- Queue the writeback ahead of the fill request
    if line[victim].valid then
      push_engine(true, line[victim].word, e, victim);
    end;
    push_engine(false, entry[e].word, e, victim);

    line[victim].valid := false;
    line[victim].pending := true;
    line[victim].word := entry[e].word;
    undefine line[victim].data;
    replace := other(victim);

    entry[e].state := MISS;
    entry[e].way := victim;
    entry[e].sent := false;
    undefine entry[e].predecessor;
  end;
end;

procedure release(e : Entry);
begin
  for f : Entry do
    if entry[f].state = PARKED & !isundefined(entry[f].predecessor)
       & entry[f].predecessor = e then
      undefine entry[f].predecessor;
    end;
  end;
  undefine entry[e];
  entry[e].state := FREE;
end;

function fills_in_host() : 0..ENTRY_COUNT * 2 + HOST_DEPTH;
var
  count : 0..ENTRY_COUNT * 2 + HOST_DEPTH;
begin
  count := 0;
  for i : HostSlot do
    if i < host_count & !host[i].write then
      count := count + 1;
    end;
  end;
  for g : Generation do
    for e : Entry do
      if fill[g][e].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The newest copy is the cache line, else the last writeback on its way
-- to the host, else the host memory.
function newest_is_fresh(w : Word) : boolean;
begin
  for i : Way do
    if line[i].valid & !line[i].pending & line[i].word = w then
      return line[i].data.fresh;
    end;
  end;
  for i := ENGINE_DEPTH - 1 to 0 by -1 do
    if i < engine_count & engine[i].write & engine[i].word = w then
      return engine[i].data.fresh;
    end;
  end;
  for i := HOST_DEPTH - 1 to 0 by -1 do
    if i < host_count & host[i].write & host[i].word = w then
      return host[i].data.fresh;
    end;
  end;
  return memory[w].fresh;
end;

-- Start

startstate "power on"
begin
  for i : Way do
    undefine line[i];
    line[i].valid := false;
    line[i].pending := false;
  end;
  replace := 0;
  for e : Entry do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine engine;
  engine_count := 0;
  undefine host;
  host_count := 0;
  for w : Word do
    memory[w].word := w;
    memory[w].fresh := true;
  end;
  for g : Generation do
    for e : Entry do
      undefine fill[g][e];
      fill[g][e].valid := false;
    end;
  end;
  generation := 0;
  outstanding := 0;
  draining := false;
  resets_left := RESET_LIMIT;
end;

-- Atomics from the pipeline

ruleset w : Word do
  rule "atomic"
    (hit_way_exists(w) & !busy(w)) | free_entry_exists()
  ==>
  var
    e : Entry;
  begin
    if busy(w) then
      -- Park behind the youngest atomic of the word
      e := first_free();
      entry[e].predecessor := tail(w);
      entry[e].state := PARKED;
      entry[e].word := w;
      undefine entry[e].way;
      undefine entry[e].sent;
    elsif hit_way_exists(w) then
      execute(hit_way(w), w);
    else
      e := first_free();
      entry[e].word := w;
      reserve(e);
    end;
  end;
end;

ruleset e : Entry do
  rule "parked atomic continues"
    entry[e].state = PARKED & isundefined(entry[e].predecessor)
  ==>
  begin
    if hit_way_exists(entry[e].word) then
      execute(hit_way(entry[e].word), entry[e].word);
      release(e);
    else
      reserve(e);
    end;
  end;

  rule "waiting miss retries"
    entry[e].state = WAIT_WAY & way_free_exists()
  ==>
  begin
    reserve(e);
  end;
end;

-- Request port

rule "request accepted"
  engine_count > 0 & host_count < HOST_DEPTH & !draining
==>
begin
  host[host_count] := engine[0];
  host_count := host_count + 1;
  if !engine[0].write then
    outstanding := outstanding + 1;
    entry[engine[0].entry].sent := true;
  end;
  for i : EngineSlot do
    if i + 1 < engine_count then
      engine[i] := engine[i + 1];
    end;
  end;
  engine_count := engine_count - 1;
  undefine engine[engine_count];
end;

-- Host, serving requests in order

rule "host serves a request"
  host_count > 0
==>
begin
  alias request : host[0] do
    if request.write then
      assert !(exists e : Entry do
                 fill[request.generation][e].valid
                 & fill[request.generation][e].data.word = request.word
               end)
        "writeback of a word whose fill is outstanding";
      memory[request.word] := request.data;
    else
      assert !(exists i : EngineSlot do
                 i < engine_count & engine[i].write & engine[i].word = request.word
               end)
        "fill served ahead of an earlier writeback of the same word";
      assert !(exists e : Entry do
                 fill[request.generation][e].valid
                 & fill[request.generation][e].data.word = request.word
               end)
        "second fill of a word while one is outstanding";
      assert !fill[request.generation][request.entry].valid
        "fill id reused while its fill is outstanding";
      fill[request.generation][request.entry].valid := true;
      fill[request.generation][request.entry].data := memory[request.word];
    end;
  end;
  for i : HostSlot do
    if i + 1 < host_count then
      host[i] := host[i + 1];
    end;
  end;
  host_count := host_count - 1;
  undefine host[host_count];
end;

-- Fill port, fills in any order

ruleset g : Generation; e : Entry do
  rule "fill returned"
    fill[g][e].valid
  ==>
  var
    data : Value;
  begin
    data := fill[g][e].data;
    undefine fill[g][e];
    fill[g][e].valid := false;
    outstanding := outstanding - 1;

    -- Drop fills from before a core reset
    if draining | g != generation then
      if outstanding = 0 then
        draining := false;
      end;
    else
      assert entry[e].state = MISS & entry[e].sent "fill for an entry that expects none";
      alias way : entry[e].way do
        assert line[way].pending & line[way].word = entry[e].word
          "fill for a way that is not pending for its word";
        line[way].valid := true;
        line[way].pending := false;
        line[way].data := data;
        execute(way, entry[e].word);
      end;
      release(e);
    end;
  end;
end;

-- Core reset: the cache and scoreboard are cleared and modified words are
-- lost, while requests already taken by the host go on.

rule "core reset"
  resets_left > 0
==>
var
  found : boolean;
begin
  resets_left := resets_left - 1;
  generation := 1 - generation;
  draining := outstanding > 0;
  for i : Way do
    undefine line[i];
    line[i].valid := false;
    line[i].pending := false;
  end;
  replace := 0;
  for e : Entry do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine engine;
  engine_count := 0;

  -- Restart the serial order from the value the host will hold
  for w : Word do
    found := false;
    for i := HOST_DEPTH - 1 to 0 by -1 do
      if i < host_count & host[i].write & host[i].word = w then
        host[i].data.fresh := !found;
        found := true;
      end;
    end;
    memory[w].fresh := !found;
    for g : Generation do
      for e : Entry do
        if fill[g][e].valid & fill[g][e].data.word = w then
          fill[g][e].data.fresh := false;
        end;
      end;
    end;
  end;
end;

-- Ownership

invariant "a word is in at most one way"
  forall i : Way do forall j : Way do
    (i != j & (line[i].valid | line[i].pending) & (line[j].valid | line[j].pending))
      -> line[i].word != line[j].word
  end end;

invariant "a pending way belongs to exactly one miss"
  forall i : Way do
    line[i].pending ->
      (exists e : Entry do entry[e].state = MISS & entry[e].way = i end)
  end
  & forall e : Entry do forall f : Entry do
    (e != f & entry[e].state = MISS & entry[f].state = MISS) -> entry[e].way != entry[f].way
  end end
  & forall e : Entry do
    entry[e].state = MISS ->
      (line[entry[e].way].pending & line[entry[e].way].word = entry[e].word)
  end;

invariant "a valid line is not also being filled"
  forall i : Way do
    (line[i].valid & !line[i].pending) ->
      !(exists e : Entry do
          (entry[e].state = MISS | entry[e].state = WAIT_WAY) & entry[e].word = line[i].word
        end)
  end;

invariant "outstanding count matches fill requests in the host"
  outstanding = fills_in_host();

invariant "fills of an old generation arrive only while draining"
  !draining -> forall e : Entry do !fill[1 - generation][e].valid end;

-- Data: the newest copy of every word is its latest value

invariant "no lost update"
  forall w : Word do newest_is_fresh(w) end;

-- Deadlock

liveness "every request drains"
  engine_count = 0 & host_count = 0 & outstanding = 0
  & forall e : Entry do entry[e].state = FREE end;

-- Cases that must be reached

cover "miss waits with both ways pending"
  exists e : Entry do entry[e].state = WAIT_WAY end;

cover "writeback and fill of one word queued at the host"
  exists i : HostSlot do exists j : HostSlot do
    i < j & j < host_count & host[i].write & !host[j].write & host[i].word = host[j].word
  end end;

cover "old fill carries the current generation after two resets"
  draining & exists e : Entry do fill[generation][e].valid end;

cover "atomic parked behind a miss"
  exists e : Entry do entry[e].state = PARKED end;
