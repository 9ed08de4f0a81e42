-- issue and TC-stage pipeline with its tables, one rule firing a clock edge
--
-- every line maps to one set of WAYS ways, so requests collide. The switches
-- below are 1 in the design and 0 in the variants that show the findings.

const
  WAYS : 2;
  LINES : 3;
  ENTRIES : 3;
  SLOTS : 3;
  GROUPS : 5;
  HOLD : 2;
  BEATS : 2;
  FILL_DEPTH : 1;

  WAKE_ON_FREE : 1;
  OVERFLOW_BUFFER : 1;
  FORWARD_TAG_WRITE : 1;
  INVALIDATE_WAITS : 1;

type
  Way : 0..WAYS-1;
  Line : scalarset(LINES);
  EntryId : 0..ENTRIES-1;
  Token : scalarset(GROUPS);
  Beat : 0..BEATS-1;
  QueueIndex : 0..SLOTS-1;
  QueueCount : 0..SLOTS;
  WaitIndex : 0..ENTRIES-1;
  WaitCount : 0..ENTRIES;
  HoldIndex : 0..HOLD-1;
  HoldCount : 0..HOLD;
  FillIndex : 0..FILL_DEPTH-1;
  FillCount : 0..FILL_DEPTH;

  Tag : record
    valid : boolean;
    pending : boolean;
    line : Line;
  end;

  TagSet : array [Way] of Tag;

  EntryState : enum { FREE, WAIT, FILL, REPLAY };

  Entry : record
    state : EntryState;
    line : Line;
    way : Way;
    granted : boolean;
    retry_due : boolean;
    retry_issued : boolean;
    arrived : array [Beat] of boolean;
    written : array [Beat] of boolean;
    close_issued : boolean;
    queue : array [QueueIndex] of Token;
    count : QueueCount;
    old : boolean;
  end;

  SlotKind : enum { NONE, FILL_WRITE, CLOSE, RETRY, HELD, NEW, REPLAY_READ };

  IssueSlot : record
    kind : SlotKind;
    entry : EntryId;
    beat : Beat;
    token : Token;
    line : Line;
    snapshot : TagSet;
  end;

  AccessKind : enum { IDLE, READ, WRITE };

  DataAccess : record
    kind : AccessKind;
    way : Way;
    beat : Beat;
    line : Line;
    token : Token;
  end;

  TagWrite : record
    kind : enum { NO_WRITE, ONE_WAY, ALL_WAYS };
    way : Way;
    value : Tag;
  end;

  HeldGroup : record
    token : Token;
    line : Line;
  end;

  FillBeat : record
    entry : EntryId;
    beat : Beat;
  end;

var
  tags : TagSet;
  lru : Way;
  data : array [Way] of array [Beat] of Line;

  entries : array [EntryId] of Entry;
  wait_queue : array [WaitIndex] of EntryId;
  wait_count : WaitCount;
  held : array [HoldIndex] of HeldGroup;
  held_count : HoldCount;
  fills : array [FillIndex] of FillBeat;
  fill_count : FillCount;

  busy : array [Token] of boolean;
  offer_valid : boolean;
  offer : HeldGroup;

  invalidate_pending : boolean;

  tc : IssueSlot;
  last_write : TagWrite;

-- tables

function live(e : EntryId) : boolean;
begin
  return entries[e].state != FREE;
end;

function holds_way(e : EntryId; w : Way) : boolean;
begin
  return (entries[e].state = FILL | entries[e].state = REPLAY
          | (entries[e].state = WAIT & entries[e].granted))
         & entries[e].way = w;
end;

function way_held(w : Way) : boolean;
begin
  return exists e : EntryId do holds_way(e, w) endexists;
end;

function way_filling(w : Way) : boolean;
begin
  return exists e : EntryId do entries[e].state = FILL & entries[e].way = w endexists;
end;

function slots_used() : QueueCount;
var n : 0..ENTRIES*SLOTS;
begin
  n := 0;
  for e : EntryId do
    n := n + entries[e].count;
  endfor;
  assert n <= SLOTS "more groups linked than lane-group slots";
  return n;
end;

function free_entries() : WaitCount;
var n : WaitCount;
begin
  n := 0;
  for e : EntryId do
    if !live(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function all_written(e : EntryId) : boolean;
begin
  return forall b : Beat do entries[e].written[b] endforall;
end;

function tag_matches(t : Tag; l : Line) : boolean;
begin
  if t.valid | t.pending then
    return t.line = l;
  endif;
  return false;
end;

procedure free_entry(e : EntryId);
begin
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].count := 0;
end;

procedure clear_slot(var s : IssueSlot);
begin
  undefine s;
  s.kind := NONE;
