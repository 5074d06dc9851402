-- -----------------------------------------------------------------------------
-- ckc_sequencer.m
-- Cycle model of the trial sequencer and MAC engine
-- -----------------------------------------------------------------------------

-- One rule firing is one clk cycle with 4 lanes. Four hypotheses stand for
-- ten, and hypotheses from HIGH up stand for 8 and 9, which need no rebuild.
-- The trial queue holds one line. The cipher lanes are a fixed delay of
-- LANE_DELAY stages, five instead of seven to keep the run short, which still
-- leaves passes in flight when a match returns. Inline lines appear only as
-- the resources they take: the erasure decoder in their syndrome cycle when
-- they carry a hint, the lanes in cycles 3 and 4, and the queue port or the
-- return buffer at their verdict. QUIET_LIMIT is the longest a line may wait
-- at these sizes while no inline line takes a resource.

const
  LINES       : 3;
  HYPS        : 4;
  HIGH        : 2;
  GROUPS      : 2;
  LANE_DELAY  : 5;
  QUEUE_DEPTH : 1;
  QUIET_LIMIT : 26;
  CHOICES     : 16;

type
  line_t  : scalarset(LINES);
  hyp_t   : 0..HYPS-1;
  pick_t  : 0..HYPS;
  group_t : 0..GROUPS-1;
  event_t : enum { NONE, INLINE_DONE, QUEUE_WRITE };
  state_t : enum { IDLE, READ, ACTIVE, DRAIN };
  port_t  : enum { NO_LINE, PLAIN, HINTED };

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

  erased_t : record
    valid : boolean;
    line  : line_t;
    hyp   : hyp_t;
  end;

  holder_t : record
    feeding : boolean;
    group   : group_t;
    line    : line_t;
    hyp     : hyp_t;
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
  hinted        : array [1..2] of boolean;
  verdict_last  : boolean;
  event         : event_t;
  event_line    : line_t;

  queue         : array [0..QUEUE_DEPTH-1] of line_t;
  queue_count   : 0..QUEUE_DEPTH;

  state         : state_t;
  reg_line      : line_t;
  next_hyp      : pick_t;
  found         : boolean;
  found_hyp     : hyp_t;
  rebuilt_ready : boolean;
  outstanding   : 0..HYPS;

  erased        : erased_t;
  holder        : holder_t;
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

procedure ClearErased();
begin
  erased.valid := false;
  undefine erased.line;
  undefine erased.hyp;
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
  if state != IDLE & reg_line = l then return true; end;
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < queue_count then
      if queue[k] = l then return true; end;
    end;
  end;
  if erased.valid & erased.line = l then return true; end;
  if holder.feeding & holder.line = l then return true; end;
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

procedure Cycle(port : port_t);
var
  slot_busy       : boolean;
  decoder_busy    : boolean;
  inline_done     : boolean;
  queue_write     : boolean;
  match_seen      : boolean;
  more_passes     : boolean;
  pass_fresh      : boolean;
  rebuilt_fresh   : boolean;
  current         : word_t;
  current_last    : boolean;
  take            : boolean;
  feeder_load     : boolean;
  holder_free     : boolean;
  pass_request    : boolean;
  rebuild_request : boolean;
  grant           : boolean;
  pass_grant      : boolean;
  offer           : boolean;
  accept          : boolean;
  read            : boolean;
  trial_done      : boolean;
  quiet_cycle     : boolean;
  trial_work      : boolean;
  hit_hyp         : hyp_t;
  exiting         : word_t;
