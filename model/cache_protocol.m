const
  GROUPS : 2;
  PARTS : 4;
  SPLITS : 4;
  MODULUS : 8;
  FIRST_PART : 0;
  PASS_DEPTH : 2;
  LEAD : 1;
  MAX_FILLS : 2;
  DRIFT : 1;
  CHECK_LIVENESS : true;

  -- last-use blocks and invalidation epochs in parts, no epochs when 0
  BLOCK_PARTS : 1;
  EPOCH_PARTS : 2;
  EPOCHS : 4;
  KILL_BACK : 2;

  -- a line is also free once lanes reach the walker: 0 never, 1 slowest lane, 2 every lane
  REACHED_RULE : 1;

  -- protocol rules, false selects the unsafe variant
  SKIP_FINISHED_LANES : true;
  WALK_FRAME_CHECK : true;
  READY_FALLS_AT_FINISH : true;
  LANES_START_TOGETHER : true;
  MODULAR_MIN : true;
  ABORT_HANDSHAKE : true;

  -- defects, false injects one to see a check fail
  PASS_SAME_INDEX : true;
  CLEAR_AT_FRAME_END : true;
  WAIT_FOR_LANES : true;
  ABORT_UNCOUNTS : true;
  CUMULATIVE_READY : true;

type
  lane_t : 0..1;
  group_t : 0..GROUPS-1;
  part_t : 0..PARTS-1;
  walk_t : 0..PARTS;
  number_t : 0..MODULUS-1;
  distance_t : -16..16;
  seq_t : 0..2;
  data_seq_t : 0..3;
  row_t : 0..2;
  index_t : 0..1;
  foot_t : 0..6;
  split_t : 0..SPLITS-1;
  fills_t : 0..MAX_FILLS;
  slot_t : 0..MAX_FILLS-1;
  passbit_t : 0..PASS_DEPTH-1;

  lane_state_t : enum { L_IDLE, L_WAIT, L_TAPS };
  walker_state_t : enum { W_IDLE, W_WALK, W_END, W_ABORT };
  offer_t : enum { O_NONE, O_VALID, O_TAKEN };

  lane_r : record
    state : lane_state_t;
    group : group_t;
    seq : seq_t;
    toggle : boolean;
    next : seq_t;
  end;

  tag_r : record
    valid : boolean;
    tag : 0..1;
    last_use : number_t;
  end;

  line_r : record
    row : row_t;
    seq : data_seq_t;
  end;

  fill_r : record
    index : index_t;
    row : row_t;
    seq : data_seq_t;
  end;

var
  -- frame control
  oldest : seq_t;
  decide : seq_t;
  offer : offer_t;
  take_msg : boolean;
  abort_msg : boolean;
  geometry : array [seq_t] of split_t;
  foot : array [seq_t] of array [part_t] of foot_t;

  -- walker
  walker : walker_state_t;
  walk_seq : seq_t;
  walk_part : walk_t;
  walk_line : 0..3;
  walk_count : boolean;
  epoch : 0..EPOCHS-1;
  fills : fills_t;
  part_fills : 0..3;
  need : array [part_t] of fills_t;
  ready : part_t;
  ready_any : boolean;
  ready_seq : data_seq_t;
  pass_bits : array [passbit_t] of boolean;
  tags : array [index_t] of tag_r;

  -- fills in flight and bank contents
  bursts : array [slot_t] of fill_r;
  burst_count : fills_t;
  bank : array [index_t] of line_r;

  lanes : array [lane_t] of lane_r;

-- footprints: 0 unused part, 1 to 3 one line row, 4 and 5 two rows, 6 rows 0 to 2

function foot_lo(f : foot_t) : row_t;
begin
  if f = 2 | f = 5 then return 1; end;
  if f = 3 then return 2; end;
  return 0;
end;

function foot_hi(f : foot_t) : row_t;
begin
  if f = 1 then return 0; end;
  if f = 2 | f = 4 then return 1; end;
  return 2;
end;

function foot_lines(f : foot_t) : 0..3;
begin
  if f = 0 then return 0; end;
  return foot_hi(f) - foot_lo(f) + 1;
end;

function foot_has(f : foot_t; r : row_t) : boolean;
begin
  return f != 0 & foot_lo(f) <= r & r <= foot_hi(f);
end;

function same_index_pair(f : foot_t) : boolean;
begin
  return f != 0 & foot_hi(f) - foot_lo(f) >= 2;
end;

