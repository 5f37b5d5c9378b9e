-- Read return path, cycle by cycle

const
  NM: 2;
  NL: 2;
  NT: 4;
  LIMIT: 2;
  DEPTH: 4;
  HOLDOFF: 6;
  STARVE_MAX: 6;
  -- The sch_rready drop only withholds a return, which the scheduler may
  -- do anyway, so safety and drain checks run without it. The starvation
  -- check needs the drop logic and runs as its own configuration, with
  -- noc_rready held high.
  STARVE_CHECK: false;
  -- The latency bound check tracks which beats are timed, which multiplies
  -- the states, so the starvation configuration turns it off.
  CHECK_BOUND: true;
  SHORT_MASTER_1: true;
  STALL_MAX: 8;

type
  master_t: 0..NM-1;
  line_t: 0..NL-1;
  beat_t: 0..1;
  tag_t: scalarset(NT);
  token_t: 0..7;
  slot_t: 0..DEPTH-1;
  count_t: 0..LIMIT;
  fill_t: 0..DEPTH+1;

  pos_rec: record
    line: line_t;
    beat: beat_t;
  end;

  -- A beat in the north band. The line and beat fields are kept for the
  -- checks only; the hardware carries them in the ROB address alone.
  beat_rec: record
    valid: boolean;
    master: master_t;
    line: line_t;
    beat: beat_t;
    last: boolean;
    id: token_t;
    resp: token_t;
    data: token_t;
    bound: boolean;
  end;

  port_rec: record
    valid: boolean;
    tag: tag_t;
    last: boolean;
    resp: token_t;
    data: token_t;
    bound: boolean;
  end;

  tag_rec: record
    busy: boolean;
    done: boolean;
    master: master_t;
    line: line_t;
    len: beat_t;
    id: token_t;
    next: beat_t;
  end;

  side_rec: record
    len: beat_t;
    id: token_t;
    resp: array [beat_t] of token_t;
    present: array [beat_t] of boolean;
  end;

  ghost_rec: record
    alloc: boolean;
    len: beat_t;
    id: token_t;
    accepted: array [beat_t] of boolean;
    in_order: array [beat_t] of boolean;
    data: array [beat_t] of token_t;
    resp: array [beat_t] of token_t;
  end;

var
  -- admission and tag table
  count: array [master_t] of count_t;
  tail: array [master_t] of line_t;
  tags: array [tag_t] of tag_rec;

  -- south stages
  port: port_rec;
  lookup: beat_rec;

  -- north band and banks
  head: array [master_t] of pos_rec;
  side: array [master_t] of array [line_t] of side_rec;
  rob: array [master_t] of array [line_t] of array [beat_t] of token_t;
  rd_out: array [master_t] of token_t;
  selected: array [master_t] of boolean;
  mstage: beat_rec;
  tstage: beat_rec;
  hold: beat_rec;
  wstage: beat_rec;
  queue: array [slot_t] of beat_rec;
  rr: master_t;
  lane_wait: 0..2;
  skip: array [master_t] of 0..2;
  holdoff: 0..HOLDOFF;
  drop_q: boolean;
  drop_cross: boolean;
  sch_rready: boolean;
  low1: boolean;
  low2: boolean;

  -- scoreboard
  expect: array [master_t] of pos_rec;
  ghost: array [master_t] of array [line_t] of ghost_rec;
  starve: array [master_t] of 0..STARVE_MAX;
  stall: 0..STALL_MAX;

function next_pos(p: pos_rec; len: beat_t): pos_rec;
var r: pos_rec;
begin
  if p.beat = 0 & len = 1 then
    r.line := p.line;
    r.beat := 1;
  else
    r.line := (p.line + 1) % NL;
    r.beat := 0;
  endif;
  return r;
end;

-- Master 1 issues one-beat reads only in the main configuration, which
-- keeps it under five minutes; master 0 issues both lengths.
function longest(m: master_t): beat_t;
begin
  return (m = 0 | !SHORT_MASTER_1) ? 1 : 0;
end;

procedure empty_beat(var b: beat_rec);
begin
  undefine b;
  b.valid := false;
end;

procedure end_bound(var b: beat_rec; ready: boolean);
begin
  if b.valid & !ready then
    b.bound := false;
  endif;
