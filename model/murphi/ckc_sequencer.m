-- -----------------------------------------------------------------------------
-- ckc_sequencer.m
-- Cycle model of the trial sequencer and MAC engine
-- -----------------------------------------------------------------------------

-- One rule firing is one clk cycle with 4 lanes. Four hypotheses stand for
-- ten and the trial queue holds one line. The cipher lanes are a fixed delay
-- of LANE_DELAY stages, five instead of seven to keep the run short, which
-- still leaves passes in flight when a match returns. Inline lines appear
-- only as the resources they take: the erasure decoder in their syndrome
-- cycle, the lanes in cycles 3 and 4, and the queue port or the return buffer
-- at their verdict. QUIET_LIMIT is the longest a line may wait at these sizes
-- while no inline line takes a resource.

const
  LINES       : 3;
  HYPS        : 4;
  GROUPS      : 2;
  LANE_DELAY  : 5;
  QUEUE_DEPTH : 1;
  QUIET_LIMIT : 21;
  CHOICES     : 16;

type
  line_t  : scalarset(LINES);
  hyp_t   : 0..HYPS-1;
  pick_t  : 0..HYPS;
  group_t : 0..GROUPS-1;
  event_t : enum { NONE, INLINE_DONE, QUEUE_WRITE };

  entry_t : record
    used     : boolean;
    answered : boolean;
    ih       : hyp_t;
    hit      : array [hyp_t] of boolean;
  end;

  word_t : record
    valid : boolean;
    line  : line_t;
    hyp   : hyp_t;
    group : group_t;
  end;

  erasure_t : record
    valid   : boolean;
    line    : line_t;
    hyp     : hyp_t;
    loaded  : 0..GROUPS;
    rebuild : boolean;
  end;

  compare_t : record
    valid : boolean;
    line  : line_t;
    hyp   : hyp_t;
    match : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  entry         : array [line_t] of entry_t;
  arrive        : array [1..4] of boolean;
  verdict_last  : boolean;
  event         : event_t;
  event_line    : line_t;

  queue         : array [0..QUEUE_DEPTH-1] of line_t;
  queue_count   : 0..QUEUE_DEPTH;
  read_valid    : boolean;
  read_line     : line_t;

  reg_valid     : boolean;
  reg_line      : line_t;
  reg_done      : boolean;
  pick          : pick_t;
  matched       : boolean;
  matched_hyp   : hyp_t;
  outstanding   : 0..HYPS;

  erasure       : erasure_t;
  feeder        : word_t;
  lane          : array [1..LANE_DELAY] of word_t;
  acc           : word_t;
  mac           : word_t;
  compare       : compare_t;

  quiet         : 0..QUIET_LIMIT;

-- -----------------------------------------------------------------------------
-- Helpers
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

function FirstMatch(l : line_t) : pick_t;
var n : pick_t;
begin
  n := HYPS;
  for h := HYPS - 1 to 0 by -1 do
    if h != entry[l].ih & entry[l].hit[h] then
      n := h;
    end;
  end;
  return n;
end;

procedure ClearWord(var w : word_t);
begin
  w.valid := false;
  undefine w.line;
  undefine w.hyp;
  undefine w.group;
end;

procedure ClearErasure();
begin
  erasure.valid := false;
  undefine erasure.line;
  undefine erasure.hyp;
  undefine erasure.loaded;
  undefine erasure.rebuild;
end;

procedure ClearCompare();
begin
  compare.valid := false;
  undefine compare.line;
  undefine compare.hyp;
  undefine compare.match;
end;

function Referenced(l : line_t) : boolean;
begin
  if reg_valid & reg_line = l then return true; end;
  if read_valid & read_line = l then return true; end;
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < queue_count then
      if queue[k] = l then return true; end;
    end;
  end;
  if erasure.valid & erasure.line = l then return true; end;
  if feeder.valid & feeder.line = l then return true; end;
  for k := 1 to LANE_DELAY do
    if lane[k].valid & lane[k].line = l then return true; end;
  end;
  if acc.valid & acc.line = l then return true; end;
  if mac.valid & mac.line = l then return true; end;
  if compare.valid & compare.line = l then return true; end;
  return false;
end;