function walker_passes(f : foot_t) : boolean;
begin
  return f = 0 | (PASS_SAME_INDEX & same_index_pair(f));
end;

-- part numbering

function split_at(s : seq_t; g : group_t) : boolean;
var v : 0..SPLITS;
begin
  v := geometry[s];
  for i : group_t do
    if i < g then v := v / 2; end;
  end;
  return v % 2 = 1;
end;

function part_of(l : lane_t; s : seq_t; g : group_t) : part_t;
begin
  if l = 1 & split_at(s, g) then return 2 * g + 1; end;
  return 2 * g;
end;

function part_used(s : seq_t; p : part_t) : boolean;
begin
  return p % 2 = 0 | split_at(s, p / 2);
end;

function wrap(v : distance_t) : number_t;
begin
  return (v + 2 * MODULUS) % MODULUS;
end;

function signed(v : distance_t) : distance_t;
begin
  return wrap(v + MODULUS / 2) - MODULUS / 2;
end;

-- part numbers as the hardware sees them
function number(p : walk_t) : number_t;
begin
  return (FIRST_PART + p) % MODULUS;
end;

function progress(l : lane_t) : number_t;
begin
  if lanes[l].state = L_IDLE then return number(0); end;
  return number(part_of(l, lanes[l].seq, lanes[l].group));
end;

-- frame positions relative to the oldest slot: 0 previous, 1 oldest, 2 next

function frame_rel(s : seq_t) : 0..2;
begin
  return (s - oldest + 4) % 3;
end;

function lane_pos(l : lane_t) : 0..15;
var g : 0..GROUPS;
begin
  if lanes[l].state = L_IDLE then g := GROUPS; else g := lanes[l].group; end;
  return frame_rel(lanes[l].seq) * (GROUPS + 1) + g;
end;

-- lane l still has a sample of part p of frame s to issue
function lane_needs(l : lane_t; s : seq_t; p : part_t) : boolean;
begin
  if frame_rel(s) > frame_rel(lanes[l].seq) then
    return part_of(l, s, p / 2) = p;
  end;
  if lanes[l].seq != s | lanes[l].state = L_IDLE then return false; end;
  return p / 2 >= lanes[l].group & part_of(l, s, p / 2) = p;
end;

function lane_counted(l : lane_t) : boolean;
begin
  return !SKIP_FINISHED_LANES | lanes[l].toggle != walk_count;
end;

function any_counted() : boolean;
begin
  return exists l : lane_t do lane_counted(l) endexists;
end;

-- lead of the walker over the slowest counted lane
function walker_lead(w : walk_t) : distance_t;
var d : distance_t;
    m : number_t;
    any : boolean;
begin
  any := false;
  d := -1;
  m := 0;
  for l : lane_t do
    if lane_counted(l) then
      if MODULAR_MIN then
        if !any | signed(number(w) - progress(l)) > d then
          d := signed(number(w) - progress(l));
        end;
      else
        if !any | progress(l) < m then m := progress(l); end;
        d := signed(number(w) - m);
      end;
      any := true;
    end;
  end;
  return d;
end;

function block_of(n : number_t) : number_t;
begin
  return (n / BLOCK_PARTS) * BLOCK_PARTS;
end;

function line_free(i : index_t) : boolean;
var d : distance_t;
    age : number_t;
begin
  if !tags[i].valid | !any_counted() then return true; end;
  d := walker_lead(walk_part);
  if REACHED_RULE = 1 & d <= 0 then return true; end;
  if REACHED_RULE = 2
     & forall l : lane_t do !lane_counted(l) | progress(l) = number(walk_part) endforall then
    return true;
  end;
  age := wrap(block_of(wrap(number(walk_part) - d)) - tags[i].last_use);
  return BLOCK_PARTS <= age & age < MODULUS / 2;
end;

function slowest_epoch() : 0..EPOCHS-1;
begin
  return wrap(number(walk_part) - walker_lead(walk_part)) / EPOCH_PARTS;
end;

function resident(r : row_t; s : seq_t) : boolean;
begin
  return !isundefined(bank[r % 2].row) & bank[r % 2].row = r & bank[r % 2].seq = s;
end;

function walking(s : seq_t) : boolean;
begin
  return (walker = W_WALK | walker = W_END) & walk_seq = s;
end;

