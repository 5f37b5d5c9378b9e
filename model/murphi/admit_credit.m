-- Admission and south queue credits, cycle by cycle

const
  NM: 2;
  NT: 2;
  DEPTH: 2;
  BDEPTH: 1;
  MAXW: 3;
  STALL_MAX: 8;
  READ: 0;
  WRITE: 1;
  -- Master 0 reads and writes. Master 1 only reads, or only writes in the
  -- second configuration, because reads and writes from both masters ran
  -- past the time limit.
  MASTER_1_WRITES: false;

type
  master_t: 0..NM-1;
  direction_t: 0..1;
  tag_t: 0..NT-1;
  count_t: 0..2;
  credit_t: 0..DEPTH;
  fill_t: 0..DEPTH;
  len_t: 1..2;
  write_t: 0..MAXW;

  ar_rec: record
    valid: boolean;
    master: master_t;
    tag: tag_t;
  end;

  aw_rec: record
    valid: boolean;
    master: master_t;
    len: len_t;
  end;

  w_rec: record
    valid: boolean;
    last: boolean;
  end;

  -- A write as the scheduler sees it
  sched_write_rec: record
    master: master_t;
    len: len_t;
    aw_seen: boolean;
    beats: 0..2;
  end;

var
  -- NoC slices, the head of each channel
  ar_head: aw_rec;
  aw_head: aw_rec;

  -- NoC write bursts in AW order, beats still to send
  noc_burst: array [0..MAXW-1] of len_t;
  noc_bursts: write_t;
  noc_beat: 0..1;
  w_head: w_rec;

  -- admission
  count: array [direction_t] of array [master_t] of count_t;
  below: array [direction_t] of array [master_t] of boolean;
  ar_turn: boolean;
  tag_free: array [tag_t] of boolean;
  staged: array [0..1] of tag_t;
  staged_count: 0..2;
  tag_available: boolean;
  ar_credit: credit_t;
  aw_credit: credit_t;
  w_credit: credit_t;
  ar_credit_ok: boolean;
  aw_credit_ok: boolean;
  w_credit_ok: boolean;
  ar_credit_cross: boolean;
  aw_credit_cross: boolean;
  w_credit_cross: boolean;
  tag_free_cross: ar_rec;
  w_open: write_t;
  noc_wready: boolean;

  -- issue stages and die crossing
  ar_issue: ar_rec;
  aw_issue: aw_rec;
  w_issue: w_rec;
  ar_cross: ar_rec;
  aw_cross: aw_rec;
  w_cross: w_rec;

  -- south queues: store entries and output register
  ar_store: array [0..DEPTH-2] of ar_rec;
  ar_out: ar_rec;
  aw_store: array [0..DEPTH-2] of aw_rec;
  aw_out: aw_rec;
  w_store: array [0..DEPTH-2] of w_rec;
  w_out: w_rec;
  ar_credit_return: boolean;
  aw_credit_return: boolean;
  w_credit_return: boolean;

  -- scheduler and the read return
  sched_read: array [tag_t] of ar_rec;
  rbeat: ar_rec;
  tag_free_pulse: ar_rec;
  returned: array [master_t] of count_t;
  retire: aw_rec;

  -- writes at the scheduler, and the B path
  sched_write: array [0..MAXW-1] of sched_write_rec;
  sched_writes: write_t;
  aw_sent: write_t;
  b_credit: 0..BDEPTH;
  b_credit_cross: boolean;
  b_south: aw_rec;
  b_cross: aw_rec;
  b_queue: 0..BDEPTH;
  b_queue_master: array [0..BDEPTH-1] of master_t;
  b_credit_return: boolean;

  -- scoreboard
  outstanding: array [direction_t] of array [master_t] of count_t;
  w_beats_owed: 0..2 * MAXW;
  tag_used: array [tag_t] of boolean;
  stall: 0..STALL_MAX;

function limit(m: master_t): count_t;
begin
  return m + 1;
end;

