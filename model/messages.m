-- miss and fill link between the load unit and the L2
--
-- L2_RESET selects what the L2 end does when rst_n resets the unit:
-- 2 is the link rule (accepted misses, unsent beats and credits discarded),
-- 1 restarts only the credit count, 0 leaves the L2 end untouched.

const
  ENTRIES : 2;
  LINES : 2;
  GROUPS : 3;
  BEATS : 4;
  BUFFER : 2;
  L2_SLOTS : 4;
  L2_RESET : 2;

type
  EntryId : 0..ENTRIES-1;
  Line : scalarset(LINES);
  Group : scalarset(GROUPS);
  Beat : 0..BEATS-1;
  L2Slot : scalarset(L2_SLOTS);
  BufferIndex : 0..BUFFER-1;
  BufferCount : 0..BUFFER;
  QueueIndex : 0..GROUPS-1;
  QueueCount : 0..GROUPS;
  MissCount : 0..ENTRIES;
  CreditCount : 0..3*BUFFER;

  EntryState : enum { FREE, SEND, FILL, REPLAY };

  Entry : record
    state : EntryState;
    line : Line;
    written : array [Beat] of boolean;
    data : array [Beat] of Line;
    queue : array [QueueIndex] of Group;
    count : QueueCount;
  end;

  GroupState : enum { IDLE, LINKED };

  GroupRecord : record
    state : GroupState;
    line : Line;
    entry : EntryId;
  end;

  FillBeat : record
    id : EntryId;
    beat : Beat;
    data : Line;
    stale : boolean;
  end;

  L2Miss : record
    valid : boolean;
    id : EntryId;
    line : Line;
    unsent : array [Beat] of boolean;
    stale : boolean;
  end;

var
  entries : array [EntryId] of Entry;
  groups : array [Group] of GroupRecord;
  tag_valid : array [Line] of boolean;

  miss_queue : array [EntryId] of EntryId;
  miss_count : MissCount;

  fill_buffer : array [BufferIndex] of FillBeat;
  fill_count : BufferCount;
  credits_owed : CreditCount;
  fill_error : boolean;
  clearing : boolean;

  l2 : array [L2Slot] of L2Miss;
  l2_credits : CreditCount;

  drain : boolean;

-- entry queries

function live(e : EntryId) : boolean;
begin
  return entries[e].state != FREE;
end;

function all_written(e : EntryId) : boolean;
begin
  return forall b : Beat do entries[e].written[b] endforall;
end;

function mergeable(e : EntryId; l : Line) : boolean;
begin
  return (entries[e].state = SEND | entries[e].state = FILL) & entries[e].line = l;
end;

function line_entry_exists(l : Line) : boolean;
begin
  return exists e : EntryId do live(e) & entries[e].line = l endexists;
end;

function has_free_entry() : boolean;
begin
  return exists e : EntryId do !live(e) endexists;
end;

procedure free_entry(e : EntryId);
begin
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].count := 0;
end;

procedure free_group(g : Group);
begin
  undefine groups[g];
  groups[g].state := IDLE;
end;

procedure free_l2(s : L2Slot);
begin
  undefine l2[s];
  l2[s].valid := false;
end;

procedure link(e : EntryId; g : Group; l : Line);
begin
  entries[e].queue[entries[e].count] := g;
  entries[e].count := entries[e].count + 1;
  groups[g].state := LINKED;
  groups[g].line := l;
  groups[g].entry := e;
end;

procedure reset_unit();
begin
  for e : EntryId do
    free_entry(e);
  endfor;
  for g : Group do
    free_group(g);
  endfor;
  for l : Line do
    tag_valid[l] := false;
  endfor;
  undefine miss_queue;
  miss_count := 0;
  undefine fill_buffer;
  fill_count := 0;
  credits_owed := 0;
  fill_error := false;
  clearing := true;
end;

startstate "reset"
begin
  reset_unit();
  for s : L2Slot do
    free_l2(s);
  endfor;
  l2_credits := 0;
  drain := false;
end;

-- new group

ruleset g : Group; l : Line do
  rule "group misses"
    !drain & !clearing & groups[g].state = IDLE & !tag_valid[l]
    & ((exists e : EntryId do mergeable(e, l) endexists)
       | (!line_entry_exists(l) & has_free_entry()))
  ==>
  var found : boolean;
  begin
    found := false;

    -- merge into the live entry of the line
    for e : EntryId do
      if !found & mergeable(e, l) then
        found := true;
        link(e, g, l);
      endif;
    endfor;

    -- allocate the lowest free id
    for e : EntryId do
      if !found & !live(e) then
        found := true;
        entries[e].state := SEND;
        entries[e].line := l;
        for b : Beat do
          entries[e].written[b] := false;
        endfor;
        entries[e].count := 0;
        link(e, g, l);
        miss_queue[miss_count] := e;
        miss_count := miss_count + 1;
      endif;
    endfor;
  end;
endruleset;

-- miss request taken by the L2

ruleset s : L2Slot do
  rule "miss request taken"
    !clearing & miss_count > 0 & !l2[s].valid
  ==>
  var e : EntryId;
  begin
    e := miss_queue[0];
    assert entries[e].state = SEND "miss request from an entry that has not asked";
    for i : EntryId do
      if i + 1 < miss_count then
        miss_queue[i] := miss_queue[i + 1];
      endif;
    endfor;
    miss_count := miss_count - 1;
    undefine miss_queue[miss_count];

    entries[e].state := FILL;
    l2[s].valid := true;
    l2[s].id := e;
    l2[s].line := entries[e].line;
    for b : Beat do
      l2[s].unsent[b] := true;
    endfor;
    l2[s].stale := false;
  end;
