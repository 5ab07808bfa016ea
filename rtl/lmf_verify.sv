// Verifier: candidate intake, live-match table, fetch issue and results.
module lmf_verify
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CONFIGURATION
  input  logic [POS_W-1:0] config_hist_base,
  input  logic [31:0] config_hist_mask,

  // STREAM AND JOBS
  input  logic window_valid,
  input  logic [63:0] window_data,
  input  logic [POS_W-1:0] window_position,
  input  logic [POS_W-1:0] newest_position,
  input  logic job_end_valid,
  input  logic [JOB_W-1:0] job_end_tag,
  input  logic [POS_W-1:0] job_end_position,
  input  logic [JOB_W-1:0] oldest_job,

  // CANDIDATES
  input  logic cand_valid,
  input  logic [POS_W-1:0] cand_start,
  input  logic [POS_W-1:0] cand_offset,
  input  logic [1:0] cand_scale,
  input  logic [JOB_W-1:0] cand_job,
  output logic cand_take,

  // FETCHES
  output logic fetch_req_valid,
  output logic [AXI_ADDR_W-1:0] fetch_req_addr,
  output logic [7:0] fetch_req_len,
  output logic [ENGINE_W-1:0] fetch_req_engine,
  input  logic fetch_req_ready,
  input  logic fetch_beat_valid,
  input  logic [ENGINE_W-1:0] fetch_beat_engine,
  input  logic fetch_beat_last,
  input  logic [AXI_DATA_W-1:0] fetch_beat_data,
  output logic fetch_ready,

  // RESULTS
  output logic result_valid,
  output logic [127:0] result_word,
  output logic [JOB_W-1:0] result_job,
  input  logic result_ready,
  output logic verify_done_valid,
  output logic [JOB_W-1:0] verify_done_job,

  // EVENTS
  output logic [4:0] event_live_drop,
  output logic [4:0] event_horizon_drop,
  output logic [4:0] event_fetch_beats,
  output logic [4:0] event_short,
  output logic [4:0] event_horizon_cut
);

  localparam int ENTRIES = ENGINES + RECENT_MATCHES;
  localparam int HORIZON = WINDOW_BYTES - HORIZON_GUARD;
  localparam int LOW_W = 7;                 // lower half of a live-match distance

  // ENGINE STATE
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_open;
  logic [ENGINES-1:0] engine_pending;
  logic [ENGINES-1:0] engine_live;
  logic [ENGINES-1:0] engine_match;
  logic [ENGINES-1:0] engine_horizon;
  logic [ENGINES-1:0] engine_eligible;
  logic [ENGINES-1:0][3:0] engine_beats;
  logic [ENGINES-1:0][26:0] engine_ring;
  logic [ENGINES-1:0][POS_W-1:0] engine_start;
  logic [ENGINES-1:0][POS_W-1:0] engine_offset;
  logic [ENGINES-1:0][1:0] engine_scale;
  logic [ENGINES-1:0][JOB_W-1:0] engine_job;
  logic [ENGINES-1:0][4:0] engine_phase;
  logic [ENGINES-1:0][13:0] engine_current;
  logic [ENGINES-1:0][15:0] engine_lead;
  logic [ENGINES-1:0][7:0] engine_returned;
  logic [ENGINES-1:0][LEN_W-1:0] engine_length;
  logic [ENGINES-1:0][LEN_W-1:0] engine_live_length;
  logic [ENGINES-1:0] engine_load;
  logic [ENGINES-1:0] engine_pick;
  logic [ENGINES-1:0] engine_report;

  // JOB ENDS
  // The end position of every open job is kept by tag, because an engine
  // needs the end of the oldest job, which may have been broadcast long before
  // that job became the oldest.
  logic [JOB_TAGS-1:0][POS_W-1:0] job_end;
  logic [JOB_TAGS-1:0] job_ended;
  logic [JOB_W-1:0] previous_oldest;
  logic oldest_ended;
  logic [POS_W-1:0] oldest_end;

  always_ff @(posedge clk) begin
    if (job_end_valid)
      job_end[job_end_tag] <= job_end_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ended <= '0;
      previous_oldest <= '0;
      oldest_ended <= 1'b0;
    end
    else begin
      for (int t = 0; t < JOB_TAGS; t++) begin
        if (job_end_valid && job_end_tag == JOB_W'(t))
          job_ended[t] <= 1'b1;
        else if (oldest_job != previous_oldest && previous_oldest == JOB_W'(t))
          job_ended[t] <= 1'b0;
      end
      previous_oldest <= oldest_job;
      oldest_ended <= job_ended[oldest_job];
    end
  end

  always_ff @(posedge clk) begin
    oldest_end <= job_end[oldest_job];
  end

  // WINDOW
  logic write_busy;
  logic read_valid;
  logic [7:0] read_low;
  logic [7:0] read_high;
  logic [1:0] read_word;
  logic [511:0] read_data;
  logic [5:0] window_low;
  logic [POS_W-1:0] window_end_next;
  logic [6:0] window_advance;

  lmf_verify_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .window_data(window_data),
    .window_position(window_position),
    .flush_valid(oldest_ended),
    .flush_end(oldest_end),
    .read_valid(read_valid),
    .read_low(read_low),
    .read_high(read_high),
    .read_word(read_word),
    .write_busy(write_busy),
    .read_data(read_data),
    .window_low(window_low),
    .window_end_next(window_end_next),
    .window_advance(window_advance)
  );

  // DISTANCES
  // Both gaps are taken against the window end of the next cycle, so that
  // they agree with the engines' leads, which move with window_advance.
  logic job_written;
  logic [14:0] job_gap;
  logic [15:0] newest_gap;
  logic [POS_W-1:0] ring_limit;
  logic [POS_W-1:0] job_difference;
  logic [POS_W-1:0] newest_difference;

  assign job_difference = window_end_next - oldest_end;
  assign newest_difference = newest_position - window_end_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_written <= 1'b0;
    else
      job_written <= oldest_ended && window_end_next >= oldest_end;
  end

  always_ff @(posedge clk) begin
    job_gap <= (job_difference[POS_W-1:15] != '0) ? 15'h7FFF : job_difference[14:0];
    newest_gap <= (newest_difference[POS_W-1:16] != '0) ? 16'hFFFF : newest_difference[15:0];
    ring_limit <= {8'd0, config_hist_mask} - POS_W'(HIST_LEAD - 1);
  end

  // CANDIDATE INTAKE
  // One candidate is checked at a time: taken, compared with the live-match
  // table over stages A and B, then dropped or loaded into a free engine
  // (stage C). A candidate is only taken while an engine is free for it, so
  // that the pool keeps ranking the waiting ones. Only the intake loads an
  // engine, so the free engine seen at the take is still free at stage C.
  logic a_valid;
  logic [POS_W-1:0] a_start;
  logic [POS_W-1:LEN_W] a_start_less;
  logic [POS_W-1:0] a_offset;
  logic [1:0] a_scale;
  logic [JOB_W-1:0] a_job;
  logic b_valid;
  logic [POS_W-1:0] b_start;
  logic [POS_W-1:0] b_offset;
  logic [1:0] b_scale;
  logic [JOB_W-1:0] b_job;
  logic [20:10] b_behind_low;
  logic [POS_W-1:20] b_behind_high;
  logic [16:0] b_ring_low;
  logic [ENTRIES-1:0] b_entry;
  logic [ENTRIES-1:0] b_same_offset;
  logic [ENTRIES-1:0] b_same_high;
  logic [ENTRIES-1:0] b_next_high;
  logic [ENTRIES-1:0][LOW_W:0] b_into_low;
  logic [ENTRIES-1:0][LEN_W-LOW_W:0] b_into_high;
  logic [ENTRIES-1:0][LEN_W-LOW_W:0] b_into_high_less;
  logic c_valid;
  logic [POS_W-1:0] c_start;
  logic [POS_W-1:0] c_offset;
  logic [1:0] c_scale;
  logic [JOB_W-1:0] c_job;
  logic c_old;
  logic [31:0] c_ring;
  logic [16:0] c_lead;
  logic [13:0] c_current;
  logic [ENTRIES-1:0] c_cover;
  logic [ENTRIES-1:0][LEN_W-1:0] c_into;
  logic [15:0] window_distance;
  logic behind_far;
  logic [15:0] ring_high;
  logic [ENGINES-1:0] free_engine;
  logic [ENGINES-1:0] free_after;
  logic engine_ready;

  always_comb begin
    free_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (!engine_busy[e])
        free_engine = ENGINES'(1) << e;
    end
  end

  // Free engines of the next cycle, from registers only. The engine that
  // stage C may load is left out before the live-match result is known,
  // which keeps that compare off the take. A live-match drop then delays
  // the next take by one cycle when a single engine is free.
  assign free_after = ~engine_busy & ~((c_valid && !c_old) ? free_engine : '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_ready <= 1'b0;
    else
      engine_ready <= free_after != '0;
  end

  assign cand_take = cand_valid && cand_job == oldest_job && engine_ready && !a_valid && !b_valid && !c_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end
    else begin
      a_valid <= cand_take;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // The start less one 8 KiB step is formed at the take, for the live-match
  // test of stage A.
  always_ff @(posedge clk) begin
    if (cand_take) begin
      a_start <= cand_start;
      a_start_less <= cand_start[POS_W-1:LEN_W] - 1'b1;
      a_offset <= cand_offset;
      a_scale <= cand_scale;
      a_job <= cand_job;
    end
  end

  // LIVE-MATCH TABLE
  logic [RECENT_MATCHES-1:0] recent_valid;
  logic [RECENT_MATCHES-1:0][POS_W-1:0] recent_start;
  logic [RECENT_MATCHES-1:0][POS_W-1:0] recent_offset;
  logic [RECENT_MATCHES-1:0][LEN_W-1:0] recent_length;
  logic [$clog2(RECENT_MATCHES)-1:0] recent_pointer;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][POS_W-1:0] entry_start;
  logic [ENTRIES-1:0][POS_W-1:0] entry_offset;
  logic [ENTRIES-1:0][LEN_W-1:0] entry_length;
  logic [ENTRIES-1:0] entry_replaced;
  logic [RECENT_MATCHES-1:0] recent_replaced;
  logic report_result;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      entry_valid[e] = engine_live[e];
      entry_start[e] = engine_start[e];
      entry_offset[e] = engine_offset[e];
      entry_length[e] = engine_live_length[e];
      entry_replaced[e] = 1'b0;
    end
    for (int r = 0; r < RECENT_MATCHES; r++) begin
      entry_valid[ENGINES + r] = recent_valid[r];
      entry_start[ENGINES + r] = recent_start[r];
      entry_offset[ENGINES + r] = recent_offset[r];
      entry_length[ENGINES + r] = recent_length[r];
      entry_replaced[ENGINES + r] = recent_replaced[r];
    end
  end

  // Stage A takes the distance from each entry's start in two halves, the
  // upper one with and without the borrow. Stage B joins them and tells
  // whether the distance lies below 8 KiB, and stage C compares it with
  // that entry's end as it stands then. The high bits of the distance are
  // only tested for zero, by equality against the start or the start less
  // one. A recent match that is replaced on the way is taken out of the
  // test in stage B or C, by a flag of the cycle after the replacement,
  // because its end would no longer belong to the start that was compared.
  logic [ENTRIES-1:0][LEN_W:0] into_entry;
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] behind_low;
  // verilator lint_on UNUSEDSIGNAL

  // The horizon test reads a local copy of the newest position, which comes
  // from the far side of the block. A copy one cycle old only lets a
  // candidate through that is a few bytes older, which the compare still
  // cuts at the window's horizon.
  logic [POS_W-1:0] newest_copy;

  always_ff @(posedge clk) begin
    newest_copy <= newest_position;
  end

  assign behind_low = {1'b0, newest_copy[19:0]} - {1'b0, a_start[19:0]};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      into_entry[i] = {b_into_low[i][LOW_W] ? b_into_high_less[i] : b_into_high[i], b_into_low[i][LOW_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_start <= a_start;
      b_offset <= a_offset;
      b_scale <= a_scale;
      b_job <= a_job;
      b_behind_low <= behind_low[20:10];
      b_behind_high <= newest_copy[POS_W-1:20] - a_start[POS_W-1:20];
      b_ring_low <= {1'b0, a_start[15:0]} - {1'b0, a_offset[15:0]};
      for (int i = 0; i < ENTRIES; i++) begin
        b_entry[i] <= entry_valid[i];
        b_same_offset[i] <= entry_offset[i] == a_offset;
        b_same_high[i] <= entry_start[i][POS_W-1:LEN_W] == a_start[POS_W-1:LEN_W];
        b_next_high[i] <= entry_start[i][POS_W-1:LEN_W] == a_start_less;
        b_into_low[i] <= {1'b0, a_start[LOW_W-1:0]} - {1'b0, entry_start[i][LOW_W-1:0]};
        b_into_high[i] <= {1'b0, a_start[LEN_W-1:LOW_W]} - {1'b0, entry_start[i][LEN_W-1:LOW_W]};
        b_into_high_less[i] <= {1'b0, a_start[LEN_W-1:LOW_W]} - {1'b0, entry_start[i][LEN_W-1:LOW_W]} - 1'b1;
      end
    end
  end

  // The distance behind the newest byte and the ring address are split over
  // stages A and B. The lead is taken from the window end of the next
  // cycle, like that of a working engine. Sixteen bits hold it exactly,
  // because a candidate that is loaded lies less than the horizon behind
  // the newest byte.
  assign window_distance = window_end_next[15:0] - b_start[15:0];
  assign behind_far = b_behind_low[20] ? b_behind_high != (POS_W-20)'(1) : b_behind_high != '0;
  assign ring_high = b_start[31:16] - b_offset[31:16] - {15'd0, b_ring_low[16]};

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_start <= b_start;
      c_offset <= b_offset;
      c_scale <= b_scale;
      c_job <= b_job;
      c_old <= behind_far || b_behind_low[19:10] >= 10'(HORIZON / 1024);
      c_ring <= {ring_high, b_ring_low[15:0]};
      c_lead <= {window_distance[15], window_distance} + {12'd0, b_ring_low[4:0]};
      c_current <= b_start[13:0] - {9'd0, b_ring_low[4:0]};
      for (int i = 0; i < ENTRIES; i++) begin
        c_cover[i] <= b_entry[i] && !entry_replaced[i] && b_same_offset[i] && (into_entry[i][LEN_W] ? b_next_high[i] : b_same_high[i]);
        c_into[i] <= into_entry[i][LEN_W-1:0];
      end
    end
  end

  // DROP OR LOAD
  logic live_hit;
  logic intake_drop;
  logic intake_load;
  logic [16:0] load_lead;

  always_comb begin
    live_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (c_cover[i] && !entry_replaced[i] && c_into[i] < entry_length[i])
        live_hit = 1'b1;
    end
  end

  assign intake_drop = c_valid && (live_hit || c_old);
  assign intake_load = c_valid && !live_hit && !c_old;
  assign engine_load = intake_load ? free_engine : '0;
  assign load_lead = c_lead + {10'd0, window_advance};

  a_engine_free : assert property (@(posedge clk) disable iff (!rst_n) intake_load |-> free_engine != '0);

  // ENGINES
  logic push_valid;
  logic [ENGINE_W-1:0] push_engine;
  logic done_valid;
  logic [ENGINE_W-1:0] done_engine;
  logic done_last;
  logic done_stop;
  logic done_horizon;
  logic [LEN_W-1:0] done_length;
  logic [7:0] done_index;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic retire;

    assign retire = done_valid && done_last && done_engine == ENGINE_W'(e);

    lmf_verify_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .load(engine_load[e]),
      .load_start(c_start),
      .load_offset(c_offset),
      .load_scale(c_scale),
      .load_job(c_job),
      .load_phase(c_ring[4:0]),
      .load_current(c_current),
      .load_lead((!load_lead[16] && load_lead[15]) ? 16'h7FFF : load_lead[15:0]),
      .load_ring(c_ring[31:5]),
      .window_advance(window_advance),
      .job_written(job_written),
      .job_gap(job_gap),
      .pick(engine_pick[e]),
      .eligible(engine_eligible[e]),
      .issue_beats(engine_beats[e]),
      .ring_beat(engine_ring[e]),
      .beat_push(push_valid && push_engine == ENGINE_W'(e)),
      .retire(retire),
      .beat_done(done_valid && done_engine == ENGINE_W'(e)),
      .beat_stop(done_stop),
      .beat_horizon(done_horizon),
      .beat_length(done_length),
      .beat_index(done_index),
      .report(engine_report[e]),
      .busy(engine_busy[e]),
      .open(engine_open[e]),
      .pending(engine_pending[e]),
      .live(engine_live[e]),
      .is_match(engine_match[e]),
      .horizon_cut(engine_horizon[e]),
      .start(engine_start[e]),
      .offset(engine_offset[e]),
      .scale(engine_scale[e]),
      .job(engine_job[e]),
      .phase(engine_phase[e]),
      .current(engine_current[e]),
      .lead(engine_lead[e]),
      .returned(engine_returned[e]),
      .length(engine_length[e]),
      .live_length(engine_live_length[e])
    );
  end

  // COMPARE
  lmf_verify_compare u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_beat_valid(fetch_beat_valid),
    .fetch_beat_engine(fetch_beat_engine),
    .fetch_beat_last(fetch_beat_last),
    .fetch_beat_data(fetch_beat_data),
    .fetch_ready(fetch_ready),
    .engine_open(engine_open),
    .engine_returned(engine_returned),
    .engine_current(engine_current),
    .engine_lead(engine_lead),
    .engine_offset(engine_offset),
    .engine_phase(engine_phase),
    .job_written(job_written),
    .job_gap(job_gap),
    .newest_gap(newest_gap),
    .window_low(window_low),
    .ring_limit(ring_limit),
    .write_busy(write_busy),
    .read_valid(read_valid),
    .read_low(read_low),
    .read_high(read_high),
    .read_word(read_word),
    .read_data(read_data),
    .push_valid(push_valid),
    .push_engine(push_engine),
    .done_valid(done_valid),
    .done_engine(done_engine),
    .done_last(done_last),
    .done_stop(done_stop),
    .done_horizon(done_horizon),
    .done_length(done_length),
    .done_index(done_index),
    .event_fetch_beats(event_fetch_beats)
  );

  // FETCH ISSUE
  // A pick grants the first eligible engine above the last one granted, or
  // else the first eligible engine. The address is formed in the next cycle
  // and waits in the request register.
  logic [ENGINES-1:0] request;
  logic [ENGINES-1:0] request_above;
  logic [ENGINES-1:0] pick_above;
  logic [ENGINES-1:0] grant;
  logic [$clog2(ENGINES)-1:0] pick_engine;
  logic pick_valid;
  logic issue_valid;
  logic [ENGINE_W-1:0] issue_engine;
  logic [3:0] issue_beats;
  logic [26:0] issue_ring;

  assign request = engine_eligible & engine_open;
  assign request_above = request & pick_above;
  assign grant = (request_above != '0) ? request_above & (~request_above + 1'b1) : request & (~request + 1'b1);
  assign pick_valid = request != '0 && (!issue_valid || !fetch_req_valid);
  assign engine_pick = pick_valid ? grant : '0;

  always_comb begin
    pick_engine = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e])
        pick_engine = pick_engine | $clog2(ENGINES)'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_above <= '0;
      issue_valid <= 1'b0;
      fetch_req_valid <= 1'b0;
    end
    else begin
      if (pick_valid)
        pick_above <= ~((grant << 1) - 1'b1);
      if (pick_valid)
        issue_valid <= 1'b1;
      else if (!fetch_req_valid)
        issue_valid <= 1'b0;
      if (issue_valid && !fetch_req_valid)
        fetch_req_valid <= 1'b1;
      else if (fetch_req_ready)
        fetch_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      issue_engine <= ENGINE_W'(pick_engine);
      issue_beats <= engine_beats[pick_engine];
      issue_ring <= engine_ring[pick_engine] & config_hist_mask[31:5];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && !fetch_req_valid) begin
      fetch_req_addr <= config_hist_base + {8'd0, issue_ring, 5'd0};
      fetch_req_len <= {4'd0, issue_beats - 4'd1};
      fetch_req_engine <= issue_engine;
    end
  end

  // REPORTS
  // The lowest pending engine reports next. A drop at intake has the
  // verify_done port first, and a short waits for it.
  logic [$clog2(ENGINES)-1:0] report_engine;
  logic report_found;
  logic report_short;

  always_comb begin
    report_found = 1'b0;
    report_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_pending[e]) begin
        report_found = 1'b1;
        report_engine = $clog2(ENGINES)'(e);
      end
    end
  end

  assign report_result = report_found && engine_match[report_engine] && (!result_valid || result_ready);
  assign report_short = report_found && !engine_match[report_engine] && !intake_drop;
  assign engine_report = (report_result || report_short) ? ENGINES'(1) << report_engine : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      verify_done_valid <= 1'b0;
      recent_valid <= '0;
      recent_replaced <= '0;
      recent_pointer <= '0;
      event_live_drop <= 5'd0;
      event_horizon_drop <= 5'd0;
      event_short <= 5'd0;
      event_horizon_cut <= 5'd0;
    end
    else begin
      if (report_result)
        result_valid <= 1'b1;
      else if (result_ready)
        result_valid <= 1'b0;
      verify_done_valid <= intake_drop || report_short;
      for (int r = 0; r < RECENT_MATCHES; r++)
        recent_replaced[r] <= report_result && recent_pointer == $clog2(RECENT_MATCHES)'(r);
      if (report_result) begin
        recent_valid[recent_pointer] <= 1'b1;
        recent_pointer <= recent_pointer + 1'b1;
      end
      event_live_drop <= {4'd0, c_valid && live_hit};
      event_horizon_drop <= {4'd0, c_valid && !live_hit && c_old};
      event_short <= {4'd0, report_short};
      event_horizon_cut <= {4'd0, (report_result || report_short) && engine_horizon[report_engine]};
    end
  end

  always_ff @(posedge clk) begin
    if (report_result) begin
      result_word <= {33'd0, engine_scale[report_engine], engine_length[report_engine], engine_offset[report_engine], engine_start[report_engine]};
      result_job <= engine_job[report_engine];
      recent_start[recent_pointer] <= engine_start[report_engine];
      recent_offset[recent_pointer] <= engine_offset[report_engine];
      recent_length[recent_pointer] <= engine_length[report_engine];
    end
    if (intake_drop)
      verify_done_job <= c_job;
    else if (report_short)
      verify_done_job <= engine_job[report_engine];
  end

endmodule
