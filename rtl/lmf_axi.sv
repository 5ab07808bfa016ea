// Memory port: read arbitration, read data steering and bucket write-backs.
module lmf_axi
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MEMORY PORT
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [AXI_ID_W-1:0] m_axi_arid,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  input  logic [AXI_ID_W-1:0] m_axi_rid,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [AXI_ADDR_W-1:0] m_axi_awaddr,
  output logic [AXI_ID_W-1:0] m_axi_awid,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [AXI_DATA_W-1:0] m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_W-1:0] m_axi_bid,     // every write uses ID 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] m_axi_bresp,

  // BUCKET READS
  input  logic bucket_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0] bucket_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CTX_W-1:0] bucket_req_ctx,
  output logic bucket_req_ready,
  output logic ar_credit_return,

  // FETCHES
  input  logic fetch_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0] fetch_req_addr,
  input  logic [7:0] fetch_req_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENGINE_W-1:0] fetch_req_engine,
  output logic fetch_req_ready,

  // READ DATA
  output logic bucket_beat_valid,
  output logic [CTX_W-1:0] bucket_beat_ctx,
  output logic bucket_beat_last,
  output logic [AXI_DATA_W-1:0] bucket_beat_data,
  input  logic bucket_ready,
  output logic fetch_beat_valid,
  output logic [ENGINE_W-1:0] fetch_beat_engine,
  output logic fetch_beat_last,
  output logic [AXI_DATA_W-1:0] fetch_beat_data,
  input  logic fetch_ready,

  // WRITE-BACKS
  input  logic wb_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0] wb_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2*AXI_DATA_W-1:0] wb_req_data,
  output logic wb_req_ready,

  // EVENTS
  output logic [4:0] event_bucket_reads,
  output logic [4:0] event_write_backs,
  output logic [4:0] event_resp_errors
);

  localparam int AR_LINE_LSB = 5;             // 32-byte beats
  localparam int AW_LINE_LSB = 6;             // 64-byte buckets

  logic ar_valid;
  logic [AXI_ADDR_W-1:AR_LINE_LSB] ar_line;
  logic [8:0] ar_id;                          // bit 8 is the fetch kind
  logic [2:0] ar_len;
  logic ar_free;
  logic fetch_take;
  logic bucket_take;

  logic r_take;
  logic r_error;
  logic beat_last;
  logic [CTX_W-1:0] beat_id;
  logic [AXI_DATA_W-1:0] beat_data;

  logic aw_valid;
  logic [AXI_ADDR_W-1:AW_LINE_LSB] aw_line;
  logic aw_clear;
  logic wb_full;                              // buffer holds a write-back not yet in W
  logic wb_half;                              // its low beat has gone to W
  logic [2*AXI_DATA_W-1:0] wb_data;
  logic w_valid;
  logic w_last;
  logic [AXI_DATA_W-1:0] w_data;
  logic w_advance;
  logic w_load;
  logic b_take;
  logic b_error;

  // AR ARBITRATION
  // A fetch is taken only into an empty AR register, so that its ready
  // comes from a register. A waiting fetch holds bucket reads back, and it
  // wins at the latest one cycle after AR drains.
  assign ar_free = !ar_valid || m_axi_arready;
  assign fetch_req_ready = !ar_valid;
  assign bucket_req_ready = ar_free && !fetch_req_valid;
  assign fetch_take = fetch_req_valid && !ar_valid;
  assign bucket_take = bucket_req_valid && bucket_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_valid <= 1'b0;
    else if (fetch_take || bucket_take)
      ar_valid <= 1'b1;
    else if (m_axi_arready)
      ar_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      ar_line <= fetch_req_addr[AXI_ADDR_W-1:AR_LINE_LSB];
      ar_id <= {1'b1, 5'b00000, fetch_req_engine};
      ar_len <= fetch_req_len[2:0];
    end else if (bucket_take) begin
      ar_line <= bucket_req_addr[AXI_ADDR_W-1:AR_LINE_LSB];
      ar_id <= {1'b0, bucket_req_ctx};
      ar_len <= 3'd1;
    end
  end

  // A bucket read's credit goes back on the edge after it leaves.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_credit_return <= 1'b0;
    else
      ar_credit_return <= ar_valid && m_axi_arready && !ar_id[8];
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_araddr = {ar_line, 5'b00000};
  assign m_axi_arid = {1'b0, ar_id};
  assign m_axi_arlen = {5'b00000, ar_len};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign event_bucket_reads = {4'b0000, ar_credit_return};

  // READ DATA
  // Ready is registered from both sinks, so a sink that lowers its ready
  // still gets the beats taken on this edge and the next.
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_rready <= 1'b0;
    else
      m_axi_rready <= bucket_ready && fetch_ready;
  end

  assign r_take = m_axi_rvalid && m_axi_rready;
  assign r_error = r_take && m_axi_rresp != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_beat_valid <= 1'b0;
      fetch_beat_valid <= 1'b0;
    end else begin
      bucket_beat_valid <= r_take && m_axi_rid[9:8] == ID_BUCKET;
      fetch_beat_valid <= r_take && m_axi_rid[9:8] == ID_FETCH;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      beat_last <= m_axi_rlast;
      beat_id <= m_axi_rid[CTX_W-1:0];
      beat_data <= m_axi_rdata;
    end
  end

  assign bucket_beat_ctx = beat_id;
  assign bucket_beat_last = beat_last;
  assign bucket_beat_data = beat_data;
  assign fetch_beat_engine = beat_id[ENGINE_W-1:0];
  assign fetch_beat_last = beat_last;
  assign fetch_beat_data = beat_data;

  // WRITE ADDRESS
  // A new write-back is taken once the last one's address has left and
  // its high beat has moved to W.
  assign wb_req_ready = !aw_valid && !wb_full;
  assign aw_clear = !aw_valid || m_axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_valid <= 1'b0;
    else if (wb_req_valid && wb_req_ready)
      aw_valid <= 1'b1;
    else if (m_axi_awready)
      aw_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (wb_req_valid && wb_req_ready) begin
      aw_line <= wb_req_addr[AXI_ADDR_W-1:AW_LINE_LSB];
      wb_data <= wb_req_data;
    end
  end

  assign m_axi_awvalid = aw_valid;
  assign m_axi_awaddr = {aw_line, 6'b000000};
  assign m_axi_awid = '0;
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;

  // WRITE DATA
  // The low beat enters W on the edge its address leaves, never before,
  // so no W beat can be taken ahead of its AW.
  assign w_advance = !w_valid || m_axi_wready;
  assign w_load = w_advance && wb_full && aw_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_full <= 1'b0;
      wb_half <= 1'b0;
      w_valid <= 1'b0;
      w_last <= 1'b0;
    end else begin
      if (wb_req_valid && wb_req_ready)
        wb_full <= 1'b1;
      else if (w_load && wb_half)
        wb_full <= 1'b0;
      if (w_load)
        wb_half <= !wb_half;
      if (w_load) begin
        w_valid <= 1'b1;
        w_last <= wb_half;
      end else if (w_advance) begin
        w_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load)
      w_data <= wb_half ? wb_data[2*AXI_DATA_W-1:AXI_DATA_W] : wb_data[AXI_DATA_W-1:0];
  end

  assign m_axi_wvalid = w_valid;
  assign m_axi_wdata = w_data;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = w_last;

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_bready <= 1'b0;
    else
      m_axi_bready <= 1'b1;
  end

  assign b_take = m_axi_bvalid && m_axi_bready;
  assign b_error = b_take && m_axi_bresp != 2'b00;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_backs <= '0;
      event_resp_errors <= '0;
    end else begin
      event_write_backs <= {4'b0000, aw_valid && m_axi_awready};
      event_resp_errors <= 5'(r_error) + 5'(b_error);
    end
  end

endmodule
