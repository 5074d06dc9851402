-- -----------------------------------------------------------------------------
-- ckc_messages.m
-- Message model of reads, trials and returns
-- -----------------------------------------------------------------------------

-- One rule firing is one clk cycle with 4 lanes. Three hypotheses stand for
-- ten, and those from HIGH up stand for 8 and 9, which need no rebuild. Three
-- pipeline stages stand for the fourteen-cycle inline path, two lane stages
-- for the cipher and STARVE cycles for the 32-cycle starvation limit. A pass
-- starts with its first group. The rebuild needs the erasure decoder, which a
-- line at the port takes first.
-- The constants below are for the run with every kind of line. run.py
-- overrides them for the starvation and flow-control runs. GAP_LIMIT,
-- WAIT_LIMIT and STALL_LIMIT are the longest waits that hold in these runs.

const
  TAGS        : 3;
  HYPS        : 3;
  HIGH        : 1;
  GROUPS      : 2;
  PIPE        : 3;
  LANE_DELAY  : 2;
  QUEUE_DEPTH : 3;
  FIFO_DEPTH  : 2;
  STAGE_DEPTH : 2;
  THRESHOLD   : 15;
  AFTER_FLAG  : 1;
  STARVE      : 4;
  GAP_LIMIT   : 10;
  WAIT_LIMIT  : 5;
  STALL_LIMIT : 3;
  CHOICES     : 15;

type
  tag_t    : scalarset(TAGS);
  hyp_t    : 0..HYPS-1;
  pick_t   : 0..HYPS;
  group_t  : 0..GROUPS-1;
  kind_t   : enum { CLEAN, CORRECTED, POISONED, TRIAL };
  status_t : enum { ST_CLEAN, ST_CORRECTED, ST_POISONED };
  seq_t    : enum { IDLE, READ, ACTIVE, DRAIN };

  line_t : record
    live : boolean;
    kind : kind_t;
    ih   : hyp_t;
    hit  : array [hyp_t] of boolean;
  end;

  slot_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  word_t : record
    valid : boolean;
    tag   : tag_t;
    gen   : boolean;
    hyp   : hyp_t;
    group : group_t;
    match : boolean;
  end;

  answer_t : record
    tag    : tag_t;
    status : status_t;
    device : hyp_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  line         : array [tag_t] of line_t;
  port         : slot_t;
  pipe         : array [1..PIPE] of slot_t;

  queue        : array [0..QUEUE_DEPTH-1] of tag_t;
  queue_count  : 0..QUEUE_DEPTH;

  seq_state    : seq_t;
  seq_tag      : tag_t;
  seq_gen      : boolean;
  next_hyp     : pick_t;
  next_group   : group_t;
  found        : boolean;
  found_hyp    : hyp_t;
  rebuild      : 0..2;
  outstanding  : 0..HYPS;

  lane         : array [1..LANE_DELAY] of word_t;
  acc          : word_t;
  result       : word_t;

  fifo         : array [0..FIFO_DEPTH-1] of answer_t;
  fifo_count   : 0..FIFO_DEPTH;
  arriving     : boolean;
  waiting      : answer_t;
  stage        : array [0..STAGE_DEPTH-1] of answer_t;
  stage_count  : 0..STAGE_DEPTH;
  order        : array [0..FIFO_DEPTH+STAGE_DEPTH] of tag_t;
  order_count  : 0..FIFO_DEPTH+STAGE_DEPTH+1;

  flag         : boolean;
  starve_count : 0..STARVE;
  gap          : 0..GAP_LIMIT;
  starve_flag  : boolean;
  sent_last    : boolean;
  after_flag   : 0..AFTER_FLAG;
  wait         : 0..WAIT_LIMIT;
  stall        : 0..STALL_LIMIT;

-- -----------------------------------------------------------------------------
-- Hypothesis order and expected answer
-- -----------------------------------------------------------------------------

function NextHyp(h : pick_t; ih : hyp_t) : pick_t;
var n : pick_t;
begin
  n := h;
  while n < HYPS & n = ih do
    n := n + 1;
  end;
  return n;
end;

function Expected(t : tag_t) : answer_t;
var a : answer_t;
begin
  a.tag := t;
  a.device := 0;
  switch line[t].kind
    case CLEAN:
      a.status := ST_CLEAN;
    case CORRECTED:
      a.status := ST_CORRECTED;
      a.device := HYPS - 1;
    case POISONED:
      a.status := ST_POISONED;
    case TRIAL:
      a.status := ST_POISONED;
      for h := HYPS - 1 to 0 by -1 do
        if h != line[t].ih & line[t].hit[h] then
          a.status := ST_CORRECTED;
          a.device := h;
        end;
      end;
  end;
  return a;
end;

