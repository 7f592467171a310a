// Slice parameters and encodings
package msc_pkg;

  // line and address fields
  localparam int LINE_BITS = 512;
  localparam int LINE_ADDR_BITS = 30;
  localparam int TAG_BITS = 22;
  localparam int SET_BITS = 6;
  localparam int WAYS = 4;
  localparam int BANKS = 4;
  localparam int LINK_TAG_BITS = 8;

  // tag word layout
  localparam int TAG_WORD_BITS = 28;
  localparam int TW_VALID = 22;
  localparam int TW_DIRTY = 23;
  localparam int TW_PREFETCHED = 24;
  localparam int TW_PARITY = 25;

  // link opcodes
  localparam logic [1:0] LK_OP_READ = 2'd0;
  localparam logic [1:0] LK_OP_WRITE = 2'd1;
  localparam logic [1:0] LK_OP_FLUSH = 2'd2;
  localparam logic [1:0] LK_OP_ILLEGAL = 2'd3;

  // bank request opcodes
  localparam logic [1:0] BANK_OP_READ = 2'd0;
  localparam logic [1:0] BANK_OP_WRITE = 2'd1;
  localparam logic [1:0] BANK_OP_FLUSH = 2'd2;
  localparam logic [1:0] BANK_OP_PREFETCH = 2'd3;

  // response status
  localparam logic [1:0] ST_HIT = 2'd0;
  localparam logic [1:0] ST_MISS = 2'd1;
  localparam logic [1:0] ST_PARITY = 2'd2;
  localparam logic [1:0] ST_ILLEGAL = 2'd3;

  // memory request kinds
  localparam logic [1:0] MREQ_FILL = 2'd0;
  localparam logic [1:0] MREQ_PREFETCH = 2'd1;
  localparam logic [1:0] MREQ_WRITEBACK = 2'd2;

  // miss table
  localparam int MISS_ENTRIES = 8;
  localparam int MISS_DEMAND_RESERVE = 2;

  // landing buffer depths, equal to the credits that each receiver grants
  localparam int BANK_REQ_DEPTH = 2;
  localparam int BANK_FILL_DEPTH = 2;
  localparam int TOP_RSP_DEPTH = 1;
  localparam int TOP_MREQ_DEPTH = 1;
  localparam int SCHED_MREQ_DEPTH = 4;
  localparam int TOP_FILL_DEPTH = 3;
  localparam int SCHED_MCRSP_DEPTH = 5;
  localparam int MC_REQ_CREDITS_MAX = 255;

  // scheduler
  localparam int WBUF_LINES = 64;
  localparam int DRAM_BANKS = 32;

  // register map, byte offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SCHED = 8'h0C;
  localparam logic [7:0] REG_DRAM_TIMING = 8'h10;
  localparam logic [7:0] REG_READ_HITS = 8'h20;
  localparam logic [7:0] REG_READ_MISSES = 8'h24;
  localparam logic [7:0] REG_WRITE_HITS = 8'h28;
  localparam logic [7:0] REG_WRITE_MISSES = 8'h2C;
  localparam logic [7:0] REG_WRITEBACKS = 8'h30;
  localparam logic [7:0] REG_PREFETCHES = 8'h34;
  localparam logic [7:0] REG_PREFETCH_USEFUL = 8'h38;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h3C;
  localparam logic [7:0] REG_ROW_HITS = 8'h40;
  localparam logic [7:0] REG_WBUF_FORWARDS = 8'h44;
  localparam logic [7:0] REG_AGE_PROMOTIONS = 8'h48;
  localparam logic [7:0] REG_WBUF_WAITING = 8'h4C;

  localparam logic [31:0] ID_VALUE = 32'h4D53_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] SCHED_RESET = 32'h0000_0008;
  localparam logic [31:0] DRAM_TIMING_RESET = 32'h001B_051C;

endpackage
