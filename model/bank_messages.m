-- =============================================================================
-- bank_messages.m : bank write-back protocol at message level
-- =============================================================================

const
  WAYS:    2;
  ENTRIES: 2;
  LINES:   4;
  OPS:     3;
  QUEUE:   3;

  -- Rules found by this model. Each is 1 in the checked model, and setting
  -- one to 0 replays its counterexample.
  RULE_DATA_VALID_HIT:    1;
  RULE_DATA_VALID_VICTIM: 1;
  RULE_TAG_OWNER:         1;
  RULE_WAIT_AT_LOOKUP:    1;
  RULE_FILL_LAST_BEAT:    1;

type
  Line:  scalarset(LINES);
  Way:   scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  Beat:  0..1;
  Bit:   0..1;
  LineData: array [Beat] of Bit;
  Slot:  0..QUEUE-1;

  OpKind: enum { READ, WRITE };

  Op: record
    kind:  OpKind;
    line:  Line;
    beat:  Beat;
    value: Bit;
    hit:   boolean;
    way:   Way;
    entry: Entry;
  end;

  Tag: record
    valid: boolean;
    dirty: boolean;
    line:  Line;
  end;

  FillState: enum { FILL_FREE, FILL_WAIT, FILL_READY, FILL_REQUESTED, FILL_DONE };

  Fill: record
    state:          FillState;
    line:           Line;
    way:            Way;
    owned:          boolean;
    wait_victim:    Entry;
    wait_back:      Entry;
    beats:          0..2;
    data:           LineData;
    failed:         boolean;
    victim_pending: boolean;
    victim_line:    Line;
  end;

  BackState: enum { BACK_FREE, BACK_MOVED, BACK_ADDRESS, BACK_DATA };

  Back: record
    state: BackState;
    line:  Line;
    data:  LineData;
  end;

  ReadTransfer: record
    active: boolean;
    line:   Line;
    sent:   0..2;
  end;

  WriteState: enum { WRITE_IDLE, WRITE_ADDRESS, WRITE_HELD, WRITE_RESPONSE };

  WriteTransfer: record
    state: WriteState;
    line:  Line;
    data:  LineData;
    failed: boolean;
  end;

