// Fetch beat queue and the shared compare pipeline of the verifier engines.
module lmf_verify_compare
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FETCH BEATS
  input  logic fetch_beat_valid,
  input  logic [ENGINE_W-1:0] fetch_beat_engine,
  input  logic fetch_beat_last,
  input  logic [AXI_DATA_W-1:0] fetch_beat_data,
  output logic fetch_ready,

  // ENGINES
  input  logic [ENGINES-1:0] engine_open,
  input  logic [ENGINES-1:0][7:0] engine_returned,
  input  logic [ENGINES-1:0][13:0] engine_current,
  input  logic [ENGINES-1:0][15:0] engine_lead,
  input  logic [ENGINES-1:0][POS_W-1:0] engine_offset,
  input  logic [ENGINES-1:0][4:0] engine_phase,

  // LIMITS
  input  logic job_written,
  input  logic [14:0] job_gap,
  input  logic [15:0] newest_gap,
  input  logic [5:0] window_low,
  input  logic [POS_W-1:0] ring_limit,

  // WINDOW READ
  input  logic write_busy,
  output logic read_valid,
  output logic [7:0] read_low,
  output logic [7:0] read_high,
  output logic [1:0] read_word,
  input  logic [511:0] read_data,

  // ENGINE UPDATES
  output logic push_valid,
  output logic [ENGINE_W-1:0] push_engine,
  output logic done_valid,
  output logic [ENGINE_W-1:0] done_engine,
  output logic done_last,
  output logic done_stop,
  output logic done_horizon,
  output logic [LEN_W-1:0] done_length,
  output logic [7:0] done_index,

  // EVENTS
  output logic [4:0] event_fetch_beats
);

  localparam int DEPTH = 4;

  // ENGINE LOOKUP AT ARRIVAL
  logic arrival_open;
  logic [7:0] arrival_index;
  logic [13:0] arrival_current;

  always_comb begin
    arrival_open = 1'b0;
    arrival_index = '0;
    arrival_current = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (fetch_beat_engine == ENGINE_W'(e)) begin
        arrival_open = engine_open[e];
        arrival_index = engine_returned[e];
        arrival_current = engine_current[e];
      end
    end
  end

  // Beats of an engine that has already stopped are dropped here, but for
  // the last beat of each burst. That one still passes the pipeline, so that
  // the burst count falls only after every earlier beat of the engine is out.
  assign push_valid = fetch_beat_valid && (arrival_open || fetch_beat_last);
  assign push_engine = fetch_beat_engine;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_fetch_beats <= 5'd0;
    else
      event_fetch_beats <= {4'd0, fetch_beat_valid};
  end

  // BEAT QUEUE
  logic [DEPTH-1:0][AXI_DATA_W-1:0] queue_data;
  logic [DEPTH-1:0][ENGINE_W-1:0] queue_engine;
  logic [DEPTH-1:0] queue_last;
  logic [DEPTH-1:0][7:0] queue_index;
  logic [DEPTH-1:0][5:0] queue_rotate;
  logic [DEPTH-1:0][7:0] queue_low;
  logic [DEPTH-1:0][7:0] queue_high;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic pop;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_data[write_pointer] <= fetch_beat_data;
      queue_engine[write_pointer] <= fetch_beat_engine;
      queue_last[write_pointer] <= fetch_beat_last;
      queue_index[write_pointer] <= arrival_index;
      queue_rotate[write_pointer] <= arrival_current[5:0];
      queue_low[write_pointer] <= arrival_current[13:6];
      queue_high[write_pointer] <= arrival_current[13:6] + 8'd1;
    end
  end

  assign read_valid = count != 3'd0;
  assign pop = read_valid && !write_busy;
  assign read_low = queue_low[read_pointer];
  assign read_high = queue_high[read_pointer];
  assign read_word = queue_rotate[read_pointer][5:4];
  assign count_next = count + {2'd0, push_valid} - {2'd0, pop};

  // The sink may still get two beats after it lowers ready, so ready stays
  // high only while two entries beyond the next beat are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      fetch_ready <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {1'b0, push_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
      fetch_ready <= count_next <= 3'(DEPTH - 3);
    end
  end

  // STAGE 1: WINDOW READ, ENGINE CONTEXT
  logic s1_valid;
  logic [AXI_DATA_W-1:0] s1_data;
  logic [ENGINE_W-1:0] s1_engine;
  logic s1_last;
  logic [7:0] s1_index;
  logic [5:0] s1_rotate;
  logic [15:0] s1_lead;
  logic [POS_W-1:0] s1_offset;
  logic [4:0] s1_phase;
  logic [15:0] s1_newest_gap;
  logic s1_job_written;
  logic [14:0] s1_job_gap;
  logic [5:0] s1_window_low;
  logic [ENGINE_W-1:0] head_engine;
  logic [15:0] head_lead;
  logic [POS_W-1:0] head_offset;
  logic [4:0] head_phase;

  assign head_engine = queue_engine[read_pointer];

  always_comb begin
    head_lead = '0;
    head_offset = '0;
    head_phase = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (head_engine == ENGINE_W'(e)) begin
        head_lead = engine_lead[e];
        head_offset = engine_offset[e];
        head_phase = engine_phase[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      s1_data <= queue_data[read_pointer];
      s1_engine <= head_engine;
      s1_last <= queue_last[read_pointer];
      s1_index <= queue_index[read_pointer];
      s1_rotate <= queue_rotate[read_pointer];
      s1_lead <= head_lead;
      s1_offset <= head_offset;
      s1_phase <= head_phase;
      s1_newest_gap <= newest_gap;
      s1_job_written <= job_written;
      s1_job_gap <= job_gap;
      s1_window_low <= window_low;
    end
  end

  // STAGE 2: BEAT LEAD, JOB END DISTANCE
  // Both are counted from the current-side position of this beat's byte 0
  // and hold for the window write position at the read.
  logic s2_valid;
  logic [AXI_DATA_W-1:0] s2_data;
  logic [ENGINE_W-1:0] s2_engine;
  logic s2_last;
  logic [7:0] s2_index;
  logic [5:0] s2_rotate;
  logic [16:0] s2_lead;
  logic [16:0] s2_end;
  logic [POS_W-1:0] s2_offset;
  logic [13:0] s2_base;
  logic [4:0] s2_first;
  logic [15:0] s2_newest_gap;
  logic [6:0] s2_window_fill;
  logic [16:0] beat_lead;
  logic [16:0] job_distance;
  logic [16:0] length_cap;
  logic [16:0] end_distance;

  assign beat_lead = {s1_lead[15], s1_lead} - {4'd0, s1_index, 5'd0};
  assign job_distance = {s1_lead[15], s1_lead} - {2'd0, s1_job_gap};
  assign length_cap = 17'(MAX_MATCH) + {12'd0, s1_phase};
  assign end_distance = (s1_job_written && $signed(job_distance) < $signed(length_cap)) ? job_distance : length_cap;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_data <= s1_data;
      s2_engine <= s1_engine;
      s2_last <= s1_last;
      s2_index <= s1_index;
      s2_rotate <= s1_rotate;
      s2_lead <= beat_lead;
      s2_end <= end_distance - {4'd0, s1_index, 5'd0};
      s2_offset <= s1_offset;
      s2_base <= {1'b0, s1_index, 5'd0} - {9'd0, s1_phase};
      s2_first <= (s1_index == 8'd0) ? s1_phase : 5'd0;
      s2_newest_gap <= s1_newest_gap;
      s2_window_fill <= (s1_window_low == 6'd0) ? 7'd64 : {1'b0, s1_window_low};
    end
  end

  // STAGE 3: ALIGNMENT, WINDOW HORIZON
  // The four words read are the window bytes of one 64-byte span in the order
  // of their position modulo 64, so the beat's bytes are a rotation of it.
  logic s3_valid;
  logic [AXI_DATA_W-1:0] s3_data;
  logic [AXI_DATA_W-1:0] s3_window;
  logic [ENGINE_W-1:0] s3_engine;
  logic s3_last;
  logic [7:0] s3_index;
  logic [16:0] s3_end;
  logic [13:0] s3_base;
  logic [4:0] s3_first;
  logic s3_window_cut;
  logic [17:0] s3_newest_distance;
  logic [POS_W-1:0] s3_offset;
  logic [AXI_DATA_W-1:0] aligned;
  logic [1023:0] doubled;

  assign doubled = {read_data, read_data};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      aligned[8*i +: 8] = doubled[8*(int'(s2_rotate) + i) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_data <= s2_data;
      s3_window <= aligned;
      s3_engine <= s2_engine;
      s3_last <= s2_last;
      s3_index <= s2_index;
      s3_end <= s2_end;
      s3_base <= s2_base;
      s3_first <= s2_first;
      s3_window_cut <= $signed(s2_lead) > $signed(17'(WINDOW_BYTES - 64) + {10'd0, s2_window_fill});
      s3_newest_distance <= {s2_lead[16], s2_lead} + {2'd0, s2_newest_gap};
      s3_offset <= s2_offset;
    end
  end

  // STAGE 4: BYTE COMPARE
  logic s4_valid;
  logic [ENGINE_W-1:0] s4_engine;
  logic s4_last;
  logic [7:0] s4_index;
  logic [31:0] s4_miss;
  logic s4_reached;
  logic [5:0] s4_limit;
  logic [13:0] s4_base;
  logic [4:0] s4_first;
  logic s4_window_cut;
  logic [POS_W-1:0] s4_ring_distance;
  logic [5:0] byte_limit;
  logic [31:0] miss;

  always_comb begin
    if (s3_end[16])
      byte_limit = 6'd0;
    else if (s3_end > 17'd32)
      byte_limit = 6'd32;
    else
      byte_limit = s3_end[5:0];
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      miss[i] = s3_data[8*i +: 8] != s3_window[8*i +: 8] && 5'(i) >= s3_first && 6'(i) < byte_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_engine <= s3_engine;
      s4_last <= s3_last;
      s4_index <= s3_index;
      s4_miss <= miss;
      s4_reached <= $signed(s3_end) <= $signed(17'd32);
      s4_limit <= byte_limit;
      s4_base <= s3_base;
      s4_first <= s3_first;
      s4_window_cut <= s3_window_cut;
      s4_ring_distance <= s3_offset + {{(POS_W-18){s3_newest_distance[17]}}, s3_newest_distance};
    end
  end

  // STAGE 5: FIRST MISMATCH, STOP
  // A horizon cut stops the match at the first byte of the beat, because the
  // oldest bytes of a beat are the first ones that the window or the ring
  // loses.
  logic [5:0] first_miss;
  logic ring_cut;
  logic cut;
  logic [5:0] stop_byte;
  logic [13:0] s5_base;
  logic [5:0] s5_byte;

  always_comb begin
    first_miss = 6'd0;
    for (int i = 31; i >= 0; i--) begin
      if (s4_miss[i])
        first_miss = 6'(i);
    end
  end

  assign ring_cut = s4_ring_distance >= ring_limit;
  assign cut = s4_window_cut || ring_cut;

  always_comb begin
    if (cut)
      stop_byte = {1'b0, s4_first};
    else if (s4_miss != 32'd0)
      stop_byte = first_miss;
    else
      stop_byte = s4_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      done_engine <= s4_engine;
      done_last <= s4_last;
      done_index <= s4_index;
      done_stop <= cut || s4_miss != 32'd0 || s4_reached;
      done_horizon <= cut;
      s5_base <= s4_base;
      s5_byte <= stop_byte;
    end
  end

  assign done_length = LEN_W'(s5_base + {8'd0, s5_byte});

endmodule
