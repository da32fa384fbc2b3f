const
  NBANK : 2;
  NSET : 2;
  NWAY : 2;
  NLINE : 4;
  NOLINE : 4;
  NLTAG : 4;
  DTAG : 4;
  LINE_BEATS : 4;
  DESC_BEATS : 2;
  FILL_SLOTS : 4;
  NDESC : 2;
  MAXQ : 3;
  MAXG : 4;
  MAXP : 4;
  QUEUE : 3;
  SKID : 2;
  BANK_IN : 2;
  BANK_OUT : 2;
  WIRE : 2;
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
  credit_t : 0..FILL_SLOTS;
  replay_t : 0..MAX_REPLAYS;
  outcome_t : enum { NONE, HIT, MISS };

  issued_t : record
    part : part_t;
    head : boolean;
  end;

  share_t : record
    part : part_t;
    outcome : outcome_t;
    data : line_t;
    whole : boolean;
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
    input : array [0..BANK_IN-1] of issued_t;
    inputs : 0..BANK_IN;
    output : array [0..BANK_OUT-1] of share_t;
    outputs : 0..BANK_OUT;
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

  resets_left : 0..1;

  -- request input and descriptor cache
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

  -- conflict scheduler
  issue : parts_t;
  waiting : boolean;

  -- banks
  bank : array [bank_t] of bank_state_t;

  -- miss unit, memory side and fill buffer
  entry : array [ltag_t] of line_entry_t;
  mreq : array [0..MREQ-1] of tag_t;
  mreqs : 0..MREQ;
  mem_left : array [tag_t] of beats_t;
  mem_credits : credit_t;
  wire : array [0..WIRE-1] of beatmsg_t;
  wires : 0..WIRE;
  fill : array [0..FILL_SLOTS-1] of beatmsg_t;
  fills : 0..FILL_SLOTS;
  owed : credit_t;
  dropped : 0..1;

  -- accumulators and result skid buffer
  retire : parts_t;
  dropping : boolean;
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

-- core reset, shared by the memory partner
procedure reset_core();
begin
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
  waiting := false;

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
    bank[b].inputs := 0;
    bank[b].outputs := 0;
  end;

  for t : ltag_t do
    undefine entry[t];
    entry[t].busy := false;
  end;
  undefine mreq;
  mreqs := 0;
  for t : tag_t do mem_left[t] := 0; end;
  mem_credits := 0;
  undefine wire;
  wires := 0;
  undefine fill;
  fills := 0;
  owed := FILL_SLOTS;
  dropped := 0;

  retire := 0;
  dropping := false;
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

ruleset s : scen_t do
  startstate "reset"
  begin
    load_scenario(s);
    -- the reset is tried in the thrash scenario only, to keep the run short
    if s = 1 then resets_left := 1; else resets_left := 0; end;
    reset_core();
  end;
end;

rule "core reset"
  resets_left > 0 & accepted > 0
==>
begin
  resets_left := 0;
  reset_core();
end;

rule "shader request accepted"
  accepted < nquads & !held & !desc_busy
==>
begin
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

rule "request passes to the expander"
  held & desc_valid[quad_desc[held_quad]] & !expanding
==>
begin
  expanding := true;
  expand_quad := held_quad;
  held := false;
  undefine held_quad;
end;

rule "expander writes a group"
  expanding & written - freed < QUEUE
==>
begin
  if group_quad[written] != expand_quad then error "expander out of step"; end;
  queue[written % QUEUE] := written;
  written := written + 1;
  if written > quad_last_group[expand_quad] then
    expanding := false;
    undefine expand_quad;
  end;
end;

rule "scheduler issues a part"
  !waiting & issue < nparts & part_group[issue] < written
  & bank[0].inputs < BANK_IN & bank[1].inputs < BANK_IN
