-- Top and slice messages of the store buffer

const
  SLICES: 2;
  ENTRIES: 2;
  LINES: 2;
  BANKS: 2;
  EPOCHS: 4;
  GHOSTS: 5;
  CREDIT_RESERVE: 2;
  CLOSE_FLOOR: 0;
  QUEUE: 6;
  REQUESTS: 1;
  CHANNEL: 1;
  L1_SLOTS: 1;

  FAULT_NONE: 0;
  FAULT_FENCE_WITHOUT_RETIRE_READY: 3;
  FAULT_FENCE_READY_BEFORE_FENCE: 4;
  FAULT: FAULT_NONE;

type
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  epoch_t: 0..EPOCHS-1;
  ghost_t: 0..GHOSTS-1;
  bit_t: 0..1;
  credit_t: 0..ENTRIES;
  candidate_t: 0..1;
  store_choice_t: 0..LINES;

  store_t: record
    valid: boolean;
    line: line_t;
    data: bit_t;
    ghost: ghost_t;
  end;

  item_t: record
    fence: boolean;
    store: store_t;
  end;

  issue_t: record
    line_valid: boolean;
    line: line_t;
    lane: array [candidate_t] of store_t;
    fence: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    open: boolean;
    epoch: epoch_t;
    line: line_t;
    data: bit_t;
    ghost: ghost_t;
  end;

  request_t: record
    valid: array [candidate_t] of boolean;
    entry: array [candidate_t] of entry_t;
    bank: array [candidate_t] of bank_t;
  end;

  answer_t: record
    request: request_t;
    granted: boolean;
    candidate: candidate_t;
  end;

  pointer_t: record
    valid: boolean;
    entry: entry_t;
  end;

  slot_t: record
    slice: slice_t;
    bank: bank_t;
    filled: boolean;
    line: line_t;
    data: bit_t;
    ghost: ghost_t;
  end;

  slice_state_t: record
    entry: array [entry_t] of entry_state_t;
    older: array [entry_t] of array [entry_t] of boolean;
    slice_epoch: epoch_t;
    issue: array [0..CHANNEL-1] of issue_t;
    issue_count: 0..CHANNEL;
    requests: array [0..1] of request_t;
    request_count: 0..2;
    answers: array [0..1] of answer_t;
    answer_count: 0..2;
    credit_return: 0..2;
  end;

var
  -- store queue at the retire ports
  port: array [candidate_t] of store_t;
  fence_valid: boolean;

  -- top
  ready: boolean;
  fence_ready: boolean;
  queue: array [0..QUEUE-1] of item_t;
  queue_count: 0..QUEUE;
  credits: array [slice_t] of credit_t;
  retire_epoch: epoch_t;
  drain_epoch: epoch_t;
  previous_grant: array [slice_t] of pointer_t;
  last_slice: array [bank_t] of slice_t;

  -- slices
  slice: array [slice_t] of slice_state_t;

  -- drain crossbar in grant order, and the L1 image relative to program order
  l1_slot: array [0..L1_SLOTS-1] of slot_t;
  l1_count: 0..L1_SLOTS;
  l1: array [line_t] of bit_t;

-- line l lies in slice l, and both lines in bank 0 so that the slices meet there
function slice_of(l: line_t): slice_t;
begin
  return l;
end;

function bank_of(l: line_t): bank_t;
begin
  return 0;
end;

-- A store's ghost counts the fences presented after it, so a larger ghost is older.
function ghost_older(a: ghost_t; b: ghost_t): boolean;
begin
  return a > b;
end;

function epoch_free(retire: epoch_t; drain: epoch_t): boolean;
begin
  return (retire + EPOCHS - drain) % EPOCHS < EPOCHS - 1;
end;

function ready_to_drain(s: slice_t; e: entry_t): boolean;
begin
  return slice[s].entry[e].valid & !slice[s].entry[e].open
         & slice[s].entry[e].epoch = drain_epoch;
end;

function bank_of_entry(s: slice_t; e: entry_t): bank_t;
begin
  return bank_of(slice[s].entry[e].line);
end;

function free_entries(s: slice_t): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !slice[s].entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function lines_in_channel(s: slice_t): 0..CHANNEL;
var
  count: 0..CHANNEL;