begin
  -- inline resources
  slot_busy := arrive[3] | arrive[4];
  decoder_busy := arrive[2] & hinted[2];
  inline_done := event = INLINE_DONE;
  queue_write := event = QUEUE_WRITE;

  -- match seen at the compare register
  trial_done := compare.valid;
  match_seen := state = ACTIVE & !found & compare.valid & compare.match;
  if match_seen then
    hit_hyp := compare.hyp;
  end;
  more_passes := state = ACTIVE & next_hyp < HYPS;

  -- holding register and feeder
  pass_fresh := erased.valid & !found;
  rebuilt_fresh := erased.valid & found;
  if holder.feeding then
    current.valid := true;
    current.line := holder.line;
    current.hyp := holder.hyp;
    current.group := holder.group;
  elsif pass_fresh then
    current.valid := true;
    current.line := erased.line;
    current.hyp := erased.hyp;
    current.group := 0;
  else
    ClearWord(current);
  end;
  current_last := current.valid & current.group = GROUPS - 1;
  take := feeder.valid & !slot_busy;
  feeder_load := current.valid & (!feeder.valid | take);
  holder_free := !current.valid | (feeder_load & current_last);

  -- decoder requests, inline first
  pass_request := state = ACTIVE & !found & !match_seen & more_passes & holder_free;
  rebuild_request := state = ACTIVE & found & found_hyp < HIGH & !rebuilt_ready
                     & !rebuilt_fresh & holder_free;
  grant := (pass_request | rebuild_request) & !decoder_busy;
  pass_grant := grant & !found;

  -- completion
  offer := state = ACTIVE
           & ((found & (found_hyp >= HIGH | rebuilt_ready))
              | (!found & !more_passes & outstanding = 0));
  accept := offer & !inline_done;

  -- queue read
  read := state = IDLE & queue_count > 0 & !queue_write;

  quiet_cycle := !arrive[1] & !arrive[2] & !arrive[3] & !arrive[4] & port = NO_LINE
                 & event = NONE;
  trial_work := state != IDLE | queue_count > 0;

  -- ---------------------------------------------------------------------------
  -- Edge
  -- ---------------------------------------------------------------------------

  -- completion into the return buffer
  if accept then
    assert !entry[reg_line].answered "line answered twice";
    if found then
      assert FirstMatch(reg_line) = found_hyp "wrong hypothesis returned";
      if found_hyp < HIGH then
        assert holder.line = reg_line & holder.hyp = found_hyp
          "corrected data rebuilt for another hypothesis";
      end;
    else
      assert FirstMatch(reg_line) = HYPS "matching line returned poisoned";
    end;
    entry[reg_line].answered := true;
  end;

  -- compare register
  ClearCompare();
  if mac.valid then
    assert (state = ACTIVE | state = DRAIN) & reg_line = mac.line
      "late result compared against the next line";
    compare.valid := true;
    compare.line := mac.line;
    compare.hyp := mac.hyp;
    compare.match := entry[mac.line].hit[mac.hyp];
  end;

  -- passes from grant to compare
  if trial_done then
    assert outstanding > 0 "compare result with no pass outstanding";
  end;
  outstanding := outstanding + (pass_grant ? 1 : 0) - (trial_done ? 1 : 0);

  -- accumulator and MAC register
  exiting := lane[LANE_DELAY];
  ClearWord(mac);
  if exiting.valid then
    if exiting.group = 0 then
      assert !acc.valid "accumulator mixes two passes";
      acc := exiting;
    else
      assert acc.valid & acc.line = exiting.line & acc.hyp = exiting.hyp
             & acc.group + 1 = exiting.group
        "accumulator mixes two passes";
      acc.group := exiting.group;
    end;
    if exiting.group = GROUPS - 1 then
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
  else
    ClearWord(lane[1]);
  end;

  -- feeder register
  if feeder_load then
    feeder := current;
  elsif take then
    ClearWord(feeder);
  end;

  -- holding register
  holder.feeding := current.valid & !(feeder_load & current_last);
  if holder.feeding then
    holder.line := current.line;
    holder.hyp := current.hyp;
    holder.group := current.group + (feeder_load ? 1 : 0);
  end;
  if rebuilt_fresh then
    assert !holder.feeding "rebuilt device overwrites a pass being fed";
    holder.line := erased.line;
    holder.hyp := erased.hyp;
  end;

  -- erasure register
  if grant then
    erased.valid := true;
    erased.line := reg_line;
    if found then
      erased.hyp := found_hyp;
    else
      assert next_hyp != entry[reg_line].ih "inline hypothesis replayed";
      erased.hyp := next_hyp;
    end;
  else
    ClearErased();
  end;
  if pass_grant then
    next_hyp := NextHyp(next_hyp + 1, entry[reg_line].ih);
  end;

  -- match and rebuild
  if rebuilt_fresh then
    rebuilt_ready := true;
  end;
  if match_seen then
    found := true;
    found_hyp := hit_hyp;
  end;

  -- trial register
  switch state
    case IDLE:
      if read then
        state := READ;
        reg_line := queue[0];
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
      state := ACTIVE;
      next_hyp := NextHyp(0, entry[reg_line].ih);
      found := false;
      rebuilt_ready := false;
    case ACTIVE:
      if accept then
        state := outstanding = 0 ? IDLE : DRAIN;
      end;
    case DRAIN:
      if outstanding = 0 then
        state := IDLE;
      end;
  end;
  if state = IDLE then
    undefine reg_line;
  end;
  if state != ACTIVE then
    undefine next_hyp;
    undefine found_hyp;
    rebuilt_ready := false;
  end;
  if state = IDLE | state = READ then
    found := false;
  end;
  if !found then
    undefine found_hyp;
  end;
  if !holder.feeding & !rebuilt_ready then
    undefine holder.group;
    undefine holder.line;
    undefine holder.hyp;
  elsif !holder.feeding then
    undefine holder.group;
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
  arrive[1] := port != NO_LINE;
  hinted[2] := hinted[1];
  hinted[1] := port = HINTED;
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

ruleset port : port_t do
  rule "cycle"
    !(port != NO_LINE & arrive[1])
  ==>
  begin
    Cycle(port);
  end;
end;

ruleset port : port_t do
  rule "cycle with inline completion"
    !(port != NO_LINE & arrive[1]) & !verdict_last
  ==>
  begin
    event := INLINE_DONE;
    Cycle(port);
  end;
end;

ruleset port : port_t; l : line_t; c : 0..CHOICES-1 do
  rule "cycle with queue write"
    !(port != NO_LINE & arrive[1]) & !verdict_last & !entry[l].used
    & queue_count < QUEUE_DEPTH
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
  hinted[1] := false;
  hinted[2] := false;
  verdict_last := false;
  event := NONE;
  queue_count := 0;
  state := IDLE;
  found := false;
  rebuilt_ready := false;
  outstanding := 0;
  ClearErased();
  holder.feeding := false;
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

invariant "every line not answered is queued or in the trial register"
  forall l : line_t do
    (entry[l].used & !entry[l].answered) ->
      ((queue_count > 0 & queue[0] = l) | (state != IDLE & reg_line = l))
  end;

invariant "trial register released with work in flight"
  state = IDLE ->
    (outstanding = 0 & !erased.valid & !holder.feeding & !feeder.valid
     & !acc.valid & !mac.valid & !compare.valid
     & forall k : 1..LANE_DELAY do !lane[k].valid end);
