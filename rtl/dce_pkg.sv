package dce_pkg;

  // slice geometry
  localparam int COLUMNS = 64;
  localparam int PIXEL_BITS = 4;
  localparam int SLOT_BITS = COLUMNS * PIXEL_BITS;
  localparam int ROW_BITS = 8;
  localparam int SLICES = 8;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int COUNT_BITS = $clog2(COLUMNS + 1);

  // column counts are summed in two pipeline stages
  localparam int COUNT_GROUPS = 8;
  localparam int GROUP_COLUMNS = COLUMNS / COUNT_GROUPS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_COLUMNS + 1);

  // reroute window half-width
  localparam int W = 13;

  // time-shift ring
  localparam int RING_SLOTS = 512;
  localparam int SLOT_COUNT_BITS = 9;
  localparam int SHIFT_BITS = 10;
  localparam int SHIFT_MAX = 512;

  // fault-map field word
  localparam int FIELD_SHIFT_LSB = 0;
  localparam int FIELD_SPARE_LSB = 10;
  localparam int FIELD_RESERVED_LSB = 18;
  localparam int FIELD_PARITY = 63;

  // scan
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
