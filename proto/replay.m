const
  NBANK : 2;
  NSET : 2;
  NWAY : 2;
  NLINE : 4;
  NOLINE : 4;
  NLTAG : 4;
  DTAG : 4;
  NOBEAT : 5;
  LINE_BEATS : 4;
  DESC_BEATS : 2;
  FILL_SLOTS : 4;
  NDESC : 2;
  MAXQ : 3;
  MAXG : 4;
  MAXP : 4;
  QUEUE : 3;
  SKID : 2;
  DEPTH : 9;
  MREQ : 3;
  MAX_REPLAYS : 2;
  NSCEN : 3;

type
  scen_t : 0..NSCEN-1;
  bank_t : 0..NBANK-1;
  set_t : 0..NSET-1;
  way_t : 0..NWAY-1;
  line_t : 0..NLINE-1;
  lineopt_t : 0..NLINE;
  ltag_t : 0..NLTAG-1;
  tag_t : 0..NLTAG;
  beat_t : 0..LINE_BEATS-1;
  beats_t : 0..LINE_BEATS;
  desc_t : 0..NDESC-1;
  quad_t : 0..MAXQ-1;
  quads_t : 0..MAXQ;
  group_t : 0..MAXG-1;
  groups_t : 0..MAXG;
  part_t : 0..MAXP-1;
  parts_t : 0..MAXP;
  slot_t : 0..QUEUE-1;
  stage_t : 0..DEPTH-1;
  credit_t : 0..FILL_SLOTS;
  replay_t : 0..MAX_REPLAYS;
  sched_t : enum { RUN, WAIT, REREAD };

  stage_state_t : record
    valid : boolean;
    part : part_t;
    missed : boolean;
    good : boolean;
  end;

  beatmsg_t : record
    tag : tag_t;
    beat : beat_t;
  end;

  way_state_t : record
    valid : boolean;
    line : line_t;
    data : line_t;
    written : beats_t;
  end;

  bank_state_t : record
    way : array [set_t] of array [way_t] of way_state_t;
    lru : array [set_t] of way_t;
    busy : boolean;
    fill_set : set_t;
    fill_way : way_t;
    fill_line : line_t;
    request : lineopt_t;
  end;

  line_entry_t : record
    busy : boolean;
    line : line_t;
    banks : array [bank_t] of boolean;
    arrived : beats_t;
  end;

var
  -- scenario, fixed after the start state
  scen : scen_t;
  nparts : parts_t;
  ngroups : groups_t;
  nquads : quads_t;
  part_group : array [part_t] of group_t;
  part_need : array [part_t] of array [bank_t] of lineopt_t;
  group_quad : array [group_t] of quad_t;
  quad_first_group : array [quad_t] of group_t;
  quad_last_group : array [quad_t] of group_t;
  quad_last_part : array [quad_t] of part_t;
  quad_desc : array [quad_t] of desc_t;

  -- shader request, request input and descriptor cache
  req_valid : boolean;
  accepted : quads_t;
  held : boolean;
  held_quad : quad_t;
  desc_valid : array [desc_t] of boolean;
  desc_busy : boolean;
  desc_index : desc_t;
  desc_arrived : 0..DESC_BEATS;

  -- expander and tap queue
  expanding : boolean;
  expand_quad : quad_t;
  queue : array [slot_t] of group_t;
  written : groups_t;
  freed : groups_t;

  -- conflict scheduler and bank pipeline
  issue : parts_t;
  sched : sched_t;
  pipe : array [stage_t] of stage_state_t;
  bank : array [bank_t] of bank_state_t;

  -- miss unit, memory side and fill buffer
  entry : array [ltag_t] of line_entry_t;
  mreq : array [0..MREQ-1] of tag_t;
  mreqs : 0..MREQ;
  mem_left : array [tag_t] of beats_t;
  mem_credits : credit_t;
  fill : array [0..FILL_SLOTS-1] of beatmsg_t;
  fills : 0..FILL_SLOTS;
  owed : credit_t;
  dropped : 0..1;

  -- accumulators and result skid buffer
  retire : parts_t;
  replays : replay_t;
  rewind : boolean;
  rewind_part : part_t;
  skid : array [0..SKID-1] of quad_t;
  skids : 0..SKID;
  taken : quads_t;