end;

startstate
begin
  for m: master_t do
    count[m] := 0;
    tail[m] := 0;
    head[m].line := 0;
    head[m].beat := 0;
    expect[m].line := 0;
    expect[m].beat := 0;
    selected[m] := false;
    undefine rd_out[m];
    skip[m] := 0;
    starve[m] := 0;
    for l: line_t do
      undefine side[m][l];
      undefine ghost[m][l];
      ghost[m][l].alloc := false;
      for b: beat_t do
        side[m][l].present[b] := false;
        undefine rob[m][l][b];
      endfor;
    endfor;
  endfor;
  for t: tag_t do
    undefine tags[t];
    tags[t].busy := false;
  endfor;
  undefine port;
  port.valid := false;
  empty_beat(lookup);
  empty_beat(mstage);
  empty_beat(tstage);
  empty_beat(hold);
  empty_beat(wstage);
  for s: slot_t do
    empty_beat(queue[s]);
  endfor;
  rr := NM - 1;
  lane_wait := 0;
  holdoff := 0;
  drop_q := false;
  drop_cross := false;
  sch_rready := true;
  low1 := false;
  low2 := false;
  stall := 0;
end;

-- One clock edge. The environment picks noc_rready, the beat the scheduler
-- returns (any outstanding tag, or none) and the read that is admitted,
-- with any free tag.
procedure edge(ready: boolean; ret: boolean; rtag: tag_t; admit: boolean;
               amaster: master_t; alen: beat_t; atag: tag_t);

var
  dep: boolean;
  occ: fill_t;
  q: fill_t;
  pos: fill_t;
  kept: fill_t;
  busy: array [master_t] of boolean;
  holding: array [master_t] of boolean;
  writing: array [master_t] of boolean;
  eligible: array [master_t] of boolean;
  complete: array [master_t] of boolean;
  prio: boolean;
  h_cand: boolean;
  lane_cand: boolean;
  lane_go: boolean;
  t_go: boolean;
  h_go: boolean;
  lm: master_t;
  match: boolean;
  ready_m: boolean;
  bypass: boolean;
  h_free: boolean;
  to_hold: boolean;
  to_rob: boolean;
  m_free: boolean;
  m_go: boolean;
  granted: boolean;
  grant: master_t;
  chain: token_t;
  drivers: 0..NM;
  shifted: array [slot_t] of beat_rec;
  lane: beat_rec;
  arrive: beat_rec;
  hp: pos_rec;
  p: pos_rec;
  delivered: boolean;
  dm: master_t;
  accept: boolean;
  in_order: boolean;
  rm: master_t;
  rline: line_t;
  aline: line_t;
  aid: token_t;
  rresp: token_t;
  rdata: token_t;
  line: line_t;
  drop_now: boolean;
  waiting: boolean;
