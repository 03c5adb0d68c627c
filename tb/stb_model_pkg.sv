// Store buffer reference model

package stb_model_pkg;

  import stb_pkg::*;

  typedef bit [ADDR_W-1:0]  addr_t;
  typedef bit [DATA_W-1:0]  data_t;
  typedef bit [MASK_W-1:0]  mask_t;
  typedef bit [CHECK_W-1:0] check_t;

  localparam int NEVER = 32'h7fffffff;

  typedef struct {
    int      seq;
    addr_t   addr;
    data_t   data;
    mask_t   mask;
    int      epoch;
    realtime time_ns;
    longint  cycle;
    bit      written;
    bit      drained;
    longint  drain_cycle;
    bit      dropped;
    bit      optional;
    bit      once_optional;
    int      entry;
  } store_t;

  typedef struct {
    int     bank;
    addr_t  addr;
    data_t  data;
    mask_t  mask;
    check_t check;
  } line_t;

  // runs of stores that form one line
  typedef struct {
    int first;
    int ends[$];
  } match_t;

  typedef struct {
    int      slice;
    int      macro;
    int      address;
    realtime time_ns;
    bit [45:0] data;
    bit [45:0] mask;
  } array_write_t;

  // run state
  real    period_ns = 0.833;
  longint cycle = 0;
  int     errors = 0;
  bit     order_check = 1'b0;

  // one line traced in the log
  bit     trace_on = 1'b0;
  addr_t  trace_addr = '0;

  // stores and fences in transfer order
  store_t stores[$];
  int     line_stores[addr_t][$];
  int     line_skips[addr_t][$];
  int     epoch_stores[int];
  int     fence_seq[$];
  longint epoch_open_cycle[int];
  int     order_counter = 0;
  int     epoch = 0;
  int     epoch_at_reset = 0;
  int     newest_line_epoch = -1;

  // counts since the last clear
  longint stores_counted = 0;
  longint lines_counted = 0;
  longint parity_lines_counted = 0;
  longint lines_total = 0;
  longint stores_total = 0;

  // first parity error seen by the model
  bit     first_error_valid = 1'b0;
  addr_t  first_error_addr = '0;

  // injected corruption, nine bits per byte
  bit [8:0] corruption[addr_t][int];

  // retire latency
  int     awaiting[SLICES][$];
  int     retire_latency_max = 0;
  bit     maybe_merged[int];
  int     retire_latency_slice[SLICES];
  longint retire_latency_samples = 0;
  int     macro_of[string];
  int     macro_count[SLICES];
  string  macro_path[SLICES][MACROS];

  // Hsiao rows, built once
  bit [63:0] hsiao_rows[8];
  bit        hsiao_ready = 1'b0;

  // report a mismatch
  // the run ends with one $error, so that every mismatch is printed before a simulator stops
  function automatic void fail(string message);
    errors++;
    if (errors <= 200) $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors == 200) $display("ERROR further errors not shown");
  endfunction

  // address fields
  function automatic int slice_of(addr_t addr);
    return int'(addr[7:6]);
  endfunction

  function automatic int bank_of(addr_t addr);
    return int'(addr[2:0]);
  endfunction

  // column i of the (72,64) Hsiao check matrix
  function automatic bit [7:0] hsiao_column(int i);
    int count;
    bit [7:0] column;
    count = 0;
    if (i < 56) begin
      for (int a = 0; a < 8; a++) begin
        for (int b = a + 1; b < 8; b++) begin
          for (int c = b + 1; c < 8; c++) begin
            if (count == i) begin
              column = '0;
              column[a] = 1'b1;
              column[b] = 1'b1;
              column[c] = 1'b1;
              return column;
            end
            count++;
          end
        end
      end
    end
    column = 8'hff;
    column[(i - 56) % 8] = 1'b0;
    column[(i - 55) % 8] = 1'b0;
    column[(i - 54) % 8] = 1'b0;
    return column;
  endfunction

  // build rows and check their weight
  function automatic void hsiao_build();
    bit [7:0] column;
    if (hsiao_ready) return;
    for (int j = 0; j < 8; j++) hsiao_rows[j] = '0;
    for (int i = 0; i < 64; i++) begin
      column = hsiao_column(i);
      for (int j = 0; j < 8; j++) hsiao_rows[j][i] = column[j];
    end
    for (int j = 0; j < 8; j++) begin
      if ($countones(hsiao_rows[j]) != 26) fail($sformatf("model: Hsiao row %0d has weight %0d", j, $countones(hsiao_rows[j])));
    end
    hsiao_ready = 1'b1;
  endfunction

  // check bytes of a whole line
  function automatic check_t hsiao_line(data_t data);
    check_t check;
    hsiao_build();
    for (int w = 0; w < 8; w++) begin
      for (int j = 0; j < 8; j++) begin
        check[8 * w + j] = ^(data[64 * w +: 64] & hsiao_rows[j]);
      end
    end
    return check;
  endfunction

  // random helpers
  function automatic data_t random_data();
    data_t data;
    for (int i = 0; i < DATA_W / 32; i++) data[32 * i +: 32] = $urandom();
    return data;
  endfunction

  function automatic mask_t random_mask();
    mask_t mask;
    int kind;
    kind = $urandom_range(0, 5);
    case (kind)
      0: mask = '1;
      1: mask = {$urandom(), $urandom()};
      2: mask = mask_t'(64'hffffffff) << (32 * $urandom_range(0, 1));
      3: mask = mask_t'(64'hff) << (8 * $urandom_range(0, 7));
      4: mask = mask_t'(64'h1) << $urandom_range(0, 63);
      default: mask = {$urandom(), $urandom()} & {$urandom(), $urandom()};
    endcase
    if (mask == '0) mask = mask_t'(64'h1) << $urandom_range(0, 63);
    return mask;
  endfunction

  // line address of a slice and bank
  function automatic addr_t line_address(int slice, int bank, int tag);
    addr_t addr;
    addr = '0;
    addr[2:0] = 3'(bank);
    addr[5:3] = 3'(tag);
    addr[7:6] = 2'(slice);
    addr[39:8] = 32'(tag >> 3) ^ 32'h5a000000;
    return addr;
  endfunction

  // pending stores
  function automatic int pending_stores();
    int total;
    total = 0;
    foreach (epoch_stores[e]) total += epoch_stores[e];
    return total;
  endfunction

  function automatic int pending_in_slice(int slice);
    int total;
    addr_t addr;
    total = 0;
    if (line_stores.first(addr)) begin
      do begin
        if (slice_of(addr) == slice) total += line_stores[addr].size();
      end while (line_stores.next(addr));
    end
    return total;
  endfunction

  function automatic int oldest_pending_epoch();
    int oldest;
    oldest = NEVER;
    foreach (epoch_stores[e]) begin
      if (epoch_stores[e] > 0 && e < oldest) oldest = e;
    end
    return oldest;
  endfunction

  // a pending store of an epoch, for the log
  function automatic string pending_in_epoch(int line_epoch);
    addr_t addr;
    if (line_stores.first(addr)) begin
      do begin
        foreach (line_stores[addr][i]) begin
          if (stores[line_stores[addr][i]].epoch == line_epoch && !stores[line_stores[addr][i]].optional) begin
            return $sformatf("store %0d to line %h (slice %0d, bank %0d, mask %h, transferred in cycle %0d)",
                             stores[line_stores[addr][i]].seq, addr, slice_of(addr), bank_of(addr),
                             stores[line_stores[addr][i]].mask, stores[line_stores[addr][i]].cycle);
          end
        end
      end while (line_stores.next(addr));
    end
    return "no store";
  endfunction

  // epochs since the last core reset, as the design numbers them
  function automatic int retire_epoch();
    return (epoch - epoch_at_reset) % EPOCHS;
  endfunction

  // clear the counter shadows
  function automatic void clear_counts();
    stores_counted = 0;
    lines_counted = 0;
    parity_lines_counted = 0;
  endfunction

  // store accepted at a retire port
  function automatic int note_store(addr_t addr, data_t data, mask_t mask, realtime time_ns, bit in_reset);
    store_t store;
    store.seq = order_counter++;
    store.addr = addr;
    store.data = data;
    store.mask = mask;
    store.epoch = epoch;
    store.time_ns = time_ns;
    store.cycle = cycle;
    store.written = 1'b0;
    store.drained = 1'b0;
    store.drain_cycle = -1;
    store.dropped = in_reset;
    store.optional = 1'b0;
    store.once_optional = 1'b0;
    store.entry = -1;
    stores.push_back(store);
    if (trace_on && addr == trace_addr) begin
      $display("[cycle %0d] trace: store %0d to %h mask %h epoch %0d%s", cycle, store.seq, addr, mask, epoch,
               in_reset ? " (in reset)" : "");
    end
    if (!in_reset) begin
      line_stores[addr].push_back(stores.size() - 1);
      if (!epoch_stores.exists(epoch)) epoch_stores[epoch] = 0;
      epoch_stores[epoch]++;
      awaiting[slice_of(addr)].push_back(stores.size() - 1);
      stores_counted++;
      stores_total++;
    end
    return stores.size() - 1;
  endfunction

  // fence accepted
  function automatic void note_fence(bit in_reset);
    if (in_reset) return;
    fence_seq.push_back(order_counter++);
    epoch++;
    epoch_open_cycle[epoch] = cycle;
  endfunction

  // core reset loses every store in the buffer
  function automatic void core_reset();
    addr_t addr;
    if (line_stores.first(addr)) begin
      do begin
        foreach (line_stores[addr][i]) stores[line_stores[addr][i]].dropped = 1'b1;
      end while (line_stores.next(addr));
    end
    line_stores.delete();
    line_skips.delete();
    epoch_stores.delete();
    for (int s = 0; s < SLICES; s++) awaiting[s].delete();
    maybe_merged.delete();
    corruption.delete();
    epoch_at_reset = epoch;
    first_error_valid = 1'b0;
    clear_counts();
  endfunction

  // merge a run of stores the way an entry does
  function automatic void merge_stores(int ids[$], int count, ref data_t data, ref mask_t mask);
    data = '0;
    mask = '0;
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < MASK_W; k++) begin
        if (stores[ids[n]].mask[k]) data[8 * k +: 8] = stores[ids[n]].data[8 * k +: 8];
      end
      mask |= stores[ids[n]].mask;
    end
  endfunction

  // expected data and check bits after any injected corruption
  function automatic void expected_line(addr_t addr, data_t merged, mask_t mask,
                                        ref data_t data, ref check_t check, ref bit poisoned);
    bit [7:0] word_error;
    data = merged;
    word_error = '0;
    if (corruption.exists(addr)) begin
      foreach (corruption[addr][k]) begin
        if (mask[k]) begin
          data[8 * k +: 8] ^= corruption[addr][k][7:0];
          if (^corruption[addr][k]) word_error[k / 8] = 1'b1;
        end
      end
    end
    check = hsiao_line(data);
    for (int w = 0; w < 8; w++) begin
      if (word_error[w]) check[8 * w +: 2] ^= 2'b11;
    end
    poisoned = (word_error != '0);
  endfunction

  // runs of pending stores that form this line
  // A store that changes no byte of the run before it gives two runs with one result, so
  // the line is matched from every start the previous line leaves open, and every end
  // that matches is returned. The caller keeps the stores between the ends undecided.
  function automatic match_t match_line(line_t line);
    match_t match;
    int     ids[$];
    int     run[$];
    int     skips[$];
    data_t  merged;
    mask_t  mask;
    data_t  data;
    check_t check;
    bit     poisoned;
    int     run_epoch;
    int     shortest;
    match.first = -1;
    match.ends = {};
    shortest = NEVER;
    if (!line_stores.exists(line.addr)) return match;
    ids = line_stores[line.addr];
    if (line_skips.exists(line.addr)) skips = line_skips[line.addr];
    else skips = '{0};
    foreach (skips[j]) begin
      if (skips[j] >= ids.size()) continue;
      run = ids[skips[j]:$];
      run_epoch = stores[run[0]].epoch;
      for (int n = 1; n <= run.size(); n++) begin
        if (stores[run[n - 1]].epoch != run_epoch) break;
        merge_stores(run, n, merged, mask);
        if ((mask & ~line.mask) != '0) break;
        if (mask == line.mask) begin
          expected_line(line.addr, merged, mask, data, check, poisoned);
          if (data == line.data) begin
            if (skips[j] + n < shortest) begin
              match.first = skips[j];
              shortest = skips[j] + n;
            end
            match.ends.push_back(skips[j] + n);
          end
        end
      end
    end
    match.ends.sort();
    return match;
  endfunction

  // drain a matched line's stores and keep the undecided ones optional
  // An optional store is no longer counted as pending, because the line already written
  // may hold it. It becomes pending again when a later line shows that it did not.
  function automatic void take_line(addr_t addr, int last, int ends[$]);
    int ids[$];
    int id;
    int longest;
    int skips[$];
    ids = line_stores[addr];
    longest = ends[ends.size() - 1];
    foreach (ids[n]) begin
      id = ids[n];
      if (n < longest) begin
        if (!stores[id].optional) epoch_stores[stores[id].epoch]--;
        if (!stores[id].drained) stores[id].drain_cycle = cycle;
        stores[id].drained = 1'b1;
        stores[id].optional = (n >= last);
        if (n >= last) stores[id].once_optional = 1'b1;
      end else if (stores[id].optional) begin
        epoch_stores[stores[id].epoch]++;
        stores[id].drained = 1'b0;
        stores[id].optional = 1'b0;
      end
    end

    // drop the settled stores and note where the next line may start
    for (int n = 0; n < last; n++) void'(line_stores[addr].pop_front());
    foreach (ends[i]) begin
      if (i == 0 || ends[i] != ends[i - 1]) skips.push_back(ends[i] - last);
    end
    if (line_stores[addr].size() == 0) begin
      line_stores.delete(addr);
      line_skips.delete(addr);
    end else if (skips.size() > 1) begin
      line_skips[addr] = skips;
    end else begin
      line_skips.delete(addr);
    end
  endfunction

  // true when a run holds a store that an earlier line left undecided
  function automatic bit run_was_optional(int ids[$], int first, int last);
    for (int n = first; n < last; n++) begin
      if (stores[ids[n]].once_optional) return 1'b1;
    end
    return 1'b0;
  endfunction

  // first difference of an unmatched line, for the log
  function automatic string explain_line(line_t line);
    int     ids[$];
    data_t  merged;
    mask_t  mask;
    data_t  data;
    check_t check;
    bit     poisoned;
    int     count;
    if (!line_stores.exists(line.addr) || line_stores[line.addr].size() == 0) begin
      return $sformatf("no store of line %h is pending (duplicate or unknown line)", line.addr);
    end
    ids = line_stores[line.addr];
    count = 0;
    for (int n = 1; n <= ids.size(); n++) begin
      if (stores[ids[n - 1]].epoch != stores[ids[0]].epoch) break;
      count = n;
    end
    merge_stores(ids, count, merged, mask);
    expected_line(line.addr, merged, mask, data, check, poisoned);
    for (int k = 0; k < MASK_W; k++) begin
      if (line.mask[k] && (line.data[8 * k +: 8] != data[8 * k +: 8])) begin
        return $sformatf("line %h: %0d stores pending, mask seen %h, mask of all %h, byte %0d seen %h, model %h",
                         line.addr, ids.size(), line.mask, mask, k, line.data[8 * k +: 8], data[8 * k +: 8]);
      end
      if (!line.mask[k] && line.data[8 * k +: 8] != 8'h00) begin
        return $sformatf("line %h: invalid byte %0d driven as %h", line.addr, k, line.data[8 * k +: 8]);
      end
    end
    return $sformatf("line %h: %0d stores pending, mask seen %h is no prefix merge (merge of all %h)",
                     line.addr, ids.size(), line.mask, mask);
  endfunction

  // an older line of the slice that must have drained before this one
  function automatic void check_line_order(line_t line, int ids[$], int count);
    int    first_seq;
    int    last_seq;
    int    line_epoch;
    int    close_lower;
    int    close_bound;
    int    last_store;
    int    head;
    mask_t mask;
    addr_t other;
    line_epoch = stores[ids[0]].epoch;
    first_seq = stores[ids[0]].seq;
    last_seq = stores[ids[count - 1]].seq;
    if (line.mask == '1) close_lower = last_seq;
    else close_lower = (fence_seq.size() > line_epoch) ? fence_seq[line_epoch] : NEVER;
    if (!line_stores.first(other)) return;
    do begin
      if (other != line.addr && slice_of(other) == slice_of(line.addr)) begin

        // skip the stores that the other line's last write may already hold
        head = 0;
        while (head < line_stores[other].size() && stores[line_stores[other][head]].optional) head++;
        if (head < line_stores[other].size() && stores[line_stores[other][head]].epoch == line_epoch
            && stores[line_stores[other][head]].seq < first_seq) begin
          close_bound = (fence_seq.size() > line_epoch) ? fence_seq[line_epoch] : NEVER;
          last_store = -1;
          mask = '0;
          for (int i = head; i < line_stores[other].size(); i++) begin
            if (stores[line_stores[other][i]].epoch != line_epoch) break;
            last_store = stores[line_stores[other][i]].seq;
            mask |= stores[line_stores[other][i]].mask;
            if (mask == '1) begin
              close_bound = last_store;
              break;
            end
          end
          if (close_bound <= close_lower && last_store < last_seq) begin
            fail($sformatf("slice %0d: line %h (stores %0d to %0d) drained to bank %0d before older ready line %h",
                           slice_of(line.addr), line.addr, first_seq, last_seq, line.bank, other));
          end
        end
      end
    end while (line_stores.next(other));
  endfunction

  // lines seen at the L1 ports in one cycle
  function automatic void note_lines(line_t lines[$]);
    match_t match[BANKS];
    int     line_epoch[BANKS];
    int     ids[$];
    int     run[$];
    int     oldest;
    int     newest;
    data_t  merged;
    mask_t  mask;
    data_t  data;
    check_t check;
    bit     poisoned;

    // match every line before any is taken
    oldest = oldest_pending_epoch();
    newest = newest_line_epoch;
    foreach (lines[i]) begin
      if (trace_on && lines[i].addr == trace_addr) begin
        $display("[cycle %0d] trace: line %h at bank %0d mask %h", cycle, lines[i].addr, lines[i].bank, lines[i].mask);
      end
      line_epoch[i] = -1;
      if (bank_of(lines[i].addr) != lines[i].bank) begin
        fail($sformatf("line %h written at bank %0d", lines[i].addr, lines[i].bank));
      end
      match[i] = match_line(lines[i]);
      if (match[i].ends.size() == 0) begin
        fail($sformatf("bank %0d: %s", lines[i].bank, explain_line(lines[i])));
        continue;
      end
      ids = line_stores[lines[i].addr];
      run = ids[match[i].first:match[i].ends[0] - 1];
      line_epoch[i] = stores[run[0]].epoch;
      if (trace_on && lines[i].addr == trace_addr) begin
        $display("[cycle %0d] trace: line %h holds stores %0d to %0d%s%s", cycle, lines[i].addr,
                 stores[run[0]].seq, stores[run[run.size() - 1]].seq,
                 (match[i].first > 0) ? ", the stores before them went with the line before" : "",
                 (match[i].ends.size() > 1) ? $sformatf(", and may hold up to store %0d",
                                                  stores[ids[match[i].ends[match[i].ends.size() - 1] - 1]].seq) : "");
      end

      // epochs drain in order
      if (line_epoch[i] > oldest) begin
        fail($sformatf("bank %0d: line %h of epoch %0d written while epoch %0d still holds %0d stores, first %s",
                       lines[i].bank, lines[i].addr, line_epoch[i], oldest, epoch_stores[oldest],
                       pending_in_epoch(oldest)));
      end

      // a store left undecided was pending after all, so no later epoch may have passed it
      if (run_was_optional(ids, match[i].first, match[i].ends[0]) && line_epoch[i] < newest) begin
        fail($sformatf("bank %0d: line %h of epoch %0d written after a line of epoch %0d", lines[i].bank,
                       lines[i].addr, line_epoch[i], newest));
      end
      if (epoch_open_cycle.exists(line_epoch[i] + EPOCHS) && cycle > epoch_open_cycle[line_epoch[i] + EPOCHS] + 8) begin
        fail($sformatf("bank %0d: line %h of epoch %0d written after a fifth epoch was opened at cycle %0d",
                       lines[i].bank, lines[i].addr, line_epoch[i], epoch_open_cycle[line_epoch[i] + EPOCHS]));
      end
      if (order_check) check_line_order(lines[i], run, run.size());
    end

    // take the matched stores
    foreach (lines[i]) begin
      if (match[i].ends.size() == 0) continue;
      ids = line_stores[lines[i].addr];
      run = ids[match[i].first:match[i].ends[0] - 1];
      merge_stores(run, run.size(), merged, mask);
      expected_line(lines[i].addr, merged, mask, data, check, poisoned);
      if (check != lines[i].check) begin
        fail($sformatf("bank %0d: line %h check bits %h, model %h%s", lines[i].bank, lines[i].addr,
                       lines[i].check, check, poisoned ? " (poisoned)" : ""));
      end
      if (poisoned) begin
        parity_lines_counted++;
        if (!first_error_valid) begin
          first_error_valid = 1'b1;
          first_error_addr = lines[i].addr;
        end
      end
      corruption.delete(lines[i].addr);
      take_line(lines[i].addr, match[i].ends[0], match[i].ends);
      if (line_epoch[i] > newest_line_epoch) newest_line_epoch = line_epoch[i];
      lines_counted++;
      lines_total++;
    end
  endfunction

  // macro index of a write, learnt from the data of a waiting store
  function automatic int learn_macro(string path, int slice, realtime time_ns, bit [45:0] data, bit [45:0] mask);
    int found;
    int hits;
    bit fits;
    bit written;
    found = -1;
    hits = 0;
    for (int m = 0; m < MACROS; m++) begin
      fits = 1'b1;
      written = 1'b0;
      for (int j = 0; j < BYTES_PER_WORD; j++) begin
        if (mask[9 * j +: 9] == '0) continue;
        written = 1'b1;
        if (BYTES_PER_WORD * m + j >= MASK_W) begin
          fits = 1'b0;
          break;
        end
        if (!byte_waiting(slice, time_ns, BYTES_PER_WORD * m + j, data[9 * j +: 8])) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits && written) begin
        found = m;
        hits++;
      end
    end
    if (hits != 1) return -1;
    foreach (macro_of[p]) begin
      if (slice_of_path(p) == slice && macro_of[p] == found) begin
        fail($sformatf("macros %s and %s both hold bytes %0d to %0d", p, path, 5 * found, 5 * found + 4));
        return -1;
      end
    end
    macro_of[path] = found;
    macro_path[slice][found] = path;
    macro_count[slice]++;
    return found;
  endfunction

  // true when a waiting store of the slice holds this byte value
  function automatic bit byte_waiting(int slice, realtime time_ns, int k, bit [7:0] value);
    foreach (awaiting[slice][i]) begin
      if (stores[awaiting[slice][i]].time_ns < time_ns && stores[awaiting[slice][i]].mask[k]
          && stores[awaiting[slice][i]].data[8 * k +: 8] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // slice named by a macro path
  function automatic int slice_of_path(string path);
    string name;
    for (int s = 0; s < SLICES; s++) begin
      name = $sformatf("u_slice%0d", s);
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) return s;
      end
    end
    return -1;
  endfunction

  // true when every byte of a store outside a mask is in a write with its value
  function automatic bit bytes_in_write(int id, mask_t skip, bit covered[MASK_W], bit [7:0] value[MASK_W]);
    for (int k = 0; k < MASK_W; k++) begin
      if (stores[id].mask[k] && !skip[k] && (!covered[k] || value[k] != stores[id].data[8 * k +: 8])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // one array write of a slice, all its macros
  function automatic void note_array_write(int slice, realtime time_ns, array_write_t writes[$]);
    bit    covered[MASK_W];
    bit [7:0] value[MASK_W];
    int    head;
    int    partner;
    int    id;
    int    latency;
    bit    head_direct;
    bit    partner_direct;
    int    served[$];
    int    keep[$];

    // bytes written in this cycle
    foreach (covered[k]) covered[k] = 1'b0;
    foreach (writes[i]) begin
      if (writes[i].address != writes[0].address) begin
        fail($sformatf("slice %0d: array writes to entries %0d and %0d in one cycle", slice,
                       writes[0].address, writes[i].address));
      end
      if (writes[i].mask[45]) fail($sformatf("slice %0d macro %0d: unused bit 45 written", slice, writes[i].macro));
      if (writes[i].mask == '0) fail($sformatf("slice %0d macro %0d: written with an empty mask", slice, writes[i].macro));
      for (int j = 0; j < BYTES_PER_WORD; j++) begin
        if (writes[i].mask[9 * j +: 9] == '0) continue;
        if (writes[i].mask[9 * j +: 9] != 9'h1ff) begin
          fail($sformatf("slice %0d macro %0d: partial byte mask %h", slice, writes[i].macro, writes[i].mask[9 * j +: 9]));
        end
        if (BYTES_PER_WORD * writes[i].macro + j >= MASK_W) begin
          fail($sformatf("slice %0d macro %0d: unused byte %0d written", slice, writes[i].macro, j));
          continue;
        end
        if (^writes[i].data[9 * j +: 9] != 1'b0) begin
          fail($sformatf("slice %0d macro %0d: byte %0d written with odd parity", slice, writes[i].macro, j));
        end
        covered[BYTES_PER_WORD * writes[i].macro + j] = 1'b1;
        value[BYTES_PER_WORD * writes[i].macro + j] = writes[i].data[9 * j +: 8];
      end
    end

    // A slice writes its stores in order, one lookup at a time, and a lookup holds one
    // store or the two stores of one line that transferred together. Compare only the
    // oldest waiting store and such a partner, because a one-byte store can match the
    // bytes of another write by chance.
    served = {};
    while (served.size() == 0) begin
      head = -1;
      partner = -1;
      foreach (awaiting[slice][i]) begin
        id = awaiting[slice][i];
        if (stores[id].time_ns >= time_ns) break;
        if (head < 0) head = id;
        else begin
          if (stores[id].time_ns == stores[head].time_ns && stores[id].addr == stores[head].addr) partner = id;
          break;
        end
      end
      if (head < 0) begin
        if (macro_count[slice] == MACROS) fail($sformatf("slice %0d: array write to entry %0d with no store waiting", slice,
                                                         writes[0].address));
        break;
      end

      // a store with no bytes takes no write
      if (stores[head].mask == '0) begin
        awaiting[slice].delete(0);
        continue;
      end

      head_direct = bytes_in_write(head, '0, covered, value);
      partner_direct = (partner >= 0) && bytes_in_write(partner, '0, covered, value);

      // The partner merged when its bytes are here and cannot all be the head's. When
      // they can, keep it waiting and let the next write decide.
      if (partner_direct && (!head_direct || (stores[partner].mask & ~stores[head].mask) != '0)) begin
        if (!bytes_in_write(head, stores[partner].mask, covered, value) && macro_count[slice] == MACROS) begin
          fail($sformatf("slice %0d: array write to entry %0d misses bytes of store %0d merged with store %0d", slice,
                         writes[0].address, stores[head].seq, stores[partner].seq));
        end
        served = {head, partner};
      end else if (head_direct) begin
        served = {head};
        if (partner_direct) maybe_merged[partner] = 1'b1;
      end else if (maybe_merged.exists(head)) begin
        maybe_merged.delete(head);
        stores[head].written = 1'b1;
        awaiting[slice].delete(0);
      end else begin
        if (macro_count[slice] == MACROS) begin
          fail($sformatf("slice %0d: array write to entry %0d does not hold store %0d to line %h, the oldest waiting",
                         slice, writes[0].address, stores[head].seq, stores[head].addr));
        end
        break;
      end
    end

    // note the stores written and their latency
    foreach (served[i]) begin
      id = served[i];
      if (maybe_merged.exists(id)) maybe_merged.delete(id);
      stores[id].written = 1'b1;
      stores[id].entry = writes[0].address;
      latency = $rtoi((time_ns - stores[id].time_ns) / period_ns + 0.5);
      retire_latency_samples++;
      if (latency > retire_latency_max) retire_latency_max = latency;
      if (latency > retire_latency_slice[slice]) retire_latency_slice[slice] = latency;
      if (latency > 6) begin
        fail($sformatf("slice %0d: store %0d to line %h reached the array after %0d cycles", slice,
                       stores[id].seq, stores[id].addr, latency));
      end
    end
    keep = {};
    foreach (awaiting[slice][i]) begin
      if (!(awaiting[slice][i] inside {served})) keep.push_back(awaiting[slice][i]);
    end
    awaiting[slice] = keep;
  endfunction

  // stores that never reached the array
  function automatic void check_awaiting(realtime now_ns);
    int keep[$];
    for (int s = 0; s < SLICES; s++) begin
      keep = {};
      foreach (awaiting[s][i]) begin
        if (now_ns - stores[awaiting[s][i]].time_ns > 7.5 * period_ns) begin
          fail($sformatf("slice %0d: store %0d to line %h not in the array 7 cycles after its transfer", s,
                         stores[awaiting[s][i]].seq, stores[awaiting[s][i]].addr));
        end else begin
          keep.push_back(awaiting[s][i]);
        end
      end
      awaiting[s] = keep;
    end
  endfunction

endpackage