-- Choice 0 is a clean line, 1 to 12 a line for the trial queue (inline
-- hypothesis 2, 1, 0, each with no match, a match on the later of the two
-- other hypotheses, on the earlier, or on both), 13 corrected inline and 14
-- poisoned inline. A smaller CHOICES keeps the first ones.
procedure MakeLine(t : tag_t; choice : 0..14);
var
  pattern : 0..3;
  other   : 0..1;
begin
  line[t].live := true;
  if choice = 0 then
    line[t].kind := CLEAN;
  elsif choice = 13 then
    line[t].kind := CORRECTED;
  elsif choice = 14 then
    line[t].kind := POISONED;
  else
    line[t].kind := TRIAL;
    line[t].ih := HYPS - 1 - (choice - 1) / 4;
    pattern := (choice - 1) % 4;
    other := 0;
    for h : hyp_t do
      if h = line[t].ih then
        line[t].hit[h] := false;
      else
        line[t].hit[h] := other = 0 ? pattern >= 2 : (pattern = 1 | pattern = 3);
        other := 1;
      end;
    end;
  end;
end;

procedure ClearWord(var w : word_t);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.gen;
  undefine w.hyp;
  undefine w.group;
  undefine w.match;
end;

procedure ClearSlot(var s : slot_t);
begin
  s.valid := false;
  undefine s.tag;
end;

function Held(t : tag_t) : boolean;
begin
  for k := 1 to PIPE do
    if pipe[k].valid & pipe[k].tag = t then return true; end;
  end;
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < queue_count then
      if queue[k] = t then return true; end;
    end;
  end;
  if seq_state != IDLE & seq_state != DRAIN then
    if seq_tag = t then return true; end;
  end;
  for k := 0 to FIFO_DEPTH - 1 do
    if k < fifo_count then
      if fifo[k].tag = t then return true; end;
    end;
  end;
  if arriving & waiting.tag = t then return true; end;
  for k := 0 to STAGE_DEPTH - 1 do
    if k < stage_count then
      if stage[k].tag = t then return true; end;
    end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure Cycle(ready : boolean);
var
  slot_busy     : boolean;
  inline_done   : boolean;
  queue_write   : boolean;
  inline_answer : answer_t;
  starting      : boolean;
  feeding       : boolean;
  issuing       : boolean;
  take          : boolean;
  rebuild_grant : boolean;
  last_group    : boolean;
  last_pass     : boolean;
  offer         : boolean;
  accept        : boolean;
  trial_answer  : answer_t;
  read          : boolean;
  first_match   : boolean;
  incoming      : boolean;
  incoming_data : answer_t;
  bypass        : boolean;
  fifo_write    : boolean;
  fifo_full     : boolean;
  fifo_read     : boolean;
  pop           : boolean;
  push          : boolean;
  inflight      : 0..PIPE;
  busy          : 0..1;
  pending       : boolean;
  work          : boolean;
  stalled       : boolean;
  queue_level   : 0..QUEUE_DEPTH;
  return_level  : 0..FIFO_DEPTH+STAGE_DEPTH;
  next_count    : 0..STARVE;
  exiting       : word_t;
  word          : word_t;
  popped        : answer_t;
