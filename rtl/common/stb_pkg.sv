// Store buffer parameters

package stb_pkg;

  // line and port widths
  localparam int ADDR_W  = 40;
  localparam int DATA_W  = 512;
  localparam int MASK_W  = 64;
  localparam int CHECK_W = 64;

  // slices and banks
  localparam int SLICES = 4;
  localparam int BANKS  = 8;

  // entries per slice (accepted range 8 to 32)
  localparam int ENTRIES = 32;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  // entry credits kept back for stores accepted before the ready falls
  localparam int CREDIT_RESERVE = 4;

  // epochs in flight
  localparam int EPOCH_W = 2;
  localparam int EPOCHS  = 4;

  // data arrays: thirteen 32x46 macros, five bytes each with parity
  localparam int MACROS         = 13;
  localparam int MACRO_BITS     = 46;
  localparam int BYTES_PER_WORD = 5;

  // scan chains
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS   = 24;
  localparam int SCAN_W       = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // register port
  localparam int REG_ADDR_W = 16;
  localparam int REG_DATA_W = 32;

endpackage
