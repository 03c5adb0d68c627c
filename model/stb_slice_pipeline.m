-- Slice pipeline, cycle by cycle

const
  ENTRIES: 3;
  LINES: 2;
  BYTES: 2;
  DATA_BYTES: 1;
  EPOCHS: 4;
  CLOSE_FLOOR: 0;
  PATTERNS: 2;

  FAULT_NONE: 0;
  FAULT_SECOND_AFTER_GRANT: 1;
  FAULT: FAULT_NONE;

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  byte_t: 0..BYTES-1;
  epoch_t: 0..EPOCHS-1;
  bit_t: 0..1;
  credit_t: 0..ENTRIES;
  candidate_t: 0..1;
  pattern_t: 0..PATTERNS;

  mask_t: array [byte_t] of boolean;
  data_t: array [byte_t] of bit_t;

  entry_state_t: record
    valid: boolean;
    open: boolean;
    epoch: epoch_t;
    line: line_t;
    mask: mask_t;
    write_pending: boolean;
  end;

  lanes_t: record
    valid: boolean;
    line: line_t;
    mask0: mask_t;
    data0: data_t;
    mask1: mask_t;
    data1: data_t;
    epoch: epoch_t;
    fence: boolean;
  end;

  write_t: record
    valid: boolean;
    entry: entry_t;
    mask: mask_t;
    data: data_t;
  end;

  request_t: record
    valid: array [candidate_t] of boolean;
    entry: array [candidate_t] of entry_t;
    bank: array [candidate_t] of line_t;
  end;

  drain_t: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
    mask: mask_t;
  end;

  pointer_t: record
    valid: boolean;
    entry: entry_t;
  end;

  state_t: record
    -- slice tables
    entry: array [entry_t] of entry_state_t;
    older: array [entry_t] of array [entry_t] of boolean;
    sram: array [entry_t] of data_t;
    slice_epoch: epoch_t;
    free: pointer_t;

    -- slice pipeline registers
    lookup: lanes_t;
    write: write_t;
    request: request_t;
    credit_return: array [candidate_t] of boolean;
    read: drain_t;

    -- top side
    issue: lanes_t;
    credits: credit_t;
    retire_epoch: epoch_t;
    drain_epoch: epoch_t;
    seen_slice_epoch: epoch_t;
    seen_pending: array [epoch_t] of boolean;
    previous_grant: pointer_t;

    -- L1 image, 1 where a byte differs from the last store in program order
    l1: array [line_t] of data_t;
  end;

var
  s: state_t;

-- lane masks of each issue pattern
function lane_mask(pattern: pattern_t; lane: candidate_t; b: byte_t): boolean;
begin
  switch pattern
    case 1: return lane = 0 & b = 0;
    case 2: return lane = 0 & b = 1;
  else
    return false;
  end;
end;

