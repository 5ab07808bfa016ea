// Scan shift of a stitched netlist: a pattern through every chain and back out at scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 64;
  localparam realtime PERIOD = 5.0;      // shift clock, 200 MHz

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  lmf dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(64'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .match_valid(),
    .match_ready(1'b0),
    .match_data(),
    .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_araddr(),
    .m_axi_arid(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .m_axi_rdata(256'd0),
    .m_axi_rid(10'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_awaddr(),
    .m_axi_awid(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(),
    .m_axi_wready(1'b0),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(),
    .m_axi_bid(10'd0),
    .m_axi_bresp(2'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr(12'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr(12'd0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .csr_phase()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Bit j of the pattern enters at edge j: alternating ones and zeros,
  // then a single one among zeros, which fixes the chain's length.
  function automatic logic pattern_bit(int j);
    if (j >= 1 && j <= 32)
      return j % 2;
    return j == 49;
  endfunction

  // CHAIN LENGTHS FROM THE STITCH REPORT
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    string line;
    string first;
    string last;
    int file;
    int chain;
    int flops;
    int fields;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    foreach (length[i])
      length[i] = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      fields = $sscanf(line, "%d %d %s %s", chain, flops, first, last);
      if (fields != 4 || chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "unparsed line in %s: %s", path, line);
      if (length[chain] != 0)
        $fatal(1, "chain %0d is listed twice in %s", chain, path);
      length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    foreach (length[i]) begin
      if (length[i] == 0)
        $fatal(1, "chain %0d is missing from %s", i, path);
      longest = length[i] > longest ? length[i] : longest;
    end
  end

  // SHIFT AND COMPARE
  // Every SDFH flop has only QN and feeds the next SI from it, so a chain
  // of odd length returns the pattern inverted.
  int edges = 0;
  int errors = 0;
  int checked [CHAINS];

  initial begin
    logic expected;

    foreach (checked[i])
      checked[i] = 0;
    #1;
    while (edges < longest + PATTERN) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern_bit(edges + 1);
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (edges < length[i] || edges >= length[i] + PATTERN)
          continue;
        expected = pattern_bit(edges - length[i] + 1) ^ length[i][0];
        checked[i]++;
        if (scan_out[i] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d: scan_out %b after edge %0d, expected %b (pattern bit %0d of a %0d-flop chain)",
                     i, scan_out[i], edges, expected, edges - length[i] + 1, length[i]);
        end
      end
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %2d: %4d flops, %0d bits compared", i, length[i], checked[i]);
    if (errors > 0)
      $error("SCAN FAIL: %0d bits wrong over %0d chains", errors, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d shift edges at %0.1f ns", CHAINS, edges, PERIOD);
    $finish;
  end

endmodule
