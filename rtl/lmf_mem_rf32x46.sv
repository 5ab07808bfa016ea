// Two-clock register file of 32 words by 46 bits, both ports on clk.
module lmf_mem_rf32x46 (
  input  logic clk,
  input  logic write_enable,
  input  logic [4:0] write_addr,
  input  logic [45:0] write_data,
  input  logic read_enable,
  input  logic [4:0] read_addr,
  output logic [45:0] read_data
);

  // Whole words are always written, so the mask is tied high.
  fakeregfile_32x46 u_macro (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data)
  );

endmodule