==>
var g : group_t;
begin
  g := part_group[issue];
  check_first_entry(issue);
  if isundefined(queue[g % QUEUE]) then error "tap group entry is gone"; end;
  if queue[g % QUEUE] != g then error "tap group entry was overwritten"; end;
  for b : bank_t do
    bank[b].input[bank[b].inputs].part := issue;
    bank[b].input[bank[b].inputs].head := issue = retire;
    bank[b].inputs := bank[b].inputs + 1;
  end;
  issue := issue + 1;
end;

rule "scheduler takes a rewind"
  rewind
==>
begin
  issue := rewind_part;
  waiting := true;
  rewind := false;
  undefine rewind_part;
end;

rule "scheduler replays"
  waiting & !any_fill_busy()
==>
begin
  -- the expander reads the quad's first entry again before the reissue
  check_first_entry(issue);
  waiting := false;
end;

ruleset b : bank_t do
  ruleset conflict : boolean do
    rule "bank looks up a part"
      bank[b].inputs > 0 & bank[b].outputs < BANK_OUT & (!conflict | bank[b].busy)
    ==>
    var e : issued_t; l : lineopt_t; s : set_t; r : share_t; hit : boolean; w : way_t;
    begin
      e := bank[b].input[0];
      for i : 0..BANK_IN-2 do
        if i + 1 < bank[b].inputs then bank[b].input[i] := bank[b].input[i + 1]; else undefine bank[b].input[i]; end;
      end;
      undefine bank[b].input[BANK_IN - 1];
      bank[b].inputs := bank[b].inputs - 1;

      l := part_need[e.part][b];
      r.part := e.part;
      r.whole := false;
      r.data := 0;
      if l = NOLINE then
        r.outcome := NONE;
      else
        s := line_set(l);
        hit := false;
        for v : way_t do
          if bank[b].way[s][v].valid & bank[b].way[s][v].line = l then
            hit := true;
            w := v;
          end;
        end;
        if hit & !conflict then
          r.outcome := HIT;
          r.data := bank[b].way[s][w].data;
          r.whole := bank[b].way[s][w].written = LINE_BEATS;
          bank[b].lru[s] := 1 - w;
        else
          r.outcome := MISS;
          if !hit & e.head then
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
      end;
      bank[b].output[bank[b].outputs] := r;
      bank[b].outputs := bank[b].outputs + 1;
    end;
  end;

  rule "miss unit takes a line request"
    bank[b].request != NOLINE
  ==>
  var l : line_t; merged : boolean; found : boolean; t : ltag_t;
  begin
    l := bank[b].request;
    bank[b].request := NOLINE;
    merged := false;
    for u : ltag_t do
      if !merged & entry[u].busy & entry[u].line = l & entry[u].arrived = 0 then
        if entry[u].banks[b] then error "bank asked twice for one line"; end;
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

rule "memory takes a request"
  mreqs > 0
==>
var t : tag_t;
begin
  t := mreq[0];
  for i : 0..MREQ-2 do
    if i + 1 < mreqs then mreq[i] := mreq[i + 1]; else undefine mreq[i]; end;
  end;
  undefine mreq[MREQ - 1];
  mreqs := mreqs - 1;
  if mem_left[t] != 0 then error "tag reused before its last beat"; end;
  if t = DTAG then mem_left[t] := DESC_BEATS; else mem_left[t] := LINE_BEATS; end;
end;

ruleset t : tag_t do
  rule "memory sends a beat"
    mem_left[t] > 0 & mem_credits > 0 & wires < WIRE
  ==>
  begin
    wire[wires].tag := t;
    if t = DTAG then
      wire[wires].beat := DESC_BEATS - mem_left[t];
    else
      wire[wires].beat := LINE_BEATS - mem_left[t];
    end;
    wires := wires + 1;
    mem_left[t] := mem_left[t] - 1;
    mem_credits := mem_credits - 1;
  end;
end;

rule "fill beat arrives"
  wires > 0