function line_set(l : line_t) : set_t;
begin
  if l = 2 then return 1; else return 0; end;
end;

function part_quad(p : part_t) : quad_t;
begin
  return group_quad[part_group[p]];
end;

function last_of_quad(p : part_t) : boolean;
begin
  return quad_last_part[part_quad(p)] = p;
end;

function any_fill_busy() : boolean;
begin
  return exists b : bank_t do bank[b].busy endexists;
end;

function done() : boolean;
begin
  return taken = nquads;
end;

-- scenario tables
procedure add_part(q : quad_t; new_group : boolean; l0 : lineopt_t; l1 : lineopt_t);
begin
  if new_group then
    group_quad[ngroups] := q;
    if nquads = q then
      quad_first_group[q] := ngroups;
      nquads := nquads + 1;
    end;
    quad_last_group[q] := ngroups;
    ngroups := ngroups + 1;
  end;
  part_group[nparts] := ngroups - 1;
  part_need[nparts][0] := l0;
  part_need[nparts][1] := l1;
  quad_last_part[q] := nparts;
  nparts := nparts + 1;
end;

procedure load_scenario(s : scen_t);
begin
  scen := s;
  nparts := 0;
  ngroups := 0;
  nquads := 0;
  undefine part_group;
  undefine part_need;
  undefine group_quad;
  undefine quad_first_group;
  undefine quad_last_group;
  undefine quad_last_part;
  undefine quad_desc;
  if s = 0 then
    -- both banks miss one line, then two lines at once, then reuse of the first entry
    add_part(0, true, 0, 0);
    add_part(0, true, 1, 2);
    add_part(1, true, 2, 0);
    add_part(2, true, 1, NOLINE);
    quad_desc[0] := 0;
    quad_desc[1] := 1;
    quad_desc[2] := 0;
  elsif s = 1 then
    -- three groups thrash set 0 in both banks
    add_part(0, true, 0, 1);
    add_part(0, true, 1, 3);
    add_part(0, true, 3, 0);
    quad_desc[0] := 0;
  else
    -- one group needs three lines of set 0 in bank 0
    add_part(0, true, 0, 2);
    add_part(0, false, 1, NOLINE);
    add_part(0, false, 3, 2);
    add_part(1, true, 0, NOLINE);
    quad_desc[0] := 0;
    quad_desc[1] := 1;
  end;
end;

procedure reset_core();
begin
  req_valid := false;
  accepted := 0;
  held := false;
  undefine held_quad;
  for d : desc_t do desc_valid[d] := false; end;
  desc_busy := false;
  undefine desc_index;
  undefine desc_arrived;

  expanding := false;
  undefine expand_quad;
  undefine queue;
  written := 0;
  freed := 0;

  issue := 0;
  sched := RUN;
  for i : stage_t do
    undefine pipe[i];
    pipe[i].valid := false;
  end;
  for b : bank_t do
    undefine bank[b];
    for s : set_t do
      for w : way_t do
        bank[b].way[s][w].valid := false;
      end;
      bank[b].lru[s] := 0;
    end;
    bank[b].busy := false;
    bank[b].request := NOLINE;
  end;

  for t : ltag_t do
    undefine entry[t];
    entry[t].busy := false;
  end;
  undefine mreq;
  mreqs := 0;
  for t : tag_t do mem_left[t] := 0; end;
  mem_credits := 0;
  undefine fill;
  fills := 0;
  owed := FILL_SLOTS;
  dropped := 0;

  retire := 0;
  replays := 0;
  rewind := false;
  undefine rewind_part;
  undefine skid;
  skids := 0;
  taken := 0;
end;

procedure return_credit();
begin
  if owed = FILL_SLOTS then error "credit overflow"; end;
  owed := owed + 1;
end;