endruleset;

-- fill beat sent on a credit

ruleset s : L2Slot; b : Beat do
  rule "fill beat sent"
    l2[s].valid & l2_credits > 0 & l2[s].unsent[b]
  ==>
  begin
    assert fill_count < BUFFER "fill beat without a free fill buffer entry";
    l2_credits := l2_credits - 1;
    fill_buffer[fill_count].id := l2[s].id;
    fill_buffer[fill_count].beat := b;
    fill_buffer[fill_count].data := l2[s].line;
    fill_buffer[fill_count].stale := l2[s].stale;
    fill_count := fill_count + 1;
    l2[s].unsent[b] := false;
    if forall k : Beat do !l2[s].unsent[k] endforall then
      free_l2(s);
    endif;
  end;
endruleset;

-- oldest beat written or dropped

rule "fill write"
  fill_count > 0
==>
var head : FillBeat;
var e : EntryId;
begin
  head := fill_buffer[0];
  e := head.id;
  if entries[e].state = FILL & !entries[e].written[head.beat] then
    assert head.data = entries[e].line "fill beat written to the line of its entry";
    assert !head.stale "fill beat of a miss taken before the reset written";
    entries[e].written[head.beat] := true;
    entries[e].data[head.beat] := head.data;
  else
    fill_error := true;
  endif;

  for i : BufferIndex do
    if i + 1 < fill_count then
      fill_buffer[i] := fill_buffer[i + 1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
  credits_owed := credits_owed + 1;
end;

-- credit return, one a cycle

rule "credit returned"
  !clearing & credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  l2_credits := l2_credits + 1;
end;

-- closing tag write

ruleset e : EntryId do
  rule "closing tag write"
    entries[e].state = FILL & all_written(e)
  ==>
  begin
    tag_valid[entries[e].line] := true;
    entries[e].state := REPLAY;
  end;
endruleset;

-- replay of the oldest linked group, entry freed after the last

ruleset e : EntryId do
  rule "replay"
    entries[e].state = REPLAY
  ==>
  var g : Group;
  begin
    assert entries[e].count > 0 "entry closed without a linked group";
    g := entries[e].queue[0];
    assert groups[g].state = LINKED & groups[g].entry = e "group replayed twice or by another entry";
    assert all_written(e) "group replayed before its fourth beat";
    for b : Beat do
      assert entries[e].data[b] = entries[e].line "replay reads the data of another line";
    endfor;
    free_group(g);

    for i : QueueIndex do
      if i + 1 < entries[e].count then
        entries[e].queue[i] := entries[e].queue[i + 1];
      endif;
    endfor;
    entries[e].count := entries[e].count - 1;
    undefine entries[e].queue[entries[e].count];

    if entries[e].count = 0 then
      free_entry(e);
    endif;
  end;
endruleset;

-- eviction by other traffic

ruleset l : Line do
  rule "line evicted"
    tag_valid[l] & !line_entry_exists(l)
  ==>
  begin
    tag_valid[l] := false;
  end;
endruleset;

-- core reset with the L2 end

rule "rst_n"
  !drain
==>
begin
  reset_unit();
  for s : L2Slot do
    if L2_RESET = 2 then
      free_l2(s);
    elsif l2[s].valid then
      l2[s].stale := true;
    endif;
  endfor;
  if L2_RESET >= 1 then
    l2_credits := 0;
  endif;
end;

rule "tag clear ends"
  clearing
==>
begin
  clearing := false;
  credits_owed := BUFFER;
end;

-- no more groups or resets from here on

rule "drain"
  !drain
==>
begin
  drain := true;
end;

-- properties

invariant "credits within the fill buffer"
  l2_credits + credits_owed + fill_count <= BUFFER;

invariant "one live entry a line"
  forall i : EntryId do forall j : EntryId do
    (i != j & live(i) & live(j)) -> entries[i].line != entries[j].line
  endforall endforall;

invariant "linked group listed by a live entry"
  forall g : Group do
    groups[g].state = LINKED ->
      (live(groups[g].entry)
       & exists i : QueueIndex do
           i < entries[groups[g].entry].count & entries[groups[g].entry].queue[i] = g
         endexists)
  endforall;

invariant "no beat in flight for an entry that does not await it"
  L2_RESET != 2 |
  ((forall i : BufferIndex do
      i < fill_count ->
        (entries[fill_buffer[i].id].state = FILL
         & !entries[fill_buffer[i].id].written[fill_buffer[i].beat]
         & entries[fill_buffer[i].id].line = fill_buffer[i].data)
    endforall)
   & (forall s : L2Slot do
        l2[s].valid ->
          (entries[l2[s].id].state = FILL
           & entries[l2[s].id].line = l2[s].line
           & forall b : Beat do l2[s].unsent[b] -> !entries[l2[s].id].written[b] endforall)
      endforall));

invariant "no beat dropped under the link rule"
  L2_RESET != 2 | !fill_error;

liveness "every entry freed and every group replayed"
  drain
  & (forall e : EntryId do !live(e) endforall)
  & (forall g : Group do groups[g].state = IDLE endforall)
  & (forall s : L2Slot do !l2[s].valid endforall)
  & fill_count = 0 & miss_count = 0;
