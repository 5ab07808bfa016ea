// Two-clock register file of 128 words by 64 bits, each clock gated by its own port.
module lmf_mem_rf128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // CLOCK GATES
  lmf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  lmf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // Whole words are always written, so the mask is tied high.
  fakeregfile_128x64 u_macro (
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data)
  );

endmodule
