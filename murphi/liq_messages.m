-- Load issue queue and its neighbours, exchanging the port messages cycle by cycle

const
  PIPES: 2;
  CACHE_BANKS: 2;
  LANES: 2;              -- dispatch banks
  ENTRIES: 3;            -- two in dispatch bank 0, one in bank 1
  LOADS: 3;
  ROB_IDS: 8;            -- wrap bit included, so at most 4 in flight
  MISS_DELAY: 1;
  ALU_TAG: LOADS + 1;

type
  pipe_t: 0..PIPES-1;
  cache_bank_t: 0..CACHE_BANKS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  load_t: 0..LOADS-1;
  rob_t: 0..ROB_IDS-1;
  tag_t: 0..ALU_TAG;     -- 0 is no tag, load l has tag l+1
  stage_t: 1..6;
  pipe_stage_t: 4..6;
  delay_t: 0..MISS_DELAY;
  woken_t: 0..PIPES;     -- waking pipe plus one, 0 for none
  generation_t: 0..1;    -- flips when a flush kills the load
  credit_t: 0..2;
  dispatch_t: 0..3;      -- none, next load on lane 0, on lane 1, next two on both
  flush_t: 0..LOADS;     -- ROB ID of that load, LOADS for no flush
  pick_t: 0..ENTRIES;    -- entry picked for the pipe, ENTRIES for none

  result_t: enum { HIT, MISS, BANK_CONFLICT, WAY_MISPREDICT };
  status_t: enum { WAITING, SENT, DONE };
  verdict_t: enum { NO_LOAD, PASSED, FAILED, FLUSHED };

  slot_t: record
    valid: boolean;
    load: load_t;
    generation: generation_t;
    ready: boolean;
    store_wait: boolean;
    issued: boolean;
    woken: woken_t;
    delay: delay_t;
    bank: cache_bank_t;
  end;

  record_t: record
    valid: boolean;
    killed: boolean;
    entry: entry_t;
    load: load_t;
    generation: generation_t;
  end;

  outcome_reg_t: record
    valid: boolean;
    entry: entry_t;
    load: load_t;
    generation: generation_t;
    result: result_t;
    bank: cache_bank_t;
  end;

  pipe_load_t: record
    valid: boolean;
    load: load_t;
    generation: generation_t;
  end;

  dispatch_regs_t: array[lane_t] of slot_t;
  entries_t: array[entry_t] of slot_t;
  records_t: array[pipe_t] of array[stage_t] of record_t;
  outcome_regs_t: array[pipe_t] of outcome_reg_t;
  pipe_tags_t: array[pipe_t] of tag_t;
  pipe_flags_t: array[pipe_t] of boolean;

var
  -- block: dispatch registers, entries, in-flight records
  dispatch_reg: dispatch_regs_t;
  entry: entries_t;
  records: records_t;
  outcome_reg: outcome_regs_t;
  flush_reg_valid: boolean;
  flush_reg: rob_t;

  -- block: history window
  hist_spec: pipe_tags_t;
  hist_cancel: pipe_tags_t;
  hist_alu: boolean;
  hist_resolve: boolean;

  -- block: credit backlog
  backlog: array[lane_t] of credit_t;

  -- core: dispatch, ROB, scoreboard as seen two cycles late
  rob_base: rob_t;
  credits: array[lane_t] of credit_t;
  status: array[load_t] of status_t;
  generation: array[load_t] of generation_t;
  freed: array[load_t] of boolean;
  flushed: boolean;
  ready_view: array[tag_t] of boolean;
  resolved_view: boolean;
  port_spec1: pipe_tags_t;
  port_spec2: pipe_tags_t;
  view_spec1: pipe_tags_t;
  port_cancel1: pipe_tags_t;
  port_alu1: boolean;
  port_resolve1: boolean;

  -- integer scheduler and store unit
  alu_done: boolean;
  store_resolved: boolean;

  -- picks and outcomes of the cycle being built
  picking: boolean;
  pick_choice: array[pipe_t] of pick_t;
  choosing: boolean;
  outcome_choice: array[pipe_t] of result_t;

  -- address pipes, P+4 to P+6, and the verdict the cancel must follow
  pipe_load: array[pipe_t] of array[pipe_stage_t] of pipe_load_t;
  verdict: array[pipe_t] of verdict_t;
  verdict_load: array[pipe_t] of load_t;