procedure push_mreq(t : tag_t);
begin
  if mreqs = MREQ then error "memory request queue overflow"; end;
  mreq[mreqs] := t;
  mreqs := mreqs + 1;
end;

procedure check_first_entry(p : part_t);
var q : quad_t; g : group_t;
begin
  q := part_quad(p);
  g := quad_first_group[q];
  if isundefined(queue[g % QUEUE]) then
    error "first entry of the quad is gone";
  elsif queue[g % QUEUE] != g then
    error "first entry of the quad was overwritten";
  end;
end;

-- accumulators, on the part leaving the last stage
procedure accumulate(e : stage_state_t; skid_full : boolean);
var q : quad_t;
begin
  if !e.valid then return; end;
  if e.part != retire then
    if e.part < retire then error "part out of order or repeated"; end;
    return;
  end;
  if e.missed | (last_of_quad(e.part) & skid_full) then
    if rewind then error "second rewind before the first was taken"; end;
    rewind := true;
    rewind_part := e.part;
    if e.missed then
      if replays = MAX_REPLAYS then error "part replayed too often"; end;
      replays := replays + 1;
    end;
    return;
  end;
  if !e.good then error "part retired with the wrong line"; end;
  replays := 0;
  retire := retire + 1;
  if last_of_quad(e.part) then
    q := part_quad(e.part);
    if skids = SKID then error "result lost in a full skid buffer"; end;
    skid[skids] := q;
    skids := skids + 1;
    for g : group_t do
      if g >= freed & g <= quad_last_group[q] then undefine queue[g % QUEUE]; end;
    end;
    freed := quad_last_group[q] + 1;
  end;
end;

-- fill buffer writes its oldest beat into the banks that asked
procedure write_fill(var writing : array [bank_t] of boolean);
var m : beatmsg_t; s : set_t; w : way_t; l : line_t;
begin
  if fills = 0 then return; end;
  m := fill[0];
  for i : 0..FILL_SLOTS-2 do
    if i + 1 < fills then fill[i] := fill[i + 1]; else undefine fill[i]; end;
  end;
  undefine fill[FILL_SLOTS - 1];
  fills := fills - 1;
  return_credit();

  if m.tag = DTAG then
    if m.beat = DESC_BEATS - 1 then
      desc_valid[desc_index] := true;
      desc_busy := false;
      undefine desc_index;
      undefine desc_arrived;
    end;
    return;
  end;

  l := entry[m.tag].line;
  for b : bank_t do
    if entry[m.tag].banks[b] then
      if !bank[b].busy | bank[b].fill_line != l then
        error "fill beat for a bank that did not ask";
      end;
      writing[b] := true;
      s := bank[b].fill_set;
      w := bank[b].fill_way;
      if bank[b].way[s][w].valid then error "fill into a valid way"; end;
      if m.beat = 0 then
        bank[b].way[s][w].data := l;
      elsif bank[b].way[s][w].written != m.beat | bank[b].way[s][w].data != l then
        error "fill beats mixed in one way";
      end;
      bank[b].way[s][w].written := m.beat + 1;
      if m.beat = LINE_BEATS - 1 then
        -- tag written on the last beat
        bank[b].way[s][w].valid := true;
        bank[b].way[s][w].line := l;
        bank[b].lru[s] := 1 - w;
        bank[b].busy := false;
        undefine bank[b].fill_set;
        undefine bank[b].fill_way;
        undefine bank[b].fill_line;
      end;
    end;
  end;
  if m.beat = LINE_BEATS - 1 then
    undefine entry[m.tag];
    entry[m.tag].busy := false;
  end;
end;

-- lookup of a part in one bank in its issue cycle
procedure lookup(b : bank_t; p : part_t; head : boolean; writing : boolean;
                 var missed : boolean; var good : boolean);
