-- =============================================================================
-- bank_pipeline.m : bank lookup and delivery stages, cycle by cycle
-- =============================================================================

const
  WAYS:    2;
  ENTRIES: 2;
  LINES:   4;
  OPS:     3;
  QUEUE:   3;

  -- The lookup's wait decision sees a victim move or B response of the same
  -- cycle. Setting it to 0 replays the counterexample.
  RULE_SAME_CYCLE_WAIT: 1;

type
  Line:  scalarset(LINES);
  Way:   scalarset(WAYS);
  FillId: scalarset(ENTRIES);
  BackId: scalarset(ENTRIES);
  Beat:  0..1;
  Bit:   0..1;
  LineData: array [Beat] of Bit;
  Slot:  0..QUEUE-1;

  OpKind: enum { NONE, READ, WRITE };

  Op: record
    kind:  OpKind;
    line:  Line;
    beat:  Beat;
    value: Bit;
    hit:   boolean;
    way:   Way;
    entry: FillId;
  end;

  Tag: record
    valid: boolean;
    dirty: boolean;
    line:  Line;
  end;
  Tags: array [Way] of Tag;

  -- FILL_CLEANUP holds a failed fill until its tag has been invalidated.
  FillState: enum { FILL_FREE, FILL_WAIT, FILL_READY, FILL_REQUESTED, FILL_DONE, FILL_CLEANUP };

  Fill: record
    state:          FillState;
    line:           Line;
    way:            Way;
    owned:          boolean;
    wait_victim:    FillId;
    wait_back:      BackId;
    beats:          0..2;
    data:           LineData;
    failed:         boolean;
    victim_pending: boolean;
    victim_line:    Line;
  end;
  Fills: array [FillId] of Fill;

  BackState: enum { BACK_FREE, BACK_MOVED, BACK_ADDRESS, BACK_DATA };

  Back: record
    state: BackState;
    line:  Line;
    data:  LineData;
  end;
  Backs: array [BackId] of Back;

  ReadTransfer: record
    active: boolean;
    line:   Line;
    sent:   0..2;
  end;

  WriteState: enum { WRITE_IDLE, WRITE_ADDRESS, WRITE_HELD, WRITE_RESPONSE };

  WriteTransfer: record
    state:  WriteState;
    line:   Line;
    data:   LineData;
    failed: boolean;
  end;

  DeliveryStep: enum { DELIVER_IDLE, DELIVER_SECOND, DELIVER_INSTALL };

var
  -- inputs of the cycle being taken, undefined between cycles
  input: record
    request: OpKind;
    line:    Line;
    beat:    Beat;
    value:   Bit;
    r_valid: boolean;
    r_entry: FillId;
    r_error: boolean;
    b_valid: boolean;
    b_entry: BackId;
    grant:   boolean;
    victim:  Way;
  end;

  -- cycles in a row with no input possible and no change
  idle_cycles: 0..3;

  -- slot phase: 0 is the tag read cycle, 1 the tag write cycle
  phase:     0..1;

  -- requester and request queue
  issued:    0..OPS;
  queue:     array [Slot] of Op;
  count:     0..QUEUE;
  looked:    0..QUEUE;

  -- lookup stage
  tags:      Tags;
  holding:   boolean;
  snapshot:  Tags;

  -- delivery stage
  step:      DeliveryStep;
  data:      array [Way] of LineData;
  installed: array [Way] of boolean;

  -- buffers
  fills:     Fills;
  backs:     Backs;
  aw_order:  array [0..ENTRIES-1] of BackId;
  aw_count:  0..ENTRIES;
  grants:    0..ENTRIES;

  -- AXI subordinate
  memory:    array [Line] of LineData;
  reads:     array [FillId] of ReadTransfer;
  writes:    array [BackId] of WriteTransfer;

  -- reference
  arch:      array [Line] of LineData;
  lost:      array [Line] of array [Beat] of boolean;
  axi_error: boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function line_hits(t: Tags; l: Line): boolean;
begin
  return exists w: Way do t[w].valid & t[w].line = l endexists;
end;

function finished(): boolean;
begin
  return issued = OPS & count = 0 & !holding & step = DELIVER_IDLE
       & (forall e: FillId do fills[e].state = FILL_FREE endforall)
       & (forall b: BackId do backs[b].state = BACK_FREE endforall);
end;

procedure free_fill(e: FillId);
begin
  undefine fills[e];
  fills[e].state := FILL_FREE;
end;

procedure check_read(l: Line; d: LineData);
begin
  for b: Beat do
    if !lost[l][b] then
      assert d[b] = arch[l][b] "read answer differs from architectural value";
    end;
  end;
