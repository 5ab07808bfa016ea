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

  // Bit of the pair (i, j), i < j, in the order vector.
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
  logic [PAIRS-1:0] entry_better;            // pair (i, j): entry i ranks before entry j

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

  // RANK ORDER
  // A newcomer's score is compared with each entry once, as it enters, and
  // the result kept per pair, instead of comparing all pairs every cycle.
  // An entry already present is the older, so it wins a tie. Of two entries
  // written together, the first holds the newer bucket entry and counts as
  // the older. The pair bits are written one edge after the entries, which
  // keeps the free-entry search off their path. A new entry becomes eligible
  // one edge later still, so no stale bit is ever read.
  logic [N-1:0] first_above;                 // first newcomer scores above entry i
  logic [N-1:0] second_above;
  logic [N-1:0] order_first;                 // registered copies for the pair update
  logic [N-1:0] order_second;
  logic [N-1:0] order_first_above;
  logic [N-1:0] order_second_above;
  logic order_first_wins;
  logic [N-1:0] order_new;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      first_above[i] = insert_first_score > entry_score[i];
      second_above[i] = insert_second_score > entry_score[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_first <= '0;
      order_second <= '0;
    end
    else begin
      order_first <= insert_first;
      order_second <= insert_second;
    end
  end

  always_ff @(posedge clk) begin
    order_first_above <= first_above;
    order_second_above <= second_above;
    order_first_wins <= insert_first_score >= insert_second_score;
  end

  assign order_new = order_first | order_second;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (order_new[i] & order_new[j]) begin
          entry_better[pair(i, j)] <= order_first[i] ? order_first_wins : ~order_first_wins;
        end
        else if (order_new[j]) begin
          entry_better[pair(i, j)] <= order_first[j] ? ~order_first_above[i] : ~order_second_above[i];
        end
        else if (order_new[i]) begin
          entry_better[pair(i, j)] <= order_first[i] ? order_first_above[j] : order_second_above[j];
        end
      end
    end
  end

  // SELECTION STAGE 1
  logic [N-1:0] select_eligible;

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
  // An entry eligible at stage 1 is unchanged here, since only free entries
  // are written. A take drops the pick in flight, because it may be the
  // entry just taken.
  logic [N-1:0] win;
  logic [N-1:0] pick;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      win[i] = select_eligible[i];
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          win[i] = win[i] & (~entry_better[pair(j, i)] | ~select_eligible[j]);
        end
        else if (j > i) begin
          win[i] = win[i] & (entry_better[pair(i, j)] | ~select_eligible[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end
    else begin
      pick <= take ? '0 : win;
    end
  end

  // SHOWN CANDIDATE
  // After a take the outputs stay invalid for two cycles, until a pick made
  // without the taken entry arrives. The engines' intake takes at most one
  // candidate in four cycles, so this costs no rate.
  logic [POS_W-1:0] pick_start;
  logic [POS_W-1:0] pick_offset;
  logic [1:0] pick_scale;
  logic [JOB_W-1:0] pick_job;

  always_comb begin
    pick_start = '0;
    pick_offset = '0;
    pick_scale = '0;
    pick_job = '0;
    for (int i = 0; i < N; i++) begin
      pick_start = pick_start | (pick[i] ? entry_start[i] : '0);
      pick_offset = pick_offset | (pick[i] ? entry_offset[i] : '0);
      pick_scale = pick_scale | (pick[i] ? entry_scale[i] : '0);
      pick_job = pick_job | (pick[i] ? entry_job[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      shown <= '0;
    end
    else begin
      cand_valid <= (|pick) & ~take;
      shown <= pick;
    end
  end

  always_ff @(posedge clk) begin
    cand_start <= pick_start;
    cand_offset <= pick_offset;
    cand_scale <= pick_scale;
    cand_job <= pick_job;
  end

endmodule