var l : lineopt_t; s : set_t; hit : boolean; w : way_t;
begin
  l := part_need[p][b];
  if l = NOLINE then return; end;
  s := line_set(l);
  hit := false;
  for v : way_t do
    if bank[b].way[s][v].valid & bank[b].way[s][v].line = l then
      hit := true;
      w := v;
    end;
  end;
  if hit & !writing then
    if bank[b].way[s][w].data != l | bank[b].way[s][w].written != LINE_BEATS then
      good := false;
    end;
    bank[b].lru[s] := 1 - w;
    return;
  end;
  missed := true;
  if head & writing then error "head part lost to a fill write"; end;
  if !hit & head then
    if bank[b].busy then error "second fill request in one bank"; end;
    w := bank[b].lru[s];
    bank[b].way[s][w].valid := false;
    undefine bank[b].way[s][w].line;
    undefine bank[b].way[s][w].data;
    bank[b].way[s][w].written := 0;
    bank[b].busy := true;
    bank[b].fill_set := s;
    bank[b].fill_way := w;
    bank[b].fill_line := l;
    bank[b].request := l;
  end;
end;

-- miss unit takes the requests that the banks raised in earlier cycles
procedure take_requests();
var l : line_t; merged : boolean; found : boolean; t : ltag_t;
begin
  for b : bank_t do
    if bank[b].request != NOLINE then
      l := bank[b].request;
      bank[b].request := NOLINE;
      merged := false;
      for u : ltag_t do
        if !merged & entry[u].busy & entry[u].line = l & entry[u].arrived = 0 then
          entry[u].banks[b] := true;
          merged := true;
        end;
      end;
      if !merged then
        found := false;
        for u : ltag_t do
          if !found & !entry[u].busy then
            found := true;
            t := u;
          end;
        end;
        if !found then error "no free line tag"; end;
        entry[t].busy := true;
        entry[t].line := l;
        for k : bank_t do entry[t].banks[k] := k = b; end;
        entry[t].arrived := 0;
        push_mreq(t);
      end;
    end;
  end;
end;

procedure receive_beat(t : tag_t);
var m : beatmsg_t; expected : boolean;
begin
  m.tag := t;
  if t = DTAG then
    m.beat := DESC_BEATS - mem_left[t];
  else
    m.beat := LINE_BEATS - mem_left[t];
  end;
  mem_left[t] := mem_left[t] - 1;
  mem_credits := mem_credits - 1;

  if fills = FILL_SLOTS then error "fill beat without a credit"; end;
  if t = DTAG then
    expected := desc_busy & desc_arrived < DESC_BEATS;
    if expected then desc_arrived := desc_arrived + 1; end;
  else
    expected := entry[t].busy & entry[t].arrived < LINE_BEATS;
    if expected then
      if m.beat != entry[t].arrived then error "line beats out of order"; end;
      entry[t].arrived := entry[t].arrived + 1;
    end;
  end;
  if expected then
    fill[fills] := m;
    fills := fills + 1;
  else
    dropped := 1;
    return_credit();
  end;
end;

ruleset s : scen_t do
  startstate "reset"
  begin
    load_scenario(s);
    reset_core();
  end;
end;