-- Program: L0 waits for an ALU result, L1 uses L0, L2 waits for the store

function base_tag(l: load_t): tag_t;
begin
  switch l
    case 0: return ALU_TAG;
    case 1: return 1;
    else return 0;
  end;
end;

function producer_done(l: load_t): boolean;
begin
  switch l
    case 0: return alu_done;
    case 1: return status[0] = DONE;
    else return true;
  end;
end;

function waits_store(l: load_t): boolean;
begin
  return l = 2;
end;

function predicted_bank(l: load_t): cache_bank_t;
begin
  return l % CACHE_BANKS;
end;

function dest_tag(l: load_t): tag_t;
begin
  return l + 1;
end;

function rob_of(l: load_t): rob_t;
begin
  return (rob_base + l) % ROB_IDS;
end;

function younger_or_equal(a: rob_t; r: rob_t): boolean;
begin
  return (a + ROB_IDS - r) % ROB_IDS < ROB_IDS / 2;
end;

function live(l: load_t; g: generation_t): boolean;
begin
  return status[l] = SENT & generation[l] = g;
end;

function lane_of(e: entry_t): lane_t;
begin
  return (e < 2 ? 0 : 1);
end;

function slots_of(b: lane_t): credit_t;
begin
  return (b = 0 ? 2 : 1);
end;

function pickable(e: entry_t): boolean;
begin
  return entry[e].valid & entry[e].ready & !entry[e].store_wait
         & !entry[e].issued & entry[e].delay = 0;
end;

