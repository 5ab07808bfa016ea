// Single-port SRAM of 256 words by 128 bits, its clock gated by each access.
module lmf_mem_sp256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // CLOCK GATE
  lmf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
