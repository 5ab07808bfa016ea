// Stream port register, gearbox, byte position and job tags.
module lmf_ingest
  import lmf_pkg::*;
#(
  localparam int LANE_W = (LANES == 8) ? 3 : 2
) (
  input  logic clk,
  input  logic rst_n,

  // STREAM IN
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tlast,

  // CONTROL
  input  logic config_enable,
  input  logic job_tag_free,

  // WINDOW WRITE BUS
  output logic window_valid,
  output logic [63:0] window_data,
  output logic [POS_W-1:0] window_position,
  output logic [POS_W-1:0] newest_position,

  // JOBS
  output logic job_end_valid,
  output logic [JOB_W-1:0] job_end_tag,
  output logic [POS_W-1:0] job_end_position,
  output logic job_open_valid,
  output logic [JOB_W-1:0] job_open_tag,

  // GROUPS TO THE HASH LANES
  output logic [63:0] stream_data,
  output logic group_valid,
  output logic group_phase,
  output logic group_first,
  output logic group_last,
  output logic [POS_W-1:LANE_W] group_position,   // byte 0 of the group
  output logic [JOB_W-1:0] group_job,

  output logic [4:0] event_beats
);

  localparam int GROUPS = 8 / LANES;

  // PORT REGISTER
  logic beat_valid;
  logic beat_last;
  logic beat_first;
  logic [JOB_W-1:0] beat_tag;
  logic job_first;                       // next beat opens a job
  logic [JOB_W-1:0] job_tag;             // tag of that beat
  logic next_first;
  logic [JOB_W-1:0] next_tag;
  logic accept;

  assign accept = s_axis_tvalid && s_axis_tready;

  // The beat in the port register has not yet updated the job state.
  assign next_first = beat_valid ? beat_last : job_first;
  assign next_tag = job_tag + JOB_W'(beat_valid && beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      job_first <= 1'b1;
      job_tag <= '0;
    end
    else begin
      beat_valid <= accept;
      job_first <= next_first;
      job_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      stream_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_first <= next_first;
      beat_tag <= next_tag;
    end
  end

  // READY
  // job_tag_free counts opens accepted up to three edges back, so a beat that
  // opens a job waits until no other open is in that gap.
  logic opens_next;
  logic open_now;
  logic open_recent;
  logic tag_wait;
  logic rate_wait;

  assign opens_next = accept ? s_axis_tlast : next_first;
  assign open_now = accept && next_first;
  assign open_recent = open_now || (beat_valid && beat_first) || job_open_valid;
  assign tag_wait = opens_next && (!job_tag_free || open_recent);
  assign rate_wait = (GROUPS > 1) && accept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= config_enable && !tag_wait && !rate_wait;
  end

  // GEARBOX
  // At four lanes the port register holds the beat for a second cycle,
  // because ready stays low after each accepted beat.
  generate
    if (GROUPS > 1) begin : g_gearbox
      logic second_half;

      always_ff @(posedge clk) begin
        if (!rst_n)
          second_half <= 1'b0;
        else
          second_half <= beat_valid;
      end

      assign group_phase = second_half;
      assign group_valid = beat_valid || second_half;
      assign group_first = beat_first && !second_half;
      assign group_last = beat_last && second_half;
      assign group_position = second_half ? {window_position[POS_W-1:3], 1'b1} : newest_position[POS_W-1:LANE_W];
    end
    else begin : g_full_beat
      assign group_phase = 1'b0;
      assign group_valid = beat_valid;
      assign group_first = beat_first;
      assign group_last = beat_last;
      assign group_position = newest_position[POS_W-1:LANE_W];
    end
  endgenerate

  assign group_job = beat_tag;

  // WINDOW AND JOB BROADCAST
  logic [JOB_W-1:0] broadcast_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      newest_position <= '0;
      job_end_valid <= 1'b0;
      job_open_valid <= 1'b0;
    end
    else begin
      window_valid <= beat_valid;
      job_end_valid <= beat_valid && beat_last;
      job_open_valid <= beat_valid && beat_first;
      if (beat_valid)
        newest_position <= newest_position + POS_W'(8);
    end
  end

  // These follow the port register every cycle. The valid bits qualify them.
  always_ff @(posedge clk) begin
    window_data <= stream_data;
    window_position <= newest_position;
    broadcast_tag <= beat_tag;
  end

  // The job end position is the newest position in the cycle of job_end_valid.
  assign job_end_position = newest_position;
  assign job_end_tag = broadcast_tag;
  assign job_open_tag = broadcast_tag;

  assign event_beats = {4'd0, beat_valid};

endmodule
