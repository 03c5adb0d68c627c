// Data array write monitor

module stb_array_monitor
  import stb_pkg::*;
  import stb_model_pkg::*;
(
  input  logic clk,
  input  logic rst_n
);

  bit     named_warning = 1'b0;
  longint array_writes = 0;

  // take the writes of the last edge once they are all recorded
  always @(negedge clk) begin
    stb_sram_record_pkg::write_t record;
    array_write_t                grouped[SLICES][$];
    array_write_t                entry;
    realtime                     stamp;
    int                          slice;
    int                          macro;

    stamp = -1.0;
    for (int s = 0; s < SLICES; s++) grouped[s].delete();
    while (stb_sram_record_pkg::writes.size() > 0) begin
      record = stb_sram_record_pkg::writes.pop_front();
      if (rst_n !== 1'b1) continue;
      slice = slice_of_path(record.path);
      if (slice < 0) begin
        if (!named_warning) fail($sformatf("data array %s is in no slice u_slice0 to u_slice3", record.path));
        named_warning = 1'b1;
        continue;
      end

      // a new edge closes the writes of the one before
      if (stamp >= 0.0 && record.time_ns != stamp) begin
        for (int s = 0; s < SLICES; s++) begin
          if (grouped[s].size() > 0) note_array_write(s, stamp, grouped[s]);
          grouped[s].delete();
        end
      end
      stamp = record.time_ns;

      macro = macro_of.exists(record.path) ? macro_of[record.path]
              : learn_macro(record.path, slice, record.time_ns, record.data, record.mask);
      if (macro < 0) continue;
      entry.slice = slice;
      entry.macro = macro;
      entry.address = record.address;
      entry.time_ns = record.time_ns;
      entry.data = record.data;
      entry.mask = record.mask;
      grouped[slice].push_back(entry);
      array_writes++;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (grouped[s].size() > 0) note_array_write(s, stamp, grouped[s]);
    end

    if (rst_n === 1'b1) check_awaiting($realtime);
  end

endmodule