begin
  -- inline verdict
  slot_busy := pipe[1].valid | pipe[2].valid;
  inline_done := false;
  queue_write := false;
  if pipe[PIPE].valid then
    if line[pipe[PIPE].tag].kind = TRIAL then
      queue_write := true;
    else
      inline_done := true;
      inline_answer := Expected(pipe[PIPE].tag);
    end;
  end;

  -- trial issue and completion offer
  first_match := result.valid & result.match & seq_state = ACTIVE & !found;
  feeding := (seq_state = ACTIVE | seq_state = DRAIN) & next_group > 0;
  starting := seq_state = ACTIVE & next_group = 0 & !found & !first_match
              & next_hyp < HYPS;
  issuing := feeding | starting;
  take := issuing & !slot_busy;
  last_group := take & next_group = GROUPS - 1;
  last_pass := last_group
               & (found | NextHyp(next_hyp + 1, line[seq_tag].ih) = HYPS);
  rebuild_grant := seq_state = ACTIVE & found & found_hyp < HIGH & rebuild = 0
                   & !feeding & !port.valid;
  offer := seq_state = ACTIVE
           & ((found & (found_hyp >= HIGH | rebuild = 2))
              | (!found & next_hyp = HYPS & outstanding = 0));
  accept := offer & !inline_done;
  if offer then
    trial_answer.tag := seq_tag;
    if found then
      trial_answer.status := ST_CORRECTED;
      trial_answer.device := found_hyp;
    else
      trial_answer.status := ST_POISONED;
      trial_answer.device := 0;
    end;
  end;
  read := seq_state = IDLE & queue_count > 0 & !queue_write;

  -- return buffer routing
  assert !(inline_done & accept) "two completions in one cycle";
  incoming := inline_done | accept;
  if inline_done then
    incoming_data := inline_answer;
  elsif accept then
    incoming_data := trial_answer;
  end;
  bypass := incoming & fifo_count = 0 & !arriving & stage_count < STAGE_DEPTH;
  fifo_full := fifo_count = FIFO_DEPTH | (fifo_count = FIFO_DEPTH - 1 & arriving);
  fifo_write := incoming & !bypass;
  fifo_read := fifo_count > 0 & !fifo_write & (!arriving | stage_count < STAGE_DEPTH);
  pop := stage_count > 0 & ready;
  push := (bypass | arriving) & (stage_count < STAGE_DEPTH | pop);

  -- flag terms
  inflight := 0;
  for k := 1 to PIPE do
    if pipe[k].valid then
      inflight := inflight + 1;
    end;
  end;
  busy := (seq_state = READ | seq_state = ACTIVE) ? 1 : 0;
  pending := queue_count > 0 | seq_state = READ | issuing;
  -- The progress check keeps its own copy of the pending term, so that a
  -- change to the flag's term cannot hide a starved line.
  work := queue_count > 0 | seq_state = READ | issuing;
  stalled := seq_state = ACTIVE & !issuing;
  queue_level := queue_count;
  return_level := fifo_count + (arriving ? 1 : 0) + stage_count;
  if pending & !take then
    next_count := starve_count = STARVE ? STARVE : starve_count + 1;
  else
    next_count := 0;
  end;

  -- ---------------------------------------------------------------------------
  -- Edge
  -- ---------------------------------------------------------------------------

  -- output port
  if pop then
    popped := stage[0];
    assert line[popped.tag].live "tag answered twice or never read";
    assert order[0] = popped.tag "line left out of completion order";
    assert popped = Expected(popped.tag) "wrong status or device";
    line[popped.tag].live := false;
    undefine line[popped.tag].kind;
    undefine line[popped.tag].ih;
    undefine line[popped.tag].hit;
    for k := 0 to STAGE_DEPTH - 1 do
      if k + 1 < stage_count then
        stage[k] := stage[k + 1];
      end;
    end;
    stage_count := stage_count - 1;
    undefine stage[stage_count];
    for k := 0 to FIFO_DEPTH + STAGE_DEPTH do
      if k + 1 < order_count then
        order[k] := order[k + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
  end;

  -- output stage refill
  if push then
    assert stage_count < STAGE_DEPTH "output stage overflow";
    stage[stage_count] := arriving ? waiting : incoming_data;
    stage_count := stage_count + 1;
  end;

  -- return FIFO and its read data
  if push | !arriving then
    arriving := false;
    undefine waiting;
  end;
  if fifo_read then
    assert !arriving "read data overwritten before the output stage took it";
    arriving := true;
    waiting := fifo[0];
    for k := 0 to FIFO_DEPTH - 1 do
      if k + 1 < fifo_count then
        fifo[k] := fifo[k + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
  if fifo_write then
    assert !fifo_full "completion dropped at a full return FIFO";
    fifo[fifo_count] := incoming_data;
    fifo_count := fifo_count + 1;
  end;
  if incoming then
    order[order_count] := incoming_data.tag;
    order_count := order_count + 1;
  end;

  -- compare result into the sequencer
  if result.valid then
    assert seq_state = ACTIVE | seq_state = DRAIN "compare result with no line in the trial register";
    assert result.tag = seq_tag & result.gen = seq_gen "compare result meets another line";
    assert outstanding > 0 "compare result with no pass outstanding";
    outstanding := outstanding - 1;
  end;
  if first_match then
    found := true;
    found_hyp := result.hyp;
  end;
  if seq_state = ACTIVE & rebuild = 1 then
    rebuild := 2;
  end;
  if rebuild_grant then
    rebuild := 1;
  end;

  -- trial issue
  -- The line can leave the block while its last pass is still fed, so a
  -- group fed in the drain state carries no match.
  if take then
    word.valid := true;
    word.tag := seq_tag;
    word.gen := seq_gen;
    word.hyp := next_hyp;
    word.group := next_group;
    if seq_state = ACTIVE then
      word.match := line[seq_tag].hit[next_hyp];
    else
      word.match := false;
    end;
    if next_group = 0 then
      assert next_hyp != line[seq_tag].ih "inline hypothesis replayed";
      outstanding := outstanding + 1;
    end;
    if last_group then
      next_group := 0;
      if seq_state = ACTIVE then
        next_hyp := NextHyp(next_hyp + 1, line[seq_tag].ih);
      end;
    else
      next_group := next_group + 1;
    end;
  else
    ClearWord(word);
  end;

  -- cipher lanes and accumulator
  exiting := lane[LANE_DELAY];
  ClearWord(result);
  if exiting.valid then
    if exiting.group = 0 then
      assert !acc.valid "accumulator mixes two passes";
      acc := exiting;
    end;
    if exiting.group = GROUPS - 1 then
      assert acc.valid & acc.tag = exiting.tag & acc.gen = exiting.gen & acc.hyp = exiting.hyp
        "accumulator mixes two passes";
      result := exiting;
      ClearWord(acc);
    end;
  end;
  for k := LANE_DELAY to 2 by -1 do
    lane[k] := lane[k - 1];
  end;
  lane[1] := word;

  -- sequencer state
  switch seq_state
    case IDLE:
      if read then
        seq_state := READ;
        seq_tag := queue[0];
        for k := 0 to QUEUE_DEPTH - 1 do
          if k + 1 < queue_count then
            queue[k] := queue[k + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    case READ:
      assert outstanding = 0 "trial register loaded with passes outstanding";
      seq_state := ACTIVE;
      seq_gen := !seq_gen;
      next_hyp := NextHyp(0, line[seq_tag].ih);
      next_group := 0;
      found := false;
      rebuild := 0;
    case ACTIVE:
      if accept then
        seq_state := outstanding > 0 ? DRAIN : IDLE;
      end;
    case DRAIN:
      if outstanding = 0 then
        seq_state := IDLE;
      end;
  end;
  if seq_state = IDLE then
    undefine seq_tag;
  end;
  if seq_state = IDLE | seq_state = READ then
    undefine next_hyp;
    undefine next_group;
    undefine found;
  elsif seq_state = DRAIN & next_group = 0 then
    undefine next_hyp;
  end;
  if seq_state != ACTIVE then
    undefine found_hyp;
    undefine rebuild;
  elsif !found then
    undefine found_hyp;
  end;

  -- trial queue
  if queue_write then
    assert queue_count < QUEUE_DEPTH "trial queue overflow";
    queue[queue_count] := pipe[PIPE].tag;
    queue_count := queue_count + 1;
  end;

  -- inline pipeline
  for k := PIPE to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[1] := port;
  ClearSlot(port);

  -- starvation and almost-full flags
  starve_count := next_count;
  if !pending | last_pass then
    starve_flag := false;
  elsif next_count = STARVE then
    starve_flag := true;
  end;
  if flag then
    after_flag := after_flag + (pipe[1].valid ? 1 : 0);
  else
    after_flag := 0;
  end;
  flag := queue_level + inflight > THRESHOLD
        | return_level + inflight + busy + queue_level > THRESHOLD
        | starve_flag;
  sent_last := pipe[1].valid;

  -- return progress
  if fifo_count > 0 & stage_count = 0 then
    assert stall < STALL_LIMIT "return FIFO not draining into an empty output stage";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- trial progress
  if work & !take then
    assert gap < GAP_LIMIT "trial work waiting without a trial group issued";
    gap := gap + 1;
  else
    gap := 0;
  end;
  if stalled & !accept then
    assert wait < WAIT_LIMIT "trial line not completed after its last pass";
    wait := wait + 1;
  else
    wait := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

ruleset ready : boolean do
  rule "idle cycle" true
  ==>
  begin
    Cycle(ready);
  end;
end;

ruleset t : tag_t; choice : 0..CHOICES-1; ready : boolean do
  rule "read"
    !line[t].live & !sent_last & (!flag | after_flag < AFTER_FLAG)
  ==>
  begin
    MakeLine(t, choice);
    port.valid := true;
    port.tag := t;
    Cycle(ready);
  end;
end;

startstate "reset"
begin
  for t : tag_t do
    line[t].live := false;
  end;
  ClearSlot(port);
  for k := 1 to PIPE do
    ClearSlot(pipe[k]);
  end;
  queue_count := 0;
  seq_state := IDLE;
  seq_gen := false;
  outstanding := 0;
  for k := 1 to LANE_DELAY do
    ClearWord(lane[k]);
  end;
  ClearWord(acc);
  ClearWord(result);
  fifo_count := 0;
  arriving := false;
  stage_count := 0;
  order_count := 0;
  flag := false;
  starve_count := 0;
  gap := 0;
  starve_flag := false;
  sent_last := false;
  after_flag := 0;
  wait := 0;
  stall := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "every line read and not answered is held in the block"
  forall t : tag_t do line[t].live -> Held(t) end;

invariant "flag follows the starvation state"
  starve_flag -> (queue_count > 0 | seq_state = READ | seq_state = ACTIVE
                  | (seq_state = DRAIN & next_group > 0));
