// Returned bucket filter, candidate scoring and bucket write-back.
module lmf_rank
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CONFIGURATION
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] config_hist_mask,      // bits 11 to 0 are ones
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SCALES-1:0][LINE_W-1:0] config_table_base,
  input  logic [SCALES-1:0][INDEX_W-1:0] config_index_mask,
  input  logic [POS_W-1:0] newest_position,

  // BUCKET BEATS
  input  logic bucket_beat_valid,
  input  logic [CTX_W-1:0] bucket_beat_ctx,
  input  logic bucket_beat_last,
  input  logic [AXI_DATA_W-1:0] bucket_beat_data,
  output logic bucket_ready,

  // CONTEXTS
  output logic ctx_read_valid,
  output logic [CTX_W-1:0] ctx_read_id,
  input  logic ctx_read_ready,
  input  logic ctx_data_valid,
  input  logic [63:0] ctx_data_word,
  input  logic [1:0] ctx_data_scale,
  input  logic [JOB_W-1:0] ctx_data_job,
  output logic ctx_free_valid,
  output logic [CTX_W-1:0] ctx_free_id,

  // WRITE-BACK
  output logic wb_req_valid,
  output logic [AXI_ADDR_W-1:0] wb_req_addr,
  output logic [511:0] wb_req_data,
  input  logic wb_req_ready,

  // CANDIDATES
  input  logic [JOB_W-1:0] oldest_job,
  output logic cand_valid,
  output logic [POS_W-1:0] cand_start,
  output logic [POS_W-1:0] cand_offset,
  output logic [1:0] cand_scale,
  output logic [JOB_W-1:0] cand_job,
  input  logic cand_take,

  // JOB COUNT
  output logic rank_done_valid,
  output logic [JOB_W-1:0] rank_done_job,
  output logic [1:0] rank_done_candidates,

  // EVENTS
  output logic [4:0] event_slot_full,
  output logic [4:0] event_candidates,
  output logic [4:0] event_pool_full
);

  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int DROP_DEPTH = 4;
  localparam int DROP_CREDITS = 4;
  localparam int ENTRIES = 8;
  localparam int ENTRY_W = 64;

  function automatic logic [SCORE_W-1:0] window_length(input logic [1:0] scale);
    case (scale)
      2'd0: return SCORE_W'(WINDOW_LEN[0]);
      2'd1: return SCORE_W'(WINDOW_LEN[1]);
      default: return SCORE_W'(WINDOW_LEN[2]);
    endcase
  endfunction

  function automatic logic [5:0] bit_length(input logic [POS_W-1:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < POS_W; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  // BUCKET ARRIVAL
  // Kept buckets take slots in arrival order, so the slots form a ring:
  // allocated at the tail, complete up to filled, context read launched up to
  // launch, and read out of the buffer up to the head.
  logic in_bucket;                           // beat 0 taken, beat 1 next
  logic arrival_keep;
  logic [SLOT_W-1:0] arrival_slot;
  logic [SLOT_W:0] slot_tail;
  logic [SLOT_W:0] slot_filled;
  logic [SLOT_W:0] slot_launch;
  logic [SLOT_W:0] slot_head;
  logic [CTX_W-1:0] slot_ctx [SLOTS];
  logic [POS_W-1:0] slot_reference [SLOTS]; // newest position as the bucket arrives
  logic first_beat;
  logic slots_full;
  logic store_first;
  logic store_second;
  logic drop_push;

  assign first_beat = bucket_beat_valid & ~in_bucket;
  assign slots_full = (slot_tail[SLOT_W] != slot_head[SLOT_W]) & (slot_tail[SLOT_W-1:0] == slot_head[SLOT_W-1:0]);
  assign store_first = first_beat & ~slots_full;
  assign store_second = bucket_beat_valid & in_bucket & arrival_keep;
  assign drop_push = first_beat & slots_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_bucket <= 1'b0;
      arrival_keep <= 1'b0;
      slot_tail <= '0;
      slot_filled <= '0;
    end
    else begin
      if (bucket_beat_valid) begin
        in_bucket <= ~bucket_beat_last;
      end
      if (first_beat) begin
        arrival_keep <= ~slots_full;
      end
      if (store_first) begin
        slot_tail <= slot_tail + 1'b1;
      end
      if (store_second) begin
        slot_filled <= slot_filled + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_first) begin
      arrival_slot <= slot_tail[SLOT_W-1:0];
      slot_ctx[slot_tail[SLOT_W-1:0]] <= bucket_beat_ctx;
      slot_reference[slot_tail[SLOT_W-1:0]] <= newest_position;
    end
  end

  // DROPPED BUCKETS
  // A bucket without a slot still needs its context read for the job tag.
  // bucket_ready falls when fewer than two places are left, because one more
  // bucket may start in the two beats that still come after it falls.
  logic [CTX_W-1:0] drop_ctx [DROP_DEPTH];
  logic [1:0] drop_write;
  logic [1:0] drop_read;
  logic [2:0] drop_count;
  logic [2:0] drop_count_next;
  logic drop_pop;

  assign drop_count_next = drop_count + 3'(drop_push) - 3'(drop_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_write <= '0;
      drop_read <= '0;
      drop_count <= '0;
      bucket_ready <= 1'b0;
    end
    else begin
      if (drop_push) begin
        drop_write <= drop_write + 1'b1;
      end
      if (drop_pop) begin
        drop_read <= drop_read + 1'b1;
      end
      drop_count <= drop_count_next;
      bucket_ready <= (drop_count_next <= 3'(DROP_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (drop_push) begin
      drop_ctx[drop_write] <= bucket_beat_ctx;
    end
  end

  // CONTEXT READ
  // Kept and dropped buckets have separate places after the read, so a kept
  // bucket waiting for the write-back never holds up a drop. At most three
  // kept contexts are between launch and the end of stage 3, so stage 1 is
  // free or moving whenever admission returns a kept one. Dropped contexts
  // go to a queue of their own with one place for each in flight.
  logic ctx_read_keep;
  logic last_drop;
  logic [1:0] kept_used;
  logic [2:0] drops_used;
  logic drop_waiting;
  logic slot_waiting;
  logic read_free;
  logic keep_ready;
  logic drop_ready;
  logic launch;
  logic launch_drop;
  logic launch_keep;
  logic ctx_taken;
  logic [CTX_W-1:0] wait_ctx;
  logic wait_keep;
  logic c3_leave;
  logic c3_left;
  logic dropped_leave;

  assign drop_waiting = drop_count != 3'd0;
  assign slot_waiting = slot_launch != slot_filled;
  assign ctx_taken = ctx_read_valid & ctx_read_ready;
  assign read_free = ~ctx_read_valid | ctx_read_ready;
  assign keep_ready = slot_waiting & (kept_used != 2'd3);
  assign drop_ready = drop_waiting & (drops_used != 3'(DROP_CREDITS));
  assign launch_drop = read_free & drop_ready & (~keep_ready | ~last_drop);
  assign launch_keep = read_free & keep_ready & ~launch_drop;
  assign launch = launch_drop | launch_keep;
  assign drop_pop = launch_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_read_valid <= 1'b0;
      kept_used <= '0;
      drops_used <= '0;
      slot_launch <= '0;
      last_drop <= 1'b0;
      c3_left <= 1'b0;
    end
    else begin
      if (launch) begin
        ctx_read_valid <= 1'b1;
      end
      else if (ctx_read_ready) begin
        ctx_read_valid <= 1'b0;
      end
      kept_used <= kept_used + 2'(launch_keep) - 2'(c3_left);
      drops_used <= drops_used + 3'(launch_drop) - 3'(dropped_leave);
      c3_left <= c3_leave;
      if (launch_keep) begin
        slot_launch <= slot_launch + 1'b1;
      end
      if (launch) begin
        last_drop <= launch_drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      ctx_read_id <= launch_drop ? drop_ctx[drop_read] : slot_ctx[slot_launch[SLOT_W-1:0]];
      ctx_read_keep <= ~launch_drop;
    end
    if (ctx_taken) begin
      wait_ctx <= ctx_read_id;
      wait_keep <= ctx_read_keep;
    end
  end

  // DROPPED CONTEXTS
  // They leave for the filter in any cycle that brings no write-back.
  logic [JOB_W-1:0] dropped_job [DROP_CREDITS];
  logic [CTX_W-1:0] dropped_ctx [DROP_CREDITS];
  logic [1:0] dropped_write;
  logic [1:0] dropped_read;
  logic [2:0] dropped_count;
  logic dropped_push;
  logic wb_fresh;                            // first cycle of wb_req_valid

  assign dropped_push = ctx_data_valid & ~wait_keep;
  assign dropped_leave = (dropped_count != 3'd0) & ~wb_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_write <= '0;
      dropped_read <= '0;
      dropped_count <= '0;
    end
    else begin
      if (dropped_push) begin
        dropped_write <= dropped_write + 1'b1;
      end
      if (dropped_leave) begin
        dropped_read <= dropped_read + 1'b1;
      end
      dropped_count <= dropped_count + 3'(dropped_push) - 3'(dropped_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (dropped_push) begin
      dropped_job[dropped_write] <= ctx_data_job;
      dropped_ctx[dropped_write] <= wait_ctx;
    end
  end

  // CONTEXT STAGE 1
  logic c1_valid;
  logic [63:0] c1_word;
  logic [1:0] c1_scale;
  logic [JOB_W-1:0] c1_job;
  logic [CTX_W-1:0] c1_ctx;
  logic [POS_W-1:0] c1_reference;
  logic [SLOT_W-1:0] slot_landing;
  logic c1_load;
  logic c1_move;

  // CONTEXT STAGE 2
  logic c2_valid;
  logic [POS_W-1:0] c2_position;
  logic [CHECK_W-1:0] c2_check;
  logic [LINE_W-1:0] c2_base;
  logic [INDEX_W-1:0] c2_index;             // masked
  logic [1:0] c2_scale;
  logic [JOB_W-1:0] c2_job;
  logic [CTX_W-1:0] c2_ctx;
  logic c2_move;

  // CONTEXT STAGE 3
  logic c3_valid;
  logic [POS_W-1:0] c3_position;
  logic [CHECK_W-1:0] c3_check;
  logic [LINE_W-1:0] c3_line;
  logic [POS_W-1:0] c3_lower;                // oldest position in range
  logic c3_lower_none;                       // range reaches below position 0
  logic [POS_W-1:0] c3_start;
  logic [1:0] c3_scale;
  logic [JOB_W-1:0] c3_job;
  logic [CTX_W-1:0] c3_ctx;

  // STAGE MOVES
  assign c1_move = c1_valid & (~c2_valid | c2_move);
  assign c2_move = c2_valid & ~c3_valid;

  assign c1_load = ctx_data_valid & wait_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      slot_landing <= '0;
    end
    else begin
      c1_valid <= c1_load | (c1_valid & ~c1_move);
      c2_valid <= c1_move | (c2_valid & ~c2_move);
      c3_valid <= c2_move | (c3_valid & ~c3_leave);
      if (c1_load) begin
        slot_landing <= slot_landing + 1'b1;
      end
    end
  end

  // Kept contexts return in slot order, so a counter names the slot.
  always_ff @(posedge clk) begin
    if (c1_load) begin
      c1_word <= ctx_data_word;
      c1_scale <= ctx_data_scale;
      c1_job <= ctx_data_job;
      c1_ctx <= wait_ctx;
      c1_reference <= slot_reference[slot_landing];
    end
  end

  // ANCHOR POSITION AND LINE
  // The anchor lies at most 65,536 bytes behind the newest position as its
  // bucket arrived, which gives the bits above the 16 that the context keeps.
  // The position at arrival is kept with the slot because a bucket can wait
  // there for the write channel as long as the memory likes.
  logic [15:0] c1_position_low;
  logic [CHECK_W-1:0] c1_check;
  logic [INDEX_W-1:0] c1_index;
  logic [POS_W-17:0] reference_high;
  logic [POS_W-17:0] c1_position_high;
  logic [LINE_W-1:0] c1_base;
  logic [INDEX_W-1:0] c1_mask;

  assign c1_position_low = c1_word[63:48];
  assign c1_check = c1_word[47:24];
  assign c1_index = c1_word[23:0];
  assign reference_high = c1_reference[POS_W-1:16];
  assign c1_position_high = (c1_position_low >= c1_reference[15:0]) ? reference_high - 1'b1 : reference_high;

  always_comb begin
    case (c1_scale)
      2'd0: begin
        c1_base = config_table_base[0];
        c1_mask = config_index_mask[0];
      end
      2'd1: begin
        c1_base = config_table_base[1];
        c1_mask = config_index_mask[1];
      end
      default: begin
        c1_base = config_table_base[2];
        c1_mask = config_index_mask[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (c1_move) begin
      c2_position <= {c1_position_high, c1_position_low};
      c2_check <= c1_check;
      c2_base <= c1_base;
      c2_index <= c1_index & c1_mask;
      c2_scale <= c1_scale;
      c2_job <= c1_job;
      c2_ctx <= c1_ctx;
    end
  end

  // LINE AND OFFSET RANGE
  // HIST_MASK is 2^n - 1 with n of 16 or more, so HIST_MASK + 1 - 4,096 is
  // the mask with its low 12 bits cleared. A lower limit below 0 is kept as
  // a flag rather than clamped, to keep a 40-bit select off the subtract.
  logic [31:0] hist_limit;
  logic [POS_W:0] c2_lower_raw;

  assign hist_limit = {config_hist_mask[31:12], 12'b0};
  assign c2_lower_raw = {1'b0, c2_position} - {(POS_W - 31)'(0), hist_limit};

  always_ff @(posedge clk) begin
    if (c2_move) begin
      c3_position <= c2_position;
      c3_check <= c2_check;
      c3_line <= c2_base + LINE_W'(c2_index);
      c3_lower <= c2_lower_raw[POS_W-1:0];
      c3_lower_none <= c2_lower_raw[POS_W];
      c3_start <= c2_position - POS_W'(window_length(c2_scale) - 1'b1);
      c3_scale <= c2_scale;
      c3_job <= c2_job;
      c3_ctx <= c2_ctx;
    end
  end

  // BUCKET BUFFER READ
  // Each half is read in a cycle when its memory takes no beat, and only when
  // the write-back register will be free as the data returns.
  logic [AXI_DATA_W-1:0] bucket_lo_data;
  logic [AXI_DATA_W-1:0] bucket_hi_data;
  logic [SLOT_W-1:0] bucket_lo_addr;
  logic [SLOT_W-1:0] bucket_hi_addr;
  logic lo_issued;
  logic hi_issued;
  logic lo_return;
  logic hi_return;
  logic wb_loading;                          // last half returns at this edge
  logic wb_room;
  logic read_allowed;
  logic issue_lo;
  logic issue_hi;
  logic final_issue;

  assign wb_room = ~wb_loading & (~wb_req_valid | wb_req_ready);
  assign read_allowed = c3_valid & wb_room;
  assign issue_lo = read_allowed & ~lo_issued & ~store_first;
  assign issue_hi = read_allowed & ~hi_issued & ~store_second;
  assign final_issue = read_allowed & (lo_issued | issue_lo) & (hi_issued | issue_hi);
  assign c3_leave = final_issue;
  assign bucket_lo_addr = store_first ? slot_tail[SLOT_W-1:0] : slot_head[SLOT_W-1:0];
  assign bucket_hi_addr = store_second ? arrival_slot : slot_head[SLOT_W-1:0];

  lmf_mem_sp64x256 u_bucket_lo (
    .clk(clk),
    .scan_en(scan_en),
    .enable(store_first | issue_lo),
    .write_enable(store_first),
    .addr(bucket_lo_addr),
    .write_data(bucket_beat_data),
    .read_data(bucket_lo_data)
  );

  lmf_mem_sp64x256 u_bucket_hi (
    .clk(clk),
    .scan_en(scan_en),
    .enable(store_second | issue_hi),
    .write_enable(store_second),
    .addr(bucket_hi_addr),
    .write_data(bucket_beat_data),
    .read_data(bucket_hi_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_issued <= 1'b0;
      hi_issued <= 1'b0;
      lo_return <= 1'b0;
      hi_return <= 1'b0;
      wb_loading <= 1'b0;
      wb_fresh <= 1'b0;
      wb_req_valid <= 1'b0;
      slot_head <= '0;
    end
    else begin
      lo_issued <= ~final_issue & (lo_issued | issue_lo);
      hi_issued <= ~final_issue & (hi_issued | issue_hi);
      lo_return <= issue_lo;
      hi_return <= issue_hi;
      wb_loading <= final_issue;
      wb_fresh <= wb_loading;
      wb_req_valid <= wb_loading | (wb_req_valid & ~wb_req_ready);
      if (final_issue) begin
        slot_head <= slot_head + 1'b1;
      end
    end
  end

  // WRITE-BACK
  // Read entry 7 leaves the bucket but is still filtered, so it is kept
  // beside the register. The context fields are copied one edge after the
  // last read, while stage 3 still holds them, to keep wb_req_ready off
  // their enables.
  logic [ENTRY_W-1:0] entry_last;
  logic [CHECK_W-1:0] wb_check;
  logic [POS_W-1:0] wb_position;
  logic [POS_W-1:0] wb_lower;
  logic wb_lower_none;
  logic [POS_W-1:0] wb_start;
  logic [1:0] wb_scale;
  logic [JOB_W-1:0] wb_job;
  logic [CTX_W-1:0] wb_ctx;

  always_ff @(posedge clk) begin
    if (lo_return) begin
      wb_req_data[ENTRY_W +: AXI_DATA_W] <= bucket_lo_data;
    end
    if (hi_return) begin
      wb_req_data[511:ENTRY_W+AXI_DATA_W] <= bucket_hi_data[AXI_DATA_W-ENTRY_W-1:0];
      entry_last <= bucket_hi_data[AXI_DATA_W-1:AXI_DATA_W-ENTRY_W];
    end
    if (wb_loading) begin
      wb_req_data[ENTRY_W-1:0] <= {c3_check, c3_position};
      wb_req_addr <= {c3_line, 6'b0};
      wb_lower <= c3_lower;
      wb_lower_none <= c3_lower_none;
      wb_start <= c3_start;
      wb_scale <= c3_scale;
      wb_job <= c3_job;
      wb_ctx <= c3_ctx;
    end
  end

  assign wb_check = wb_req_data[ENTRY_W-1:POS_W];
  assign wb_position = wb_req_data[POS_W-1:0];

  // FILTER STAGE 1
  // The 40-bit range tests are split at bit 20, and the halves are joined
  // in stage 2, because one 40-bit compare each way after the check compare
  // did not fit the cycle. A dropped bucket enters in a cycle without a read
  // one.
  localparam int SPLIT = 20;

  logic [ENTRY_W-1:0] read_entry [ENTRIES];
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] below_high;
  logic [ENTRIES-1:0] below_level;
  logic [ENTRIES-1:0] below_low;
  logic [ENTRIES-1:0] above_high;
  logic [ENTRIES-1:0] above_level;
  logic [ENTRIES-1:0] above_low;
  logic f1_valid;
  logic [ENTRIES-1:0] f1_match;              // non-zero with an equal check
  logic [ENTRIES-1:0] f1_below_high;         // position below the anchor
  logic [ENTRIES-1:0] f1_below_level;
  logic [ENTRIES-1:0] f1_below_low;
  logic [ENTRIES-1:0] f1_above_high;         // position at or above the lower limit
  logic [ENTRIES-1:0] f1_above_level;
  logic [ENTRIES-1:0] f1_above_low;
  logic [ENTRIES-1:0] f1_pass;
  logic [POS_W-1:0] f1_position;
  logic [POS_W-1:0] f1_start;
  logic [1:0] f1_scale;
  logic [JOB_W-1:0] f1_job;
  logic [CTX_W-1:0] f1_ctx;

  always_comb begin
    for (int e = 0; e < ENTRIES - 1; e++) begin
      read_entry[e] = wb_req_data[ENTRY_W*(e+1) +: ENTRY_W];
    end
    read_entry[ENTRIES-1] = entry_last;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_match[e] = (read_entry[e][POS_W-1:0] != '0) & (read_entry[e][ENTRY_W-1:POS_W] == wb_check);
      below_high[e] = read_entry[e][POS_W-1:SPLIT] < wb_position[POS_W-1:SPLIT];
      below_level[e] = read_entry[e][POS_W-1:SPLIT] == wb_position[POS_W-1:SPLIT];
      below_low[e] = read_entry[e][SPLIT-1:0] < wb_position[SPLIT-1:0];
      above_high[e] = wb_lower_none | (read_entry[e][POS_W-1:SPLIT] > wb_lower[POS_W-1:SPLIT]);
      above_level[e] = read_entry[e][POS_W-1:SPLIT] == wb_lower[POS_W-1:SPLIT];
      above_low[e] = read_entry[e][SPLIT-1:0] >= wb_lower[SPLIT-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end
    else begin
      f1_valid <= wb_fresh | dropped_leave;
    end
  end

  always_ff @(posedge clk) begin
    f1_below_high <= below_high;
    f1_below_level <= below_level;
    f1_below_low <= below_low;
    f1_above_high <= above_high;
    f1_above_level <= above_level;
    f1_above_low <= above_low;
    if (wb_fresh) begin
      f1_match <= entry_match;
      f1_position <= wb_position;
      f1_start <= wb_start;
      f1_scale <= wb_scale;
      f1_job <= wb_job;
      f1_ctx <= wb_ctx;
    end
    else begin
      f1_match <= '0;
      f1_job <= dropped_job[dropped_read];
      f1_ctx <= dropped_ctx[dropped_read];
    end
  end

  assign f1_pass = f1_match & (f1_below_high | (f1_below_level & f1_below_low)) & (f1_above_high | (f1_above_level & f1_above_low));

  // FILTER STAGE 2
  // The picked positions are read from the write-back register once more.
  // It still holds this bucket, because the next bucket's data loads one
  // edge later at the earliest.
  logic [ENTRIES-1:0] pick_first;
  logic [ENTRIES-1:0] pick_second;
  logic [ENTRIES-1:0] pass_rest;
  logic [POS_W-1:0] first_position;
  logic [POS_W-1:0] second_position;
  logic f2_valid;
  logic [1:0] f2_count;
  logic [POS_W-1:0] f2_first;
  logic [POS_W-1:0] f2_second;
  logic [POS_W-1:0] f2_position;
  logic [POS_W-1:0] f2_start;
  logic [1:0] f2_scale;
  logic [JOB_W-1:0] f2_job;
  logic [CTX_W-1:0] f2_ctx;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pick_first[e] = f1_pass[e];
      for (int k = 0; k < e; k++) begin
        pick_first[e] = pick_first[e] & ~f1_pass[k];
      end
    end
  end

  assign pass_rest = f1_pass & ~pick_first;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pick_second[e] = pass_rest[e];
      for (int k = 0; k < e; k++) begin
        pick_second[e] = pick_second[e] & ~pass_rest[k];
      end
    end
  end

  always_comb begin
    first_position = '0;
    second_position = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_position = first_position | (pick_first[e] ? read_entry[e][POS_W-1:0] : '0);
      second_position = second_position | (pick_second[e] ? read_entry[e][POS_W-1:0] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end
    else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_count <= {1'b0, |f1_pass} + {1'b0, |pass_rest};
    f2_first <= first_position;
    f2_second <= second_position;
    f2_position <= f1_position;
    f2_start <= f1_start;
    f2_scale <= f1_scale;
    f2_job <= f1_job;
    f2_ctx <= f1_ctx;
  end

  // FILTER STAGE 3
  logic f3_valid;
  logic [1:0] f3_count;
  logic [POS_W-1:0] f3_first_offset;
  logic [POS_W-1:0] f3_second_offset;
  logic [POS_W-1:0] f3_start;
  logic [1:0] f3_scale;
  logic [JOB_W-1:0] f3_job;
  logic [CTX_W-1:0] f3_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end
    else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_count <= f2_count;
    f3_first_offset <= f2_position - f2_first;
    f3_second_offset <= f2_position - f2_second;
    f3_start <= f2_start;
    f3_scale <= f2_scale;
    f3_job <= f2_job;
    f3_ctx <= f2_ctx;
  end

  // FILTER STAGE 4
  logic f4_valid;
  logic [1:0] f4_count;
  logic [POS_W-1:0] f4_first_offset;
  logic [POS_W-1:0] f4_second_offset;
  logic [SCORE_W-1:0] f4_first_score;
  logic [SCORE_W-1:0] f4_second_score;
  logic [POS_W-1:0] f4_start;
  logic [1:0] f4_scale;
  logic [JOB_W-1:0] f4_job;
  logic [CTX_W-1:0] f4_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f4_valid <= 1'b0;
    end
    else begin
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    f4_count <= f3_count;
    f4_first_offset <= f3_first_offset;
    f4_second_offset <= f3_second_offset;
    f4_first_score <= window_length(f3_scale) - SCORE_W'(bit_length(f3_first_offset));
    f4_second_score <= window_length(f3_scale) - SCORE_W'(bit_length(f3_second_offset));
    f4_start <= f3_start;
    f4_scale <= f3_scale;
    f4_job <= f3_job;
    f4_ctx <= f3_ctx;
  end

  // POOL
  // The context is reported done at the edge its candidates enter the pool,
  // so that the job count holds them before an engine can take one.
  logic [1:0] pool_entered;
  logic [1:0] offered;

  assign offered = f4_valid ? f4_count : 2'd0;

  lmf_rank_pool u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .insert_count(offered),
    .insert_start(f4_start),
    .insert_scale(f4_scale),
    .insert_job(f4_job),
    .insert_first_offset(f4_first_offset),
    .insert_first_score(f4_first_score),
    .insert_second_offset(f4_second_offset),
    .insert_second_score(f4_second_score),
    .insert_entered(pool_entered),
    .oldest_job(oldest_job),
    .cand_valid(cand_valid),
    .cand_start(cand_start),
    .cand_offset(cand_offset),
    .cand_scale(cand_scale),
    .cand_job(cand_job),
    .cand_take(cand_take)
  );

  // DONE AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_done_valid <= 1'b0;
      ctx_free_valid <= 1'b0;
      event_slot_full <= '0;
      event_candidates <= '0;
      event_pool_full <= '0;
    end
    else begin
      rank_done_valid <= f4_valid;
      ctx_free_valid <= f4_valid;
      event_slot_full <= 5'(drop_push);
      event_candidates <= 5'(pool_entered);
      event_pool_full <= 5'(offered - pool_entered);
    end
  end

  always_ff @(posedge clk) begin
    rank_done_job <= f4_job;
    rank_done_candidates <= pool_entered;
    ctx_free_id <= f4_ctx;
  end

endmodule