-- Idle fields are left undefined so that equal states hash alike

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_outcome_reg(var r: outcome_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pipe_load(var r: pipe_load_t);
begin
  undefine r;
  r.valid := false;
end;

procedure reset(base: rob_t);
begin
  for e: entry_t do
    clear_slot(entry[e]);
  end;
  for b: lane_t do
    clear_slot(dispatch_reg[b]);
    backlog[b] := 0;
    credits[b] := slots_of(b);
  end;
  for p: pipe_t do
    for k: stage_t do
      clear_record(records[p][k]);
    end;
    for k: pipe_stage_t do
      clear_pipe_load(pipe_load[p][k]);
    end;
    clear_outcome_reg(outcome_reg[p]);
    hist_spec[p] := 0;
    hist_cancel[p] := 0;
    port_spec1[p] := 0;
    port_spec2[p] := 0;
    view_spec1[p] := 0;
    port_cancel1[p] := 0;
    verdict[p] := NO_LOAD;
    undefine verdict_load[p];
  end;
  flush_reg_valid := false;
  undefine flush_reg;
  hist_alu := false;
  hist_resolve := false;
  rob_base := base;
  for l: load_t do
    status[l] := WAITING;
    generation[l] := 0;
    freed[l] := false;
  end;
  flushed := false;
  for t: tag_t do
    ready_view[t] := t = 0;
  end;
  resolved_view := false;
  port_alu1 := false;
  port_resolve1 := false;
  alu_done := false;
  store_resolved := false;
  picking := false;
  undefine pick_choice;
  choosing := false;
  undefine outcome_choice;
end;

function quiet(): boolean;
begin
  return (forall l: load_t do status[l] = DONE end)
       & (forall e: entry_t do !entry[e].valid end)
       & (forall b: lane_t do !dispatch_reg[b].valid
                             & backlog[b] = 0 & credits[b] = slots_of(b) end)
       & (forall p: pipe_t do !outcome_reg[p].valid & verdict[p] = NO_LOAD
                             & hist_spec[p] = 0 & hist_cancel[p] = 0
                             & port_spec1[p] = 0 & port_spec2[p] = 0 & view_spec1[p] = 0 & port_cancel1[p] = 0
                             & (forall k: stage_t do !records[p][k].valid end)
                             & (forall k: pipe_stage_t do !pipe_load[p][k].valid end) end)
       & !hist_alu & !hist_resolve & !port_alu1 & !port_resolve1;
end;

-- Loads that a dispatch choice sends, in program order

-- A tag freed by last cycle's flush is named by no word of this cycle
function names_freed(l: load_t): boolean;
begin
  return base_tag(l) != 0 & base_tag(l) != ALU_TAG & freed[base_tag(l) - 1];
end;

function first_waiting(): load_t;
var l: load_t;
begin
  l := 0;
  while l < LOADS - 1 & status[l] != WAITING do
    l := l + 1;
  end;
  return l;
end;

function dispatch_ok(d: dispatch_t): boolean;
var l: load_t;
begin
  if d = 0 then
    return true;
  end;
  if !(exists m: load_t do status[m] = WAITING end) then
    return false;
  end;
  l := first_waiting();
  if names_freed(l) then
    return false;
  end;
  switch d
    case 1: return credits[0] > 0;
    case 2: return credits[1] > 0;
    else
      return credits[0] > 0 & credits[1] > 0 & l < LOADS - 1
             & status[l + 1] = WAITING & !names_freed(l + 1);
  end;
end;

function pick_ok(p0: pick_t; p1: pick_t): boolean;
begin
  if p0 != ENTRIES & !pickable(p0) then return false; end;
  if p1 != ENTRIES & !pickable(p1) then return false; end;
  if p0 != ENTRIES & p1 != ENTRIES then
    return p0 != p1 & entry[p0].bank != entry[p1].bank;
  end;
  return true;
end;

function outcome_ok(p: pipe_t; r: result_t): boolean;
begin
  return r = HIT | (records[p][6].valid & !records[p][6].killed);
end;

function flush_ok(f: flush_t): boolean;
begin
  return f = LOADS | (!flushed & status[f] != WAITING);
end;

-- One clock cycle: everything below happens at the edge that closes it

procedure cycle(d: dispatch_t; r0: result_t; r1: result_t; alu_fire: boolean;
                resolve: boolean; f: flush_t; p0: pick_t; p1: pick_t);
var
  old_entry: entries_t;
  old_dispatch: dispatch_regs_t;
  old_records: records_t;
  old_outcome: outcome_regs_t;
  old_port_spec2: pipe_tags_t;
  spec: pipe_tags_t;
  cancel: pipe_flags_t;
  live6: pipe_flags_t;
  failed: pipe_flags_t;
  result: array[pipe_t] of result_t;
  pick: array[pipe_t] of pick_t;
  frees: array[lane_t] of 0..4;
  kill: array[load_t] of boolean;
  sent: array[load_t] of boolean;
  dispatched: array[load_t] of boolean;
  first: load_t;
  cancelled: array[entry_t] of boolean;
  flush_valid: boolean;
  flush_rob: rob_t;
  l: load_t;
  g: generation_t;
  e: entry_t;
  t: tag_t;
  found: boolean;
  n: 0..2;
  pulse: boolean;
  word_ready: boolean;
begin
  old_entry := entry;
  old_dispatch := dispatch_reg;
  old_records := records;
  old_outcome := outcome_reg;
  old_port_spec2 := port_spec2;
  result[0] := r0;
  result[1] := r1;
  pick[0] := p0;
  pick[1] := p1;

  flush_valid := f != LOADS;
  flush_rob := (flush_valid ? rob_of(f) : 0);
  for m: load_t do
    kill[m] := flush_valid & younger_or_equal(rob_of(m), flush_rob);
    sent[m] := status[m] != WAITING;
    dispatched[m] := false;
  end;
  first := first_waiting();

  -- ports driven from registers
  for p: pipe_t do
    if records[p][5].valid & !records[p][5].killed then
      spec[p] := dest_tag(records[p][5].load);
    else
      spec[p] := 0;
    end;
    cancel[p] := outcome_reg[p].valid;
  end;

  -- integer scheduler: spec_tag only for a live load in cache read
  for p: pipe_t do
    if spec[p] != 0 then
      assert pipe_load[p][5].valid & dest_tag(pipe_load[p][5].load) = spec[p]
        "spec_tag without its load in cache read";
      assert live(pipe_load[p][5].load, pipe_load[p][5].generation)
        "spec_tag of a flushed load";
    end;
  end;

  -- integer scheduler: spec_cancel two cycles after the failing load's tag
  for p: pipe_t do
    if cancel[p] then
      switch verdict[p]
        case FAILED:
          assert port_spec2[p] = dest_tag(verdict_load[p]) "spec_cancel names another tag";
          cover "cancel of a failed load" true;
        case PASSED:
          error "spec_cancel after a hit";
        case FLUSHED:
          error "spec_cancel of a flushed load";
        else
          error "spec_cancel without a spec_tag";
      end;
    else
      assert verdict[p] != FAILED "failed load not cancelled";
    end;
  end;

  -- address pipe: issue at P+3
  for p: pipe_t do
    if records[p][3].valid & !records[p][3].killed then
      l := records[p][3].load;
      assert live(l, records[p][3].generation) "issue of a flushed load";
      assert producer_done(l) "issue before the base is written";
      assert !waits_store(l) | store_resolved "issue past an unresolved store";
    end;
  end;

  -- address pipe: outcome at P+6, dropped for a killed record
  for p: pipe_t do
    live6[p] := false;
    failed[p] := false;
    if pipe_load[p][6].valid then
      assert records[p][6].valid & records[p][6].load = pipe_load[p][6].load
             & records[p][6].generation = pipe_load[p][6].generation
        "outcome without its in-flight record";
      l := records[p][6].load;
      live6[p] := !records[p][6].killed & !kill[l];
      assert live6[p] = (live(l, records[p][6].generation) & !kill[l])
        "in-flight record and core disagree on a flush";
      failed[p] := live6[p] & result[p] != HIT;
      if records[p][6].killed & status[l] = SENT then
        cover "stale outcome dropped while its load is dispatched again" true;
      end;
      cover "stale outcome dropped while its entry holds another load"
        records[p][6].killed & entry[records[p][6].entry].valid;
    else
      assert !records[p][6].valid "in-flight record without an outcome";
    end;
  end;

  for b: lane_t do
    frees[b] := 0;
  end;

  -- entries: cancel of loads woken by a failing pipe
  for j: entry_t do
    cancelled[j] := old_entry[j].valid & old_entry[j].woken != 0
                    & failed[old_entry[j].woken - 1];
  end;

  -- entries: replay counters
  for j: entry_t do
    if entry[j].valid & entry[j].delay > 0 then
      entry[j].delay := entry[j].delay - 1;
    end;
  end;

  -- registered outcome (P+7): bank rewrite and miss delay
  for p: pipe_t do
    if old_outcome[p].valid then
      e := old_outcome[p].entry;
      l := old_outcome[p].load;
      if !kill[l] then
        assert entry[e].valid & entry[e].load = l
               & entry[e].generation = old_outcome[p].generation
          "registered outcome acts on an entry it does not own";
        switch old_outcome[p].result
          case BANK_CONFLICT:
            entry[e].bank := old_outcome[p].bank;
            entry[e].issued := false;
            cover "bank rewrite" true;
          case MISS:
            entry[e].delay := MISS_DELAY;
            entry[e].issued := false;
          else
        end;
      end;
    end;
  end;

  -- outcome (P+6) through the in-flight record
  for p: pipe_t do
    clear_outcome_reg(outcome_reg[p]);
    if live6[p] then
      e := old_records[p][6].entry;
      l := old_records[p][6].load;
      g := old_records[p][6].generation;
      assert entry[e].valid & entry[e].load = l & entry[e].generation = g
        "outcome acts on an entry it does not own";
      switch result[p]
        case HIT:
          clear_slot(entry[e]);
          frees[lane_of(e)] := frees[lane_of(e)] + 1;
          status[l] := DONE;
        case WAY_MISPREDICT:
          entry[e].issued := false;
        else
      end;
      if failed[p] then
        outcome_reg[p].valid := true;
        outcome_reg[p].entry := e;
        outcome_reg[p].load := l;
        outcome_reg[p].generation := g;
        outcome_reg[p].result := result[p];
        outcome_reg[p].bank := (CACHE_BANKS - 1) - entry[e].bank;
      end;
    end;
  end;

  -- entries: wakeup, cancel, store resolution
  for j: entry_t do
    if entry[j].valid then
      t := base_tag(entry[j].load);
      entry[j].ready := (entry[j].ready & !cancelled[j]) | (alu_fire & t = ALU_TAG);
      entry[j].issued := entry[j].issued & !cancelled[j];
      entry[j].woken := 0;
      for p: pipe_t do
        if t != 0 & spec[p] = t then
          entry[j].ready := true;
          entry[j].woken := p + 1;
        end;
      end;
      if resolve & waits_store(entry[j].load) then
        entry[j].store_wait := false;
      end;
    end;
  end;

  -- pick, lost to a cancel in the same cycle, which kills the new record
  for p: pipe_t do
    clear_record(records[p][1]);
    if pick[p] != ENTRIES then
      e := pick[p];
      records[p][1].valid := true;
      records[p][1].killed := cancelled[e];
      records[p][1].entry := e;
      records[p][1].load := old_entry[e].load;
      records[p][1].generation := old_entry[e].generation;
      entry[e].issued := !cancelled[e];
      if cancelled[e] then
        cover "pick of a dependent cancelled in the same cycle" true;
      end;
    end;
  end;

  -- in-flight records advance under this flush, and P+1 under the registered one
  for p: pipe_t do
    for k := 5 to 1 by -1 do
      records[p][k + 1] := old_records[p][k];
      if old_records[p][k].valid then
        l := old_records[p][k].load;
        if kill[l] & old_records[p][k].generation = generation[l] then
          records[p][k + 1].killed := true;
        end;
        if k = 1 & flush_reg_valid & younger_or_equal(rob_of(l), flush_reg) then
          if !records[p][2].killed then
            cover "record of a load picked in the flush cycle killed" true;
          end;
          records[p][2].killed := true;
        end;
      end;
    end;
    if records[p][3].valid & records[p][3].killed then
      clear_record(records[p][3]);
    end;
  end;

  -- entries: flush
  for j: entry_t do
    if entry[j].valid & kill[entry[j].load] then
      clear_slot(entry[j]);
      frees[lane_of(j)] := frees[lane_of(j)] + 1;
    end;
  end;

  -- D1: allocation
  for b: lane_t do
    if old_dispatch[b].valid then
      l := old_dispatch[b].load;
      if kill[l] then
        frees[b] := frees[b] + 1;
        cover "flush kills a D1 load" true;
      else
        found := false;
        for j := ENTRIES - 1 to 0 by -1 do
          if lane_of(j) = b & !old_entry[j].valid then
            e := j;
            found := true;
          end;
        end;
        assert found "dispatch into a full bank";
        entry[e] := old_dispatch[b];
        t := base_tag(l);
        entry[e].issued := false;
        entry[e].delay := 0;
        entry[e].woken := 0;
        if old_dispatch[b].woken != 0 & failed[old_dispatch[b].woken - 1] then
          entry[e].ready := false;
          cover "D1 load cancelled" true;
        end;
        if alu_fire & t = ALU_TAG then
          entry[e].ready := true;
          cover "D1 load woken by ALU tag" true;
        end;
        for p: pipe_t do
          if t != 0 & spec[p] = t then
            entry[e].ready := true;
            entry[e].woken := p + 1;
            cover "D1 load woken by spec_tag" true;
          end;
        end;
        if resolve & waits_store(l) then
          entry[e].store_wait := false;
          cover "D1 load sees its store resolved" true;
        end;
      end;
    end;
    clear_slot(dispatch_reg[b]);
  end;

  -- D0: the word, corrected by the history window
  n := 0;
  for b: lane_t do
    if d = b + 1 | d = 3 then
      l := first + n;
      n := n + 1;
      credits[b] := credits[b] - 1;
      t := base_tag(l);
      if kill[l] then
        frees[b] := frees[b] + 1;
        cover "flush kills a D0 word" true;
      else
        word_ready := t = 0 | ready_view[t];
        dispatch_reg[b].valid := true;
        dispatch_reg[b].load := l;
        dispatch_reg[b].generation := generation[l];
        dispatch_reg[b].bank := predicted_bank(l);
        dispatch_reg[b].woken := 0;
        dispatch_reg[b].ready := word_ready;
        for p: pipe_t do
          if t != 0 & old_outcome[p].valid & dest_tag(old_outcome[p].load) = t then
            dispatch_reg[b].ready := false;
            cover "word's base ready undone by this cycle's cancel" word_ready;
          end;
          if t != 0 & hist_cancel[p] = t then
            dispatch_reg[b].ready := false;
            cover "word's base ready undone by last cycle's cancel" word_ready;
          end;
        end;
        for p: pipe_t do
          if t != 0 & hist_spec[p] = t then
            if failed[p] then
              cover "D0 load woken from the history and cancelled" true;
            else
              dispatch_reg[b].ready := true;
              cover "D0 load woken from the history" true;
            end;
          end;
          if t != 0 & spec[p] = t then
            dispatch_reg[b].ready := true;
            dispatch_reg[b].woken := p + 1;
            cover "D0 load woken by spec_tag" true;
          end;
        end;
        if t = ALU_TAG & hist_alu then
          cover "D0 load woken by last cycle's ALU tag" true;
        end;
        if t = ALU_TAG & (hist_alu | alu_fire) then
          dispatch_reg[b].ready := true;
        end;
        dispatch_reg[b].store_wait := waits_store(l) & !resolved_view
                                      & !hist_resolve & !resolve;
        if waits_store(l) & !resolved_view & store_resolved then
          cover "store resolved in the window" true;
        end;
      end;
      cover "load dispatched again after a flush" generation[l] = 1;
      status[l] := SENT;
      sent[l] := true;
      dispatched[l] := true;
    end;
  end;

  -- history registers
  for p: pipe_t do
    hist_spec[p] := spec[p];
    hist_cancel[p] := (cancel[p] ? dest_tag(old_outcome[p].load) : 0);
  end;
  hist_alu := alu_fire;
  hist_resolve := resolve;
  flush_reg_valid := flush_valid;
  if flush_valid then
    flush_reg := flush_rob;
  else
    undefine flush_reg;
  end;

  -- credit backlog and pulses
  for b: lane_t do
    pulse := backlog[b] > 0;
    if pulse then
      assert credits[b] < slots_of(b) "credit returned beyond the bank's entries";
      credits[b] := credits[b] + 1;
    end;
    assert backlog[b] - (pulse ? 1 : 0) + frees[b] <= slots_of(b) "credit backlog overflow";
    backlog[b] := backlog[b] - (pulse ? 1 : 0) + frees[b];
  end;

  -- address pipes advance
  for p: pipe_t do
    if pipe_load[p][6].valid then
      l := pipe_load[p][6].load;
      if live(l, pipe_load[p][6].generation) & !kill[l] then
        verdict[p] := (result[p] = HIT ? PASSED : FAILED);
      else
        verdict[p] := FLUSHED;
      end;
      verdict_load[p] := l;
    else
      verdict[p] := NO_LOAD;
      undefine verdict_load[p];
    end;
    pipe_load[p][6] := pipe_load[p][5];
    pipe_load[p][5] := pipe_load[p][4];
    clear_pipe_load(pipe_load[p][4]);
    if old_records[p][3].valid & !old_records[p][3].killed then
      pipe_load[p][4].valid := true;
      pipe_load[p][4].load := old_records[p][3].load;
      pipe_load[p][4].generation := old_records[p][3].generation;
    end;
  end;

  -- core scoreboard: port events of the last cycle, then this cycle's flush
  for p: pipe_t do
    if view_spec1[p] != 0 then
      ready_view[view_spec1[p]] := true;
    end;
    if port_cancel1[p] != 0 then
      ready_view[port_cancel1[p]] := false;
    end;
  end;
  if port_alu1 then
    ready_view[ALU_TAG] := true;
  end;
  if port_resolve1 then
    resolved_view := true;
  end;
  for p: pipe_t do
    port_cancel1[p] := (cancel[p] ? old_port_spec2[p] : 0);
    port_spec2[p] := port_spec1[p];
    port_spec1[p] := spec[p];
    view_spec1[p] := spec[p];
  end;
  port_alu1 := alu_fire;
  port_resolve1 := resolve;
  alu_done := alu_done | alu_fire;
  store_resolved := store_resolved | resolve;

  -- core: a new producer starts not ready, and a flush drops its loads' broadcasts
  for m: load_t do
    if dispatched[m] then
      ready_view[dest_tag(m)] := false;
    end;
  end;
  for m: load_t do
    freed[m] := kill[m] & sent[m];
    if kill[m] & sent[m] then
      status[m] := WAITING;
      generation[m] := 1 - generation[m];
      ready_view[dest_tag(m)] := false;
      for p: pipe_t do
        if view_spec1[p] = dest_tag(m) then
          view_spec1[p] := 0;
        end;
      end;
    end;
  end;
  flushed := flushed | flush_valid;
end;

-- ROB IDs 7, 0 and 1 straddle the wrap
startstate "reset"
  reset(ROB_IDS - 1);
end;

-- Picks and outcomes are chosen in steps of their own, and only in a cycle that has them,
-- so that a cycle in which nothing can happen leads straight back to its own state
function pick_due(): boolean;
begin
  return exists e: entry_t do pickable(e) end;
end;

function outcome_due(): boolean;
begin
  return exists p: pipe_t do records[p][6].valid & !records[p][6].killed end;
end;

ruleset p0: pick_t; p1: pick_t do
  rule "pick"
    !picking & !choosing & pick_due() & pick_ok(p0, p1)
  ==>
    picking := true;
    pick_choice[0] := p0;
    pick_choice[1] := p1;
  end;
end;

ruleset r0: result_t; r1: result_t do
  rule "outcomes"
    !choosing & (picking | !pick_due()) & outcome_due() & outcome_ok(0, r0) & outcome_ok(1, r1)
  ==>
    choosing := true;
    outcome_choice[0] := r0;
    outcome_choice[1] := r1;
  end;
end;

ruleset d: dispatch_t; a: boolean; s: boolean; f: flush_t do
  rule "cycle"
    (picking | !pick_due()) & (choosing | !outcome_due())
    & (!a | !alu_done) & (!s | !store_resolved) & flush_ok(f) & dispatch_ok(d)
  ==>
    if !picking then
      for p: pipe_t do
        pick_choice[p] := ENTRIES;
      end;
    end;
    if !choosing then
      for p: pipe_t do
        outcome_choice[p] := HIT;
      end;
    end;
    cycle(d, outcome_choice[0], outcome_choice[1], a, s, f, pick_choice[0], pick_choice[1]);
    picking := false;
    choosing := false;
    undefine pick_choice;
    undefine outcome_choice;
  end;
end;

rule "all loads done, start again"
  !picking & !choosing & quiet()
==>
  cover "all loads done after a flush" flushed;
  reset(rob_base);
end;

-- Credits are conserved per dispatch bank
function occupied(b: lane_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_t do
    if lane_of(e) = b & entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "credit conservation"
  forall b: lane_t do
    credits[b] + (dispatch_reg[b].valid ? 1 : 0) + backlog[b] + occupied(b) = slots_of(b)
  end;

-- A ready bit means the base is written, or a spec_tag woke it last cycle
function woken_by_producer(s: slot_t): boolean;
begin
  return s.woken != 0
         & records[s.woken - 1][6].valid & !records[s.woken - 1][6].killed
         & dest_tag(records[s.woken - 1][6].load) = base_tag(s.load);
end;

invariant "ready bits are exact"
  (forall e: entry_t do
     entry[e].valid -> entry[e].ready = (producer_done(entry[e].load) | woken_by_producer(entry[e]))
   end)
  & (forall b: lane_t do
       dispatch_reg[b].valid ->
         dispatch_reg[b].ready = (producer_done(dispatch_reg[b].load)
                                  | woken_by_producer(dispatch_reg[b]))
     end);

invariant "store wait is exact"
  (forall e: entry_t do
     entry[e].valid -> entry[e].store_wait = (waits_store(entry[e].load) & !store_resolved)
   end)
  & (forall b: lane_t do
       dispatch_reg[b].valid ->
         dispatch_reg[b].store_wait = (waits_store(dispatch_reg[b].load) & !store_resolved)
     end);

-- An issued entry has exactly one load in the pipes or waiting at P+7
invariant "issued bits are exact"
  forall e: entry_t do
    entry[e].valid ->
      (entry[e].issued =
         ((exists p: pipe_t do exists k: stage_t do
             records[p][k].valid & !records[p][k].killed & records[p][k].entry = e
             & records[p][k].load = entry[e].load
             & records[p][k].generation = entry[e].generation end end)
          | (exists p: pipe_t do
               outcome_reg[p].valid & outcome_reg[p].entry = e
               & outcome_reg[p].result != WAY_MISPREDICT end)))
  end;

invariant "a dispatched load sits in one place"
  forall l: load_t do
    status[l] = SENT ->
      (exists e: entry_t do entry[e].valid & entry[e].load = l end)
      | (exists b: lane_t do dispatch_reg[b].valid & dispatch_reg[b].load = l end)
  end;