function fill_of_ar(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH-2 do
    if ar_store[i].valid then
      n := n + 1;
    endif;
  endfor;
  if ar_out.valid then
    n := n + 1;
  endif;
  return n;
end;

function fill_of_aw(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH-2 do
    if aw_store[i].valid then
      n := n + 1;
    endif;
  endfor;
  if aw_out.valid then
    n := n + 1;
  endif;
  return n;
end;

function fill_of_w(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: 0..DEPTH-2 do
    if w_store[i].valid then
      n := n + 1;
    endif;
  endfor;
  if w_out.valid then
    n := n + 1;
  endif;
  return n;
end;

function sched_reads(): 0..NT;
var n: 0..NT;
begin
  n := 0;
  for t: tag_t do
    if sched_read[t].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function write_complete(i: write_t): boolean;
begin
  return i < sched_writes & sched_write[i].aw_seen & sched_write[i].beats = sched_write[i].len;
end;

startstate
begin
  undefine ar_head;
  ar_head.valid := false;
  undefine aw_head;
  aw_head.valid := false;
  undefine noc_burst;
  noc_bursts := 0;
  noc_beat := 0;
  undefine w_head;
  w_head.valid := false;
  for m: master_t do
    for d: direction_t do
      count[d][m] := 0;
      below[d][m] := true;
      outstanding[d][m] := 0;
    endfor;
    returned[m] := 0;
  endfor;
  ar_turn := true;
  for t: tag_t do
    tag_free[t] := true;
    undefine sched_read[t];
    sched_read[t].valid := false;
  endfor;
  undefine staged;
  staged_count := 0;
  tag_available := false;
  ar_credit := DEPTH;
  aw_credit := DEPTH;
  w_credit := DEPTH;
  ar_credit_ok := true;
  aw_credit_ok := true;
  w_credit_ok := true;
  ar_credit_cross := false;
  aw_credit_cross := false;
  w_credit_cross := false;
  undefine tag_free_cross;
  tag_free_cross.valid := false;
  w_open := 0;
  undefine ar_issue;
  ar_issue.valid := false;
  undefine aw_issue;
  aw_issue.valid := false;
  undefine w_issue;
  w_issue.valid := false;
  undefine ar_cross;
  ar_cross.valid := false;
  undefine aw_cross;
  aw_cross.valid := false;
  undefine w_cross;
  w_cross.valid := false;
  for i: 0..DEPTH-2 do
    undefine ar_store[i];
    ar_store[i].valid := false;
    undefine aw_store[i];
    aw_store[i].valid := false;
    undefine w_store[i];
    w_store[i].valid := false;
  endfor;
  undefine ar_out;
  ar_out.valid := false;
  undefine aw_out;
  aw_out.valid := false;
  undefine w_out;
  w_out.valid := false;
  ar_credit_return := false;
  aw_credit_return := false;
  w_credit_return := false;
  undefine rbeat;
  rbeat.valid := false;
  undefine tag_free_pulse;
  tag_free_pulse.valid := false;
  undefine retire;
  retire.valid := false;
  undefine sched_write;
  sched_writes := 0;
  aw_sent := 0;
  b_credit := BDEPTH;
  b_credit_cross := false;
  undefine b_south;
  b_south.valid := false;
  undefine b_cross;
  b_cross.valid := false;
  b_queue := 0;
  undefine b_queue_master;
  b_credit_return := false;
  w_beats_owed := 0;
  noc_wready := false;
  stall := 0;
  for t: tag_t do
    tag_used[t] := false;
  endfor;
end;

-- One clock edge. The environment picks new NoC requests, the scheduler's
-- readies (one for both address channels, one for W), which read returns
-- its last beat, which returned read leaves on noc_r and whether the
-- scheduler sends a B. Urgencies are equal, so AR and AW alternate. Master 0
-- writes two beats and master 1 one.
ruleset new_ar: 0..NM; new_aw: 0..NM;
        addr_ready: boolean; w_ready: boolean;
        ret_tag: 0..NT; ret_master: 0..NM; send_b: boolean do
rule "edge"
  (new_ar = NM | !ar_head.valid & (new_ar = 0 | !MASTER_1_WRITES))
  & (new_aw = NM | !aw_head.valid & noc_bursts < MAXW & (new_aw = 0 | MASTER_1_WRITES))
  & (!addr_ready | ar_out.valid | aw_out.valid)
  & (!w_ready | w_out.valid)
  & (ret_tag = NT | sched_read[ret_tag].valid)
  & (ret_master = NM | returned[ret_master] > 0)
  & (!send_b | write_complete(0))
==>
var
  ar_eligible: boolean;
  aw_eligible: boolean;
  ar_first: boolean;
  admit_ar: boolean;
  admit_aw: boolean;
  released: boolean;
  admitted: boolean;
  base: 0..2;
  tag_fill: boolean;
  pick: tag_t;
  any_free: boolean;
  w_pop: boolean;
  w_take_noc: boolean;
  w_last_accepted: boolean;
  w_kept: 0..MAXW + 1;
  ar_kept: 0..DEPTH + 1;
  aw_kept: 0..DEPTH + 1;
  wc_kept: 0..DEPTH + 1;
  ar_take: boolean;
  aw_take: boolean;
  w_take: boolean;
  b_accept: boolean;
  b_kept: 0..BDEPTH + 1;
  b_pop: boolean;
  staged_tag: tag_t;
  offer_w: boolean;
  b_ready: boolean;
  new_len: len_t;
  ar_ready: boolean;
  aw_ready: boolean;
  cooperative: boolean;
  pending: boolean;
  moved: boolean;
  w_out_taken: boolean;
begin
  -- the scheduler takes AR and AW together
  ar_ready := addr_ready;
  aw_ready := addr_ready;

  -- judge the environment before anything moves: it adds no work and
  -- serves everything that it can serve in this cycle
  cooperative := new_ar = NM & new_aw = NM
    & (ar_ready | !ar_out.valid) & (aw_ready | !aw_out.valid) & (w_ready | !w_out.valid)
    & (ret_tag < NT | sched_reads() = 0)
    & (ret_master < NM | forall m: master_t do returned[m] = 0 endforall)
    & (send_b | !write_complete(0));

  -- the NoC sends write data as early as it can and always takes B
  offer_w := noc_bursts > 0;
  b_ready := true;
  if new_aw < NM then
    new_len := 2 - new_aw;
  endif;

  -- qualify the heads
  ar_eligible := false;
  if ar_head.valid then
    ar_eligible := below[READ][ar_head.master] & tag_available & ar_credit_ok;
  endif;
  aw_eligible := false;
  if aw_head.valid then
    aw_eligible := below[WRITE][aw_head.master] & aw_credit_ok;
  endif;
  ar_first := ar_turn;
  admit_ar := ar_eligible & (!aw_eligible | ar_first);
  admit_aw := aw_eligible & (!ar_eligible | !ar_first);

  -- update the read and write counts
  for m: master_t do
    for d: direction_t do
      if d = READ then
        released := retire.valid & retire.master = m;
        admitted := admit_ar & ar_head.master = m;
      else
        released := b_cross.valid & b_cross.master = m;
        admitted := admit_aw & aw_head.master = m;
      endif;
      assert count[d][m] >= (released ? 1 : 0) "count underflow";
      base := count[d][m] - (released ? 1 : 0);
      if admitted then
        assert base + 1 <= limit(m) "count above limit";
        count[d][m] := base + 1;
        below[d][m] := base + 1 < limit(m);
      else
        count[d][m] := base;
        below[d][m] := base < limit(m);
      endif;
    endfor;
  endfor;
  if admit_ar then
    ar_turn := false;
  elsif admit_aw then
    ar_turn := true;
  endif;

  -- keep the scoreboard of outstanding lines
  if retire.valid then
    outstanding[READ][retire.master] := outstanding[READ][retire.master] - 1;
  endif;
  if b_cross.valid then
    outstanding[WRITE][b_cross.master] := outstanding[WRITE][b_cross.master] - 1;
  endif;
  if admit_ar then
    outstanding[READ][ar_head.master] := outstanding[READ][ar_head.master] + 1;
  endif;
  if admit_aw then
    outstanding[WRITE][aw_head.master] := outstanding[WRITE][aw_head.master] + 1;
    w_beats_owed := w_beats_owed + aw_head.len;
  endif;

  if admit_aw then
    assert sched_writes < MAXW "too many writes";
    sched_write[sched_writes].master := aw_head.master;
    sched_write[sched_writes].len := aw_head.len;
    sched_write[sched_writes].aw_seen := false;
    sched_write[sched_writes].beats := 0;
    sched_writes := sched_writes + 1;
  endif;

  -- stage tags two ahead
  any_free := false;
  for t: tag_t do
    if tag_free[t] & !any_free then
      any_free := true;
      pick := t;
    endif;
  endfor;
  tag_fill := staged_count != 2 & any_free;
  if admit_ar then
    staged_tag := staged[0];
    assert !tag_used[staged_tag] "tag issued twice";
    tag_used[staged_tag] := true;
  endif;
  tag_available := tag_fill | staged_count = 2 | (staged_count = 1 & !admit_ar);
  if staged_count = 0 | (staged_count = 1 & admit_ar) then
    if tag_fill then
      staged[0] := pick;
    else
      undefine staged[0];
    endif;
  elsif admit_ar then
    staged[0] := staged[1];
  endif;
  if staged_count = 1 & !admit_ar & tag_fill then
    staged[1] := pick;
  elsif !(staged_count = 2 & !admit_ar) then
    undefine staged[1];
  endif;
  staged_count := staged_count + (tag_fill ? 1 : 0) - (admit_ar ? 1 : 0);
  for t: tag_t do
    if tag_free_cross.valid & tag_free_cross.tag = t then
      assert !tag_free[t] "tag freed twice";
      tag_free[t] := true;
      tag_used[t] := false;
    elsif tag_fill & pick = t then
      tag_free[t] := false;
    endif;
  endfor;

  -- forward write data, accepting NoC beats only for admitted writes
  w_pop := w_head.valid & w_credit_ok;
  w_take_noc := offer_w & noc_wready & (!w_head.valid | w_pop);
  w_last_accepted := false;
  if w_take_noc then
    assert w_beats_owed > 0 "write data accepted ahead of its AW";
    w_beats_owed := w_beats_owed - 1;
    w_last_accepted := noc_beat + 1 = noc_burst[0];
  endif;
  w_kept := w_open + (aw_issue.valid ? 1 : 0);
  w_open := w_kept - (w_last_accepted ? 1 : 0);
  noc_wready := w_open != 0;

  -- count credits
  ar_kept := ar_credit + (ar_credit_cross ? 1 : 0);
  aw_kept := aw_credit + (aw_credit_cross ? 1 : 0);
  wc_kept := w_credit + (w_credit_cross ? 1 : 0);
  assert ar_kept <= DEPTH & aw_kept <= DEPTH & wc_kept <= DEPTH "credit above queue depth";
  ar_credit := ar_kept - (admit_ar ? 1 : 0);
  aw_credit := aw_kept - (admit_aw ? 1 : 0);
  w_credit := wc_kept - (w_pop ? 1 : 0);
  ar_credit_ok := ar_credit != 0;
  aw_credit_ok := aw_credit != 0;
  w_credit_ok := w_credit != 0;
  ar_credit_cross := ar_credit_return;
  aw_credit_cross := aw_credit_return;
  w_credit_cross := w_credit_return;

  -- hand over at the scheduler port
  ar_take := ar_out.valid & ar_ready;
  aw_take := aw_out.valid & aw_ready;
  w_take := w_out.valid & w_ready;
  w_out_taken := w_take;
  ar_credit_return := ar_take;
  aw_credit_return := aw_take;
  w_credit_return := w_take;
  if ar_take then
    assert !sched_read[ar_out.tag].valid "tag outstanding twice at the scheduler";
    sched_read[ar_out.tag] := ar_out;
  endif;
  if aw_take then
    assert aw_sent < sched_writes "AW at the scheduler that was never admitted";
    assert sched_write[aw_sent].master = aw_out.master & sched_write[aw_sent].len = aw_out.len "AW order";
    sched_write[aw_sent].aw_seen := true;
    aw_sent := aw_sent + 1;
  endif;
  if w_take then
    -- the beat belongs to the oldest write still missing data
    for i: 0..MAXW-1 do
      if w_take & i < sched_writes then
        if sched_write[i].beats < sched_write[i].len then
          assert (sched_write[i].beats + 1 = sched_write[i].len) = w_out.last "W last flag";
          sched_write[i].beats := sched_write[i].beats + 1;
          w_take := false;
        endif;
      endif;
    endfor;
    assert !w_take "write data for no admitted write";
  endif;

  -- move the queues: output register first, then the push
  if ar_take then
    ar_out.valid := false;
  endif;
  if !ar_out.valid & ar_store[0].valid then
    ar_out := ar_store[0];
    for i: 0..DEPTH-2 do
      if i < DEPTH - 2 then
        ar_store[i] := ar_store[i + 1];
      endif;
    endfor;
    undefine ar_store[DEPTH-2];
    ar_store[DEPTH-2].valid := false;
  endif;
  if ar_cross.valid then
    if !ar_out.valid then
      ar_out := ar_cross;
    else
      assert !ar_store[DEPTH-2].valid "AR queue overflow";
      for i: 0..DEPTH-2 do
        if ar_cross.valid & !ar_store[i].valid then
          ar_store[i] := ar_cross;
          ar_cross.valid := false;
        endif;
      endfor;
    endif;
  endif;
  if aw_take then
    aw_out.valid := false;
  endif;
  if !aw_out.valid & aw_store[0].valid then
    aw_out := aw_store[0];
    for i: 0..DEPTH-2 do
      if i < DEPTH - 2 then
        aw_store[i] := aw_store[i + 1];
      endif;
    endfor;
    undefine aw_store[DEPTH-2];
    aw_store[DEPTH-2].valid := false;
  endif;
  if aw_cross.valid then
    if !aw_out.valid then
      aw_out := aw_cross;
    else
      assert !aw_store[DEPTH-2].valid "AW queue overflow";
      for i: 0..DEPTH-2 do
        if aw_cross.valid & !aw_store[i].valid then
          aw_store[i] := aw_cross;
          aw_cross.valid := false;
        endif;
      endfor;
    endif;
  endif;
  if w_out.valid & w_ready then
    w_out.valid := false;
  endif;
  if !w_out.valid & w_store[0].valid then
    w_out := w_store[0];
    for i: 0..DEPTH-2 do
      if i < DEPTH - 2 then
        w_store[i] := w_store[i + 1];
      endif;
    endfor;
    undefine w_store[DEPTH-2];
    w_store[DEPTH-2].valid := false;
  endif;
  if w_cross.valid then
    if !w_out.valid then
      w_out := w_cross;
    else
      assert !w_store[DEPTH-2].valid "W queue overflow";
      for i: 0..DEPTH-2 do
        if w_cross.valid & !w_store[i].valid then
          w_store[i] := w_cross;
          w_cross.valid := false;
        endif;
      endfor;
    endif;
  endif;
  if !ar_out.valid then
    undefine ar_out;
    ar_out.valid := false;
  endif;
  if !aw_out.valid then
    undefine aw_out;
    aw_out.valid := false;
  endif;
  if !w_out.valid then
    undefine w_out;
    w_out.valid := false;
  endif;

  -- cross the die south
  ar_cross := ar_issue;
  aw_cross := aw_issue;
  w_cross := w_issue;
  if admit_ar then
    ar_issue.valid := true;
    ar_issue.master := ar_head.master;
    ar_issue.tag := staged_tag;
  else
    undefine ar_issue;
    ar_issue.valid := false;
  endif;
  if admit_aw then
    aw_issue := aw_head;
  else
    undefine aw_issue;
    aw_issue.valid := false;
  endif;
  if w_pop then
    w_issue := w_head;
  else
    undefine w_issue;
    w_issue.valid := false;
  endif;

  -- release a tag after its last beat, and retire a read on noc_r
  tag_free_cross := tag_free_pulse;
  tag_free_pulse := rbeat;
  if ret_tag < NT then
    rbeat := sched_read[ret_tag];
    returned[sched_read[ret_tag].master] := returned[sched_read[ret_tag].master] + 1;
    undefine sched_read[ret_tag];
    sched_read[ret_tag].valid := false;
  else
    undefine rbeat;
    rbeat.valid := false;
  endif;
  if ret_master < NM then
    retire.valid := true;
    retire.master := ret_master;
    returned[ret_master] := returned[ret_master] - 1;
  else
    undefine retire;
    retire.valid := false;
  endif;

  -- return write responses north against B credits
  b_kept := b_credit + (b_credit_cross ? 1 : 0);
  assert b_kept <= BDEPTH "B credit above queue depth";
  b_accept := send_b & b_kept > 0;
  b_pop := b_queue > 0 & b_ready;
  b_credit := b_kept - (b_accept ? 1 : 0);
  b_credit_cross := b_credit_return;
  b_credit_return := b_pop;
  b_cross := b_south;
  if b_pop then
    for i: 0..BDEPTH-1 do
      if i + 1 < b_queue then
        b_queue_master[i] := b_queue_master[i + 1];
      else
        undefine b_queue_master[i];
      endif;
    endfor;
    b_queue := b_queue - 1;
  endif;
  if b_cross.valid then
    assert b_queue < BDEPTH "B queue overflow";
    b_queue_master[b_queue] := b_cross.master;
    b_queue := b_queue + 1;
  endif;
  if b_accept then
    b_south.valid := true;
    b_south.master := sched_write[0].master;
    for i: 0..MAXW-2 do
      sched_write[i] := sched_write[i + 1];
    endfor;
    undefine sched_write[MAXW-1];
    sched_writes := sched_writes - 1;
    aw_sent := aw_sent - 1;
  else
    undefine b_south;
    b_south.valid := false;
  endif;

  -- take new NoC requests and write data
  if admit_ar then
    undefine ar_head;
    ar_head.valid := false;
  endif;
  if new_ar < NM then
    ar_head.valid := true;
    ar_head.master := new_ar;
    undefine ar_head.len;
  endif;
  if admit_aw then
    undefine aw_head;
    aw_head.valid := false;
  endif;
  if w_pop then
    undefine w_head;
    w_head.valid := false;
  endif;
  if w_take_noc then
    w_head.valid := true;
    w_head.last := w_last_accepted;
    if w_last_accepted then
      for i: 0..MAXW-2 do
        if i + 1 < noc_bursts then
          noc_burst[i] := noc_burst[i + 1];
        else
          undefine noc_burst[i];
        endif;
      endfor;
      undefine noc_burst[MAXW-1];
      noc_bursts := noc_bursts - 1;
      noc_beat := 0;
    else
      noc_beat := 1;
    endif;
  endif;
  if new_aw < NM then
    aw_head.valid := true;
    aw_head.master := new_aw;
    aw_head.len := new_len;
    noc_burst[noc_bursts] := new_len;
    noc_bursts := noc_bursts + 1;
  endif;

  -- find a stuck state: while the environment cooperates and work is left,
  -- something must move within STALL_MAX cycles
  pending := ar_head.valid | aw_head.valid | noc_bursts > 0
    | exists m: master_t do count[READ][m] > 0 | count[WRITE][m] > 0 endexists;
  moved := admit_ar | admit_aw | w_pop | w_take_noc | ar_take | aw_take | w_out_taken
    | ret_tag < NT | ret_master < NM | b_accept | b_pop;
  if cooperative & pending & !moved then
    assert stall < STALL_MAX "no progress";
    stall := stall + 1;
  else
    stall := 0;
  endif;
end;
endruleset;

-- Counts follow the lines in flight
invariant "counts match outstanding lines"
  forall d: direction_t do
    forall m: master_t do count[d][m] = outstanding[d][m] endforall
  endforall;

-- Credits are conserved on each south queue
invariant "AR credits conserved"
  ar_credit + (ar_credit_cross ? 1 : 0) + (ar_credit_return ? 1 : 0)
    + (ar_issue.valid ? 1 : 0) + (ar_cross.valid ? 1 : 0) + fill_of_ar() = DEPTH;

invariant "AW credits conserved"
  aw_credit + (aw_credit_cross ? 1 : 0) + (aw_credit_return ? 1 : 0)
    + (aw_issue.valid ? 1 : 0) + (aw_cross.valid ? 1 : 0) + fill_of_aw() = DEPTH;

invariant "W credits conserved"
  w_credit + (w_credit_cross ? 1 : 0) + (w_credit_return ? 1 : 0)
    + (w_issue.valid ? 1 : 0) + (w_cross.valid ? 1 : 0) + fill_of_w() = DEPTH;
