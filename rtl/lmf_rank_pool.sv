// Candidate pool of all scales and the choice of the candidate shown to the engines.
module lmf_rank_pool
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // INSERT
  input  logic [1:0] insert_count,           // candidates offered this cycle, 0 to 2
  input  logic [POS_W-1:0] insert_start,
  input  logic [1:0] insert_scale,
  input  logic [JOB_W-1:0] insert_job,
  input  logic [POS_W-1:0] insert_first_offset,
  input  logic [SCORE_W-1:0] insert_first_score,
  input  logic [POS_W-1:0] insert_second_offset,
  input  logic [SCORE_W-1:0] insert_second_score,
  output logic [1:0] insert_entered,

  // SHOWN CANDIDATE
  input  logic [JOB_W-1:0] oldest_job,
  output logic cand_valid,
  output logic [POS_W-1:0] cand_start,
  output logic [POS_W-1:0] cand_offset,
  output logic [1:0] cand_scale,
  output logic [JOB_W-1:0] cand_job,
  input  logic cand_take
);

  localparam int N = POOL_DEPTH;
  localparam int PAIRS = N * (N - 1) / 2;

  // Bit of the pair (i, j), i < j, in the age and order vectors.
  function automatic int pair(input int i, input int j);
    return i * N - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // ENTRIES
  logic [N-1:0] entry_valid;
  logic [POS_W-1:0] entry_start [N];
  logic [POS_W-1:0] entry_offset [N];
  logic [1:0] entry_scale [N];
  logic [JOB_W-1:0] entry_job [N];
  logic [SCORE_W-1:0] entry_score [N];
  logic [PAIRS-1:0] entry_older;             // pair (i, j): entry i came in before entry j

  // FREE ENTRIES
  logic [N-1:0] free;
  logic [N-1:0] free_low;
  logic [N-1:0] free_high;
  logic any_free;
  logic two_free;
  logic write_first;
  logic write_second;
  logic [N-1:0] insert_first;
  logic [N-1:0] insert_second;
  logic [N-1:0] inserted;

  assign free = ~entry_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      free_low[i] = free[i];
      free_high[i] = free[i];
      for (int j = 0; j < i; j++) begin
        free_low[i] = free_low[i] & ~free[j];
      end
      for (int j = i + 1; j < N; j++) begin
        free_high[i] = free_high[i] & ~free[j];
      end
    end
  end

  assign any_free = |free;
  assign two_free = |(free & ~free_low);
  assign write_first = (insert_count != 2'd0) & any_free;
  assign write_second = (insert_count == 2'd2) & two_free;
  assign insert_entered = {1'b0, write_first} + {1'b0, write_second};
  assign insert_first = write_first ? free_low : '0;
  assign insert_second = write_second ? free_high : '0;
  assign inserted = insert_first | insert_second;

  // TAKE
  logic take;
  logic [N-1:0] shown;                       // entry now on the cand outputs
  logic [N-1:0] taken;

  assign take = cand_valid & cand_take;
  assign taken = take ? shown : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= (entry_valid & ~taken) | inserted;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (insert_first[i]) begin
        entry_offset[i] <= insert_first_offset;
        entry_score[i] <= insert_first_score;
      end
      if (insert_second[i]) begin
        entry_offset[i] <= insert_second_offset;
        entry_score[i] <= insert_second_score;
      end
      if (inserted[i]) begin
        entry_start[i] <= insert_start;
        entry_scale[i] <= insert_scale;
        entry_job[i] <= insert_job;
      end
    end
  end

  // AGE ORDER
  // Of two entries written together, the first holds the newer bucket entry
  // and counts as the older, so it wins a tie.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (inserted[j]) begin
          entry_older[pair(i, j)] <= 1'b1;
        end
        else if (inserted[i]) begin
          entry_older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // SELECTION STAGE 1
  // Pairs ordered by score, then age
  logic [PAIRS-1:0] select_better;           // pair (i, j): entry i ranks before entry j
  logic [N-1:0] select_eligible;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        select_better[pair(i, j)] <= (entry_score[i] > entry_score[j]) | ((entry_score[i] == entry_score[j]) & entry_older[pair(i, j)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_eligible <= '0;
    end
    else begin
      for (int i = 0; i < N; i++) begin
        select_eligible[i] <= entry_valid[i] & (entry_job[i] == oldest_job) & ~taken[i];
      end
    end
  end

  // SELECTION STAGE 2
  // One winner is found over all eligible entries and one without the shown
  // entry, for the case that it is taken at this edge. An entry eligible at
  // stage 1 is unchanged here, since only free entries are written.
  logic [N-1:0] remaining;
  logic [N-1:0] win_all;
  logic [N-1:0] win_rest;
  logic [N-1:0] winner;

  assign remaining = select_eligible & ~shown;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      win_all[i] = select_eligible[i];
      win_rest[i] = remaining[i];
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          win_all[i] = win_all[i] & (~select_better[pair(j, i)] | ~select_eligible[j]);
          win_rest[i] = win_rest[i] & (~select_better[pair(j, i)] | ~remaining[j]);
        end
        else if (j > i) begin
          win_all[i] = win_all[i] & (select_better[pair(i, j)] | ~select_eligible[j]);
          win_rest[i] = win_rest[i] & (select_better[pair(i, j)] | ~remaining[j]);
        end
      end
    end
  end

  assign winner = take ? win_rest : win_all;

  // SHOWN CANDIDATE
  // cand_take arrives late, so it only drives the last multiplexer.
  logic [POS_W-1:0] all_start;
  logic [POS_W-1:0] all_offset;
  logic [1:0] all_scale;
  logic [JOB_W-1:0] all_job;
  logic [POS_W-1:0] rest_start;
  logic [POS_W-1:0] rest_offset;
  logic [1:0] rest_scale;
  logic [JOB_W-1:0] rest_job;

  always_comb begin
    all_start = '0;
    all_offset = '0;
    all_scale = '0;
    all_job = '0;
    rest_start = '0;
    rest_offset = '0;
    rest_scale = '0;
    rest_job = '0;
    for (int i = 0; i < N; i++) begin
      all_start = all_start | (win_all[i] ? entry_start[i] : '0);
      all_offset = all_offset | (win_all[i] ? entry_offset[i] : '0);
      all_scale = all_scale | (win_all[i] ? entry_scale[i] : '0);
      all_job = all_job | (win_all[i] ? entry_job[i] : '0);
      rest_start = rest_start | (win_rest[i] ? entry_start[i] : '0);
      rest_offset = rest_offset | (win_rest[i] ? entry_offset[i] : '0);
      rest_scale = rest_scale | (win_rest[i] ? entry_scale[i] : '0);
      rest_job = rest_job | (win_rest[i] ? entry_job[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      shown <= '0;
    end
    else begin
      cand_valid <= |winner;
      shown <= winner;
    end
  end

  always_ff @(posedge clk) begin
    cand_start <= take ? rest_start : all_start;
    cand_offset <= take ? rest_offset : all_offset;
    cand_scale <= take ? rest_scale : all_scale;
    cand_job <= take ? rest_job : all_job;
  end

endmodule