-- a lane still needs row r through a part the walker has looked up
function row_needed(r : row_t) : boolean;
var f : foot_t;
begin
  for p : part_t do
    if p <= walk_part & !isundefined(foot[walk_seq][p]) then
      f := foot[walk_seq][p];
      if foot_has(f, r) & !walker_passes(f)
         & (p < walk_part | r < foot_lo(f) + walk_line) then
        for l : lane_t do
          if lane_needs(l, walk_seq, p) then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function ready_resident() : boolean;
var f : foot_t;
begin
  if !ready_any | !(walker = W_WALK | walker = W_END) then return true; end;
  for p : part_t do
    if p <= ready then
      for l : lane_t do
        if lane_needs(l, walk_seq, p) then
          f := foot[walk_seq][p];
          if !walker_passes(f) then
            for r : row_t do
              if foot_has(f, r) & !resident(r, walk_seq) then return false; end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function frame_in_use(s : seq_t) : boolean;
begin
  if walker != W_IDLE & walk_seq = s then return true; end;
  for l : lane_t do
    if lanes[l].seq = s & lanes[l].state != L_IDLE then return true; end;
  end;
  return frame_rel(s) != 0;
end;

-- drop footprints and geometry nobody will read again
procedure tidy();
var keep : boolean;
begin
  for s : seq_t do
    if !frame_in_use(s) then
      undefine geometry[s];
      undefine foot[s];
    end;
    for p : part_t do
      if !isundefined(foot[s][p]) then
        keep := walking(s) & p >= walk_part;
        for l : lane_t do
          if lane_needs(l, s, p) then keep := true; end;
        end;
        if !keep then undefine foot[s][p]; end;
      end;
    end;
  end;
end;

procedure clear_tags();
begin
  for i : index_t do
    tags[i].valid := false;
    undefine tags[i].tag;
    undefine tags[i].last_use;
  end;
end;

procedure end_walk();
begin
  walker := W_IDLE;
  undefine epoch;
  undefine walk_seq;
  undefine walk_part;
  undefine walk_line;
  undefine need;
  part_fills := 0;
  tidy();
end;

-- the sequence numbers are modulo 3, so data of a frame two slots back is aged
function can_advance() : boolean;
begin
  return walker = W_IDLE | frame_rel(walk_seq) != 0;
end;

procedure advance_oldest();
var s : seq_t;
begin
  for i : index_t do
    if !isundefined(bank[i].seq) then
      if bank[i].seq = 3 then
        undefine bank[i];
      elsif frame_rel(bank[i].seq) = 0 then
        undefine bank[i];
      end;
    end;
  end;
  for k : slot_t do
    if k < burst_count then
      if bursts[k].seq != 3 then
        if frame_rel(bursts[k].seq) = 0 then bursts[k].seq := 3; end;
      end;
    end;
  end;
  if !isundefined(ready_seq) then
    if ready_seq != 3 then
      if frame_rel(ready_seq) = 0 then ready_seq := 3; end;
    end;
  end;
  s := oldest;
  oldest := (oldest + 1) % 3;
  for l : lane_t do
    if frame_rel(lanes[l].seq) = 2 & lanes[l].state = L_IDLE then
      lanes[l].seq := s;
    end;
  end;
  tidy();
end;

procedure next_sample(l : lane_t);
begin
  if lanes[l].group < GROUPS - 1 then
    lanes[l].group := lanes[l].group + 1;
    lanes[l].state := L_WAIT;
  else
    undefine lanes[l].group;
    lanes[l].state := L_IDLE;
    lanes[l].toggle := !lanes[l].toggle;
  end;
  tidy();
end;

-- frame control

ruleset g : split_t do
  rule "offer"
    offer = O_NONE & !take_msg
    & (!isundefined(geometry[oldest]) -> g = geometry[oldest])
  ==>
  begin
    geometry[oldest] := g;
    offer := O_VALID;
  end;

  rule "frame warped"
    frame_rel(decide) <= 1
    & (!isundefined(geometry[decide]) -> g = geometry[decide])
    & (ABORT_HANDSHAKE -> !take_msg & !abort_msg)
    & forall l : lane_t do isundefined(lanes[l].next) endforall
  ==>
  begin
    geometry[decide] := g;
    for l : lane_t do
      if !isundefined(lanes[l].next) then error "frame start while one is pending"; end;
      lanes[l].next := decide;
    end;
    decide := (decide + 1) % 3;
  end;
endruleset;

rule "slot freed unwarped"
  decide = oldest & !abort_msg & can_advance()
==>
begin
  if offer = O_TAKEN then abort_msg := true; end;
  offer := O_NONE;
  advance_oldest();
  decide := oldest;