begin
  -- decode the output queue
  dep := queue[0].valid & ready;
  occ := 0;
  for s: slot_t do
    if queue[s].valid then
      occ := occ + 1;
    endif;
  endfor;
  -- decisions assume a delivery when noc_rready was high at the last edge;
  -- the fourth entry takes the beat that enters when the guess is wrong
  q := occ - ((queue[0].valid & !low1) ? 1 : 0);
  kept := occ - (dep ? 1 : 0);

  -- collect per-master state
  for m: master_t do
    busy[m] := (mstage.valid & mstage.master = m) | (tstage.valid & tstage.master = m);
    holding[m] := hold.valid & hold.master = m;
    writing[m] := wstage.valid & wstage.master = m;
  endfor;

  -- choose the retire lane, a ready held beat first
  prio := low1 | low2;
  h_cand := false;
  if hold.valid then
    h_cand := !busy[hold.master];
  endif;
  lane_cand := tstage.valid | h_cand;
  lane_go := lane_cand & (q <= 1 | (q = 2 & (!lookup.valid | prio)));
  t_go := tstage.valid & !h_cand & lane_go;
  h_go := h_cand & lane_go;

  -- decide the arriving beat
  match := false;
  ready_m := false;
  if lookup.valid then
    lm := lookup.master;
    match := lookup.line = head[lm].line & lookup.beat = head[lm].beat;
    ready_m := !busy[lm] & !holding[lm];
  endif;
  pos := q + (lane_go ? 1 : 0);
  bypass := match & ready_m & pos <= 2;
  h_free := !hold.valid | h_go;
  to_hold := match & !bypass & h_free;
  to_rob := lookup.valid & !bypass & !to_hold;

  -- arbitrate ROB reads
  for m: master_t do
    hp := head[m];
    eligible[m] := side[m][hp.line].present[hp.beat] & !writing[m] & !holding[m];
    complete[m] := false;
    if side[m][hp.line].present[hp.beat] then
      complete[m] := hp.beat = 1 | side[m][hp.line].len = 0 | side[m][hp.line].present[1];
    endif;
  endfor;
  m_free := !mstage.valid | !tstage.valid | (occ <= 1 & !h_cand);
  granted := false;
  if m_free then
    for k := 1 to NM do
      if !granted & eligible[(rr + k) % NM] then
        granted := true;
        grant := (rr + k) % NM;
      endif;
    endfor;
  endif;
  m_go := mstage.valid & (!tstage.valid | t_go);
  assert !mstage.valid | !granted | m_go "read issued into a stalled stage";

  -- read the merge at the corridor top
  if m_go then
    drivers := 0;
    for m: master_t do
      if selected[m] then
        drivers := drivers + 1;
        chain := rd_out[m];
      endif;
    endfor;
    assert drivers = 1 "read merge has more or less than one driver";
  endif;

  -- deliver on noc_r
  delivered := false;
  if dep then
    delivered := true;
    dm := queue[0].master;
    line := queue[0].line;
    assert queue[0].line = expect[dm].line & queue[0].beat = expect[dm].beat "beat out of order";
    assert queue[0].data = ghost[dm][line].data[queue[0].beat] "wrong data";
    assert queue[0].resp = ghost[dm][line].resp[queue[0].beat] "wrong response";
    assert queue[0].id = ghost[dm][line].id "wrong read ID";
    assert queue[0].last = (queue[0].beat = ghost[dm][line].len) "wrong last flag";
    expect[dm] := next_pos(expect[dm], ghost[dm][line].len);
    if queue[0].last then
      assert !side[dm][line].present[0] & !side[dm][line].present[1] "retired line still in the ROB";
      count[dm] := count[dm] - 1;
      undefine ghost[dm][line];
      ghost[dm][line].alloc := false;
      undefine side[dm][line].len;
      undefine side[dm][line].id;
      undefine side[dm][line].resp;
    endif;
  endif;

  -- shift the output queue and append
  for s: slot_t do
    if dep then
      if s < DEPTH - 1 then
        shifted[s] := queue[s + 1];
      else
        empty_beat(shifted[s]);
      endif;
    else
      shifted[s] := queue[s];
    endif;
  endfor;
  if h_go then
    lane := hold;
  elsif t_go then
    lane := tstage;
  endif;
  if lookup.valid then
    arrive := lookup;
    arrive.bound := lookup.bound & ready;
  endif;
  if lane_go then
    assert kept <= DEPTH - 1 "retire lane overflows the queue";
    shifted[kept] := lane;
  endif;
  if bypass then
    assert kept + (lane_go ? 1 : 0) <= DEPTH - 1 "bypass overflows the queue";
    assert !arrive.bound | kept + (lane_go ? 1 : 0) <= 2 "next-in-order beat behind three";
    shifted[kept + (lane_go ? 1 : 0)] := arrive;
  endif;
  for s: slot_t do
    end_bound(shifted[s], ready);
  endfor;
  queue := shifted;

  -- move the ROB read pipeline
  if m_go then
    tstage := mstage;
    tstage.data := chain;
    for m: master_t do
      if selected[m] & !(granted & grant = m) then
        undefine rd_out[m];
      endif;
    endfor;
  elsif t_go then
    empty_beat(tstage);
  endif;
  if granted then
    hp := head[grant];
    mstage.valid := true;
    mstage.master := grant;
    mstage.line := hp.line;
    mstage.beat := hp.beat;
    mstage.id := side[grant][hp.line].id;
    mstage.resp := side[grant][hp.line].resp[hp.beat];
    mstage.last := hp.beat = side[grant][hp.line].len;
    mstage.bound := false;
    undefine mstage.data;
    rd_out[grant] := rob[grant][hp.line][hp.beat];
    undefine rob[grant][hp.line][hp.beat];
    for m: master_t do
      selected[m] := (m = grant);
    endfor;
    side[grant][hp.line].present[hp.beat] := false;
    head[grant] := next_pos(hp, side[grant][hp.line].len);
    rr := grant;
  elsif m_go then
    empty_beat(mstage);
  endif;

  -- write the ROB, the write always wins
  if wstage.valid then
    assert !(granted & grant = wstage.master) "ROB read and write in one cycle";
    rob[wstage.master][wstage.line][wstage.beat] := wstage.data;
    side[wstage.master][wstage.line].present[wstage.beat] := true;
    side[wstage.master][wstage.line].resp[wstage.beat] := wstage.resp;
  endif;
  if to_rob then
    assert !arrive.bound "next-in-order beat sent to the ROB";
    wstage := arrive;
    wstage.bound := false;
    undefine wstage.last;
    undefine wstage.id;
  else
    empty_beat(wstage);
  endif;

  -- hold a beat that would pass reads in flight
  if to_hold then
    assert !arrive.bound "next-in-order beat held";
    hold := arrive;
    hold.bound := false;
  elsif h_go then
    empty_beat(hold);
  endif;

  -- advance the head of a dispatched arrival
  if bypass | to_hold then
    assert !(granted & grant = lm) "two dispatches for one master";
    head[lm] := next_pos(head[lm], side[lm][head[lm].line].len);
  endif;

  -- look up the tag
  if port.valid then
    assert tags[port.tag].busy "beat for a free tag";
    lookup.valid := true;
    lookup.master := tags[port.tag].master;
    lookup.line := tags[port.tag].line;
    lookup.beat := (tags[port.tag].len = 1 & port.last) ? 1 : 0;
    lookup.last := tags[port.tag].len = 0 | port.last;
    lookup.id := tags[port.tag].id;
    lookup.resp := port.resp;
    lookup.data := port.data;
    lookup.bound := port.bound;
    end_bound(lookup, ready);
  else
    empty_beat(lookup);
  endif;

  -- admit a read
  if admit then
    aline := tail[amaster];
    aid := aline;
    assert !ghost[amaster][aline].alloc "line allocated twice";
    assert !side[amaster][aline].present[0] & !side[amaster][aline].present[1] "stale ROB presence";
    side[amaster][aline].len := alen;
    side[amaster][aline].id := aid;
    ghost[amaster][aline].alloc := true;
    ghost[amaster][aline].len := alen;
    ghost[amaster][aline].id := aid;
    for b: beat_t do
      ghost[amaster][aline].accepted[b] := false;
      ghost[amaster][aline].in_order[b] := false;
    endfor;
    tail[amaster] := (aline + 1) % NL;
    count[amaster] := count[amaster] + 1;
  endif;

  -- free the tag of a last beat after its lookup
  if port.valid & port.last then
    undefine tags[port.tag];
    tags[port.tag].busy := false;
  endif;

  -- accept a beat on sch_r
  accept := ret;
  if accept then
    rm := tags[rtag].master;
    rdata := rm * 4 + tags[rtag].line * 2 + tags[rtag].next;
    rresp := rdata;
    rline := tags[rtag].line;
    hp.line := rline;
    hp.beat := tags[rtag].next;
    in_order := CHECK_BOUND;
    p := expect[rm];
    while !(p.line = hp.line & p.beat = hp.beat) do
      in_order := in_order & ghost[rm][p.line].accepted[p.beat] & ghost[rm][p.line].in_order[p.beat];
      p := next_pos(p, ghost[rm][p.line].len);
    endwhile;
    ghost[rm][rline].accepted[hp.beat] := true;
    ghost[rm][rline].in_order[hp.beat] := in_order & ready;
    ghost[rm][rline].data[hp.beat] := rdata;
    ghost[rm][rline].resp[hp.beat] := rresp;
    port.valid := true;
    port.tag := rtag;
    port.last := hp.beat = tags[rtag].len;
    port.resp := rresp;
    port.data := rdata;
    port.bound := in_order & ready;
    if port.last then
      tags[rtag].done := true;
    else
      tags[rtag].next := 1;
    endif;
  else
    undefine port;
    port.valid := false;
  endif;

  -- enter the admitted read's tag
  if admit then
    tags[atag].busy := true;
    tags[atag].done := false;
    tags[atag].master := amaster;
    tags[atag].line := aline;
    tags[atag].len := alen;
    tags[atag].id := aid;
    tags[atag].next := 0;
  endif;

  -- request a sch_rready drop for a starved retirement
  drop_now := STARVE_CHECK & holdoff = 0 & (lane_wait = 2 | exists m: master_t do skip[m] = 2 endexists);
  if STARVE_CHECK & lane_cand & !lane_go then
    if lane_wait < 2 then
      lane_wait := lane_wait + 1;
    endif;
  else
    lane_wait := 0;
  endif;
  for m: master_t do
    if !STARVE_CHECK | (granted & grant = m) | !complete[m] then
      skip[m] := 0;
    elsif writing[m] & skip[m] < 2 then
      skip[m] := skip[m] + 1;
    endif;
  endfor;
  sch_rready := !drop_cross;
  drop_cross := drop_q;
  drop_q := drop_now;
  if drop_now then
    holdoff := HOLDOFF;
  elsif holdoff > 0 then
    holdoff := holdoff - 1;
  endif;
  low2 := low1;
  low1 := !ready;

  -- a low noc_rready ends the bound of every beat in flight
  if !ready then
    for m: master_t do
      for l: line_t do
        if ghost[m][l].alloc then
          for b: beat_t do
            ghost[m][l].in_order[b] := false;
          endfor;
        endif;
      endfor;
    endfor;
  endif;

  -- find a stuck state: with the scheduler quiet and noc_rready high, a
  -- returned head beat must leave within STALL_MAX cycles
  waiting := false;
  for m: master_t do
    p := expect[m];
    if ghost[m][p.line].alloc then
      if ghost[m][p.line].accepted[p.beat] then
        waiting := true;
      endif;
    endif;
  endfor;
  if ready & !ret & !admit & waiting & !delivered then
    assert stall < STALL_MAX "no progress";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- bound the wait of a returned head beat while noc_rready is high
  for m: master_t do
    p := expect[m];
    if !STARVE_CHECK | delivered & dm = m then
      starve[m] := 0;
    elsif ready & ghost[m][p.line].alloc then
      if ghost[m][p.line].accepted[p.beat] then
        assert starve[m] < STARVE_MAX "returned beat starved";
        starve[m] := starve[m] + 1;
      endif;
    endif;
  endfor;