-- Choice c gives the inline hypothesis 3, 1, 0 or 2 for c / 8 = 0 to 3, and
-- the match pattern c % 8 over the other three hypotheses in ascending order
-- (bit 0 the lowest). A smaller CHOICES keeps the first inline hypotheses.
procedure MakeLine(l : line_t; c : 0..CHOICES-1);
var other : 0..3;
begin
  entry[l].used := true;
  entry[l].answered := false;
  switch c / 8
    case 0: entry[l].ih := 3;
    case 1: entry[l].ih := 1;
    case 2: entry[l].ih := 0;
    else    entry[l].ih := 2;
  end;
  other := 0;
  for h : hyp_t do
    if h = entry[l].ih then
      entry[l].hit[h] := false;
    else
      entry[l].hit[h] := ((c % 8) / (other = 0 ? 1 : (other = 1 ? 2 : 4))) % 2 = 1;
      other := other + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure Cycle(port : boolean);
var
  slot_busy    : boolean;
  decoder_busy : boolean;
  inline_done  : boolean;
  queue_write  : boolean;
  take         : boolean;
  first_hit    : boolean;
  stop         : boolean;
  feed         : boolean;
  freed        : boolean;
  picks        : boolean;
  rebuilds     : boolean;
  exhausted    : boolean;
  offer        : boolean;
  accept       : boolean;
  read         : boolean;
  load         : boolean;
  quiet_cycle  : boolean;
  trial_work   : boolean;
  hit_hyp      : hyp_t;
  exiting      : word_t;