end;

procedure retire_write(l: Line; b: Beat; v: Bit);
begin
  arch[l][b] := v;
  lost[l][b] := false;
end;

procedure answer_error();
begin
  assert axi_error "error answer with no AXI error";
end;

-- Waits are taken from the buffer state that the lookup sees in its decide
-- cycle.
procedure set_wait(var f: Fill; self: FillId; l: Line; seen_fills: Fills; seen_backs: Backs);
begin
  f.state := FILL_READY;
  for g: FillId do
    if g != self & seen_fills[g].state != FILL_FREE & seen_fills[g].state != FILL_CLEANUP then
      if seen_fills[g].victim_pending then
        if seen_fills[g].victim_line = l then
          f.wait_victim := g;
          f.state := FILL_WAIT;
        end;
      end;
    end;
  end;
  if f.state = FILL_READY then
    for b: BackId do
      if seen_backs[b].state != BACK_FREE & seen_backs[b].line = l then
        f.wait_back := b;
        f.state := FILL_WAIT;
      end;
    end;
  end;
end;

-- =============================================================================
-- Start states
-- =============================================================================

-- Every way starts invalid, clean or dirty. Memory holds 0 and a dirty line
-- holds 1 in both beats, so a stale copy is always visible to the data check.
procedure warm_way(w: Way; l: Line; shape: 0..2);
begin
  if shape != 0 then
    tags[w].valid := true;
    tags[w].line := l;
    tags[w].dirty := shape = 2;
    installed[w] := true;
    for b: Beat do
      data[w][b] := shape - 1;
      arch[l][b] := shape - 1;
    end;
  end;
end;

ruleset first: Line; second: Line; shape_first: 0..2; shape_second: 0..2 do
startstate "warm cache"
var
  n: 0..WAYS;
begin
  for l: Line do
    for b: Beat do
      memory[l][b] := 0;
      arch[l][b] := 0;
      lost[l][b] := false;
    end;
  end;
  for w: Way do
    undefine tags[w];
    undefine data[w];
    tags[w].valid := false;
    installed[w] := false;
  end;
  n := 0;
  for w: Way do
    if n = 0 then
      warm_way(w, first, shape_first);
    elsif first != second then
      warm_way(w, second, shape_second);
    end;
    n := n + 1;
  end;

  for e: FillId do
    free_fill(e);
    undefine reads[e];
    reads[e].active := false;
  end;
  for b: BackId do
    undefine backs[b];
    backs[b].state := BACK_FREE;
    undefine writes[b];
    writes[b].state := WRITE_IDLE;
  end;
  undefine queue;
  undefine aw_order;
  undefine snapshot;
  undefine input;
  phase := 0;
  idle_cycles := 0;
  issued := 0;
  count := 0;
  looked := 0;
  holding := false;
  step := DELIVER_IDLE;
  aw_count := 0;
  grants := 0;
  axi_error := false;
end;
end;

-- =============================================================================
-- AXI subordinate
-- =============================================================================

-- An error response leaves memory unchanged.
ruleset b: BackId; response_error: boolean do
rule "write commit"
  writes[b].state = WRITE_HELD
==>
begin
  if !response_error then
    memory[writes[b].line] := writes[b].data;
  end;
  writes[b].failed := response_error;
  writes[b].state := WRITE_RESPONSE;
end;
end;

-- =============================================================================
-- Bank clock
-- =============================================================================

-- One call is one clock cycle, with the inputs of that cycle: a request
-- (first cycle of a slot only), an R beat, a B response or a W grant. Every
-- stage reads the state as it was at the start of the cycle.
-- No input can arrive: nothing is in flight at the subordinate, no grant is
-- owed and the requester has no credit or no request left.
function quiet(): boolean;
begin
  return (forall e: FillId do !reads[e].active endforall)
       & (forall b: BackId do writes[b].state = WRITE_IDLE endforall)
       & grants = 0
       & !(issued < OPS & count < QUEUE);
end;

procedure clock();
var
  old_fills:  Fills;
  old_backs:  Backs;
  old_looked: 0..QUEUE;
  old_step:   DeliveryStep;
  old_count:  0..QUEUE;
  was_quiet:  boolean;
  pop:        boolean;
  port_busy:  boolean;
  beat:       Beat;
  failed:     boolean;
  head:       Op;
  e:          FillId;
  k:          BackId;
  w:          Way;
  l:          Line;
  found:      boolean;
  victim:     Way;
  free_entry: FillId;
  free_back:  BackId;