end;

procedure clear_access(var a : DataAccess);
begin
  undefine a;
  a.kind := IDLE;
end;

procedure link(e : EntryId; g : Token);
begin
  entries[e].queue[entries[e].count] := g;
  entries[e].count := entries[e].count + 1;
end;

procedure remove_waiting(e : EntryId);
var j : WaitCount;
begin
  j := 0;
  for i : WaitIndex do
    if i < wait_count & wait_queue[i] != e then
      wait_queue[j] := wait_queue[i];
      j := j + 1;
    endif;
  endfor;
  assert j + 1 = wait_count "waiting entry missing from the wait queue";
  wait_count := j;
  undefine wait_queue[wait_count];
end;

procedure push_held(g : Token; l : Line);
begin
  assert OVERFLOW_BUFFER = 1 "group issued without a CAM entry or lane-group slot";
  assert held_count < HOLD "overflow buffer full";
  held[held_count].token := g;
  held[held_count].line := l;
  held_count := held_count + 1;
end;

procedure write_tag(var w : TagWrite; way : Way; l : Line; pending : boolean);
begin
  w.kind := ONE_WAY;
  w.way := way;
  w.value.valid := !pending;
  w.value.pending := pending;
  w.value.line := l;
end;

procedure start_fill(e : EntryId; way : Way; var w : TagWrite);
begin
  entries[e].state := FILL;
  entries[e].way := way;
  entries[e].granted := false;
  entries[e].retry_due := false;
  entries[e].retry_issued := false;
  for b : Beat do
    entries[e].arrived[b] := false;
    entries[e].written[b] := false;
  endfor;
  entries[e].close_issued := false;
  write_tag(w, way, entries[e].line, true);
end;

-- victim by pseudo-LRU among the ways that no live entry holds
function victim_found() : boolean;
begin
  return exists w : Way do !way_held(w) endexists;
end;

function victim() : Way;
var v : Way;
begin
  v := lru;
  if way_held(v) then
    for w : Way do
      if !way_held(w) then
        v := w;
      endif;
    endfor;
  endif;
  return v;
end;

procedure touch(w : Way);
begin
  lru := (w + 1) % WAYS;
end;

startstate "reset"
begin
  for w : Way do
    tags[w].valid := false;
    tags[w].pending := false;
    undefine tags[w].line;
    undefine data[w];
  endfor;
  lru := 0;
  for e : EntryId do
    free_entry(e);
  endfor;
  undefine wait_queue;
  wait_count := 0;
  undefine held;
  held_count := 0;
  undefine fills;
  fill_count := 0;
  for g : Token do
    busy[g] := false;
  endfor;
  offer_valid := false;
  undefine offer;
  invalidate_pending := false;
  clear_slot(tc);
  undefine last_write;
  last_write.kind := NO_WRITE;
end;

-- core offers the next group

ruleset g : Token; l : Line do
  rule "group offered"
    !offer_valid & !busy[g]
  ==>
  begin
    busy[g] := true;
    offer_valid := true;
    offer.token := g;
    offer.line := l;
  end;
endruleset;

-- L2 returns a beat of an entry that has sent its miss

ruleset e : EntryId; b : Beat do
  rule "fill beat arrives"
    entries[e].state = FILL & fill_count < FILL_DEPTH & !entries[e].arrived[b]
  ==>
  begin
    entries[e].arrived[b] := true;
    fills[fill_count].entry := e;
    fills[fill_count].beat := b;
    fill_count := fill_count + 1;
  end;
endruleset;

rule "invalidate written"
  !invalidate_pending
==>
begin
  invalidate_pending := true;
end;

-- one clock edge

rule "clock"
  true
