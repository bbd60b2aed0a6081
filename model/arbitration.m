const
  CHANNELS : 3;
  ADDRS : 2;
  FILL_DEPTH : 2;
  WIDE_CHANNELS : 2;
  CHOICES : 5;
  NARROW_CHOICES : 3;
  PATTERNS : 75;
  DRAIN_CYCLES : 5;

  -- defects, false injects one to see a check fail
  MERGE_SAME_ADDRESS : true;
  SKID_ENTRY : true;
  FORCE_WHEN_FULL : true;
  GRANT_TABLE : true;
  CENTRE_ONLY : true;

type
  -- tap channels in priority order, lane by lane
  channel_t : 0..CHANNELS-1;
  -- bank k stands for the bank pair that beat k of a burst writes
  bank_t : 0..1;
  addr_t : 0..ADDRS-1;
  data_t : 0..1;
  slot_t : 0..1;
  count_t : 0..2;
  fill_count_t : 0..FILL_DEPTH;
  fill_slot_t : 0..FILL_DEPTH-1;
  choice_t : 0..CHOICES-1;
  pattern_t : 0..PATTERNS-1;
  fill_choice_t : 0..ADDRS+1;

  request_r : record
    bank : bank_t;
    addr : addr_t;
    order : boolean;
  end;

  select_r : record
    bank : bank_t;
    expect : data_t;
    order : boolean;
  end;

  beat_r : record
    bank : bank_t;
    addr : addr_t;
    data : data_t;
  end;

var
  -- centre request register and skid entry per channel
  queue : array [channel_t] of array [slot_t] of request_r;
  queued : array [channel_t] of count_t;
  returned : array [channel_t] of boolean;

  -- grant table and bank outputs
  select_valid : array [channel_t] of boolean;
  select : array [channel_t] of select_r;
  bank_out : array [bank_t] of data_t;

  mem : array [bank_t] of array [addr_t] of data_t;
  version : array [addr_t] of data_t;

  -- fill buffer and the burst being received
  fill_buf : array [fill_slot_t] of beat_r;
  fill_count : fill_count_t;
  open_burst : addr_t;
  fill_written : boolean;
  written_addr : addr_t;

  -- cycles in a row with no transfer and no beat
  quiet : 0..DRAIN_CYCLES;

function ready(c : channel_t) : boolean;
begin
  return queued[c] < 2;
end;

-- a line being filled is not read until its last fill_written
function pending(a : addr_t) : boolean;
begin
  if !isundefined(open_burst) then
    if open_burst = a then return true; end;
  end;
  if fill_written then
    if written_addr = a then return true; end;
  end;
  for k : fill_slot_t do
    if k < fill_count then
      if fill_buf[k].addr = a then return true; end;
    end;
  end;
  return false;
end;

-- a line is refilled only once every tap to it is granted
function requested(a : addr_t) : boolean;
begin
  for c : channel_t do
    for k : slot_t do
      if k < queued[c] then
        if queue[c][k].addr = a then return true; end;
      end;
    end;
  end;
  return false;
end;

-- one transfer choice per channel, the first WIDE_CHANNELS in base CHOICES
-- and the others in base NARROW_CHOICES, which reach bank 0 only
function choice(m : pattern_t; c : channel_t) : choice_t;
var v : pattern_t;
begin
  v := m;
  for k : channel_t do
    if k < c then
      if k < WIDE_CHANNELS then v := v / CHOICES; else v := v / NARROW_CHOICES; end;
    end;
  end;
  if c < WIDE_CHANNELS then return v % CHOICES; end;
  return v % NARROW_CHOICES;
end;

-- choice 0 transfers nothing, choice 1 + ADDRS b + a asks bank b at address a
function choice_addr(n : choice_t) : addr_t;
begin
  return (n - 1) % ADDRS;
end;

function choice_bank(n : choice_t) : bank_t;
begin
  return (n - 1) / ADDRS;
end;

-- fill choice 0 is idle, 1 + a starts a burst at address a, ADDRS + 1 ends it
function legal_fill(f : fill_choice_t) : boolean;
begin
  if f = 0 then return true; end;
  if f = ADDRS + 1 then return !isundefined(open_burst); end;
  return isundefined(open_burst) & !pending(f - 1) & !requested(f - 1);
end;

function legal_transfer(c : channel_t; n : choice_t; f : fill_choice_t) : boolean;
begin
  if n = 0 then return true; end;
  if !ready(c) then return false; end;
  return !pending(choice_addr(n)) & !(f != 0 & f <= ADDRS & f - 1 = choice_addr(n));
end;