begin
  old_fills := fills;
  old_backs := backs;
  old_looked := looked;
  old_step := step;
  old_count := count;
  was_quiet := quiet();
  pop := false;
  port_busy := false;

  -- R beat
  if input.r_valid then
    if input.r_error then
      axi_error := true;
    end;
    if old_fills[input.r_entry].state != FILL_REQUESTED then
      error "R beat for an entry with no fill in flight";
    end;
    beat := reads[input.r_entry].sent;
    if !input.r_error then
      fills[input.r_entry].data[beat] := memory[reads[input.r_entry].line][beat];
    end;
    fills[input.r_entry].failed := fills[input.r_entry].failed | input.r_error;
    fills[input.r_entry].beats := fills[input.r_entry].beats + 1;
    if fills[input.r_entry].beats = 2 then
      fills[input.r_entry].state := FILL_DONE;
    end;
    reads[input.r_entry].sent := reads[input.r_entry].sent + 1;
    if reads[input.r_entry].sent = 2 then
      undefine reads[input.r_entry];
      reads[input.r_entry].active := false;
    end;
  end;

  -- B response
  if input.b_valid then
    failed := writes[input.b_entry].failed;
    if old_backs[input.b_entry].state != BACK_DATA then
      error "B response for an entry with no write-back in flight";
    end;
    if failed then
      axi_error := true;
      for i: Beat do
        lost[old_backs[input.b_entry].line][i] := true;
      end;
    end;
    for f: FillId do
      if old_fills[f].state = FILL_WAIT & !isundefined(old_fills[f].wait_back) then
        if old_fills[f].wait_back = input.b_entry then
          undefine fills[f].wait_back;
          if failed then
            fills[f].failed := true;
            fills[f].state := FILL_DONE;
          else
            fills[f].state := FILL_READY;
          end;
        end;
      end;
    end;
    undefine backs[input.b_entry];
    backs[input.b_entry].state := BACK_FREE;
    undefine writes[input.b_entry];
    writes[input.b_entry].state := WRITE_IDLE;
  end;

  -- W grant
  if input.grant then
    grants := grants - 1;
    if aw_count = 0 then
      error "W grant with no write-back waiting";
    end;
    k := aw_order[0];
    if old_backs[k].state != BACK_ADDRESS then
      error "W grant for an entry that sent no AW";
    end;
    for i: 0..ENTRIES-1 do
      if i < aw_count - 1 then
        aw_order[i] := aw_order[i + 1];
      end;
    end;
    undefine aw_order[aw_count - 1];
    aw_count := aw_count - 1;
    backs[k].state := BACK_DATA;
    writes[k].state := WRITE_HELD;
    writes[k].data := old_backs[k].data;
  end;

  -- AR and AW requests
  for f: FillId do
    if old_fills[f].state = FILL_READY then
      if reads[f].active then
        error "AR reuses an ID that is still in flight";
      end;
      fills[f].state := FILL_REQUESTED;
      fills[f].beats := 0;
      reads[f].active := true;
      reads[f].line := old_fills[f].line;
      reads[f].sent := 0;
    end;
  end;
  for f: BackId do
    if old_backs[f].state = BACK_MOVED then
      if writes[f].state != WRITE_IDLE then
        error "AW reuses an ID that is still in flight";
      end;
      backs[f].state := BACK_ADDRESS;
      aw_order[aw_count] := f;
      aw_count := aw_count + 1;
      grants := grants + 1;
      writes[f].state := WRITE_ADDRESS;
      writes[f].line := old_backs[f].line;
    end;
  end;

  -- Delivery stage
  if old_looked > 0 then
    head := queue[0];
    w := head.way;
    if head.hit then
      if old_step = DELIVER_IDLE then
        step := DELIVER_SECOND;
      else
        if !installed[w] then
          answer_error();
        elsif head.kind = READ then
          check_read(head.line, data[w]);
        else
          data[w][head.beat] := head.value;
          retire_write(head.line, head.beat, head.value);
        end;
        step := DELIVER_IDLE;
        pop := true;
      end;
    else
      e := head.entry;
      if old_step = DELIVER_IDLE & old_fills[e].state = FILL_DONE then
        if old_fills[e].victim_pending & installed[w] then
          -- victim read, one cycle ahead of the install
          found := false;
          for b: BackId do
            if !found & old_backs[b].state = BACK_FREE then
              found := true;
              free_back := b;
            end;
          end;
          if found then
            backs[free_back].state := BACK_MOVED;
            backs[free_back].line := old_fills[e].victim_line;
            backs[free_back].data := data[w];
            for f: FillId do
              if old_fills[f].state = FILL_WAIT & !isundefined(old_fills[f].wait_victim) then
                if old_fills[f].wait_victim = e then
                  undefine fills[f].wait_victim;
                  fills[f].wait_back := free_back;
                end;
              end;
            end;
            fills[e].victim_pending := false;
            undefine fills[e].victim_line;
            step := DELIVER_INSTALL;
          end;
        else
          -- a victim that was never installed is dropped
          if old_fills[e].victim_pending then
            for f: FillId do
              if old_fills[f].state = FILL_WAIT & !isundefined(old_fills[f].wait_victim) then
                if old_fills[f].wait_victim = e then
                  undefine fills[f].wait_victim;
                  fills[f].state := FILL_READY;
                end;
              end;
            end;
            fills[e].victim_pending := false;
            undefine fills[e].victim_line;
          end;
          step := DELIVER_INSTALL;
        end;
      elsif old_step = DELIVER_INSTALL
            & !(old_fills[e].failed
                & exists f: FillId do old_fills[f].state = FILL_CLEANUP endexists) then
        if old_fills[e].failed then
          installed[w] := false;
          undefine data[w];
          fills[e].state := FILL_CLEANUP;
          answer_error();
        else
          data[w] := old_fills[e].data;
          installed[w] := true;
          if head.kind = READ then
            check_read(head.line, data[w]);
          else
            data[w][head.beat] := head.value;
            retire_write(head.line, head.beat, head.value);
          end;
          free_fill(e);
        end;
        step := DELIVER_IDLE;
        pop := true;
      end;
    end;
  end;

  -- Lookup stage
  if phase = 0 then
    if !holding & old_looked < count then
      snapshot := tags;
      holding := true;
      port_busy := true;
    end;
  elsif holding then
    l := queue[old_looked].line;
    found := false;
    for v: Way do
      if snapshot[v].valid & snapshot[v].line = l then
        found := true;
        w := v;
      end;
    end;
    if found then
      queue[old_looked].hit := true;
      queue[old_looked].way := w;
      if queue[old_looked].kind = WRITE then
        tags[w].dirty := true;
        port_busy := true;
      end;
      looked := looked + 1;
    else
      -- free fill entry, seen at the start of the cycle
      found := false;
      for f: FillId do
        if !found & old_fills[f].state = FILL_FREE then
          found := true;
          free_entry := f;
        end;
      end;
      if found then
        -- Victim: an invalid way, else any way. The free choice stands in
        -- for the pseudo-LRU state.
        victim := input.victim;

        e := free_entry;
        fills[e].victim_pending := false;
        if snapshot[victim].valid & snapshot[victim].dirty then
          fills[e].victim_pending := true;
          fills[e].victim_line := snapshot[victim].line;
        end;
        for f: FillId do
          if fills[f].state != FILL_FREE & !isundefined(fills[f].way) then
            if fills[f].way = victim then
              fills[f].owned := false;
            end;
          end;
        end;

        tags[victim].valid := true;
        tags[victim].line := l;
        tags[victim].dirty := queue[old_looked].kind = WRITE;
        port_busy := true;

        fills[e].line := l;
        fills[e].way := victim;
        fills[e].owned := true;
        fills[e].beats := 0;
        fills[e].failed := false;
        if RULE_SAME_CYCLE_WAIT = 1 then
          set_wait(fills[e], e, l, fills, backs);
        else
          set_wait(fills[e], e, l, old_fills, old_backs);
        end;

        queue[old_looked].hit := false;
        queue[old_looked].way := victim;
        queue[old_looked].entry := e;
        looked := looked + 1;
      end;
    end;
    -- a stalled miss reads the tags again in the next slot
    holding := false;
    undefine snapshot;
  end;

  -- Failed-fill tag invalidate, in a cycle the lookup leaves free
  if !port_busy then
    found := false;
    for f: FillId do
      if !found & old_fills[f].state = FILL_CLEANUP then
        found := true;
        if fills[f].owned then
          undefine tags[old_fills[f].way];
          tags[old_fills[f].way].valid := false;
        end;
        free_fill(f);
      end;
    end;
  end;

  -- Request
  if input.request != NONE then
    undefine queue[count];
    queue[count].kind := input.request;
    queue[count].line := input.line;
    if input.request = WRITE then
      queue[count].beat := input.beat;
      queue[count].value := input.value;
    end;
    count := count + 1;
    issued := issued + 1;
  end;

  if pop then
    for i: Slot do
      if i < count - 1 then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[count - 1];
    count := count - 1;
    looked := looked - 1;
  end;

  -- Two quiet cycles in a row cover both slot phases, so a third with no
  -- change means nothing will ever change again.
  if was_quiet & !pop & step = old_step & looked = old_looked & count = old_count
     & fills = old_fills & backs = old_backs then
    if idle_cycles < 3 then
      idle_cycles := idle_cycles + 1;
    end;
  else
    idle_cycles := 0;
  end;

  phase := 1 - phase;
  undefine input;