var
  -- requester and request queue
  issued:    0..OPS;
  queue:     array [Slot] of Op;
  count:     0..QUEUE;
  looked:    0..QUEUE;

  -- tag side, in lookup order
  tags:      array [Way] of Tag;

  -- data side, in delivery order
  data:      array [Way] of LineData;
  installed: array [Way] of boolean;

  -- buffers
  fills:     array [Entry] of Fill;
  backs:     array [Entry] of Back;
  aw_order:  array [0..ENTRIES-1] of Entry;
  aw_count:  0..ENTRIES;
  grants:    0..ENTRIES;

  -- AXI subordinate
  memory:    array [Line] of LineData;
  reads:     array [Entry] of ReadTransfer;
  writes:    array [Entry] of WriteTransfer;

  -- reference
  arch:      array [Line] of LineData;
  lost:      array [Line] of array [Beat] of boolean;
  axi_error: boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function line_hits(l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = l endexists;
end;

function line_in_write_back(l: Line): boolean;
begin
  return exists f: Entry do
           fills[f].state != FILL_FREE & fills[f].victim_pending & fills[f].victim_line = l
         endexists
       | exists b: Entry do backs[b].state != BACK_FREE & backs[b].line = l endexists;
end;

function all_valid(): boolean;
begin
  return forall w: Way do tags[w].valid endforall;
end;

function finished(): boolean;
begin
  return issued = OPS & count = 0
       & (forall e: Entry do fills[e].state = FILL_FREE & backs[e].state = BACK_FREE endforall);
end;

procedure clear_op(var op: Op);
begin
  undefine op.beat;
  undefine op.value;
  undefine op.hit;
  undefine op.way;
  undefine op.entry;
end;

procedure free_fill(e: Entry);
begin
  undefine fills[e];
  fills[e].state := FILL_FREE;
end;

procedure free_back(b: Entry);
begin
  undefine backs[b];
  backs[b].state := BACK_FREE;
end;

procedure pop_queue();
begin
  for i: Slot do
    if i < count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[count - 1];
  count := count - 1;
  looked := looked - 1;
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

  for e: Entry do
    free_fill(e);
    free_back(e);
    undefine reads[e];
    reads[e].active := false;
    undefine writes[e];
    writes[e].state := WRITE_IDLE;
  end;
  undefine queue;
  undefine aw_order;
  issued := 0;
  count := 0;
  looked := 0;
  aw_count := 0;
  grants := 0;
  axi_error := false;
end;
end;

-- =============================================================================
-- Requester
-- =============================================================================

ruleset l: Line do
rule "request read"
  issued < OPS & count < QUEUE
==>
begin
  clear_op(queue[count]);
  queue[count].kind := READ;
  queue[count].line := l;
  count := count + 1;
  issued := issued + 1;
end;
end;

ruleset l: Line; b: Beat; v: Bit do
rule "request write"
  issued < OPS & count < QUEUE
==>
begin
  clear_op(queue[count]);
  queue[count].kind := WRITE;
  queue[count].line := l;
  queue[count].beat := b;
  queue[count].value := v;
  count := count + 1;
  issued := issued + 1;
end;
end;

-- =============================================================================
-- Lookup
-- =============================================================================

ruleset w: Way do
rule "lookup hit"
  looked < count
  & tags[w].valid & tags[w].line = queue[looked].line
==>
begin
  queue[looked].hit := true;
  queue[looked].way := w;
  if queue[looked].kind = WRITE then
    tags[w].dirty := true;
  end;
  looked := looked + 1;
end;
end;

ruleset w: Way; e: Entry do
rule "lookup miss"
  looked < count
  & !line_hits(queue[looked].line)
  & (!tags[w].valid | all_valid())
  & fills[e].state = FILL_FREE
==>
var
  l: Line;
begin
  l := queue[looked].line;

  -- victim
  fills[e].victim_pending := false;
  if tags[w].valid & tags[w].dirty then
    fills[e].victim_pending := true;
    fills[e].victim_line := tags[w].line;
  end;
  for f: Entry do
    if fills[f].state != FILL_FREE & fills[f].way = w then
      fills[f].owned := false;
    end;
  end;

  -- new tag
  tags[w].valid := true;
  tags[w].line := l;
  tags[w].dirty := queue[looked].kind = WRITE;

  -- fill entry and its wait
  fills[e].line := l;
  fills[e].way := w;
  fills[e].owned := true;
  fills[e].beats := 0;
  fills[e].failed := false;
  fills[e].state := FILL_READY;
  for f: Entry do
    if RULE_WAIT_AT_LOOKUP = 1 & f != e & fills[f].state != FILL_FREE then
      if fills[f].victim_pending then
        if fills[f].victim_line = l then
          fills[e].wait_victim := f;
          fills[e].state := FILL_WAIT;
        end;
      end;
    end;
  end;
  if RULE_WAIT_AT_LOOKUP = 1 & fills[e].state = FILL_READY then
    for b: Entry do
      if backs[b].state != BACK_FREE & backs[b].line = l then
        fills[e].wait_back := b;
        fills[e].state := FILL_WAIT;
      end;
    end;
  end;

  queue[looked].hit := false;
  queue[looked].way := w;
  queue[looked].entry := e;
  looked := looked + 1;
end;
end;

-- =============================================================================
-- Read channel
-- =============================================================================

ruleset e: Entry do
rule "send AR"
  fills[e].state = FILL_READY
  & (RULE_WAIT_AT_LOOKUP = 1 | !line_in_write_back(fills[e].line))
==>
begin
  if reads[e].active then
    error "AR reuses an ID that is still in flight";
  end;
  fills[e].state := FILL_REQUESTED;
  reads[e].active := true;
  reads[e].line := fills[e].line;
  reads[e].sent := 0;
end;
end;

-- R beats of different IDs interleave because each beat is its own rule.
ruleset e: Entry; response_error: boolean do
rule "R beat"
  reads[e].active
==>
var
  beat: Beat;
begin
  beat := reads[e].sent;
  if response_error then
    axi_error := true;
  end;

  if fills[e].state != FILL_REQUESTED then
    error "R beat for an entry with no fill in flight";
  end;
  if !response_error then
    fills[e].data[beat] := memory[reads[e].line][beat];
  end;
  fills[e].failed := fills[e].failed | response_error;
  fills[e].beats := fills[e].beats + 1;
  if fills[e].beats = 2 | (RULE_FILL_LAST_BEAT = 0 & response_error) then
    fills[e].state := FILL_DONE;
  end;

  reads[e].sent := reads[e].sent + 1;
  if reads[e].sent = 2 then
    undefine reads[e];
    reads[e].active := false;
  end;
end;
end;

-- =============================================================================
-- Delivery
-- =============================================================================

rule "deliver hit"
  looked > 0 & queue[0].hit
==>
var
  w: Way;
begin
  w := queue[0].way;
  if RULE_DATA_VALID_HIT = 1 & !installed[w] then
    answer_error();
  elsif queue[0].kind = READ then
    check_read(queue[0].line, data[w]);
  else
    data[w][queue[0].beat] := queue[0].value;
    retire_write(queue[0].line, queue[0].beat, queue[0].value);
  end;
  pop_queue();
end;

-- A victim whose own fill failed was never installed, so it is dropped and
-- the fills that waited for it may go.
procedure drop_victim(e: Entry);
begin
  for f: Entry do
    if fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_victim) then
      if fills[f].wait_victim = e then
        undefine fills[f].wait_victim;
        fills[f].state := FILL_READY;
      end;
    end;
  end;