function returned(var x: state_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for c: candidate_t do
    if x.credit_return[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function valid_entries(var x: state_t): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if x.entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function epoch_free(var x: state_t): boolean;
begin
  return (x.retire_epoch + EPOCHS - x.drain_epoch) % EPOCHS < EPOCHS - 1;
end;

function ready_to_drain(var x: state_t; e: entry_t): boolean;
begin
  return x.entry[e].valid & !x.entry[e].open & x.entry[e].epoch = x.drain_epoch
         & !x.entry[e].write_pending;
end;

function line_pending(var x: state_t; l: line_t): boolean;
begin
  return (x.issue.valid & x.issue.line = l)
         | (x.lookup.valid & x.lookup.line = l)
         | (exists e: entry_t do x.entry[e].valid & x.entry[e].line = l end)
         | (x.read.valid & x.read.line = l);
end;

-- Mark every copy of a byte stale when a younger store writes it. Data is held
-- relative to the program image, so the image itself needs no state.
procedure flip(var value: bit_t);
begin
  if !isundefined(value) then
    value := 1 - value;
  end;
end;

procedure supersede(var x: state_t; l: line_t; b: byte_t);
begin
  if x.issue.valid & x.issue.line = l then
    if x.issue.mask0[b] then
      flip(x.issue.data0[b]);
    end;
    if x.issue.mask1[b] then
      flip(x.issue.data1[b]);
    end;
  end;
  if x.lookup.valid & x.lookup.line = l then
    if x.lookup.mask0[b] then
      flip(x.lookup.data0[b]);
    end;
    if x.lookup.mask1[b] then
      flip(x.lookup.data1[b]);
    end;
  end;
  if x.write.valid & x.write.mask[b] & x.entry[x.write.entry].line = l then
    flip(x.write.data[b]);
  end;
  for e: entry_t do
    if x.entry[e].valid & x.entry[e].line = l then
      flip(x.sram[e][b]);
    end;
  end;
  if x.read.valid & x.read.line = l & x.read.mask[b] then
    flip(x.sram[x.read.entry][b]);
  end;
  x.l1[l][b] := 1 - x.l1[l][b];
end;

procedure step_back(var epoch: epoch_t);
begin
  if !isundefined(epoch) then
    epoch := (epoch + EPOCHS - 1) % EPOCHS;
  end;
end;

-- Move every epoch back by one when the drain epoch advances. Only differences
-- between epochs matter, so states that differ only by a rotation become one.
procedure rotate(var x: state_t);
var
  pending: array [epoch_t] of boolean;
begin
  for e: entry_t do
    if x.entry[e].valid then
      step_back(x.entry[e].epoch);
    end;
  end;
  step_back(x.slice_epoch);
  step_back(x.retire_epoch);
  step_back(x.seen_slice_epoch);
  if x.issue.valid then
    step_back(x.issue.epoch);
  end;
  if x.lookup.valid then
    step_back(x.lookup.epoch);
  end;
  for ep: epoch_t do
    pending[ep] := x.seen_pending[(ep + 1) % EPOCHS];
  end;
  x.seen_pending := pending;
end;

procedure clear_lanes(var lanes: lanes_t);
begin
  undefine lanes;
  lanes.valid := false;
  lanes.fence := false;
end;

startstate "reset"
begin
  undefine s;
  for e: entry_t do
    s.entry[e].valid := false;
  end;
  s.slice_epoch := 0;
  s.free.valid := true;
  s.free.entry := 0;
  clear_lanes(s.lookup);
  clear_lanes(s.issue);
  s.write.valid := false;
  for c: candidate_t do
    s.request.valid[c] := false;
    s.credit_return[c] := false;
  end;
  s.read.valid := false;
  s.credits := ENTRIES;
  s.retire_epoch := 0;
  s.drain_epoch := 0;
  s.seen_slice_epoch := 0;
  for ep: epoch_t do
    s.seen_pending[ep] := false;
  end;
  s.previous_grant.valid := false;
  for l: line_t do
    for b: byte_t do
      s.l1[l][b] := 0;
    end;
  end;
end;

ruleset pattern: pattern_t; line: line_t; fence: boolean; blocked: boolean do
  rule "clock"
    (pattern != 0 | line = 0)
    & (pattern = 0 | s.credits + returned(s) >= 1)
    & (!fence | epoch_free(s))
    & (!blocked | s.request.valid[0])
  ==>
  var
    n: state_t;
    granted: boolean;
    grant_entry: entry_t;
    target: entry_t;
    allocated: boolean;
    hits: 0..ENTRIES;
    full: boolean;
    next_epoch: epoch_t;
    free_count: 0..ENTRIES;
    first: pointer_t;
    second: pointer_t;
    offer: pointer_t;
    available: 0..ENTRIES+2;
    advanced: boolean;
  begin
    n := s;
    advanced := false;

    -- Take the grant seen this cycle. The slice's delayed request copy always
    -- names the entry that the arbiter granted, so its grant register carries it.
    granted := s.previous_grant.valid;
    undefine grant_entry;
    if granted then
      grant_entry := s.previous_grant.entry;
      if !ready_to_drain(s, grant_entry) then
        error "grant for an entry that is not ready to drain";
      end;
      for j: entry_t do
        if j != grant_entry & s.entry[j].valid & s.older[grant_entry][j]
           & s.entry[j].line = s.entry[grant_entry].line then
          error "line granted ahead of an older entry of the same line";
        end;
      end;
    end;

    -- read the array one cycle after the grant and write the line to the L1
    if s.read.valid then
      if s.write.valid & s.write.entry = s.read.entry then
        error "array write collides with a drain read";
      end;
      for b: byte_t do
        if s.read.mask[b] & b < DATA_BYTES then
          n.l1[s.read.line][b] := s.sram[s.read.entry][b];
        end;
      end;
      undefine n.sram[s.read.entry];
    end;

    -- write the array
    if s.write.valid then
      if !s.entry[s.write.entry].valid then
        error "array write to a free entry";
      end;
      for b: byte_t do
        if s.write.mask[b] & b < DATA_BYTES then
          n.sram[s.write.entry][b] := s.write.data[b];
        end;
      end;
      n.entry[s.write.entry].write_pending := false;
    end;

    -- look up both lanes, then merge or allocate
    allocated := false;
    undefine target;
    undefine n.write;
    n.write.valid := false;
    n.credit_return[0] := false;
    if s.lookup.valid then
      hits := 0;
      for e: entry_t do
        if s.entry[e].valid & s.entry[e].open & s.entry[e].line = s.lookup.line then
          hits := hits + 1;
          target := e;
        end;
      end;
      if hits > 1 then
        error "two open entries hold one line";
      end;

      if hits = 1 then
        if s.entry[target].epoch != s.lookup.epoch then
          error "store merged across a fence";
        end;
        n.credit_return[0] := true;
      else
        if !s.free.valid then
          error "line issued without a free entry";
        end;
        target := s.free.entry;
        if s.entry[target].valid then
          error "free pointer names a valid entry";
        end;
        if s.slice_epoch != s.lookup.epoch then
          error "line given an epoch other than its retire epoch";
        end;
        allocated := true;
        n.entry[target].valid := true;
        n.entry[target].open := true;
        n.entry[target].epoch := s.slice_epoch;
        n.entry[target].line := s.lookup.line;
        for b: byte_t do
          n.entry[target].mask[b] := false;
        end;
        for j: entry_t do
          n.older[target][j] := s.entry[j].valid;
        end;
      end;

      -- update the mask and build the masked write, lane 1 wins
      n.write.valid := true;
      n.write.entry := target;
      full := true;
      for b: byte_t do
        n.write.mask[b] := s.lookup.mask0[b] | s.lookup.mask1[b];
        if b >= DATA_BYTES then
          undefine n.write.data[b];
        elsif s.lookup.mask1[b] then
          n.write.data[b] := s.lookup.data1[b];
        elsif s.lookup.mask0[b] then
          n.write.data[b] := s.lookup.data0[b];
        end;
        n.entry[target].mask[b] := n.entry[target].mask[b] | n.write.mask[b];
        full := full & n.entry[target].mask[b];
      end;
      n.entry[target].write_pending := true;

      -- close a full line
      if full then
        n.entry[target].open := false;
      end;
    end;

    -- close every open entry on a fence token and open the next epoch
    if s.lookup.fence then
      for e: entry_t do
        if n.entry[e].valid then
          n.entry[e].open := false;
        end;
      end;
      next_epoch := (s.slice_epoch + 1) % EPOCHS;
      for e: entry_t do
        if n.entry[e].valid & n.entry[e].epoch = next_epoch then
          error "fence opens an epoch that entries still hold";
        end;
      end;
      n.slice_epoch := next_epoch;
    end;

    -- free the granted entry and start its read
    undefine n.read;
    n.read.valid := false;
    n.credit_return[1] := granted;
    if granted then
      n.read.valid := true;
      n.read.entry := grant_entry;
      n.read.line := s.entry[grant_entry].line;
      n.read.mask := s.entry[grant_entry].mask;
      undefine n.entry[grant_entry];
      n.entry[grant_entry].valid := false;
      undefine n.older[grant_entry];
      for e: entry_t do
        if n.entry[e].valid then
          n.older[e][grant_entry] := false;
        end;
      end;
    end;

    -- close the oldest open entry when free entries are short
    free_count := 0;
    for e: entry_t do
      if !n.entry[e].valid then
        free_count := free_count + 1;
      end;
    end;
    if free_count <= CLOSE_FLOOR then
      for e: entry_t do
        if n.entry[e].valid & n.entry[e].open
           & !(exists j: entry_t do j != e & n.entry[j].valid & n.entry[j].open & n.older[e][j] end) then
          n.entry[e].open := false;
        end;
      end;
    end;

    -- choose the next free entry one cycle ahead
    undefine n.free;
    n.free.valid := false;
    for e: entry_t do
      if !n.free.valid & !s.entry[e].valid & !(allocated & e = target) then
        n.free.valid := true;
        n.free.entry := e;
      end;
    end;

    -- build the request from the two oldest ready lines
    undefine first;
    first.valid := false;
    for e: entry_t do
      if ready_to_drain(s, e) & !(granted & e = grant_entry)
         & !(exists j: entry_t do
               j != e & ready_to_drain(s, j) & !(granted & j = grant_entry) & s.older[e][j]
             end) then
        first.valid := true;
        first.entry := e;
      end;
    end;
    undefine second;
    second.valid := false;
    if first.valid then
      for e: entry_t do
        if e != first.entry & ready_to_drain(s, e) & !(granted & e = grant_entry)
           & !(exists j: entry_t do
                 j != e & j != first.entry & ready_to_drain(s, j)
                 & !(granted & j = grant_entry) & s.older[e][j]
               end) then
          second.valid := true;
          second.entry := e;
        end;
      end;
    end;
    undefine n.request;
    n.request.valid[0] := first.valid;
    n.request.valid[1] := second.valid;
    if first.valid then
      n.request.entry[0] := first.entry;
      n.request.bank[0] := s.entry[first.entry].line;
    end;
    if second.valid then
      n.request.entry[1] := second.entry;
      n.request.bank[1] := s.entry[second.entry].line;
    end;

    -- register the epoch reports at the top
    n.seen_slice_epoch := s.slice_epoch;
    for ep: epoch_t do
      n.seen_pending[ep] := exists e: entry_t do s.entry[e].valid & s.entry[e].epoch = ep end;
    end;

    -- advance the drain epoch once the slice has passed it
    if s.seen_slice_epoch != s.drain_epoch & !s.seen_pending[s.drain_epoch] then
      for e: entry_t do
        if n.entry[e].valid & n.entry[e].epoch = s.drain_epoch then
          error "drain epoch passed a line still held";
        end;
      end;
      if (s.lookup.valid & s.lookup.epoch = s.drain_epoch)
         | (s.issue.valid & s.issue.epoch = s.drain_epoch) then
        error "drain epoch passed a line on its way into an entry";
      end;
      advanced := true;
    end;

    -- arbitrate the offered candidate against bank ready
    undefine offer;
    offer.valid := false;
    if FAULT = FAULT_SECOND_AFTER_GRANT then
      if s.previous_grant.valid then
        if s.request.valid[1] then
          offer.valid := true;
          offer.entry := 1;
        end;
      elsif s.request.valid[0] then
        offer.valid := true;
        offer.entry := 0;
      end;
    else
      if s.request.valid[0]
         & !(s.previous_grant.valid & s.previous_grant.entry = s.request.entry[0]) then
        offer.valid := true;
        offer.entry := 0;
      elsif s.request.valid[1] then
        offer.valid := true;
        offer.entry := 1;
      end;
    end;
    undefine n.previous_grant;
    n.previous_grant.valid := false;
    if offer.valid then
      if !blocked then
        n.previous_grant.valid := true;
        n.previous_grant.entry := s.request.entry[offer.entry];
      end;
    end;

    -- return credits and spend one for an issued line
    available := s.credits + returned(s);
    if available > ENTRIES then
      error "credit returned twice";
    end;
    n.credits := available;

    -- issue the next lanes and fence token
    n.lookup := s.issue;
    clear_lanes(n.issue);
    if pattern != 0 then
      n.credits := available - 1;
      n.issue.valid := true;
      n.issue.line := line;
      n.issue.epoch := s.retire_epoch;
      for b: byte_t do
        n.issue.mask0[b] := lane_mask(pattern, 0, b);
        n.issue.mask1[b] := lane_mask(pattern, 1, b);
        if n.issue.mask0[b] & b < DATA_BYTES then
          supersede(n, line, b);
          n.issue.data0[b] := 0;
        end;
        if n.issue.mask1[b] & b < DATA_BYTES then
          supersede(n, line, b);
          n.issue.data1[b] := 0;
        end;
      end;
    end;
    if fence then
      n.issue.fence := true;
      n.retire_epoch := (s.retire_epoch + 1) % EPOCHS;
    end;

    -- hold every epoch relative to the drain epoch, which stays at 0
    if advanced then
      rotate(n);
    end;

    s := n;
  end;
end;

-- ownership
invariant "every entry credit is held in exactly one place"
  s.credits + returned(s)
  + (s.issue.valid ? 1 : 0) + (s.lookup.valid ? 1 : 0)
  + valid_entries(s)
  = ENTRIES;

invariant "one open entry per line"
  forall l: line_t do forall e: entry_t do forall j: entry_t do
    (e != j & s.entry[e].valid & s.entry[e].open & s.entry[e].line = l
     & s.entry[j].valid & s.entry[j].open) -> s.entry[j].line != l
  end end end;

invariant "age order is total"
  forall e: entry_t do forall j: entry_t do
    (e != j & s.entry[e].valid & s.entry[j].valid) -> (s.older[e][j] != s.older[j][e])
  end end;

-- data
invariant "the L1 holds every store of a line that has left the buffer"
  forall l: line_t do
    !line_pending(s, l) -> (forall b: byte_t do b < DATA_BYTES -> s.l1[l][b] = 0 end)
  end;

-- deadlock
invariant "held lines of an older epoch let the drain epoch advance"
  ((exists e: entry_t do s.entry[e].valid end)
   & !(exists e: entry_t do s.entry[e].valid & s.entry[e].epoch = s.drain_epoch end))
  -> s.slice_epoch != s.drain_epoch;

invariant "open entries of the drain epoch can always be fenced"
  (exists e: entry_t do s.entry[e].valid & s.entry[e].open & s.entry[e].epoch = s.drain_epoch end)
  -> (epoch_free(s) | s.issue.fence | s.lookup.fence);