end;

procedure no_inputs(v: Way);
begin
  input.request := NONE;
  input.r_valid := false;
  input.r_error := false;
  input.b_valid := false;
  input.grant := false;
  input.victim := v;
end;

function victim_allowed(v: Way): boolean;
begin
  return phase = 0 | !holding | !snapshot[v].valid
       | forall u: Way do snapshot[u].valid endforall;
end;

-- At most one input per cycle, so that a few rules cover every cycle.
ruleset victim: Way do
  rule "cycle"
    victim_allowed(victim)
  ==>
  begin
    no_inputs(victim);
    clock();
  end;

  ruleset l: Line do
    rule "cycle with read request"
      victim_allowed(victim) & phase = 0 & issued < OPS & count < QUEUE
    ==>
    begin
      no_inputs(victim);
      input.request := READ;
      input.line := l;
      clock();
    end;
  end;

  ruleset l: Line; b: Beat; v: Bit do
    rule "cycle with write request"
      victim_allowed(victim) & phase = 0 & issued < OPS & count < QUEUE
    ==>
    begin
      no_inputs(victim);
      input.request := WRITE;
      input.line := l;
      input.beat := b;
      input.value := v;
      clock();
    end;
  end;

  ruleset e: FillId; response_error: boolean do
    rule "cycle with R beat"
      victim_allowed(victim) & reads[e].active
    ==>
    begin
      no_inputs(victim);
      input.r_valid := true;
      input.r_entry := e;
      input.r_error := response_error;
      clock();
    end;
  end;

  ruleset b: BackId do
    rule "cycle with B response"
      victim_allowed(victim) & writes[b].state = WRITE_RESPONSE
    ==>
    begin
      no_inputs(victim);
      input.b_valid := true;
      input.b_entry := b;
      clock();
    end;
  end;

  rule "cycle with W grant"
    victim_allowed(victim) & grants > 0
  ==>
  begin
    no_inputs(victim);
    input.grant := true;
    clock();
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- Two fills of one line may overlap. No write can fall between them, because
-- it would leave a dirty victim that holds the second fill back.
invariant "no fill and write-back of one line at once"
  forall e: FillId do forall b: BackId do
    (reads[e].active & writes[b].state != WRITE_IDLE) -> reads[e].line != writes[b].line
  endforall endforall;

