// Job work counts, job-end words and the match output queue.
module lmf_match_out
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // JOBS
  input  logic job_open_valid,
  input  logic [JOB_W-1:0] job_open_tag,
  input  logic job_end_valid,
  input  logic [JOB_W-1:0] job_end_tag,
  input  logic [POS_W-1:0] job_end_position,
  input  logic job_closed_valid,
  input  logic [JOB_W-1:0] job_closed_tag,
  output logic job_tag_free,
  output logic [JOB_W-1:0] oldest_job,

  // WORK IN FLIGHT
  input  logic ctx_alloc_valid,
  input  logic [JOB_W-1:0] ctx_alloc_job,
  input  logic rank_done_valid,
  input  logic [JOB_W-1:0] rank_done_job,
  input  logic [1:0] rank_done_candidates,
  input  logic verify_done_valid,
  input  logic [JOB_W-1:0] verify_done_job,
  input  logic result_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] result_word,          // bits 127 to 95 are zero
  // verilator lint_on UNUSEDSIGNAL
  input  logic [JOB_W-1:0] result_job,
  output logic result_ready,

  // MATCH OUT
  output logic match_valid,
  input  logic match_ready,
  output logic [127:0] match_data,

  // EVENTS
  output logic [4:0] event_jobs,
  output logic [4:0] event_matches,
  output logic [4:0] event_match_drop
);

  localparam int DEPTH = 32;
  localparam int QUEUE_W = 5;
  localparam int COUNT_W = 9;                // 256 contexts, 16 pool and 8 engine candidates
  localparam int WORD_W = 2 + LEN_W + 2 * POS_W;

  // RESULT HANDSHAKE
  assign result_ready = 1'b1;

  // INPUT REGISTERS
  logic held_alloc_valid;
  logic [JOB_W-1:0] held_alloc_job;
  logic held_rank_valid;
  logic [JOB_W-1:0] held_rank_job;
  logic [1:0] held_rank_candidates;
  logic held_verify_valid;
  logic [JOB_W-1:0] held_verify_job;
  logic held_result_valid;
  logic [JOB_W-1:0] held_result_job;
  logic [WORD_W-1:0] held_result_word;
  logic held_closed_valid;
  logic [JOB_W-1:0] held_closed_tag;
  logic held_end_valid;
  logic [JOB_W-1:0] held_end_tag;
  logic [POS_W-1:0] held_end_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_alloc_valid <= 1'b0;
      held_rank_valid <= 1'b0;
      held_verify_valid <= 1'b0;
      held_result_valid <= 1'b0;
      held_closed_valid <= 1'b0;
      held_end_valid <= 1'b0;
    end
    else begin
      held_alloc_valid <= ctx_alloc_valid;
      held_rank_valid <= rank_done_valid;
      held_verify_valid <= verify_done_valid;
      held_result_valid <= result_valid;
      held_closed_valid <= job_closed_valid;
      held_end_valid <= job_end_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_alloc_job <= ctx_alloc_job;
    held_rank_job <= rank_done_job;
    held_rank_candidates <= rank_done_candidates;
    held_verify_job <= verify_done_job;
    held_result_job <= result_job;
    held_result_word <= result_word[WORD_W-1:0];
    held_closed_tag <= job_closed_tag;
    held_end_tag <= job_end_tag;
    held_end_position <= job_end_position;
  end

  // WORK COUNTS
  // Changes are summed in one stage and added in the next. Closures pass the
  // same two stages, so that one never overtakes its job's last allocation.
  logic [COUNT_W-1:0] work_count [JOB_TAGS];
  logic [JOB_TAGS-1:0] work_idle;
  logic [2:0] work_rise [JOB_TAGS];
  logic [2:0] work_fall [JOB_TAGS];
  logic [3:0] work_change [JOB_TAGS];        // signed, -3 to 2
  logic change_closed_valid;
  logic [JOB_W-1:0] change_closed_tag;

  always_comb begin
    for (int t = 0; t < JOB_TAGS; t++) begin
      work_rise[t] = '0;
      work_fall[t] = '0;
      if (held_alloc_valid && held_alloc_job == JOB_W'(t)) begin
        work_rise[t] = work_rise[t] + 3'd1;
      end
      if (held_rank_valid && held_rank_job == JOB_W'(t)) begin
        work_rise[t] = work_rise[t] + 3'(held_rank_candidates);
        work_fall[t] = work_fall[t] + 3'd1;
      end
      if (held_verify_valid && held_verify_job == JOB_W'(t)) begin
        work_fall[t] = work_fall[t] + 3'd1;
      end
      if (held_result_valid && held_result_job == JOB_W'(t)) begin
        work_fall[t] = work_fall[t] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < JOB_TAGS; t++) begin
        work_change[t] <= '0;
        work_count[t] <= '0;
      end
      change_closed_valid <= 1'b0;
    end
    else begin
      for (int t = 0; t < JOB_TAGS; t++) begin
        work_change[t] <= {1'b0, work_rise[t]} - {1'b0, work_fall[t]};
        work_count[t] <= work_count[t] + {{(COUNT_W-4){work_change[t][3]}}, work_change[t]};
      end
      change_closed_valid <= held_closed_valid;
    end
  end

  always_ff @(posedge clk) begin
    change_closed_tag <= held_closed_tag;
  end

  always_comb begin
    for (int t = 0; t < JOB_TAGS; t++) begin
      work_idle[t] = work_count[t] == '0;
    end
  end

  // JOB STATE
  // Only the oldest open job can end. A job end never meets a result in the
  // same cycle, because the result is queued one stage before its job count
  // falls and engines only hold candidates of the oldest job.
  logic [JOB_TAGS-1:0] job_open;
  logic [JOB_TAGS-1:0] job_closed;
  logic [JOB_TAGS-1:0] oldest;               // oldest_job, one-hot
  logic [JOB_TAGS-1:0] ended;
  logic [POS_W-1:0] end_position [JOB_TAGS];
  logic [4:0] open_jobs;
  logic [4:0] open_jobs_kept;                // without this cycle's job_open_valid
  logic [4:0] open_jobs_next;
  logic job_end;

  assign job_end = |(oldest & job_open & job_closed & work_idle);
  assign ended = job_end ? oldest : '0;
  assign open_jobs_kept = open_jobs - 5'(job_end);
  assign open_jobs_next = job_open_valid ? open_jobs_kept + 1'b1 : open_jobs_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_open <= '0;
      job_closed <= '0;
      open_jobs <= '0;
      oldest_job <= '0;
      oldest <= JOB_TAGS'(1);
    end
    else begin
      for (int t = 0; t < JOB_TAGS; t++) begin
        job_open[t] <= ~ended[t] & (job_open[t] | (job_open_valid & (job_open_tag == JOB_W'(t))));
        job_closed[t] <= ~ended[t] & (job_closed[t] | (change_closed_valid & (change_closed_tag == JOB_W'(t))));
      end
      open_jobs <= open_jobs_next;
      if (job_end) begin
        oldest_job <= oldest_job + 1'b1;
        oldest <= {oldest[JOB_TAGS-2:0], oldest[JOB_TAGS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_end_valid) begin
      end_position[held_end_tag] <= held_end_position;
    end
  end

  // ROOM
  // committed counts queued words plus one kept place per open job. A taken
  // word is counted off one cycle late, to keep match_ready off this path.
  // Ingest may open a job at this edge on the strength of the present
  // job_tag_free, and that job only shows next cycle, so it is counted
  // already. Results leave three places, so they alone never block a job.
  logic [QUEUE_W:0] committed;
  logic [QUEUE_W:0] committed_kept;          // without this cycle's job_open_valid
  logic [QUEUE_W:0] committed_next;
  logic result_room;
  logic result_keep;
  logic popped;
  logic free_kept;
  logic free_opened;
  logic room_kept;
  logic room_opened;

  // job_open_valid comes from the far side of the block and only selects.
  assign result_keep = held_result_valid & result_room;
  assign committed_kept = committed + (QUEUE_W+1)'(result_keep) - (QUEUE_W+1)'(popped);
  assign committed_next = job_open_valid ? committed_kept + 1'b1 : committed_kept;
  assign free_kept = (open_jobs_kept + 5'(job_tag_free) < 5'(JOB_TAGS)) & (committed_kept + (QUEUE_W+1)'(job_tag_free) < (QUEUE_W+1)'(DEPTH));
  assign free_opened = (open_jobs_kept + 5'(job_tag_free) < 5'(JOB_TAGS - 1)) & (committed_kept + (QUEUE_W+1)'(job_tag_free) < (QUEUE_W+1)'(DEPTH - 1));
  assign room_kept = committed_kept <= (QUEUE_W+1)'(DEPTH - 3);
  assign room_opened = committed_kept <= (QUEUE_W+1)'(DEPTH - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
      result_room <= 1'b0;
      job_tag_free <= 1'b0;
    end
    else begin
      committed <= committed_next;
      result_room <= job_open_valid ? room_opened : room_kept;
      job_tag_free <= job_open_valid ? free_opened : free_kept;
    end
  end

  // OUTPUT QUEUE
  logic [WORD_W-1:0] queue_word [DEPTH];
  logic [QUEUE_W:0] queue_write;
  logic [QUEUE_W:0] queue_read;
  logic queue_push;
  logic queue_pop;
  logic queue_any;
  logic [WORD_W-1:0] push_word;
  logic [POS_W-1:0] oldest_end;
  logic [WORD_W-1:0] match_word;

  assign queue_push = result_keep | job_end;

  always_comb begin
    oldest_end = '0;
    for (int t = 0; t < JOB_TAGS; t++) begin
      oldest_end = oldest_end | (oldest[t] ? end_position[t] : '0);
    end
  end

  assign push_word = job_end ? {(WORD_W-POS_W)'(0), oldest_end} : held_result_word;
  assign queue_any = queue_write != queue_read;
  assign queue_pop = queue_any & (~match_valid | match_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      match_valid <= 1'b0;
      popped <= 1'b0;
    end
    else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      match_valid <= queue_pop | (match_valid & ~match_ready);
      popped <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_word[queue_write[QUEUE_W-1:0]] <= push_word;
    end
    if (queue_pop) begin
      match_word <= queue_word[queue_read[QUEUE_W-1:0]];
    end
  end

  assign match_data = {(128-WORD_W)'(0), match_word};

  // CHECKS
  one_write: assert property (@(posedge clk) disable iff (!rst_n) !(job_end && held_result_valid));
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && (queue_write == {~queue_read[QUEUE_W], queue_read[QUEUE_W-1:0]})));

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_jobs <= '0;
      event_matches <= '0;
      event_match_drop <= '0;
    end
    else begin
      event_jobs <= 5'(job_end);
      event_matches <= 5'(result_keep);
      event_match_drop <= 5'(held_result_valid & !result_room);
    end
  end

endmodule