==>
var m : beatmsg_t; expected : boolean;
begin
  m := wire[0];
  for i : 0..WIRE-2 do
    if i + 1 < wires then wire[i] := wire[i + 1]; else undefine wire[i]; end;
  end;
  undefine wire[WIRE - 1];
  wires := wires - 1;

  if fills = FILL_SLOTS then error "fill beat without a credit"; end;
  if m.tag = DTAG then
    expected := desc_busy & desc_arrived < DESC_BEATS;
    if expected then
      if m.beat != desc_arrived then error "descriptor beats out of order"; end;
      desc_arrived := desc_arrived + 1;
    end;
  else
    expected := entry[m.tag].busy & entry[m.tag].arrived < LINE_BEATS;
    if expected then
      if m.beat != entry[m.tag].arrived then error "line beats out of order"; end;
      entry[m.tag].arrived := entry[m.tag].arrived + 1;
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

rule "fill buffer writes a beat"
  fills > 0
==>
var m : beatmsg_t; s : set_t; w : way_t; l : line_t;
begin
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
  else
    l := entry[m.tag].line;
    for b : bank_t do
      if entry[m.tag].banks[b] then
        if !bank[b].busy | bank[b].fill_line != l then
          error "fill beat for a bank that did not ask";
        end;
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
end;

rule "credit returned"
  owed > 0
==>
begin
  if mem_credits = FILL_SLOTS then error "credit overflow"; end;
  owed := owed - 1;
  mem_credits := mem_credits + 1;
end;

rule "accumulators take a part"
  bank[0].outputs > 0 & bank[1].outputs > 0
==>
var r : array [bank_t] of share_t; p : part_t; missed : boolean; q : quad_t;
begin
  for b : bank_t do
    r[b] := bank[b].output[0];
    for i : 0..BANK_OUT-2 do
      if i + 1 < bank[b].outputs then bank[b].output[i] := bank[b].output[i + 1]; else undefine bank[b].output[i]; end;
    end;
    undefine bank[b].output[BANK_OUT - 1];
    bank[b].outputs := bank[b].outputs - 1;
  end;
  if r[0].part != r[1].part then error "banks out of step"; end;
  p := r[0].part;

  if p != retire then
    if !dropping | p < retire then error "part out of order or repeated"; end;
  else
    dropping := false;
    missed := exists b : bank_t do r[b].outcome = MISS endexists;
    if missed | (last_of_quad(p) & skids = SKID) then
      if rewind then error "second rewind before the first was taken"; end;
      rewind := true;
      rewind_part := p;
      dropping := true;
      if missed then
        if replays = MAX_REPLAYS then error "part replayed too often"; end;
        replays := replays + 1;
      end;
    else
      for b : bank_t do
        if r[b].outcome = HIT then
          if r[b].data != part_need[p][b] | !r[b].whole then
            error "part retired with the wrong line";
          end;
        elsif part_need[p][b] != NOLINE then
          error "part retired without its line";
        end;
      end;
      replays := 0;
      retire := retire + 1;
      if last_of_quad(p) then
        q := part_quad(p);
        if skids = SKID then error "result lost in a full skid buffer"; end;
        skid[skids] := q;
        skids := skids + 1;
        for g : group_t do
          if g >= freed & g <= quad_last_group[q] then undefine queue[g % QUEUE]; end;
        end;
        freed := quad_last_group[q] + 1;
      end;
    end;
  end;
end;

rule "shader takes a result"
  skids > 0
==>
begin
  if skid[0] != taken then error "result out of request order"; end;
  for i : 0..SKID-2 do
    if i + 1 < skids then skid[i] := skid[i + 1]; else undefine skid[i]; end;
  end;
  undefine skid[SKID - 1];
  skids := skids - 1;
  taken := taken + 1;
end;

rule "next run"
  done()
==>
begin
  reset_core();
end;

invariant "credits conserved"
  mem_credits + owed + wires + fills = FILL_SLOTS;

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