begin
  count := 0;
  for i: 0..CHANNEL-1 do
    if i < slice[s].issue_count & slice[s].issue[i].line_valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function held(st: store_t; l: line_t): boolean;
begin
  return st.valid & st.line = l;
end;

function line_pending(l: line_t): boolean;
begin
  return held(port[0], l) | held(port[1], l)
    | (exists i: 0..QUEUE-1 do i < queue_count & !queue[i].fence & held(queue[i].store, l) end)
    | (exists s: slice_t do
         (exists i: 0..CHANNEL-1 do
            i < slice[s].issue_count & slice[s].issue[i].line_valid & slice[s].issue[i].line = l
          end)
         | (exists e: entry_t do slice[s].entry[e].valid & slice[s].entry[e].line = l end)
       end)
    | (exists i: 0..L1_SLOTS-1 do i < l1_count & l1_slot[i].filled & l1_slot[i].line = l end);
end;

function older_store_pending(g: ghost_t): boolean;
begin
  return (exists p: candidate_t do port[p].valid & ghost_older(port[p].ghost, g) end)
    | (exists i: 0..QUEUE-1 do
         i < queue_count & !queue[i].fence & ghost_older(queue[i].store.ghost, g)
       end)
    | (exists s: slice_t do
         (exists i: 0..CHANNEL-1 do
            i < slice[s].issue_count & slice[s].issue[i].line_valid
            & exists p: candidate_t do
                slice[s].issue[i].lane[p].valid & ghost_older(slice[s].issue[i].lane[p].ghost, g)
              end
          end)
         | (exists e: entry_t do
              slice[s].entry[e].valid & ghost_older(slice[s].entry[e].ghost, g)
            end)
       end)
    | (exists i: 0..L1_SLOTS-1 do
         i < l1_count & l1_slot[i].filled & ghost_older(l1_slot[i].ghost, g)
       end);
end;

-- Mark every copy of a line stale when a younger store writes it. Data is held
-- relative to the program image, so the image itself needs no state.
procedure flip(var value: bit_t);
begin
  value := 1 - value;
end;

procedure supersede(l: line_t);
begin
  for p: candidate_t do
    if held(port[p], l) then
      flip(port[p].data);
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queue_count & !queue[i].fence & held(queue[i].store, l) then
      flip(queue[i].store.data);
    end;
  end;
  for s: slice_t do
    for i: 0..CHANNEL-1 do
      if i < slice[s].issue_count then
        for p: candidate_t do
          if held(slice[s].issue[i].lane[p], l) then
            flip(slice[s].issue[i].lane[p].data);
          end;
        end;
      end;
    end;
    for e: entry_t do
      if slice[s].entry[e].valid & slice[s].entry[e].line = l then
        flip(slice[s].entry[e].data);
      end;
    end;
  end;
  for i: 0..L1_SLOTS-1 do
    if i < l1_count & l1_slot[i].filled & l1_slot[i].line = l then
      flip(l1_slot[i].data);
    end;
  end;
  flip(l1[l]);
end;

-- Saturate the count, because only stores within four epochs are compared.
procedure age(var ghost: ghost_t);
begin
  if ghost < GHOSTS - 1 then
    ghost := ghost + 1;
  end;
end;

-- count a newly presented fence in the ghost of every older store
procedure age_ghosts();
begin
  for p: candidate_t do
    if port[p].valid then
      age(port[p].ghost);
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queue_count & !queue[i].fence then
      age(queue[i].store.ghost);
    end;
  end;
  for s: slice_t do
    for i: 0..CHANNEL-1 do
      if i < slice[s].issue_count then
        for p: candidate_t do
          if slice[s].issue[i].lane[p].valid then
            age(slice[s].issue[i].lane[p].ghost);
          end;
        end;
      end;
    end;
    for e: entry_t do
      if slice[s].entry[e].valid then
        age(slice[s].entry[e].ghost);
      end;
    end;
  end;
  for i: 0..L1_SLOTS-1 do
    if i < l1_count & l1_slot[i].filled then
      age(l1_slot[i].ghost);
    end;
  end;
end;

procedure clear_store(var st: store_t);
begin
  undefine st;
  st.valid := false;
end;

