// One verifier engine: its candidate, fetch progress and outcome.
module lmf_verify_engine
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CANDIDATE LOAD
  input  logic load,
  input  logic [POS_W-1:0] load_start,
  input  logic [POS_W-1:0] load_offset,
  input  logic [1:0] load_scale,
  input  logic [JOB_W-1:0] load_job,
  input  logic [4:0] load_phase,
  input  logic [13:0] load_current,
  input  logic [15:0] load_lead,
  input  logic [26:0] load_ring,

  // WINDOW AND JOB END
  input  logic [6:0] window_advance,
  input  logic job_written,
  input  logic [14:0] job_gap,

  // FETCH ISSUE
  input  logic pick,
  output logic eligible,
  output logic [3:0] issue_beats,
  output logic [26:0] ring_beat,

  // RETURNED BEATS
  input  logic beat_push,
  input  logic retire,
  input  logic beat_done,
  input  logic beat_stop,
  input  logic beat_horizon,
  input  logic [LEN_W-1:0] beat_length,
  input  logic [7:0] beat_index,

  // REPORT
  input  logic report,

  // STATE
  output logic busy,
  output logic open,
  output logic pending,
  output logic live,
  output logic is_match,
  output logic horizon_cut,
  output logic [POS_W-1:0] start,
  output logic [POS_W-1:0] offset,
  output logic [1:0] scale,
  output logic [JOB_W-1:0] job,
  output logic [4:0] phase,
  output logic [13:0] current,
  output logic [15:0] lead,
  output logic [7:0] returned,
  output logic [LEN_W-1:0] length,
  output logic [LEN_W-1:0] live_length
);

  logic stream;
  logic stopped;
  logic reported;
  logic [7:0] issued;
  logic [3:0] bursts;
  logic [7:0] allowed;

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stream <= 1'b0;
      stopped <= 1'b0;
      reported <= 1'b0;
    end
    else if (load) begin
      busy <= 1'b1;
      stream <= 1'b0;
      stopped <= 1'b0;
      reported <= 1'b0;
    end
    else begin
      if (busy && stopped && reported && bursts == 4'd0)
        busy <= 1'b0;
      if (beat_done && !stopped) begin
        if (beat_stop)
          stopped <= 1'b1;
        else if (beat_index == 8'd1)
          stream <= 1'b1;
      end
      if (report)
        reported <= 1'b1;
    end
  end

  assign open = busy && !stopped;
  assign pending = busy && stopped && !reported;
  assign live = busy && !reported;
  assign is_match = length >= LEN_W'(MIN_MATCH);

  // CANDIDATE
  always_ff @(posedge clk) begin
    if (load) begin
      start <= load_start;
      offset <= load_offset;
      scale <= load_scale;
      job <= load_job;
      phase <= load_phase;
    end
  end

  // OUTCOME
  always_ff @(posedge clk) begin
    if (beat_done && !stopped && beat_stop) begin
      length <= beat_length;
      horizon_cut <= beat_horizon;
    end
  end

  // WINDOW LEAD
  // The lead is the count of window bytes from the current-side position of
  // the candidate's first ring beat. It saturates far beyond the window, where
  // every comparison is cut anyway.
  logic [15:0] lead_sum;

  assign lead_sum = lead + {9'd0, window_advance};

  always_ff @(posedge clk) begin
    if (load)
      lead <= load_lead;
    else if (!lead[15] && lead_sum[15])
      lead <= 16'h7FFF;
    else
      lead <= lead_sum[15:0];
  end

  // FETCH PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n)
      bursts <= 4'd0;
    else
      bursts <= bursts + {3'd0, pick} - {3'd0, retire};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issued <= 8'd0;
      ring_beat <= load_ring;
    end
    else if (pick) begin
      issued <= issued + {4'd0, issue_beats};
      ring_beat <= ring_beat + {23'd0, issue_beats};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      returned <= 8'd0;
      current <= load_current;
    end
    else if (beat_push) begin
      returned <= returned + 8'd1;
      current <= current + 14'd32;
    end
  end

  // BEATS ALLOWED
  // Before the job end is in the window, a beat may be fetched once all of
  // its current-side bytes are written. After it, every beat that holds a
  // byte before the job end may be fetched.
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] end_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] window_beats;
  logic [10:0] end_beats;
  logic [10:0] open_beats;
  logic [7:0] cap;

  assign end_sum = {lead[15], lead} - {2'd0, job_gap} + 17'd31;
  assign window_beats = lead[15] ? 11'd0 : lead[15:5];
  assign end_beats = end_sum[16] ? 11'd0 : end_sum[15:5];
  assign open_beats = job_written ? end_beats : window_beats;

  always_comb begin
    if (!stream)
      cap = 8'd2;
    else if (phase != 5'd0)
      cap = 8'd129;
    else
      cap = 8'd128;
  end

  always_ff @(posedge clk) begin
    if (load)
      allowed <= 8'd0;
    else if (open_beats < {3'd0, cap})
      allowed <= open_beats[7:0];
    else
      allowed <= cap;
  end

  // ISSUE REQUEST
  logic [8:0] available;
  logic [7:0] to_boundary;
  logic [3:0] beats;

  assign available = {1'b0, allowed} - {1'b0, issued};
  assign to_boundary = 8'd128 - {1'b0, ring_beat[6:0]};

  always_comb begin
    beats = 4'd8;
    if (available < 9'd8)
      beats = available[3:0];
    if (to_boundary < {4'd0, beats})
      beats = to_boundary[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      eligible <= 1'b0;
    else
      eligible <= busy && !stopped && !load && !pick && !available[8] && available != 9'd0 && bursts != 4'd8;
  end

  always_ff @(posedge clk) begin
    issue_beats <= beats;
  end

  // LIVE END
  // A working engine claims the bytes it has fetched so far, so that later
  // anchors of the same repeat are dropped while it streams ahead of them.
  logic [13:0] fetched;

  assign fetched = {1'b0, issued, 5'd0} - {9'd0, phase};

  always_ff @(posedge clk) begin
    if (stopped)
      live_length <= length;
    else if (fetched[13] || fetched == 14'd0)
      live_length <= LEN_W'(1);
    else if (fetched > 14'(MAX_MATCH))
      live_length <= LEN_W'(MAX_MATCH);
    else
      live_length <= fetched[LEN_W-1:0];
  end

endmodule