ruleset present : boolean do
ruleset take : boolean do
ruleset mem_ready : boolean do
ruleset send : 0..NOBEAT do
  rule "clock"
    !done()
    & (present -> !req_valid & accepted < nquads)
    & (take -> skids > 0)
    & (mem_ready -> mreqs > 0)
    & (send = NOBEAT | (mem_left[send] > 0 & mem_credits > 0))
  ==>
  var
    was_rewind : boolean;
    was_busy : boolean;
    was_skid_full : boolean;
    was_head : boolean;
    was_freed : groups_t;
    was_expanding : boolean;
    writing : array [bank_t] of boolean;
    e : stage_state_t;
    t : tag_t;
  begin
    was_rewind := rewind;
    was_busy := any_fill_busy();
    was_skid_full := skids = SKID;
    was_head := issue = retire;
    was_freed := freed;
    was_expanding := expanding;

    -- accumulators
    accumulate(pipe[DEPTH - 1], was_skid_full);
    for i : 0..DEPTH-2 do
      pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i];
    end;
    undefine pipe[0];
    pipe[0].valid := false;

    -- shader takes a result
    if take then
      if skid[0] != taken then error "result out of request order"; end;
      for i : 0..SKID-2 do
        if i + 1 < skids then skid[i] := skid[i + 1]; else undefine skid[i]; end;
      end;
      undefine skid[SKID - 1];
      skids := skids - 1;
      taken := taken + 1;
    end;

    -- fill write, then the requests that banks raised earlier
    for b : bank_t do writing[b] := false; end;
    write_fill(writing);
    take_requests();

    -- scheduler
    if was_rewind then
      issue := rewind_part;
      sched := WAIT;
      rewind := false;
      undefine rewind_part;
    elsif sched = WAIT then
      if !was_busy then sched := REREAD; end;
    elsif sched = REREAD then
      -- the expander reads the quad's first entry again before the reissue
      check_first_entry(issue);
      sched := RUN;
    elsif issue < nparts then
      if part_group[issue] < written then
        check_first_entry(issue);
        if isundefined(queue[part_group[issue] % QUEUE]) then
          error "tap group entry is gone";
        elsif queue[part_group[issue] % QUEUE] != part_group[issue] then
          error "tap group entry was overwritten";
        end;
        e.valid := true;
        e.part := issue;
        e.missed := false;
        e.good := true;
        for b : bank_t do
          lookup(b, issue, was_head, writing[b], e.missed, e.good);
        end;
        pipe[0] := e;
        issue := issue + 1;
      end;
    end;

    -- expander writes one group a cycle
    if was_expanding & written - was_freed < QUEUE then
      queue[written % QUEUE] := written;
      written := written + 1;
      if written > quad_last_group[expand_quad] then
        expanding := false;
        undefine expand_quad;
      end;
    end;

    -- request input and descriptor lookup
    if held & desc_valid[quad_desc[held_quad]] & !was_expanding then
      expanding := true;
      expand_quad := held_quad;
      held := false;
      undefine held_quad;
    end;
    if req_valid & !held & !desc_busy then
      req_valid := false;
      held := true;
      held_quad := accepted;
      accepted := accepted + 1;
      if !desc_valid[quad_desc[held_quad]] then
        -- descriptor miss stops the request input
        desc_busy := true;
        desc_index := quad_desc[held_quad];
        desc_arrived := 0;
        push_mreq(DTAG);
      end;
    end;
    if present then req_valid := true; end;

    -- memory side: a beat for an earlier request, then the request handshake
    if send != NOBEAT then receive_beat(send); end;
    if mem_ready then
      t := mreq[0];
      for i : 0..MREQ-2 do
        if i + 1 < mreqs then mreq[i] := mreq[i + 1]; else undefine mreq[i]; end;
      end;
      undefine mreq[MREQ - 1];
      mreqs := mreqs - 1;
      if mem_left[t] != 0 then error "tag reused before its last beat"; end;
      if t = DTAG then mem_left[t] := DESC_BEATS; else mem_left[t] := LINE_BEATS; end;
    end;

    -- one credit a cycle
    if owed > 0 then
      if mem_credits = FILL_SLOTS then error "credit overflow"; end;
      owed := owed - 1;
      mem_credits := mem_credits + 1;
    end;
  end;
end;
end;
end;
end;

rule "next run"
  done()
==>
begin
  reset_core();
end;

invariant "credits conserved"
  mem_credits + owed + fills = FILL_SLOTS;

invariant "one fill per bank and tag"
  forall b : bank_t do
    bank[b].busy ->
      (bank[b].request = bank[b].fill_line
       | exists t : ltag_t do
           entry[t].busy & entry[t].line = bank[b].fill_line & entry[t].banks[b]
         endexists)
  endforall;

invariant "line held in one way"
  forall b : bank_t do forall s : set_t do
    !(bank[b].way[s][0].valid & bank[b].way[s][1].valid
      & bank[b].way[s][0].line = bank[b].way[s][1].line)
  endforall endforall;

invariant "no beat dropped"
  dropped = 0;

invariant "retire stays behind issue"
  retire <= issue;

liveness "every result returns"
  done();
