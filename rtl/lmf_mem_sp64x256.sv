// Single-port SRAM of 64 words by 256 bits, its clock gated by each access.
module lmf_mem_sp64x256 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [5:0] addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  // CLOCK GATE
  lmf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
