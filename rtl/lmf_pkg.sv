// Shared sizes, word formats and constants of the long-range match finder.
package lmf_pkg;

  // SIZING
  localparam int LANES = 4;                  // bytes hashed per cycle, 4 or 8
  localparam int SCALES = 3;
  localparam int POS_W = 40;                 // byte position and DRAM byte address
  localparam int HASH_W = 61;
  localparam int CHECK_W = 24;
  localparam int INDEX_W = 24;
  localparam int LINE_W = 34;                // 64-byte line address
  localparam int CTX_N = 256;
  localparam int CTX_W = 8;
  localparam int BANKS = 32;
  localparam int BANK_W = 5;
  localparam int BANKQ_DEPTH = 32;
  localparam int JOB_TAGS = 16;
  localparam int JOB_W = 4;
  localparam int LEN_W = 13;                 // match length, up to 4,096
  localparam int SCORE_W = 11;
  localparam int ENGINES = LANES;
  localparam int ENGINE_W = 3;
  localparam int AR_CREDITS = 4;
  localparam int MAX_MATCH = 4096;
  localparam int MIN_MATCH = 64;
  localparam int WINDOW_BYTES = 16384;
  localparam int HORIZON_GUARD = 1024;     // window bytes kept back from the horizon
  localparam int HIST_LEAD = 4096;         // history writer's greatest lead
  localparam int POOL_DEPTH = 16;
  localparam int ANCHORQ_DEPTH = 8;
  localparam int RECENT_MATCHES = 4;

  // SCALES
  localparam int WINDOW_LEN [SCALES] = '{64, 256, 1024};
  localparam int ANCHOR_BITS [SCALES] = '{8, 10, 12};
  localparam int LEAVE_ROT [SCALES] = '{3, 12, 48};       // window length modulo 61

  // MEMORY PORT
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ID_W = 10;
  localparam logic [1:0] ID_BUCKET = 2'b00; // id[9:8]; id[7:0] is the context
  localparam logic [1:0] ID_FETCH = 2'b01;  // id[9:8]; id[2:0] is the engine

  // CSR ADDRESSES
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_CTRL = 12'h004;
  localparam logic [11:0] CSR_BATCH = 12'h008;
  localparam logic [11:0] CSR_BANK_SHIFT = 12'h00C;
  localparam logic [11:0] CSR_HIST_BASE_LO = 12'h010;
  localparam logic [11:0] CSR_HIST_BASE_HI = 12'h014;
  localparam logic [11:0] CSR_HIST_MASK = 12'h018;
  localparam logic [11:0] CSR_TABLE_BASE_LO = 12'h020;   // + 8 x scale
  localparam logic [11:0] CSR_TABLE_BASE_HI = 12'h024;   // + 8 x scale
  localparam logic [11:0] CSR_INDEX_MASK = 12'h040;      // + 4 x scale
  localparam logic [11:0] CSR_COUNTER = 12'h100;         // + 4 x counter number
  localparam logic [31:0] ID_VALUE = 32'h4C4D_4601;

  // COUNTERS
  localparam int COUNTERS = 22;
  localparam int CNT_BEATS = 0;
  localparam int CNT_JOBS = 1;
  localparam int CNT_ANCHORS = 2;             // 2, 3, 4: one per scale
  localparam int CNT_ANCHOR_OVERFLOW = 5;
  localparam int CNT_REPEAT = 6;
  localparam int CNT_CTX_FULL = 7;
  localparam int CNT_BANKQ_FULL = 8;
  localparam int CNT_BUCKET_READS = 9;
  localparam int CNT_SLOT_FULL = 10;
  localparam int CNT_CANDIDATES = 11;
  localparam int CNT_POOL_FULL = 12;
  localparam int CNT_LIVE_DROP = 13;
  localparam int CNT_HORIZON_DROP = 14;
  localparam int CNT_FETCH_BEATS = 15;
  localparam int CNT_MATCHES = 16;
  localparam int CNT_SHORT = 17;
  localparam int CNT_WRITE_BACKS = 18;
  localparam int CNT_RESP_ERRORS = 19;
  localparam int CNT_MATCH_DROP = 20;
  localparam int CNT_HORIZON_CUT = 21;

  // MATCH WORD
  typedef struct packed {
    logic [32:0] zero;
    logic [1:0] scale;
    logic [LEN_W-1:0] length;                // 0 marks a job-end word
    logic [POS_W-1:0] offset;
    logic [POS_W-1:0] position;
  } match_word_t;

  // BYTE TABLE
  // Each entry is a 64-bit mix of the byte value, cut to 61 bits.
  function automatic logic [HASH_W-1:0] byte_table(input int value);
    logic [63:0] x;
    x = 64'(value + 1) * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[HASH_W-1:0];
  endfunction

  function automatic logic [HASH_W-1:0] rotate_left(input logic [HASH_W-1:0] value, input int amount);
    int shift;
    shift = amount % HASH_W;
    if (shift == 0)
      return value;
    return (value << shift) | (value >> (HASH_W - shift));
  endfunction

endpackage