end;

rule "take seen"
  take_msg
==>
begin
  take_msg := false;
  if offer = O_VALID then
    offer := O_TAKEN;
  elsif offer = O_NONE then
    if abort_msg then error "abort while one is pending"; end;
    abort_msg := true;
    cover "take of a withdrawn offer" true;
  else
    error "take of an offer already taken";
  end;
end;

rule "frame done"
  decide != oldest & !take_msg & can_advance()
  & (WAIT_FOR_LANES
     -> forall l : lane_t do frame_rel(lanes[l].seq) = 2
                             | (lanes[l].seq = oldest & lanes[l].state = L_IDLE) endforall)
  & (!WAIT_FOR_LANES -> offer = O_TAKEN & !walking(oldest))
==>
begin
  if offer != O_TAKEN then error "frame finished without a walk"; end;
  offer := O_NONE;
  advance_oldest();
end;

-- walker

rule "walker takes offer"
  walker = W_IDLE & offer = O_VALID & !take_msg
  & (WAIT_FOR_LANES -> forall l : lane_t do lanes[l].toggle = walk_count endforall)
==>
begin
  take_msg := true;
  walker := W_WALK;
  walk_seq := oldest;
  walk_part := 0;
  undefine walk_line;
  walk_count := !walk_count;
  ready_any := false;
  undefine ready;
  undefine ready_seq;
  if EPOCH_PARTS > 0 then epoch := number(0) / EPOCH_PARTS; end;
end;

procedure confirm_part();
begin
  if same_index_pair(foot[walk_seq][walk_part]) then
    cover "part with two lines of one index passed" true;
  end;
  if CUMULATIVE_READY then need[walk_part] := fills; else need[walk_part] := part_fills; end;
  part_fills := 0;
  pass_bits[walk_part % PASS_DEPTH] := walker_passes(foot[walk_seq][walk_part]);
  walk_part := walk_part + 1;
  undefine walk_line;
  if walk_part = PARTS then walker := W_END; end;
  tidy();
end;

ruleset f : foot_t do
  rule "walker enters part"
    walker = W_WALK & walk_part < PARTS & isundefined(walk_line)
    & (any_counted() -> walker_lead(walk_part) <= LEAD)
    & (isundefined(foot[walk_seq][walk_part])
       -> (part_used(walk_seq, walk_part) -> f != 0)
          & (!part_used(walk_seq, walk_part) -> f = 0))
    & (!isundefined(foot[walk_seq][walk_part]) -> f = foot[walk_seq][walk_part])
  ==>
  begin
    foot[walk_seq][walk_part] := f;
    walk_line := 0;
    if walker_passes(f) then confirm_part(); end;
  end;
endruleset;

rule "walker lookup"
  walker = W_WALK & walk_part < PARTS & !isundefined(walk_line)
  & !walker_passes(foot[walk_seq][walk_part])
  & walk_line < foot_lines(foot[walk_seq][walk_part])
  & ((tags[(foot_lo(foot[walk_seq][walk_part]) + walk_line) % 2].valid
      & tags[(foot_lo(foot[walk_seq][walk_part]) + walk_line) % 2].tag
          = (foot_lo(foot[walk_seq][walk_part]) + walk_line) / 2)
     | (line_free((foot_lo(foot[walk_seq][walk_part]) + walk_line) % 2) & fills < MAX_FILLS))
==>
var r : row_t;
    i : index_t;
begin
  r := foot_lo(foot[walk_seq][walk_part]) + walk_line;
  i := r % 2;
  if tags[i].valid & tags[i].tag = r / 2 then
    tags[i].last_use := block_of(number(walk_part));
    cover "hit" true;
  else
    if tags[i].valid then
      if row_needed(tags[i].tag * 2 + i) then
        error "line replaced while a lane still needs it";
      end;
      cover "line replaced" true;
    end;
    if resident(r, (walk_seq + 2) % 3) then cover "row of the previous frame misses" true; end;
    tags[i].valid := true;
    tags[i].tag := r / 2;
    tags[i].last_use := block_of(number(walk_part));
    bursts[burst_count].index := i;
    bursts[burst_count].row := r;
    bursts[burst_count].seq := walk_seq;
    burst_count := burst_count + 1;
    fills := fills + 1;
    part_fills := part_fills + 1;
  end;
  walk_line := walk_line + 1;
end;

