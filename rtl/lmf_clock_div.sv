// Divide-by-two CSR clock from a clock gate, and its phase output.
module lmf_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_csr,
  output logic csr_phase
);

  logic toggle;
  logic gate_enable;

  // The gate passes every second pulse. It stays open while rst_n is low,
  // so that the clk_csr registers see every reset edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= !toggle;
  end

  assign gate_enable = toggle || !rst_n;

  lmf_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_csr)
  );

  // High in the clk cycle that ends on a clk_csr rising edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      csr_phase <= 1'b0;
    else
      csr_phase <= !toggle;
  end

endmodule