begin
  -- inline resources
  slot_busy := arrive[3] | arrive[4];
  decoder_busy := arrive[2];
  inline_done := event = INLINE_DONE;
  queue_write := event = QUEUE_WRITE;

  -- match action, from the compare register
  first_hit := compare.valid & compare.match & reg_valid & !reg_done & !matched;
  if first_hit then
    hit_hyp := compare.hyp;
  end;
  stop := matched | first_hit;

  -- issue
  take := feeder.valid & !slot_busy;
  feed := erasure.valid & !erasure.rebuild & erasure.loaded < GROUPS
          & (!feeder.valid | take) & !stop;
  freed := !erasure.valid | (feed & erasure.loaded = GROUPS - 1);
  picks := reg_valid & !reg_done & !stop & pick < HYPS & !decoder_busy & freed;
  rebuilds := matched & !reg_done & !erasure.valid & !decoder_busy;

  -- completion
  exhausted := !matched & pick = HYPS & !erasure.valid & !feeder.valid
               & outstanding = 0 & !compare.valid;
  offer := reg_valid & !reg_done
           & ((matched & erasure.valid & erasure.rebuild) | exhausted);
  accept := offer & !inline_done;

  -- reload
  read := (!reg_valid | reg_done) & outstanding = 0 & queue_count > 0
          & !read_valid & !queue_write;
  load := read_valid;

  quiet_cycle := !arrive[1] & !arrive[2] & !arrive[3] & !arrive[4] & !port
                 & event = NONE;
  trial_work := (reg_valid & !reg_done) | queue_count > 0 | read_valid;

  -- ---------------------------------------------------------------------------
  -- Edge
  -- ---------------------------------------------------------------------------

  -- completion into the return buffer
  if accept then
    assert !entry[reg_line].answered "line answered twice";
    if matched then
      assert FirstMatch(reg_line) = matched_hyp "wrong hypothesis returned";
      assert erasure.line = reg_line & erasure.hyp = matched_hyp
        "corrected data rebuilt for another hypothesis";
    else
      assert FirstMatch(reg_line) = HYPS "matching line returned poisoned";
    end;
    entry[reg_line].answered := true;
    reg_done := true;
    ClearErasure();
  end;

  -- compare register
  ClearCompare();
  if mac.valid then
    assert reg_valid & reg_line = mac.line "late result compared against the next line";
    assert outstanding > 0 "compare result with no pass outstanding";
    compare.valid := true;
    compare.line := mac.line;
    compare.hyp := mac.hyp;
    compare.match := entry[mac.line].hit[mac.hyp];
    outstanding := outstanding - 1;
  end;

  -- accumulator and MAC register
  exiting := lane[LANE_DELAY];
  ClearWord(mac);
  if exiting.valid then
    if exiting.group = 0 then
      acc := exiting;
    end;
    if exiting.group = GROUPS - 1 then
      assert acc.valid & acc.line = exiting.line & acc.hyp = exiting.hyp
        "accumulator mixes two passes";
      mac := exiting;
      ClearWord(acc);
    end;
  end;

  -- lanes
  for k := LANE_DELAY to 2 by -1 do
    lane[k] := lane[k - 1];
  end;
  if take then
    lane[1] := feeder;
    if feeder.group = GROUPS - 1 then
      outstanding := outstanding + 1;
    end;
  else
    ClearWord(lane[1]);
  end;

  -- feeder and erasure register
  if feed then
    feeder.valid := true;
    feeder.line := erasure.line;
    feeder.hyp := erasure.hyp;
    feeder.group := erasure.loaded;
    erasure.loaded := erasure.loaded + 1;
  elsif take | stop then
    ClearWord(feeder);
  end;
  if stop & erasure.valid & !erasure.rebuild then
    ClearErasure();
  elsif freed & erasure.valid & !erasure.rebuild then
    ClearErasure();
  end;
  if picks then
    assert pick != entry[reg_line].ih "inline hypothesis replayed";
    erasure.valid := true;
    erasure.line := reg_line;
    erasure.hyp := pick;
    erasure.loaded := 0;
    erasure.rebuild := false;
    pick := NextHyp(pick + 1, entry[reg_line].ih);
  end;
  if rebuilds then
    erasure.valid := true;
    erasure.line := reg_line;
    erasure.hyp := matched_hyp;
    undefine erasure.loaded;
    erasure.rebuild := true;
  end;
  if first_hit then
    matched := true;
    matched_hyp := hit_hyp;
  end;

  -- trial register
  if load then
    assert !reg_valid | reg_done "trial register reloaded before its completion was accepted";
    reg_valid := true;
    reg_line := read_line;
    reg_done := false;
    matched := false;
    undefine matched_hyp;
    pick := NextHyp(0, entry[read_line].ih);
  end;
  read_valid := false;
  undefine read_line;
  if read then
    read_valid := true;
    read_line := queue[0];
    for k := 0 to QUEUE_DEPTH - 1 do
      if k + 1 < queue_count then
        queue[k] := queue[k + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if reg_valid & reg_done & outstanding = 0 & !load then
    reg_valid := false;
    undefine reg_line;
    reg_done := false;
    pick := HYPS;
    matched := false;
    undefine matched_hyp;
  end;

  -- trial queue
  if queue_write then
    queue[queue_count] := event_line;
    queue_count := queue_count + 1;
  end;
  event := NONE;
  undefine event_line;

  -- inline pipeline
  for k := 4 to 2 by -1 do
    arrive[k] := arrive[k - 1];
  end;
  arrive[1] := port;
  verdict_last := inline_done | queue_write;

  -- free line entries
  for l : line_t do
    if entry[l].used & entry[l].answered & !Referenced(l) then
      entry[l].used := false;
      undefine entry[l].answered;
      undefine entry[l].ih;
      undefine entry[l].hit;
    end;
  end;

  -- progress while no inline line takes a resource
  if quiet_cycle & trial_work & !accept then
    assert quiet < QUIET_LIMIT "trial line stuck while no inline line takes a resource";
    quiet := quiet + 1;
  else
    quiet := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

ruleset port : boolean do
  rule "cycle"
    !(port & arrive[1])
  ==>
  begin
    Cycle(port);
  end;
end;

ruleset port : boolean do
  rule "cycle with inline completion"
    !(port & arrive[1]) & !verdict_last
  ==>
  begin
    event := INLINE_DONE;
    Cycle(port);
  end;
end;

ruleset port : boolean; l : line_t; c : 0..CHOICES-1 do
  rule "cycle with queue write"
    !(port & arrive[1]) & !verdict_last & !entry[l].used & queue_count < QUEUE_DEPTH
  ==>
  begin
    MakeLine(l, c);
    event := QUEUE_WRITE;
    event_line := l;
    Cycle(port);
  end;
end;

startstate "reset"
begin
  for l : line_t do
    entry[l].used := false;
  end;
  for k := 1 to 4 do
    arrive[k] := false;
  end;
  verdict_last := false;
  event := NONE;
  queue_count := 0;
  read_valid := false;
  reg_valid := false;
  reg_done := false;
  pick := HYPS;
  matched := false;
  outstanding := 0;
  ClearErasure();
  ClearWord(feeder);
  for k := 1 to LANE_DELAY do
    ClearWord(lane[k]);
  end;
  ClearWord(acc);
  ClearWord(mac);
  ClearCompare();
  quiet := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "every line not answered is queued, being read or in the trial register"
  forall l : line_t do
    (entry[l].used & !entry[l].answered) ->
      ((queue_count > 0 & queue[0] = l) | (read_valid & read_line = l)
       | (reg_valid & reg_line = l))
  end;