procedure send_issue(s: slice_t; message: issue_t);
begin
  if slice[s].issue_count = CHANNEL then
    error "issue channel overflow";
  end;
  slice[s].issue[slice[s].issue_count] := message;
  slice[s].issue_count := slice[s].issue_count + 1;
end;

procedure build_request(s: slice_t; var request: request_t);
var
  first: pointer_t;
begin
  undefine request;
  undefine first;
  first.valid := false;
  request.valid[0] := false;
  request.valid[1] := false;
  for e: entry_t do
    if ready_to_drain(s, e)
       & !(exists j: entry_t do j != e & ready_to_drain(s, j) & slice[s].older[e][j] end) then
      first.valid := true;
      first.entry := e;
    end;
  end;
  if first.valid then
    request.valid[0] := true;
    request.entry[0] := first.entry;
    request.bank[0] := bank_of_entry(s, first.entry);
    for e: entry_t do
      if e != first.entry & ready_to_drain(s, e) then
        request.valid[1] := true;
        request.entry[1] := e;
        request.bank[1] := bank_of_entry(s, e);
      end;
    end;
  end;
end;

startstate "reset"
begin
  clear_store(port[0]);
  clear_store(port[1]);
  fence_valid := false;

  ready := true;
  fence_ready := true;
  undefine queue;
  queue_count := 0;
  retire_epoch := 0;
  drain_epoch := 0;
  for s: slice_t do
    credits[s] := ENTRIES;
    undefine previous_grant[s];
    previous_grant[s].valid := false;
  end;
  for b: bank_t do
    last_slice[b] := 0;
  end;

  undefine slice;
  for s: slice_t do
    for e: entry_t do
      slice[s].entry[e].valid := false;
    end;
    slice[s].slice_epoch := 0;
    slice[s].issue_count := 0;
    slice[s].request_count := REQUESTS;
    for r: 0..REQUESTS-1 do
      slice[s].requests[r].valid[0] := false;
      slice[s].requests[r].valid[1] := false;
    end;
    slice[s].answer_count := 0;
    slice[s].credit_return := 0;
  end;

  undefine l1_slot;
  l1_count := 0;
  for l: line_t do
    l1[l] := 0;
  end;
end;

-- store queue presents up to two stores, then a fence
ruleset first: store_choice_t; second: store_choice_t; fence: boolean do
  rule "present"
    !port[0].valid & !fence_valid
    & (first != LINES | (second = LINES & fence))
  ==>
  begin
    if first != LINES then
      supersede(first);
      port[0].valid := true;
      port[0].line := first;
      port[0].data := 0;
      port[0].ghost := 0;
      if second != LINES then
        supersede(second);
        port[1].valid := true;
        port[1].line := second;
        port[1].data := 0;
        port[1].ghost := 0;
      end;
    end;
    if fence then
      fence_valid := true;
      age_ghosts();
    end;
  end;
end;

-- top retire cycle: credits, issue, ready, transfer
rule "retire"
  forall s: slice_t do slice[s].issue_count < CHANNEL end
==>
var
  issued: 0..2;
  stop: boolean;
  spent: array [slice_t] of boolean;
  message: array [slice_t] of issue_t;
  head: item_t;
  s: slice_t;
  next_ready: boolean;
  epoch_before: epoch_t;
  take_stores: boolean;
  take_fence: boolean;
