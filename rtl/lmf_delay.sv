// Delay lines that give the byte leaving each hash window.
module lmf_delay
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [63:0] stream_data,
  input  logic group_valid,
  input  logic group_phase,
  output logic [SCALES-1:0][63:0] leave_data
);

  localparam int GROUPS = 8 / LANES;

  // A beat enters the lines once its last group has been hashed.
  logic beat_done;

  assign beat_done = group_valid && (group_phase == 1'(GROUPS - 1));

  // 64-BYTE LINE
  logic [7:0][63:0] line64;

  always_ff @(posedge clk) begin
    if (beat_done)
      line64 <= {line64[6:0], stream_data};
  end

  assign leave_data[0] = line64[7];

  // 256-BYTE LINE
  logic line256_write;
  logic [4:0] line256_write_addr;
  logic line256_read;
  logic [4:0] line256_read_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] line256_lo_data;          // bits 45 to 32 spare
  logic [45:0] line256_hi_data;          // bits 45 to 32 spare
  // verilator lint_on UNUSEDSIGNAL

  lmf_front_prefetch #(.ADDR_W(5), .WIDTH(64)) u_prefetch256 (
    .clk(clk),
    .rst_n(rst_n),
    .beat_done(beat_done),
    .write_enable(line256_write),
    .write_addr(line256_write_addr),
    .read_enable(line256_read),
    .read_addr(line256_read_addr),
    .read_data({line256_hi_data[31:0], line256_lo_data[31:0]}),
    .head(leave_data[1])
  );

  // The 14 spare bits of each word are written as zero and not read.
  lmf_mem_rf32x46 u_line256_lo (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(line256_write),
    .write_addr(line256_write_addr),
    .write_data({14'd0, stream_data[31:0]}),
    .read_enable(line256_read),
    .read_addr(line256_read_addr),
    .read_data(line256_lo_data)
  );

  lmf_mem_rf32x46 u_line256_hi (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(line256_write),
    .write_addr(line256_write_addr),
    .write_data({14'd0, stream_data[63:32]}),
    .read_enable(line256_read),
    .read_addr(line256_read_addr),
    .read_data(line256_hi_data)
  );

  // 1,024-BYTE LINE
  logic line1024_write;
  logic [6:0] line1024_write_addr;
  logic line1024_read;
  logic [6:0] line1024_read_addr;
  logic [63:0] line1024_data;

  lmf_front_prefetch #(.ADDR_W(7), .WIDTH(64)) u_prefetch1024 (
    .clk(clk),
    .rst_n(rst_n),
    .beat_done(beat_done),
    .write_enable(line1024_write),
    .write_addr(line1024_write_addr),
    .read_enable(line1024_read),
    .read_addr(line1024_read_addr),
    .read_data(line1024_data),
    .head(leave_data[2])
  );

  lmf_mem_rf128x64 u_line1024 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(line1024_write),
    .write_addr(line1024_write_addr),
    .write_data(stream_data),
    .read_enable(line1024_read),
    .read_addr(line1024_read_addr),
    .read_data(line1024_data)
  );

endmodule