rule "walker stalls"
  walker = W_WALK & walk_part < PARTS & !isundefined(walk_line)
  & !walker_passes(foot[walk_seq][walk_part])
  & walk_line < foot_lines(foot[walk_seq][walk_part])
  & !(tags[(foot_lo(foot[walk_seq][walk_part]) + walk_line) % 2].valid
      & tags[(foot_lo(foot[walk_seq][walk_part]) + walk_line) % 2].tag
          = (foot_lo(foot[walk_seq][walk_part]) + walk_line) / 2)
  & !line_free((foot_lo(foot[walk_seq][walk_part]) + walk_line) % 2)
==>
begin
  cover "walker stalls on a line in use" true;
end;

rule "walker confirms part"
  walker = W_WALK & walk_part < PARTS & !isundefined(walk_line)
  & !walker_passes(foot[walk_seq][walk_part])
  & walk_line = foot_lines(foot[walk_seq][walk_part])
==>
begin
  confirm_part();
end;

ruleset n : part_t do
  rule "part ready"
    (walker = W_WALK | walker = W_END)
    & n < walk_part & !isundefined(need[n]) & need[n] = 0
    & !(READY_FALLS_AT_FINISH & forall l : lane_t do lanes[l].toggle = walk_count endforall)
    & (CUMULATIVE_READY -> (ready_any -> n = ready + 1) & (!ready_any -> n = 0))
    & (ready_any -> n > ready)
  ==>
  begin
    for p : part_t do
      if p <= n then undefine need[p]; end;
    end;
    ready := n;
    ready_any := true;
    ready_seq := walk_seq;
  end;
endruleset;

rule "epoch invalidation"
  EPOCH_PARTS > 0 & (walker = W_WALK | walker = W_END) & any_counted()
  & slowest_epoch() != epoch
==>
begin
  epoch := (epoch + 1) % EPOCHS;
  for i : index_t do
    if tags[i].valid then
      if tags[i].last_use / EPOCH_PARTS = (epoch + EPOCHS - KILL_BACK) % EPOCHS then
        tags[i].valid := false;
        undefine tags[i].tag;
        undefine tags[i].last_use;
      end;
    end;
  end;
end;

rule "lanes finished the walk"
  READY_FALLS_AT_FINISH & (walker = W_WALK | walker = W_END) & ready_any
  & forall l : lane_t do lanes[l].toggle = walk_count endforall
==>
begin
  ready_any := false;
  undefine ready;
  undefine ready_seq;
end;

rule "walker frame end"
  walker = W_END
  & (WAIT_FOR_LANES -> forall l : lane_t do lanes[l].toggle = walk_count endforall)
==>
begin
  if CLEAR_AT_FRAME_END then clear_tags(); end;
  end_walk();
end;

rule "walker abort"
  abort_msg
==>
begin
  if !(walker = W_WALK | walker = W_END) then error "abort while the walker is not walking"; end;
  abort_msg := false;
  walker := W_ABORT;
  ready_any := false;
  undefine ready;
  undefine ready_seq;
  if ABORT_UNCOUNTS & ABORT_HANDSHAKE then walk_count := !walk_count; end;
  cover "abort" true;
end;

rule "walker abort done"
  walker = W_ABORT & fills = 0
==>
begin
  clear_tags();
  if ABORT_UNCOUNTS & !ABORT_HANDSHAKE then walk_count := !walk_count; end;
  end_walk();
end;

-- read bursts and the fill buffer

rule "fill written"
  burst_count > 0
==>
var done : boolean;
begin
  bank[bursts[0].index].row := bursts[0].row;
  bank[bursts[0].index].seq := bursts[0].seq;
  for k : slot_t do
    if k + 1 < burst_count then bursts[k] := bursts[k + 1]; end;
  end;
  burst_count := burst_count - 1;
  undefine bursts[burst_count];
  if fills = 0 then error "fill written with no fill outstanding"; end;
  fills := fills - 1;
  if !isundefined(walk_part) then
    done := false;
    for p : part_t do
      if p < walk_part & !isundefined(need[p]) & !done then
        if need[p] > 0 then
          need[p] := need[p] - 1;
          done := !CUMULATIVE_READY;
        end;
      end;
    end;
  end;
end;

-- lanes