begin
  -- add the credits returned last cycle
  for t: slice_t do
    if credits[t] + slice[t].credit_return > ENTRIES then
      error "credit returned twice";
    end;
    credits[t] := credits[t] + slice[t].credit_return;
    slice[t].credit_return := 0;
  end;

  -- issue the oldest waiting stores, one line per slice, then a fence token
  issued := 0;
  stop := false;
  for t: slice_t do
    spent[t] := false;
    undefine message[t];
    message[t].line_valid := false;
    clear_store(message[t].lane[0]);
    clear_store(message[t].lane[1]);
    message[t].fence := false;
  end;
  while !stop & queue_count > 0 do
    head := queue[0];
    if head.fence then
      for t: slice_t do
        message[t].fence := true;
      end;
      stop := true;
    else
      s := slice_of(head.store.line);
      if issued = 2 then
        stop := true;
      elsif spent[s] & message[s].line != head.store.line then
        stop := true;
      elsif spent[s] & message[s].lane[1].valid then
        stop := true;
      elsif spent[s] then
        message[s].lane[1] := head.store;
        issued := issued + 1;
      elsif credits[s] = 0 then
        stop := true;
      else
        credits[s] := credits[s] - 1;
        spent[s] := true;
        message[s].line_valid := true;
        message[s].line := head.store.line;
        message[s].lane[0] := head.store;
        issued := issued + 1;
      end;
    end;
    if !stop | head.fence then
      for i: 0..QUEUE-2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE-1];
      queue_count := queue_count - 1;
    end;
  end;
  for t: slice_t do
    if message[t].line_valid | message[t].fence then
      send_issue(t, message[t]);
    end;
  end;

  -- compute the ready for the next cycle before this cycle's transfers
  next_ready := queue_count = 0 & forall t: slice_t do credits[t] >= CREDIT_RESERVE end;

  -- transfer at the ports
  take_stores := ready & port[0].valid;
  take_fence := fence_ready & fence_valid;
  if take_stores then
    for p: candidate_t do
      if port[p].valid then
        if queue_count = QUEUE then
          error "issue stage overflow";
        end;
        queue[queue_count].fence := false;
        queue[queue_count].store := port[p];
        queue_count := queue_count + 1;
        clear_store(port[p]);
      end;
    end;
  end;
  epoch_before := retire_epoch;
  if take_fence then
    if queue_count = QUEUE then
      error "issue stage overflow";
    end;
    undefine queue[queue_count];
    queue[queue_count].fence := true;
    queue_count := queue_count + 1;
    fence_valid := false;
    retire_epoch := (retire_epoch + 1) % EPOCHS;
  end;

  -- fence ready from the epoch state after this cycle's fence
  ready := next_ready;
  if FAULT = FAULT_FENCE_WITHOUT_RETIRE_READY then
    fence_ready := epoch_free(retire_epoch, drain_epoch);
  elsif FAULT = FAULT_FENCE_READY_BEFORE_FENCE then
    fence_ready := next_ready & epoch_free(epoch_before, drain_epoch);
  else
    fence_ready := next_ready & epoch_free(retire_epoch, drain_epoch);
  end;
end;

-- slice lookup of one issue message
ruleset s: slice_t do
  rule "lookup"
    slice[s].issue_count > 0
  ==>
  var
    message: issue_t;
    target: entry_t;
    hits: 0..ENTRIES;
    found: boolean;
    next_epoch: epoch_t;
  begin
    message := slice[s].issue[0];
    for i: 0..CHANNEL-1 do
      if i + 1 < CHANNEL then
        slice[s].issue[i] := slice[s].issue[i + 1];
      end;
    end;
    undefine slice[s].issue[CHANNEL-1];
    slice[s].issue_count := slice[s].issue_count - 1;

    alias x: slice[s] do
      -- merge into the open entry of the line, or allocate
      if message.line_valid then
        hits := 0;
        for e: entry_t do
          if x.entry[e].valid & x.entry[e].open & x.entry[e].line = message.line then
            hits := hits + 1;
            target := e;
          end;
        end;
        if hits > 1 then
          error "two open entries hold one line";
        end;
        if hits = 1 then
          x.credit_return := x.credit_return + 1;
        else
          found := false;
          for e: entry_t do
            if !found & !x.entry[e].valid then
              found := true;
              target := e;
            end;
          end;
          if !found then
            error "line issued without a free entry";
          end;
          x.entry[target].valid := true;
          x.entry[target].open := true;
          x.entry[target].epoch := x.slice_epoch;
          x.entry[target].line := message.line;
          x.entry[target].ghost := message.lane[0].valid ? message.lane[0].ghost
                                                          : message.lane[1].ghost;
          for j: entry_t do
            if j != target then
              x.older[target][j] := x.entry[j].valid;
              if x.entry[j].valid then
                x.older[j][target] := false;
              end;
            end;
          end;
          x.older[target][target] := false;
        end;
        for p: candidate_t do
          if message.lane[p].valid then
            if message.lane[p].ghost != x.entry[target].ghost then
              error "store merged across a fence";
            end;
            x.entry[target].data := message.lane[p].data;
          end;
        end;
      end;

      -- close every open entry on a fence token and open the next epoch
      if message.fence then
        for e: entry_t do
          if x.entry[e].valid then
            x.entry[e].open := false;
          end;
        end;
        next_epoch := (x.slice_epoch + 1) % EPOCHS;
        for e: entry_t do
          if x.entry[e].valid & x.entry[e].epoch = next_epoch then
            error "fence opens an epoch that entries still hold";
          end;
        end;
        x.slice_epoch := next_epoch;
      end;

      -- close the oldest open entry when free entries are short
      if free_entries(s) <= CLOSE_FLOOR then
        for e: entry_t do
          if x.entry[e].valid & x.entry[e].open
             & !(exists j: entry_t do j != e & x.entry[j].valid & x.entry[j].open & x.older[e][j] end) then
            x.entry[e].open := false;
          end;
        end;
      end;
    end;
  end;