end;

procedure move_victim(e: Entry; b: Entry; w: Way);
begin
  backs[b].state := BACK_MOVED;
  backs[b].line := fills[e].victim_line;
  backs[b].data := data[w];
  for f: Entry do
    if fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_victim) then
      if fills[f].wait_victim = e then
        undefine fills[f].wait_victim;
        fills[f].wait_back := b;
      end;
    end;
  end;
end;

procedure install(e: Entry; w: Way);
begin
  if fills[e].failed then
    installed[w] := false;
    if RULE_DATA_VALID_HIT = 1 & RULE_DATA_VALID_VICTIM = 1 then
      undefine data[w];
    end;
    if fills[e].owned | RULE_TAG_OWNER = 0 then
      undefine tags[w];
      tags[w].valid := false;
    end;
    answer_error();
  else
    data[w] := fills[e].data;
    installed[w] := true;
    if queue[0].kind = READ then
      check_read(queue[0].line, data[w]);
    else
      data[w][queue[0].beat] := queue[0].value;
      retire_write(queue[0].line, queue[0].beat, queue[0].value);
    end;
  end;
  free_fill(e);
  pop_queue();
end;

rule "deliver miss, clean victim"
  looked > 0 & !queue[0].hit
  & fills[queue[0].entry].state = FILL_DONE
  & (!fills[queue[0].entry].victim_pending
     | (RULE_DATA_VALID_VICTIM = 1 & !installed[queue[0].way]))
==>
var
  e: Entry;
begin
  e := queue[0].entry;
  if fills[e].victim_pending then
    drop_victim(e);
  end;
  install(e, queue[0].way);
end;

ruleset b: Entry do
rule "deliver miss, dirty victim"
  looked > 0 & !queue[0].hit
  & fills[queue[0].entry].state = FILL_DONE
  & fills[queue[0].entry].victim_pending
  & (RULE_DATA_VALID_VICTIM = 0 | installed[queue[0].way])
  & backs[b].state = BACK_FREE
==>
var
  e: Entry;
begin
  e := queue[0].entry;
  move_victim(e, b, queue[0].way);
  install(e, queue[0].way);
end;
end;