ruleset l : lane_t do

  rule "lane frame start"
    lanes[l].state = L_IDLE & !isundefined(lanes[l].next)
    & (LANES_START_TOGETHER
       -> forall k : lane_t do lanes[k].state = L_IDLE | lanes[k].seq = lanes[l].next endforall)
  ==>
  begin
    lanes[l].seq := lanes[l].next;
    undefine lanes[l].next;
    lanes[l].group := 0;
    lanes[l].state := L_WAIT;
    tidy();
  end;

  ruleset f : foot_t do
  ruleset aliased : boolean do
    rule "lane part ready"
      lanes[l].state = L_WAIT
      & lane_pos(l) <= lane_pos(1 - l) + DRIFT
      & ready_any
      & (!WALK_FRAME_CHECK | walk_count != lanes[l].toggle)
      & (ready_seq = lanes[l].seq
         -> ready >= part_of(l, lanes[l].seq, lanes[l].group) & !aliased & f = 0)
      & (ready_seq != lanes[l].seq
         -> aliased
            & (isundefined(foot[lanes[l].seq][part_of(l, lanes[l].seq, lanes[l].group)])
               -> f != 0)
            & (!isundefined(foot[lanes[l].seq][part_of(l, lanes[l].seq, lanes[l].group)])
               -> f = 0))
    ==>
    var p : part_t;
    begin
      p := part_of(l, lanes[l].seq, lanes[l].group);
      if isundefined(foot[lanes[l].seq][p]) then foot[lanes[l].seq][p] := f; end;
      if pass_bits[p % PASS_DEPTH] != walker_passes(foot[lanes[l].seq][p]) then
        error "pass bit of another part";
      end;
      if pass_bits[p % PASS_DEPTH] then
        next_sample(l);
      else
        lanes[l].state := L_TAPS;
      end;
    end;
  endruleset;
  endruleset;

  rule "lane taps granted"
    lanes[l].state = L_TAPS
  ==>
  var p : part_t;
      f : foot_t;
  begin
    p := part_of(l, lanes[l].seq, lanes[l].group);
    f := foot[lanes[l].seq][p];
    for r : row_t do
      if foot_has(f, r) then
        if isundefined(bank[r % 2].row) then
          error "lane read a line that is not resident";
        elsif bank[r % 2].row != r then
          error "lane read a line that is not resident";
        elsif bank[r % 2].seq != lanes[l].seq then
          error "lane read a line of another frame";
        end;
      end;
    end;
    if p % 2 = 1 then
      if !isundefined(foot[lanes[l].seq][p - 1]) then
        if (foot_has(f, 0) & foot_has(foot[lanes[l].seq][p - 1], 2))
           | (foot_has(f, 2) & foot_has(foot[lanes[l].seq][p - 1], 0)) then
          cover "split group needs two lines of one index" true;
        end;
      end;
    end;
    next_sample(l);
  end;

endruleset;

startstate
var splits : 0..SPLITS * 2;
begin
  splits := 1;
  for g : group_t do splits := splits * 2; end;
  if PARTS != 2 * GROUPS | SPLITS != splits then
    error "PARTS and SPLITS do not match GROUPS";
  end;
  if EPOCH_PARTS > 0 & (EPOCH_PARTS * EPOCHS != MODULUS | EPOCH_PARTS % BLOCK_PARTS != 0) then
    error "EPOCHS and EPOCH_PARTS do not match MODULUS and BLOCK_PARTS";
  end;
  oldest := 0;
  decide := 0;
  offer := O_NONE;
  take_msg := false;
  abort_msg := false;
  undefine geometry;
  undefine foot;
  walker := W_IDLE;
  undefine walk_seq;
  undefine walk_part;
  undefine walk_line;
  walk_count := false;
  undefine epoch;
  fills := 0;
  part_fills := 0;
  undefine need;
  undefine ready;
  ready_any := false;
  undefine ready_seq;
  for b : passbit_t do pass_bits[b] := false; end;
  clear_tags();
  undefine bursts;
  burst_count := 0;
  undefine bank;
  for l : lane_t do
    lanes[l].state := L_IDLE;
    undefine lanes[l].group;
    lanes[l].seq := 2;
    lanes[l].toggle := false;
    undefine lanes[l].next;
  end;
end;

invariant "ready parts resident" ready_resident();

invariant "part_ready behind the walker"
  ready_any & (walker = W_WALK | walker = W_END) -> ready < walk_part;

liveness "frames complete"
  !CHECK_LIVENESS
  | walker = W_IDLE & !take_msg & !abort_msg & burst_count = 0
  & forall l : lane_t do lanes[l].state = L_IDLE & isundefined(lanes[l].next) endforall;
