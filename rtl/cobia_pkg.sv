package cobia_pkg;

  // frame schedule
  localparam int FRAME_CYCLES = 7;
  localparam int BITMAP_PHASE = 2;
  localparam int ENTRY_PHASE = 5;
  localparam int PROGRAM_PHASE = 0;

  // partition table map, word addresses
  localparam logic [13:0] BITMAP_BASE = 14'h0000;
  localparam logic [13:0] NODE_BASE = 14'h0800;
  localparam logic [13:0] ENTRY_BASE = 14'h0C00;
  localparam logic [13:0] PROGRAM_BASE = 14'h1000;
  localparam logic [13:0] STAGE_BASE = 14'h2000;
  localparam logic [13:0] COMMIT_ADDR = 14'h2008;
  localparam logic [13:0] PART_ID_ADDR = 14'h2010;
  localparam logic [13:0] PKT_COUNT_ADDR = 14'h2011;
  localparam logic [13:0] DROP_COUNT_ADDR = 14'h2012;
  localparam logic [13:0] FRAME_COUNT_ADDR = 14'h2013;
  localparam logic [13:0] MISS_COUNT_ADDR = 14'h2014;

endpackage