end;

-- idle timeout closes an open entry at any time
ruleset s: slice_t; e: entry_t do
  rule "idle close"
    slice[s].entry[e].valid & slice[s].entry[e].open
  ==>
  begin
    slice[s].entry[e].open := false;
  end;
end;

-- arbiter: one offered line per slice, one grant per ready bank
ruleset ready0: boolean do
  rule "arbitrate"
    forall s: slice_t do slice[s].request_count > 0 end
  ==>
  var
    request: array [slice_t] of request_t;
    offer: array [slice_t] of pointer_t;
    granted: array [slice_t] of boolean;
    bank_ready: boolean;
    winner: pointer_t;
    b: bank_t;
  begin
    for s: slice_t do
      request[s] := slice[s].requests[0];
      slice[s].requests[0] := slice[s].requests[1];
      undefine slice[s].requests[1];
      slice[s].request_count := slice[s].request_count - 1;

      -- offer candidate 0 unless the previous grant named it
      undefine offer[s];
      offer[s].valid := false;
      if request[s].valid[0]
         & !(previous_grant[s].valid & previous_grant[s].entry = request[s].entry[0]) then
        offer[s].valid := true;
        offer[s].entry := 0;
      elsif request[s].valid[1] then
        offer[s].valid := true;
        offer[s].entry := 1;
      end;
      granted[s] := false;
    end;

    -- rotate priority per bank, the slice last granted goes last
    for bank: bank_t do
      bank_ready := (bank = 0) ? ready0 : true;
      undefine winner;
      winner.valid := false;
      if bank_ready & l1_count < L1_SLOTS then
        for s: slice_t do
          if offer[s].valid
             & request[s].bank[offer[s].entry] = bank
             & (!winner.valid | s != last_slice[bank]) then
            winner.valid := true;
            winner.entry := s;
          end;
        end;
      end;
      if winner.valid then
        granted[winner.entry] := true;
        last_slice[bank] := winner.entry;
        l1_slot[l1_count].slice := winner.entry;
        l1_slot[l1_count].bank := bank;
        l1_slot[l1_count].filled := false;
        l1_count := l1_count + 1;
      end;
    end;

    -- answer every request, granted or not
    for s: slice_t do
      alias answer: slice[s].answers[slice[s].answer_count] do
        answer.request := request[s];
        answer.granted := granted[s];
        if granted[s] then
          answer.candidate := offer[s].entry;
        else
          undefine answer.candidate;
        end;
      end;
      slice[s].answer_count := slice[s].answer_count + 1;
      undefine previous_grant[s];
      previous_grant[s].valid := granted[s];
      if granted[s] then
        previous_grant[s].entry := request[s].entry[offer[s].entry];
      end;
    end;
  end;
end;

