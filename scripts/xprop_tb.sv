// Four-state check that no control output is unknown after the minimum reset, idle and in light traffic.
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime PERIOD = 0.714;
  localparam realtime DRIVE = 0.1;       // inputs change this long after an edge
  localparam int BEATS = 256;
  localparam int IDLE = 16;
  localparam int DRAIN = 300;
  localparam int WAIT_LIMIT = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic match_valid;
  logic match_ready = 1'b1;
  logic [127:0] match_data;

  logic m_axi_arvalid;
  logic [39:0] m_axi_araddr;
  logic [9:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [9:0] m_axi_rid = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_awvalid;
  logic [39:0] m_axi_awaddr;
  logic [9:0] m_axi_awid;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [9:0] m_axi_bid = '0;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic csr_phase;
  logic [15:0] scan_out;

  lmf dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(256'd0),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awid(m_axi_awid),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(2'd0),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .csr_phase(csr_phase),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 14;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "s_axis_tready", "match_valid", "m_axi_arvalid", "m_axi_rready", "m_axi_awvalid",
    "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "csr_phase"};
  logic [CONTROLS-1:0] controls;

  assign controls = {csr_phase, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                     s_axil_awready, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid,
                     m_axi_rready, m_axi_arvalid, match_valid, s_axis_tready};

  // Outputs are read at the falling edge, where they are settled for the
  // next rising edge. Checking starts after the second reset edge.
  int edges = 0;
  int unknown = 0;

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    if (edges >= 2) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown++;
          if (unknown <= 20)
            $display("after edge %0d: %s is %b", edges, CONTROL_NAMES[i], controls[i]);
        end
      end
    end
  end

  // MEMORY PARTNER
  // Reads return zero data in order, and each write burst gets its
  // response once its address and last beat are both in.
  int read_ids [$];
  int read_beats [$];
  int write_ids [$];
  int write_lasts = 0;
  int write_responses [$];
  int reads = 0;
  int writes = 0;

  always begin
    logic ar_fire;
    logic r_fire;
    logic aw_fire;
    logic w_last_fire;
    logic b_fire;
    int id;
    int length;

    @(negedge clk);
    ar_fire = m_axi_arvalid === 1'b1;
    id = m_axi_arid;
    length = m_axi_arlen + 1;
    r_fire = m_axi_rvalid && m_axi_rready === 1'b1;
    aw_fire = m_axi_awvalid === 1'b1;
    w_last_fire = m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1;
    b_fire = m_axi_bvalid && m_axi_bready === 1'b1;
    if (aw_fire)
      write_ids.push_back(m_axi_awid);
    @(posedge clk);
    #DRIVE;

    if (!rst_n) begin
      read_ids.delete();
      read_beats.delete();
      write_ids.delete();
      write_responses.delete();
      write_lasts = 0;
    end
    else begin
      if (ar_fire) begin
        read_ids.push_back(id);
        read_beats.push_back(length);
        reads++;
      end
      if (r_fire) begin
        read_beats[0]--;
        if (read_beats[0] == 0) begin
          void'(read_ids.pop_front());
          void'(read_beats.pop_front());
        end
      end
      if (w_last_fire)
        write_lasts++;
      while (write_lasts > 0 && write_ids.size() > 0) begin
        write_responses.push_back(write_ids.pop_front());
        write_lasts--;
        writes++;
      end
      if (b_fire)
        void'(write_responses.pop_front());
    end

    m_axi_rvalid = read_ids.size() > 0;
    m_axi_rid = read_ids.size() > 0 ? read_ids[0] : 0;
    m_axi_rlast = read_ids.size() > 0 && read_beats[0] == 1;
    m_axi_bvalid = write_responses.size() > 0;
    m_axi_bid = write_responses.size() > 0 ? write_responses[0] : 0;
  end

  // CSR ACCESSES
  // The port is timed on clk_csr, whose rising edges are the clk edges
  // that follow a cycle with csr_phase high.
  task automatic csr_write(input logic [11:0] address, input logic [31:0] value);
    int waited;
    logic fired;

    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      fired = csr_phase === 1'b1 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
      @(posedge clk);
      #DRIVE;
      waited++;
    end while (!fired && waited < WAIT_LIMIT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!fired)
      $error("CSR write to 0x%03h not taken in %0d cycles", address, WAIT_LIMIT);
    waited = 0;
    do begin
      @(negedge clk);
      fired = csr_phase === 1'b1 && s_axil_bvalid === 1'b1;
      @(posedge clk);
      #DRIVE;
      waited++;
    end while (!fired && waited < WAIT_LIMIT);
    if (!fired)
      $error("no write response for 0x%03h in %0d cycles", address, WAIT_LIMIT);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
    int waited;
    logic fired;

    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      fired = csr_phase === 1'b1 && s_axil_arready === 1'b1;
      @(posedge clk);
      #DRIVE;
      waited++;
    end while (!fired && waited < WAIT_LIMIT);
    s_axil_arvalid = 1'b0;
    if (!fired)
      $error("CSR read of 0x%03h not taken in %0d cycles", address, WAIT_LIMIT);
    waited = 0;
    do begin
      @(negedge clk);
      fired = csr_phase === 1'b1 && s_axil_rvalid === 1'b1;
      value = s_axil_rdata;
      @(posedge clk);
      #DRIVE;
      waited++;
    end while (!fired && waited < WAIT_LIMIT);
    if (!fired)
      $error("no read data for 0x%03h in %0d cycles", address, WAIT_LIMIT);
  endtask

  // STIMULUS
  initial begin
    logic [31:0] value;
    int sent;
    int waited;
    logic fired;

    // Minimum reset: two clk edges with rst_n low
    repeat (2) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] !== 1'b0)
        $display("after edge %0d: %s is %b at the end of reset, not 0", edges, CONTROL_NAMES[i], controls[i]);
    end
    if (controls !== '0)
      $error("control outputs not low at the end of the minimum reset");
    rst_n = 1'b1;

    // Idle, then enable and read the identifier
    repeat (IDLE) @(posedge clk);
    #DRIVE;
    csr_write(12'h004, 32'h1);
    csr_read(12'h000, value);
    if (value !== 32'h4C4D_4601)
      $error("ID reads %h", value);

    // A short job on the stream
    sent = 0;
    waited = 0;
    while (sent < BEATS && waited < BEATS * WAIT_LIMIT) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = sent == BEATS - 1;
      @(negedge clk);
      fired = s_axis_tready === 1'b1;
      @(posedge clk);
      #DRIVE;
      waited++;
      if (fired)
        sent++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (sent < BEATS)
      $error("stream took %0d of %0d beats", sent, BEATS);

    // Drain, with a counter read at the end
    repeat (DRAIN) @(posedge clk);
    #DRIVE;
    csr_read(12'h100, value);
    if (value !== BEATS)
      $error("BEATS counter reads %0d, expected %0d", value, BEATS);

    $display("%0d edges, %0d reads and %0d write bursts answered", edges, reads, writes);
    if (unknown > 0)
      $error("XPROP FAIL: %0d unknown control outputs", unknown);
    else
      $display("XPROP PASS: %0d control outputs known in every cycle after reset", CONTROLS);
    $finish;
  end

endmodule