invariant "no two write-backs of one line at once"
  forall b: BackId do forall c: BackId do
    (b != c & writes[b].state != WRITE_IDLE & writes[c].state != WRITE_IDLE)
      -> writes[b].line != writes[c].line
  endforall endforall;

invariant "fill entries match lookups"
  forall e: FillId do
    (fills[e].state != FILL_FREE & fills[e].state != FILL_CLEANUP)
      -> exists i: Slot do i < looked & !queue[i].hit & queue[i].entry = e endexists
  endforall;

invariant "memory and cache agree when idle"
  finished() ->
  forall l: Line do forall i: Beat do
    lost[l][i]
    | (exists w: Way do tags[w].valid & tags[w].line = l & installed[w]
         & data[w][i] = arch[l][i] & (tags[w].dirty | memory[l][i] = arch[l][i]) endexists)
    | (!line_hits(tags, l) & memory[l][i] = arch[l][i])
  endforall endforall;

invariant "no deadlock"
  idle_cycles < 3 | finished();

cover "hit on a way whose install is pending"
  exists i: Slot do i < looked & queue[i].hit
    & exists f: FillId do fills[f].state != FILL_FREE & fills[f].way = queue[i].way
                      & fills[f].owned endexists
  endexists;

cover "fill waits for a victim not yet moved"
  exists f: FillId do fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_victim) endexists;

cover "fill waits for a write-back response"
  exists f: FillId do fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_back) endexists;

cover "fill failed by a write-back error"
  exists f: FillId do fills[f].state = FILL_DONE & fills[f].failed & fills[f].beats = 0 endexists;

cover "two write-backs in flight"
  forall b: BackId do backs[b].state != BACK_FREE endforall;

cover "every request answered"
  finished();
