// Rolling hashes of the three windows, anchor tests and bucket line addresses.
module lmf_hash
  import lmf_pkg::*;
#(
  localparam int LANE_W = (LANES == 8) ? 3 : 2
) (
  input  logic clk,
  input  logic rst_n,

  // GROUPS FROM INGEST AND THE DELAY LINES
  input  logic [63:0] stream_data,
  input  logic group_valid,
  // The phase is always low at eight lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic group_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic group_first,
  input  logic group_last,
  input  logic [POS_W-1:LANE_W] group_position,   // byte 0 of the group
  input  logic [JOB_W-1:0] group_job,
  input  logic [SCALES-1:0][63:0] leave_data,

  // CONFIGURATION
  input  logic [SCALES-1:0][LINE_W-1:0] config_table_base,
  input  logic [SCALES-1:0][INDEX_W-1:0] config_index_mask,

  // ANCHORS TO ADMISSION
  output logic [1:0] anchor_valid,
  output logic [1:0][1:0] anchor_scale,
  output logic [1:0][POS_W-1:0] anchor_position,
  output logic [1:0][CHECK_W-1:0] anchor_check,
  output logic [1:0][INDEX_W-1:0] anchor_index,
  output logic [1:0][LINE_W-1:0] anchor_line,
  output logic [1:0][POS_W:0] anchor_limit,      // position plus window length
  output logic [JOB_W-1:0] anchor_job,
  output logic anchor_job_last,
  output logic [4:0] anchor_overflow
);

  localparam int FILL_MAX = 1024 / LANES;
  localparam int FILL_W = (LANES == 8) ? 8 : 9;
  localparam int FLAGS = SCALES * LANES;

  // BYTE TABLE
  function automatic logic [255:0][HASH_W-1:0] build_table();
    logic [255:0][HASH_W-1:0] table_words;
    for (int b = 0; b < 256; b++)
      table_words[b] = byte_table(b);
    return table_words;
  endfunction

  localparam logic [255:0][HASH_W-1:0] TABLE = build_table();

  // LANE BYTES
  logic [LANES-1:0][7:0] entering;
  logic [SCALES-1:0][LANES-1:0][7:0] leaving;

  // At four lanes the phase picks the upper half of the beat. At eight it
  // is always low. Each lane and window keeps its own copy of the phase, so
  // the 128 byte selects do not wait for a buffer tree from the gearbox. The
  // copies follow the gearbox, whose second half always comes the cycle
  // after a first half.
  if (LANES < 8) begin : g_phase
    logic [SCALES:0][LANES-1:0] lane_phase;   // entering, then the leaving bytes

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_phase <= '0;
      else
        lane_phase <= {(SCALES + 1) * LANES{group_valid && !group_phase}};
    end

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        entering[j] = lane_phase[0][j] ? stream_data[8 * (j + LANES) +: 8] : stream_data[8 * j +: 8];
        for (int s = 0; s < SCALES; s++)
          leaving[s][j] = lane_phase[s + 1][j] ? leave_data[s][8 * (j + LANES) +: 8] : leave_data[s][8 * j +: 8];
      end
    end
  end
  else begin : g_whole_beat
    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        entering[j] = stream_data[8 * j +: 8];
        for (int s = 0; s < SCALES; s++)
          leaving[s][j] = leave_data[s][8 * j +: 8];
      end
    end
  end

  // FILL COUNTER
  // Groups of the job hashed so far, saturating once the longest window has
  // filled. A leaving byte counts only once the window lies in the job, and
  // the last lane becomes eligible one group before the others. The compares
  // are registered with the count, so the first group of a job only has to
  // clear them on their way to the 61-bit masks.
  logic [FILL_W-1:0] fill_count;
  logic [FILL_W-1:0] fill_next;
  logic [SCALES-1:0] fill_full;          // count reached the window
  logic [SCALES-1:0] fill_last;          // count reached the window less one
  logic [SCALES-1:0] leave_ok;
  logic [SCALES-1:0] last_lane_ok;

  assign fill_next = group_first ? FILL_W'(1) : (fill_count == FILL_W'(FILL_MAX)) ? fill_count : fill_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_full <= '0;
      fill_last <= '0;
    end
    else if (group_valid) begin
      fill_count <= fill_next;
      for (int s = 0; s < SCALES; s++) begin
        fill_full[s] <= fill_next >= FILL_W'(WINDOW_LEN[s] / LANES);
        fill_last[s] <= fill_next >= FILL_W'(WINDOW_LEN[s] / LANES - 1);
      end
    end
  end

  assign leave_ok = fill_full & {SCALES{!group_first}};
  assign last_lane_ok = fill_last & {SCALES{!group_first}};

  // TERMS
  logic [LANES-1:0][HASH_W-1:0] enter_word;
  logic [SCALES-1:0][LANES-1:0][HASH_W-1:0] term_next;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      enter_word[j] = TABLE[entering[j]];
      for (int s = 0; s < SCALES; s++)
        term_next[s][j] = enter_word[j] ^ (rotate_left(TABLE[leaving[s][j]], LEAVE_ROT[s]) & {HASH_W{leave_ok[s]}});
    end
  end

  logic term_valid;
  logic term_first;
  logic term_last;
  logic [POS_W-1:LANE_W] term_position;
  logic [JOB_W-1:0] term_job;
  logic [SCALES-1:0] term_full_ok;
  logic [SCALES-1:0] term_last_lane_ok;
  logic [SCALES-1:0][LANES-1:0][HASH_W-1:0] term;

  always_ff @(posedge clk) begin
    if (!rst_n)
      term_valid <= 1'b0;
    else
      term_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      term <= term_next;
      term_first <= group_first;
      term_last <= group_last;
      term_position <= group_position;
      term_job <= group_job;
      term_full_ok <= leave_ok;
      term_last_lane_ok <= last_lane_ok;
    end
  end

  // LANE PREFIX
  localparam logic [SCALES-1:0][HASH_W-1:0] ANCHOR_MASK = {
    HASH_W'((64'd1 << ANCHOR_BITS[2]) - 1),
    HASH_W'((64'd1 << ANCHOR_BITS[1]) - 1),
    HASH_W'((64'd1 << ANCHOR_BITS[0]) - 1)
  };

  // Lane j needs the XOR of every earlier term of the group, each rotated by
  // its distance to lane j. Rotations compose like shifts, so a Kogge-Stone
  // scan does it in three XOR levels at eight lanes.
  logic [SCALES-1:0][HASH_W-1:0] hash_last;
  logic [SCALES-1:0][HASH_W-1:0] carried;
  logic [SCALES-1:0][LANES-1:0][HASH_W-1:0] scan;
  logic [SCALES-1:0][LANES-1:0][HASH_W-1:0] hash_next;
  logic [SCALES-1:0][LANES-1:0] flag_next;

  always_comb begin
    for (int s = 0; s < SCALES; s++) begin
      carried[s] = hash_last[s] & {HASH_W{!term_first}};
      scan[s] = term[s];
      for (int d = 1; d < LANES; d = 2 * d) begin
        for (int j = LANES - 1; j >= d; j--)
          scan[s][j] = scan[s][j] ^ rotate_left(scan[s][j - d], d);
      end
      for (int j = 0; j < LANES; j++) begin
        hash_next[s][j] = rotate_left(carried[s], j + 1) ^ scan[s][j];
        flag_next[s][j] = (j == LANES - 1 ? term_last_lane_ok[s] : term_full_ok[s])
                          && (hash_next[s][j] & ANCHOR_MASK[s]) == '0;
      end
    end
  end

  // HASH REGISTERS
  // Only the last lane keeps its whole hash, for the next group. The other
  // lanes keep their anchor flag, check and index.
  logic hash_valid;
  logic hash_group_last;
  logic [POS_W-1:LANE_W] hash_position;
  logic [JOB_W-1:0] hash_job;
  logic [SCALES-1:0][LANES-1:0] flag;
  logic [SCALES-1:0][LANES-2:0][CHECK_W-1:0] lane_check;
  logic [SCALES-1:0][LANES-2:0][INDEX_W-1:0] lane_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_valid <= 1'b0;
    else
      hash_valid <= term_valid;
  end

  // Flags are cleared with no group, so the select below needs no valid.
  always_ff @(posedge clk) begin
    if (!rst_n)
      flag <= '0;
    else
      flag <= flag_next & {SCALES * LANES{term_valid}};
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      hash_group_last <= term_last;
      hash_position <= term_position;
      hash_job <= term_job;
      for (int s = 0; s < SCALES; s++) begin
        hash_last[s] <= hash_next[s][LANES - 1];
        for (int j = 0; j < LANES - 1; j++) begin
          lane_check[s][j] <= hash_next[s][j][60:37];
          lane_index[s][j] <= hash_next[s][j][35:12];
        end
      end
    end
  end

  // ANCHOR SELECT
  // Candidates are ordered by lane, then scale. The first two go on and the
  // rest are counted as overflow.
  logic [FLAGS-1:0] candidate;
  logic [FLAGS-1:0][CHECK_W-1:0] candidate_check;
  logic [FLAGS-1:0][INDEX_W-1:0] candidate_index;
  logic [FLAGS-1:0] seen_one;            // an earlier candidate is set
  logic [FLAGS-1:0] seen_two;            // two earlier candidates are set
  logic [FLAGS-1:0] first_hot;
  logic [FLAGS-1:0] second_hot;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < SCALES; s++) begin
        candidate[j * SCALES + s] = flag[s][j];
        if (j == LANES - 1) begin
          candidate_check[j * SCALES + s] = hash_last[s][60:37];
          candidate_index[j * SCALES + s] = hash_last[s][35:12];
        end
        else begin
          candidate_check[j * SCALES + s] = lane_check[s][j];
          candidate_index[j * SCALES + s] = lane_index[s][j];
        end
      end
    end
  end

  // Each prefix is its own OR tree, not a chain.
  always_comb begin
    for (int n = 0; n < FLAGS; n++)
      seen_one[n] = |(candidate & FLAGS'((64'd1 << n) - 1));
    for (int n = 0; n < FLAGS; n++)
      seen_two[n] = |(candidate & seen_one & FLAGS'((64'd1 << n) - 1));
    first_hot = candidate & ~seen_one;
    second_hot = candidate & seen_one & ~seen_two;
  end

  logic [1:0] select_valid_next;
  logic [1:0][1:0] select_scale_next;
  logic [1:0][LANE_W-1:0] select_lane_next;
  logic [1:0][CHECK_W-1:0] select_check_next;
  logic [1:0][INDEX_W-1:0] select_index_next;
  logic [4:0] candidate_count;

  always_comb begin
    select_valid_next = {|second_hot, |first_hot};
    select_scale_next = '0;
    select_lane_next = '0;
    select_check_next = '0;
    select_index_next = '0;
    for (int n = 0; n < FLAGS; n++) begin
      if (first_hot[n]) begin
        select_scale_next[0] = select_scale_next[0] | 2'(n % SCALES);
        select_lane_next[0] = select_lane_next[0] | LANE_W'(n / SCALES);
      end
      if (second_hot[n]) begin
        select_scale_next[1] = select_scale_next[1] | 2'(n % SCALES);
        select_lane_next[1] = select_lane_next[1] | LANE_W'(n / SCALES);
      end
      select_check_next[0] = select_check_next[0] | (candidate_check[n] & {CHECK_W{first_hot[n]}});
      select_index_next[0] = select_index_next[0] | (candidate_index[n] & {INDEX_W{first_hot[n]}});
      select_check_next[1] = select_check_next[1] | (candidate_check[n] & {CHECK_W{second_hot[n]}});
      select_index_next[1] = select_index_next[1] | (candidate_index[n] & {INDEX_W{second_hot[n]}});
    end
  end

  // OVERFLOW COUNT
  // Candidates are counted per lane, then summed in a tree of lane pairs.
  logic [LANES-1:0][4:0] lane_count;
  logic [LANES/2-1:0][4:0] pair_count;
  logic [LANES/4-1:0][4:0] quad_count;

  always_comb begin
    for (int j = 0; j < LANES; j++)
      lane_count[j] = 5'(candidate[j * SCALES]) + 5'(candidate[j * SCALES + 1]) + 5'(candidate[j * SCALES + 2]);
    for (int j = 0; j < LANES / 2; j++)
      pair_count[j] = lane_count[2 * j] + lane_count[2 * j + 1];
    for (int j = 0; j < LANES / 4; j++)
      quad_count[j] = pair_count[2 * j] + pair_count[2 * j + 1];
    candidate_count = quad_count[0];
    for (int j = 1; j < LANES / 4; j++)
      candidate_count = candidate_count + quad_count[j];
  end

  logic [1:0] select_valid;
  logic [1:0][1:0] select_scale;
  logic [1:0][LANE_W-1:0] select_lane;
  logic [1:0][CHECK_W-1:0] select_check;
  logic [1:0][INDEX_W-1:0] select_index;
  logic [POS_W-1:LANE_W] select_position;
  logic [JOB_W-1:0] select_job;
  logic select_job_last;
  logic [4:0] select_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      select_job_last <= 1'b0;
      select_overflow <= '0;
    end
    else begin
      select_valid <= select_valid_next;
      select_job_last <= hash_valid && hash_group_last;
      select_overflow <= (candidate_count > 5'd2) ? candidate_count - 5'd2 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    select_scale <= select_scale_next;
    select_lane <= select_lane_next;
    select_check <= select_check_next;
    select_index <= select_index_next;
    select_position <= hash_position;
    select_job <= hash_job;
  end

  // LINE ADDRESS AND REPEAT WINDOW
  logic [1:0][LINE_W-1:0] line_next;
  logic [1:0][POS_W:LANE_W] limit_next;
  logic [1:0][LINE_W-1:0] table_base;
  logic [1:0][INDEX_W-1:0] index_mask;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      case (select_scale[a])
        2'd1: begin
          table_base[a] = config_table_base[1];
          index_mask[a] = config_index_mask[1];
        end
        2'd2: begin
          table_base[a] = config_table_base[2];
          index_mask[a] = config_index_mask[2];
        end
        default: begin
          table_base[a] = config_table_base[0];
          index_mask[a] = config_index_mask[0];
        end
      endcase
      line_next[a] = table_base[a] + LINE_W'(select_index[a] & index_mask[a]);
      case (select_scale[a])
        2'd1: limit_next[a] = {1'b0, select_position} + (POS_W - LANE_W + 1)'(WINDOW_LEN[1] / LANES);
        2'd2: limit_next[a] = {1'b0, select_position} + (POS_W - LANE_W + 1)'(WINDOW_LEN[2] / LANES);
        default: limit_next[a] = {1'b0, select_position} + (POS_W - LANE_W + 1)'(WINDOW_LEN[0] / LANES);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_valid <= '0;
      anchor_job_last <= 1'b0;
      anchor_overflow <= '0;
    end
    else begin
      anchor_valid <= select_valid;
      anchor_job_last <= select_job_last;
      anchor_overflow <= select_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (|select_valid || select_job_last) begin
      anchor_job <= select_job;
      for (int a = 0; a < 2; a++) begin
        anchor_scale[a] <= select_scale[a];
        anchor_position[a] <= {select_position, select_lane[a]};
        anchor_check[a] <= select_check[a];
        anchor_index[a] <= select_index[a];
        anchor_line[a] <= line_next[a];
        anchor_limit[a] <= {limit_next[a], select_lane[a]};
      end
    end
  end

endmodule