ruleset m : pattern_t do
ruleset f : fill_choice_t do
  rule "cycle"
    legal_fill(f)
    & forall c : channel_t do legal_transfer(c, choice(m, c), f) endforall
  ==>
  var forced : boolean;
      write : boolean;
      head : beat_r;
      taken : array [bank_t] of boolean;
      grant_addr : array [bank_t] of addr_t;
      granted : array [channel_t] of boolean;
      entry : array [channel_t] of slot_t;
      out_bank : bank_t;
      order : boolean;
      n : choice_t;
  begin
    -- words returned from last cycle's grants
    for c : channel_t do
      if select_valid[c] then
        out_bank := select[c].bank;
        if !GRANT_TABLE & queued[c] > 0 then out_bank := queue[c][0].bank; end;
        if isundefined(bank_out[out_bank]) then
          error "tap returned the wrong word";
        elsif bank_out[out_bank] != select[c].expect then
          error "tap returned the wrong word";
        end;
        if select[c].order != returned[c] then error "tap return out of order"; end;
        returned[c] := !returned[c];
      end;
    end;

    -- bank grants: forced fill, then taps in channel order, then a waiting fill
    forced := FORCE_WHEN_FULL & fill_count = FILL_DEPTH;
    for b : bank_t do
      taken[b] := forced & fill_buf[0].bank = b;
      undefine grant_addr[b];
    end;
    for c : channel_t do
      granted[c] := false;
      entry[c] := 0;
      if queued[c] > 0 then
        if !taken[queue[c][0].bank] then
          taken[queue[c][0].bank] := true;
          grant_addr[queue[c][0].bank] := queue[c][0].addr;
          granted[c] := true;
        elsif isundefined(grant_addr[queue[c][0].bank]) then
          cover "forced fill beats a tap" true;
        elsif MERGE_SAME_ADDRESS & grant_addr[queue[c][0].bank] = queue[c][0].addr then
          granted[c] := true;
          cover "same address merged" true;
        end;
        if !granted[c] & !CENTRE_ONLY & queued[c] = 2 then
          if !taken[queue[c][1].bank] then
            taken[queue[c][1].bank] := true;
            grant_addr[queue[c][1].bank] := queue[c][1].addr;
            granted[c] := true;
            entry[c] := 1;
          end;
        end;
      end;
    end;
    write := forced;
    if fill_count > 0 & !forced then
      write := !taken[fill_buf[0].bank];
      if write & exists c : channel_t do queued[c] > 0 endexists then
        cover "waiting fill written beside taps" true;
      end;
    end;

    -- checks on the grant table
    for c : channel_t do
      if queued[c] > 0 & !granted[c] then
        cover "tap replayed from the centre" true;
        if !isundefined(grant_addr[queue[c][0].bank]) then
          if grant_addr[queue[c][0].bank] = queue[c][0].addr then
            error "request for the granted address left waiting";
          end;
        end;
      end;
      if queued[c] = 2 then cover "skid entry used" true; end;
    end;

    -- sram access, one per bank
    for b : bank_t do
      if !isundefined(grant_addr[b]) then
        bank_out[b] := mem[b][grant_addr[b]];
      else
        undefine bank_out[b];
      end;
    end;
    if write then
      head := fill_buf[0];
      if !isundefined(grant_addr[head.bank]) then error "fill write and tap read in one bank"; end;
      mem[head.bank][head.addr] := head.data;
      for k : fill_slot_t do
        if k + 1 < fill_count then fill_buf[k] := fill_buf[k + 1]; end;
      end;
      fill_count := fill_count - 1;
      undefine fill_buf[fill_count];
      fill_written := true;
      written_addr := head.addr;
    else
      fill_written := false;
      undefine written_addr;
    end;

    -- grant table for the return path
    for c : channel_t do
      select_valid[c] := granted[c];
      if granted[c] then
        select[c].bank := queue[c][entry[c]].bank;
        select[c].expect := version[queue[c][entry[c]].addr];
        select[c].order := queue[c][entry[c]].order;
      else
        undefine select[c];
      end;
    end;

    -- a losing tap stays at the centre, a transfer joins behind it
    for c : channel_t do
      if granted[c] then
        if entry[c] = 0 then queue[c][0] := queue[c][1]; end;
        undefine queue[c][1];
        queued[c] := queued[c] - 1;
      end;
      n := choice(m, c);
      if n != 0 then
        if queued[c] = 2 | (!SKID_ENTRY & queued[c] = 1) then error "request queue overflow"; end;
        order := returned[c];
        if select_valid[c] then order := !order; end;
        if queued[c] = 1 then order := !order; end;
        queue[c][queued[c]].bank := choice_bank(n);
        queue[c][queued[c]].addr := choice_addr(n);
        queue[c][queued[c]].order := order;
        queued[c] := queued[c] + 1;
      end;
    end;

    -- with the inputs idle every tap returns and every beat is written
    if f = 0 & m = 0 then
      if quiet < DRAIN_CYCLES then quiet := quiet + 1; end;
    else
      quiet := 0;
    end;
    if quiet = DRAIN_CYCLES then
      if fill_count > 0 | exists c : channel_t do queued[c] > 0 | select_valid[c] endexists then
        error "crossbar did not drain";
      end;
      quiet := 0;
    end;

    -- read data beat from the bus
    if f != 0 then
      if fill_count = FILL_DEPTH then error "fill buffer overflow"; end;
      if f = ADDRS + 1 then
        fill_buf[fill_count].bank := 1;
        fill_buf[fill_count].addr := open_burst;
        fill_buf[fill_count].data := version[open_burst];
        undefine open_burst;
      else
        version[f - 1] := 1 - version[f - 1];
        open_burst := f - 1;
        fill_buf[fill_count].bank := 0;
        fill_buf[fill_count].addr := f - 1;
        fill_buf[fill_count].data := version[f - 1];
      end;
      fill_count := fill_count + 1;
    end;
  end;
endruleset;
endruleset;

startstate
var patterns : 0..PATTERNS * CHOICES;
begin
  patterns := 1;
  for c : channel_t do
    if c < WIDE_CHANNELS then patterns := patterns * CHOICES; else patterns := patterns * NARROW_CHOICES; end;
  end;
  if patterns != PATTERNS | CHOICES != 1 + 2 * ADDRS | NARROW_CHOICES != 1 + ADDRS then
    error "choice constants do not match CHANNELS and ADDRS";
  end;
  for c : channel_t do
    undefine queue[c];
    queued[c] := 0;
    returned[c] := false;
    select_valid[c] := false;
    undefine select[c];
  end;
  undefine bank_out;
  for b : bank_t do
    for a : addr_t do mem[b][a] := 0; end;
  end;
  for a : addr_t do version[a] := 0; end;
  undefine fill_buf;
  fill_count := 0;
  undefine open_burst;
  fill_written := false;
  undefine written_addr;
  quiet := 0;
end;