-- slice takes a grant, frees the entry, sends its line and the next request
ruleset s: slice_t do
  rule "grant"
    slice[s].answer_count > 0
  ==>
  var
    answer: answer_t;
    e: entry_t;
    slot: 0..L1_SLOTS;
    found: boolean;
  begin
    answer := slice[s].answers[0];
    slice[s].answers[0] := slice[s].answers[1];
    undefine slice[s].answers[1];
    slice[s].answer_count := slice[s].answer_count - 1;

    alias x: slice[s] do
      if answer.granted then
        if !answer.request.valid[answer.candidate] then
          error "grant for a candidate that was not offered";
        end;
        e := answer.request.entry[answer.candidate];
        if !ready_to_drain(s, e) then
          error "grant for an entry that is not ready to drain";
        end;
        for j: entry_t do
          if j != e & x.entry[j].valid & x.older[e][j] & x.entry[j].line = x.entry[e].line then
            error "line granted ahead of an older entry of the same line";
          end;
        end;

        -- fill the oldest crossbar slot reserved for this slice
        found := false;
        for i: 0..L1_SLOTS-1 do
          if !found & i < l1_count & l1_slot[i].slice = s & !l1_slot[i].filled then
            found := true;
            slot := i;
          end;
        end;
        if !found then
          error "slice sends a line the crossbar does not expect";
        end;
        if l1_slot[slot].bank != bank_of(x.entry[e].line) then
          error "line sent on another bank than granted";
        end;
        l1_slot[slot].filled := true;
        l1_slot[slot].line := x.entry[e].line;
        l1_slot[slot].data := x.entry[e].data;
        l1_slot[slot].ghost := x.entry[e].ghost;

        -- free the entry
        undefine x.entry[e];
        x.entry[e].valid := false;
        undefine x.older[e];
        for j: entry_t do
          if x.entry[j].valid then
            undefine x.older[j][e];
          end;
        end;
        x.credit_return := x.credit_return + 1;
      end;

      build_request(s, x.requests[x.request_count]);
      x.request_count := x.request_count + 1;
    end;
  end;
end;

-- L1 takes lines in grant order
rule "l1 write"
  l1_count > 0 & l1_slot[0].filled
==>
begin
  if older_store_pending(l1_slot[0].ghost) then
    error "line reached the L1 ahead of an older epoch";
  end;
  l1[l1_slot[0].line] := l1_slot[0].data;
  for i: 0..L1_SLOTS-1 do
    if i + 1 < L1_SLOTS then
      l1_slot[i] := l1_slot[i + 1];
    end;
  end;
  undefine l1_slot[L1_SLOTS-1];
  l1_count := l1_count - 1;
end;

-- epoch tracker
rule "advance drain epoch"
  forall s: slice_t do
    slice[s].slice_epoch != drain_epoch
    & !exists e: entry_t do slice[s].entry[e].valid & slice[s].entry[e].epoch = drain_epoch end
  end
==>
begin
  -- hold every epoch relative to the drain epoch, which stays at 0
  retire_epoch := (retire_epoch + EPOCHS - 1) % EPOCHS;
  for s: slice_t do
    slice[s].slice_epoch := (slice[s].slice_epoch + EPOCHS - 1) % EPOCHS;
    for e: entry_t do
      if slice[s].entry[e].valid then
        slice[s].entry[e].epoch := (slice[s].entry[e].epoch + EPOCHS - 1) % EPOCHS;
      end;
    end;
  end;
end;

-- ownership
invariant "every entry credit is held in exactly one place"
  forall s: slice_t do
    credits[s] + slice[s].credit_return + lines_in_channel(s) + ENTRIES - free_entries(s) = ENTRIES
  end;

invariant "one open entry per line"
  forall s: slice_t do forall e: entry_t do forall j: entry_t do
    (e != j & slice[s].entry[e].valid & slice[s].entry[e].open
     & slice[s].entry[j].valid & slice[s].entry[j].open)
    -> slice[s].entry[e].line != slice[s].entry[j].line
  end end end;

-- data
invariant "the L1 holds every store of a line that has left the buffer"
  forall l: line_t do
    !line_pending(l) -> l1[l] = 0
  end;

-- deadlock
invariant "held lines of an older epoch let the drain epoch advance"
  (exists s: slice_t do exists e: entry_t do slice[s].entry[e].valid end end)
  & !(exists s: slice_t do exists e: entry_t do
        slice[s].entry[e].valid & slice[s].entry[e].epoch = drain_epoch
      end end)
  -> forall s: slice_t do
       slice[s].slice_epoch != drain_epoch | slice[s].issue_count > 0
     end;

invariant "a waiting fence gets an epoch once the drain epoch advances"
  (fence_valid & !epoch_free(retire_epoch, drain_epoch))
  -> exists s: slice_t do slice[s].slice_epoch != drain_epoch | slice[s].issue_count > 0 end;