==>
var co : IssueSlot;
var result : DataAccess;
var view : TagSet;
var snapshot : TagSet;
var write : TagWrite;
var clear_now : boolean;
var found : boolean;
var hit_way : Way;
var target : EntryId;
var need_entry : boolean;
var g : Token;
var l : Line;
var freed_way : Way;
var next : EntryId;
begin
  snapshot := tags;
  undefine write;
  write.kind := NO_WRITE;
  clear_access(result);

  -- CO: issue arbiter on the registered state
  if INVALIDATE_WAITS = 1 then
    clear_now := invalidate_pending & held_count = 0
                 & tc.kind != NEW & tc.kind != HELD
                 & forall e : EntryId do !live(e) endforall;
  else
    clear_now := invalidate_pending & forall e : EntryId do !live(e) endforall;
  endif;

  clear_slot(co);
  found := false;
  if !clear_now & fill_count > 0 then
    co.kind := FILL_WRITE;
    co.entry := fills[0].entry;
    co.beat := fills[0].beat;
    found := true;
  endif;
  if !clear_now & !found then
    for e : EntryId do
      if !found & entries[e].state = FILL & all_written(e) & !entries[e].close_issued then
        co.kind := CLOSE;
        co.entry := e;
        found := true;
      endif;
    endfor;
  endif;
  if !clear_now & !found & wait_count > 0 then
    next := wait_queue[0];
    if !entries[next].retry_issued
       & ((WAKE_ON_FREE = 1 & entries[next].granted)
          | (WAKE_ON_FREE = 0 & entries[next].retry_due)) then
      co.kind := RETRY;
      co.entry := next;
      found := true;
    endif;
  endif;
  if !clear_now & !found & held_count > 0 & free_entries() > 0 & slots_used() < SLOTS then
    co.kind := HELD;
    co.token := held[0].token;
    co.line := held[0].line;
    found := true;
  endif;
  if !clear_now & !found then
    for e : EntryId do
      if !found & entries[e].state = REPLAY & entries[e].count > 0 then
        co.kind := REPLAY_READ;
        co.entry := e;
        co.token := entries[e].queue[0];
        found := true;
      endif;
    endfor;
  endif;
  if !clear_now & !found & offer_valid & held_count = 0 & !invalidate_pending then
    if OVERFLOW_BUFFER = 1
       | ((tc.kind != NEW | (free_entries() > 1 & slots_used() + 1 < SLOTS))
          & free_entries() > 0 & slots_used() < SLOTS) then
      co.kind := NEW;
      co.token := offer.token;
      co.line := offer.line;
      found := true;
    endif;
  endif;

  -- held group leaves the buffer when issued
  if co.kind = HELD then
    for i : HoldIndex do
      if i + 1 < held_count then
        held[i] := held[i + 1];
      endif;
    endfor;
    held_count := held_count - 1;
    undefine held[held_count];
  endif;

  -- TC: tags read in CO, with the previous edge's tag write forwarded
  view := tc.snapshot;
  if FORWARD_TAG_WRITE = 1 & tc.kind != NONE then
    if last_write.kind = ONE_WAY then
      view[last_write.way] := last_write.value;
    elsif last_write.kind = ALL_WAYS then
      for w : Way do
        view[w].valid := false;
        view[w].pending := false;
        undefine view[w].line;
      endfor;
    endif;
  endif;

  switch tc.kind
  case FILL_WRITE:
    target := tc.entry;
    assert entries[target].state = FILL "fill write for an entry that is not filling";
    result.kind := WRITE;
    result.way := entries[target].way;
    result.beat := tc.beat;
    result.line := entries[target].line;

  case CLOSE:
    target := tc.entry;
    assert entries[target].state = FILL & all_written(target) "closing tag write out of turn";
    write_tag(write, entries[target].way, entries[target].line, false);
    entries[target].state := REPLAY;
    if WAKE_ON_FREE = 0 & wait_count > 0 then
      entries[wait_queue[0]].retry_due := true;
    endif;

  case RETRY:
    target := tc.entry;
    assert entries[target].state = WAIT "retry of an entry that is not waiting";
    if WAKE_ON_FREE = 1 then
      assert entries[target].granted "retry without a way";
      remove_waiting(target);
      start_fill(target, entries[target].way, write);
    elsif victim_found() then
      remove_waiting(target);
      freed_way := victim();
      start_fill(target, freed_way, write);
      touch(freed_way);
    else
      entries[target].retry_due := false;
      entries[target].retry_issued := false;
    endif;

  case REPLAY_READ:
    target := tc.entry;
    assert entries[target].state = REPLAY "replay of an entry that has not closed";
    result.kind := READ;
    result.way := entries[target].way;
    result.line := entries[target].line;
    result.token := tc.token;
    if entries[target].count = 0 then
      freed_way := entries[target].way;
      free_entry(target);
      if WAKE_ON_FREE = 1 & wait_count > 0 then
        next := wait_queue[0];
        entries[next].granted := true;
        entries[next].way := freed_way;
      endif;
    endif;

  case NEW, HELD:
    g := tc.token;
    l := tc.line;
    found := false;
    for w : Way do
      if !found & view[w].valid & !view[w].pending & tag_matches(view[w], l) then
        found := true;
        hit_way := w;
      endif;
    endfor;

    if found then
      -- hit
      assert !way_filling(hit_way) "hit on a way that is being filled";
      result.kind := READ;
      result.way := hit_way;
      result.line := l;
      result.token := g;
      touch(hit_way);
      cover "hit while every CAM entry is live" free_entries() = 0;
      cover "hit one cycle after the closing tag write"
        last_write.kind = ONE_WAY & !last_write.value.pending & last_write.way = hit_way;
    else
      -- CAM search
      found := false;
      for e : EntryId do
        if !found & (entries[e].state = WAIT | entries[e].state = FILL) & entries[e].line = l then
          found := true;
          target := e;
        endif;
      endfor;

      if found then
        if slots_used() < SLOTS then
          cover "merge beside a fill write of its entry" co.kind = FILL_WRITE & co.entry = target;
          link(target, g);
        else
          push_held(g, l);
        endif;
      elsif free_entries() > 0 & slots_used() < SLOTS then
        -- allocate the lowest free entry
        found := false;
        for e : EntryId do
          if !found & !live(e) then
            found := true;
            target := e;
          endif;
        endfor;
        undefine entries[target];
        entries[target].line := l;
        entries[target].count := 0;
        entries[target].old := invalidate_pending;
        entries[target].state := WAIT;
        entries[target].granted := false;
        entries[target].retry_due := false;
        entries[target].retry_issued := false;
        link(target, g);
        if wait_count = 0 & victim_found() then
          freed_way := victim();
          start_fill(target, freed_way, write);
          touch(freed_way);
        else
          wait_queue[wait_count] := target;
          wait_count := wait_count + 1;
          cover "entry waits with every way held" wait_count = 1;
        endif;
      else
        push_held(g, l);
      endif;
    endif;

  else
  endswitch;

  -- data macro access, in issue order like the slices' DA stage
  if result.kind = READ then
    for b : Beat do
      assert !isundefined(data[result.way][b]) "read of a way never filled";
      assert data[result.way][b] = result.line "group reads the data of another line";
    endfor;
    assert busy[result.token] "group written back twice";
    busy[result.token] := false;
  elsif result.kind = WRITE then
    data[result.way][result.beat] := result.line;
  endif;

  -- tag macro write at the edge; the clear owns the write port
  if clear_now then
    write.kind := ALL_WAYS;
    undefine write.way;
    undefine write.value;
    for w : Way do
      tags[w].valid := false;
      tags[w].pending := false;
      undefine tags[w].line;
    endfor;
    invalidate_pending := false;
  elsif write.kind = ONE_WAY then
    tags[write.way] := write.value;
  endif;

  -- CO bookkeeping
  switch co.kind
  case FILL_WRITE:
    entries[co.entry].written[co.beat] := true;
    for i : FillIndex do
      if i + 1 < fill_count then
        fills[i] := fills[i + 1];
      endif;
    endfor;
    fill_count := fill_count - 1;
    undefine fills[fill_count];
  case CLOSE:
    entries[co.entry].close_issued := true;
  case RETRY:
    entries[co.entry].retry_issued := true;
  case REPLAY_READ:
    for i : QueueIndex do
      if i + 1 < entries[co.entry].count then
        entries[co.entry].queue[i] := entries[co.entry].queue[i + 1];
      endif;
    endfor;
    entries[co.entry].count := entries[co.entry].count - 1;
    undefine entries[co.entry].queue[entries[co.entry].count];
  case NEW:
    offer_valid := false;
    undefine offer;
  else
  endswitch;

  -- pipeline registers
  tc := co;
  if co.kind = NEW | co.kind = HELD then
    tc.snapshot := snapshot;
  endif;
  last_write := write;
end;

-- ownership

invariant "no two live entries hold one way"
  forall i : EntryId do forall j : EntryId do forall w : Way do
    (i != j & holds_way(i, w)) -> !holds_way(j, w)
  endforall endforall endforall;

invariant "one live entry a line"
  forall i : EntryId do forall j : EntryId do
    (i != j & live(i) & live(j)) -> entries[i].line != entries[j].line
  endforall endforall;

invariant "way of a filling entry tagged pending with its line"
  forall e : EntryId do
    entries[e].state = FILL ->
      (tags[entries[e].way].pending & tag_matches(tags[entries[e].way], entries[e].line))
  endforall;

invariant "way of a replaying entry tagged valid with its line"
  forall e : EntryId do
    entries[e].state = REPLAY ->
      (tags[entries[e].way].valid & tag_matches(tags[entries[e].way], entries[e].line))
  endforall;

-- invalidate

invariant "no live entry older than the last clear"
  !invalidate_pending -> forall e : EntryId do live(e) -> !entries[e].old endforall;

-- progress and hits with every entry outstanding

liveness "every group written back"
  !offer_valid & forall g : Token do !busy[g] endforall;

cover "overflow buffer full" held_count = HOLD;
cover "every CAM entry live" free_entries() = 0;