end;

function returnable(t: tag_t): boolean;
begin
  return sch_rready & tags[t].busy & !tags[t].done;
end;

function admissible(m: master_t; t: tag_t; len: beat_t): boolean;
begin
  return count[m] < LIMIT & !tags[t].busy & len <= longest(m);
end;

ruleset ready: boolean; rtag: tag_t; amaster: master_t; alen: beat_t; atag: tag_t do
  rule "return and admit"
    returnable(rtag) & admissible(amaster, atag, alen) & (ready | !STARVE_CHECK)
  ==>
  begin
    edge(ready, true, rtag, true, amaster, alen, atag);
  end;
endruleset;

ruleset ready: boolean; rtag: tag_t do
  rule "return only"
    returnable(rtag) & (ready | !STARVE_CHECK)
  ==>
  begin
    edge(ready, true, rtag, false, 0, 0, rtag);
  end;
endruleset;

ruleset ready: boolean; amaster: master_t; alen: beat_t; atag: tag_t do
  rule "admit only"
    admissible(amaster, atag, alen) & (ready | !STARVE_CHECK)
  ==>
  begin
    edge(ready, false, atag, true, amaster, alen, atag);
  end;
endruleset;

-- The idle edge is fired once per tag value, which symmetry folds together
ruleset ready: boolean; any: tag_t do
  rule "idle"
    ready | !STARVE_CHECK
  ==>
  begin
    edge(ready, false, any, false, 0, 0, any);
  end;
endruleset;


-- Never lose a tag or a line
invariant "count matches lines"
  forall m: master_t do
    count[m] = (ghost[m][0].alloc ? 1 : 0) + (ghost[m][1].alloc ? 1 : 0)
  endforall;
