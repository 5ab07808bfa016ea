// Local window of the verifier: row assembly, four SRAMs and the compare read.
module lmf_verify_window
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // STREAM BEATS
  input  logic window_valid,
  input  logic [63:0] window_data,
  input  logic [POS_W-1:0] window_position,

  // OLDEST JOB END
  input  logic flush_valid,
  input  logic [POS_W-1:0] flush_end,

  // COMPARE READ
  input  logic read_valid,
  input  logic [7:0] read_low,
  input  logic [7:0] read_high,
  input  logic [1:0] read_word,
  output logic write_busy,
  output logic [511:0] read_data,

  // WRITE POSITION
  output logic [5:0] window_low,
  output logic [POS_W-1:0] window_end_next,
  output logic [6:0] window_advance
);

  // INPUT REGISTER
  logic beat_valid;
  logic [63:0] beat_data;
  logic [POS_W-1:0] beat_position;
  logic [POS_W-1:0] beat_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= window_valid;
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      beat_data <= window_data;
      beat_position <= window_position;
    end
  end

  assign beat_end = beat_position + POS_W'(8);

  // ROW ASSEMBLY
  logic [7:0][63:0] row;
  logic [POS_W-1:0] assembled_end;
  logic [POS_W-1:0] assembled_next;
  logic row_complete;

  always_ff @(posedge clk) begin
    if (beat_valid)
      row[beat_position[5:3]] <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      assembled_end <= '0;
    else if (beat_valid)
      assembled_end <= beat_end;
  end

  assign assembled_next = beat_valid ? beat_end : assembled_end;
  assign row_complete = beat_valid && beat_position[5:3] == 3'd7;

  // ROW WRITES
  // A full row is written in the cycle after its last beat. A partial row is
  // written once when it holds the end of the oldest job, so that the job's
  // last bytes can be compared before the next job fills the row.
  logic [POS_W-1:0] window_end;
  logic write_start;
  logic write_previous;
  logic write_earlier;
  logic flush_start;
  logic [7:0] write_row;
  logic [POS_W-1:0] target_next;

  assign write_start = row_complete || flush_start;
  assign target_next = row_complete ? beat_end : assembled_next;

  // The end after the current write is kept as a register of its own, so
  // that the engines and the distance checks read it without the write mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_previous <= 1'b0;
      write_earlier <= 1'b0;
      window_end_next <= '0;
      window_end <= '0;
      window_advance <= 7'd0;
    end
    else begin
      write_busy <= write_start;
      write_previous <= write_busy;
      write_earlier <= write_previous;
      if (write_start)
        window_end_next <= target_next;
      window_end <= window_end_next;
      window_advance <= write_start ? target_next[6:0] - window_end_next[6:0] : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start)
      write_row <= row_complete ? beat_position[13:6] : assembled_end[13:6];
  end

  assign window_low = window_end[5:0];

  // FLUSH TEST
  // Both 40-bit compares are taken in 10-bit pieces, which are registered
  // and then joined. The test then lags the write end by two cycles, so a
  // flush also waits for two cycles after every write, which keeps a row
  // from being flushed twice.
  localparam int PIECES = POS_W / 10;

  logic flush_check;
  logic [PIECES-1:0] above_window;
  logic [PIECES-1:0] equal_window;
  logic [PIECES-1:0] above_assembled;
  logic [PIECES-1:0] equal_assembled;
  logic end_above_window;
  logic end_above_assembled;
  logic flush_want;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PIECES; k++) begin
      above_window[k] <= flush_end[10*k +: 10] > window_end[10*k +: 10];
      equal_window[k] <= flush_end[10*k +: 10] == window_end[10*k +: 10];
      above_assembled[k] <= flush_end[10*k +: 10] > assembled_end[10*k +: 10];
      equal_assembled[k] <= flush_end[10*k +: 10] == assembled_end[10*k +: 10];
    end
  end

  always_comb begin
    end_above_window = 1'b0;
    end_above_assembled = 1'b0;
    for (int k = 0; k < PIECES; k++) begin
      end_above_window = above_window[k] || (equal_window[k] && end_above_window);
      end_above_assembled = above_assembled[k] || (equal_assembled[k] && end_above_assembled);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_check <= 1'b0;
      flush_want <= 1'b0;
    end
    else begin
      flush_check <= flush_valid && assembled_end[5:0] != 6'd0;
      flush_want <= flush_check && end_above_window && !end_above_assembled;
    end
  end

  assign flush_start = flush_want && !write_busy && !write_previous && !write_earlier && !row_complete;

  // SRAMS
  // SRAM i holds bytes 16i to 16i+15 of every 64-byte row. A compare read
  // takes the row after the first word for the SRAMs below that word.
  logic read_done;
  logic [3:0][127:0] sram_data;
  logic [3:0] read_next_row;

  assign read_next_row = (4'd1 << read_word) - 4'd1;

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [7:0] address;

    always_comb begin
      if (write_busy)
        address = write_row;
      else if (read_next_row[i])
        address = read_high;
      else
        address = read_low;
    end

    lmf_mem_sp256x128 u_window (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write_busy || read_valid),
      .write_enable(write_busy),
      .addr(address),
      .write_data({row[2*i+1], row[2*i]}),
      .read_data(sram_data[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read_valid && !write_busy;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      read_data <= sram_data;
  end

endmodule
