// Data array write record

package stb_sram_record_pkg;

  typedef struct {
    realtime     time_ns;
    string       path;
    int          address;
    logic [45:0] data;
    logic [45:0] mask;
  } write_t;

  // every masked write, in time order
  write_t writes[$];

  // one pending corruption, taken by the first macro whose path holds the pattern
  bit          corrupt_pending = 1'b0;
  string       corrupt_path = "";
  int          corrupt_address = 0;
  logic [45:0] corrupt_bits = '0;
  event        corrupt_request;

  function automatic void record(realtime time_ns, string path, int address,
                                 logic [45:0] data, logic [45:0] mask);
    write_t entry;
    entry.time_ns  = time_ns;
    entry.path = path;
    entry.address  = address;
    entry.data     = data;
    entry.mask     = mask;
    writes.push_back(entry);
  endfunction

  // the macro flips the bits at once, so a gated macro clock cannot delay it past a read
  function automatic void request_corruption(string path, int address, logic [45:0] bits);
    corrupt_path = path;
    corrupt_address  = address;
    corrupt_bits     = bits;
    corrupt_pending  = 1'b1;
    ->corrupt_request;
  endfunction

  // true when the path of a macro contains the requested pattern
  function automatic bit corruption_for(string path);
    int n;
    int m;
    if (!corrupt_pending) return 1'b0;
    n = path.len();
    m = corrupt_path.len();
    for (int i = 0; i + m <= n; i++) begin
      if (path.substr(i, i + m - 1) == corrupt_path) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