-- =============================================================================
-- Write channels
-- =============================================================================

ruleset b: Entry do
rule "send AW"
  backs[b].state = BACK_MOVED
==>
begin
  if writes[b].state != WRITE_IDLE then
    error "AW reuses an ID that is still in flight";
  end;
  backs[b].state := BACK_ADDRESS;
  aw_order[aw_count] := b;
  aw_count := aw_count + 1;
  grants := grants + 1;
  writes[b].state := WRITE_ADDRESS;
  writes[b].line := backs[b].line;
end;
end;

rule "W grant"
  grants > 0
==>
var
  b: Entry;
begin
  grants := grants - 1;
  if aw_count = 0 then
    error "W grant with no write-back waiting";
  end;
  b := aw_order[0];
  if backs[b].state != BACK_ADDRESS then
    error "W grant for an entry that sent no AW";
  end;
  for i: 0..ENTRIES-1 do
    if i < aw_count - 1 then
      aw_order[i] := aw_order[i + 1];
    end;
  end;
  undefine aw_order[aw_count - 1];
  aw_count := aw_count - 1;

  backs[b].state := BACK_DATA;
  writes[b].state := WRITE_HELD;
  writes[b].data := backs[b].data;
end;

-- An error response leaves memory unchanged.
ruleset b: Entry; response_error: boolean do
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

ruleset b: Entry do
rule "B response"
  writes[b].state = WRITE_RESPONSE
==>
var
  failed: boolean;
begin
  failed := writes[b].failed;
  if backs[b].state != BACK_DATA then
    error "B response for an entry with no write-back in flight";
  end;

  if failed then
    axi_error := true;
    for i: Beat do
      lost[backs[b].line][i] := true;
    end;
  end;

  for f: Entry do
    if fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_back) then
      if fills[f].wait_back = b then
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

  free_back(b);
  undefine writes[b];
  writes[b].state := WRITE_IDLE;
end;
end;

rule "finished"
  finished()
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- Two fills of one line may overlap. No write can fall between them, because
-- it would leave a dirty victim that holds the second fill back.
invariant "no fill and write-back of one line at once"
  forall e: Entry do forall b: Entry do
    (reads[e].active & writes[b].state != WRITE_IDLE) -> reads[e].line != writes[b].line
  endforall endforall;

invariant "no two write-backs of one line at once"
  forall b: Entry do forall c: Entry do
    (b != c & writes[b].state != WRITE_IDLE & writes[c].state != WRITE_IDLE)
      -> writes[b].line != writes[c].line
  endforall endforall;

invariant "fill entries match lookups"
  forall e: Entry do
    fills[e].state != FILL_FREE
      -> exists i: Slot do i < looked & !queue[i].hit & queue[i].entry = e endexists
  endforall;

invariant "memory and cache agree when idle"
  finished() ->
  forall l: Line do forall i: Beat do
    lost[l][i]
    | (exists w: Way do tags[w].valid & tags[w].line = l & installed[w]
         & data[w][i] = arch[l][i] & (tags[w].dirty | memory[l][i] = arch[l][i]) endexists)
    | (!line_hits(l) & memory[l][i] = arch[l][i])
  endforall endforall;

liveness "every request is answered"
  finished();

cover "hit on a way whose install is pending"
  exists i: Slot do i < looked & queue[i].hit
    & exists f: Entry do fills[f].state != FILL_FREE & fills[f].way = queue[i].way
                      & fills[f].owned endexists
  endexists;

cover "fill waits for a victim not yet moved"
  exists f: Entry do fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_victim) endexists;

cover "fill waits for a write-back response"
  exists f: Entry do fills[f].state = FILL_WAIT & !isundefined(fills[f].wait_back) endexists;

cover "fill failed by a write-back error"
  exists f: Entry do fills[f].state = FILL_DONE & fills[f].failed & fills[f].beats = 0 endexists;

cover "two write-backs in flight"
  forall b: Entry do backs[b].state != BACK_FREE endforall;

cover "every request answered"
  finished();
