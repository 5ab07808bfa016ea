// Long-range match finder for one DDR5 channel's input stream.
module lmf
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // STREAM IN
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tlast,

  // MATCH OUT
  output logic match_valid,
  input  logic match_ready,
  output logic [127:0] match_data,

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
  input  logic [AXI_ID_W-1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,

  // CSR PORT
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic csr_phase,

  // TEST
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS
  logic clk_csr;

  lmf_clock_div u_clock_div (.*);

  // RESET
  // The units of the clk domain take rst_n one edge late, each from a
  // register of its own, so that each reset tree starts at a register and
  // has a whole period. The divider and the CSRs take rst_n as it is,
  // because the divider's gate must open at once; the CSRs' event counters
  // run on clk and take it from a register too, since rst_n kept its 360 ps
  // input budget and reached their clock gates' enables too late at 625 ps.
  logic reset_counters_n;
  logic reset_ingest_n;
  logic reset_delay_n;
  logic reset_hash_n;
  logic reset_admit_n;
  logic reset_batcher_n;
  logic reset_axi_n;
  logic reset_rank_n;
  logic reset_verify_n;
  logic reset_match_n;

  always_ff @(posedge clk) begin
    reset_ingest_n <= rst_n;
    reset_delay_n <= rst_n;
    reset_hash_n <= rst_n;
    reset_admit_n <= rst_n;
    reset_batcher_n <= rst_n;
    reset_axi_n <= rst_n;
    reset_rank_n <= rst_n;
    reset_verify_n <= rst_n;
    reset_match_n <= rst_n;
    reset_counters_n <= rst_n;
  end

  // CONFIGURATION
  logic config_enable;
  logic [3:0] config_batch;
  logic [5:0] config_bank_shift;
  logic [POS_W-1:0] config_hist_base;
  logic [31:0] config_hist_mask;
  logic [SCALES-1:0][LINE_W-1:0] config_table_base;
  logic [SCALES-1:0][INDEX_W-1:0] config_index_mask;
  logic [COUNTERS-1:0][4:0] events;

  // STREAM AND JOBS
  logic window_valid;
  logic [63:0] window_data;
  logic [POS_W-1:0] window_position;
  logic [POS_W-1:0] newest_position;
  logic job_end_valid;
  logic [JOB_W-1:0] job_end_tag;
  logic [POS_W-1:0] job_end_position;
  logic job_open_valid;
  logic [JOB_W-1:0] job_open_tag;
  logic job_tag_free;
  logic job_closed_valid;
  logic [JOB_W-1:0] job_closed_tag;
  logic [JOB_W-1:0] oldest_job;

  // HASH LANES
  logic [63:0] stream_data;
  logic group_valid;
  logic group_phase;
  logic group_first;
  logic group_last;
  logic [POS_W-1:$clog2(LANES)] group_position;
  logic [JOB_W-1:0] group_job;
  logic [SCALES-1:0][63:0] leave_data;

  // ANCHORS
  logic [1:0] anchor_valid;
  logic [1:0][1:0] anchor_scale;
  logic [1:0][POS_W-1:0] anchor_position;
  logic [1:0][CHECK_W-1:0] anchor_check;
  logic [1:0][INDEX_W-1:0] anchor_index;
  logic [1:0][LINE_W-1:0] anchor_line;
  logic [1:0][POS_W:0] anchor_limit;
  logic [JOB_W-1:0] anchor_job;
  logic anchor_job_last;
  logic [4:0] anchor_overflow;

  // BANK QUEUES AND AR
  logic bankq_write_valid;
  logic [BANK_W-1:0] bankq_write_bank;
  logic [45:0] bankq_write_entry;
  logic [BANKS-1:0] bankq_full;
  logic bucket_req_valid;
  logic [AXI_ADDR_W-1:0] bucket_req_addr;
  logic [CTX_W-1:0] bucket_req_ctx;
  logic bucket_req_ready;
  logic ar_credit_return;

  // CONTEXTS
  logic ctx_read_valid;
  logic [CTX_W-1:0] ctx_read_id;
  logic ctx_read_ready;
  logic ctx_data_valid;
  logic [63:0] ctx_data_word;
  logic [1:0] ctx_data_scale;
  logic [JOB_W-1:0] ctx_data_job;
  logic ctx_free_valid;
  logic [CTX_W-1:0] ctx_free_id;
  logic ctx_alloc_valid;
  logic [JOB_W-1:0] ctx_alloc_job;

  // READ DATA AND WRITE-BACKS
  logic bucket_beat_valid;
  logic [CTX_W-1:0] bucket_beat_ctx;
  logic bucket_beat_last;
  logic [AXI_DATA_W-1:0] bucket_beat_data;
  logic bucket_ready;
  logic fetch_beat_valid;
  logic [ENGINE_W-1:0] fetch_beat_engine;
  logic fetch_beat_last;
  logic [AXI_DATA_W-1:0] fetch_beat_data;
  logic fetch_ready;
  logic fetch_req_valid;
  logic [AXI_ADDR_W-1:0] fetch_req_addr;
  logic [7:0] fetch_req_len;
  logic [ENGINE_W-1:0] fetch_req_engine;
  logic fetch_req_ready;
  logic wb_req_valid;
  logic [AXI_ADDR_W-1:0] wb_req_addr;
  logic [2*AXI_DATA_W-1:0] wb_req_data;
  logic wb_req_ready;

  // CANDIDATES AND RESULTS
  logic cand_valid;
  logic [POS_W-1:0] cand_start;
  logic [POS_W-1:0] cand_offset;
  logic [1:0] cand_scale;
  logic [JOB_W-1:0] cand_job;
  logic cand_take;
  logic rank_done_valid;
  logic [JOB_W-1:0] rank_done_job;
  logic [1:0] rank_done_candidates;
  logic verify_done_valid;
  logic [JOB_W-1:0] verify_done_job;
  logic result_valid;
  logic [127:0] result_word;
  logic [JOB_W-1:0] result_job;
  logic result_ready;

  // EVENTS
  logic [4:0] event_beats;
  logic [4:0] event_jobs;
  logic [4:0] event_anchors0;
  logic [4:0] event_anchors1;
  logic [4:0] event_anchors2;
  logic [4:0] event_anchor_overflow;
  logic [4:0] event_repeat;
  logic [4:0] event_ctx_full;
  logic [4:0] event_bankq_full;
  logic [4:0] event_bucket_reads;
  logic [4:0] event_slot_full;
  logic [4:0] event_candidates;
  logic [4:0] event_pool_full;
  logic [4:0] event_live_drop;
  logic [4:0] event_horizon_drop;
  logic [4:0] event_fetch_beats;
  logic [4:0] event_matches;
  logic [4:0] event_short;
  logic [4:0] event_write_backs;
  logic [4:0] event_resp_errors;
  logic [4:0] event_match_drop;
  logic [4:0] event_horizon_cut;

  // UNITS
  lmf_ingest u_ingest (
    .rst_n(reset_ingest_n),
    .*
  );

  lmf_delay u_delay (
    .rst_n(reset_delay_n),
    .*
  );

  lmf_hash u_hash (
    .rst_n(reset_hash_n),
    .*
  );

  lmf_admit u_admit (
    .rst_n(reset_admit_n),
    .*
  );

  lmf_batcher u_batcher (
    .rst_n(reset_batcher_n),
    .*
  );

  lmf_axi u_axi (
    .rst_n(reset_axi_n),
    .*
  );

  lmf_rank u_rank (
    .rst_n(reset_rank_n),
    .*
  );

  lmf_verify u_verify (
    .rst_n(reset_verify_n),
    .*
  );

  lmf_match_out u_match_out (
    .rst_n(reset_match_n),
    .*
  );

  lmf_csr u_csr (.*);

  // COUNTERS
  assign events[CNT_BEATS] = event_beats;
  assign events[CNT_JOBS] = event_jobs;
  assign events[CNT_ANCHORS + 0] = event_anchors0;
  assign events[CNT_ANCHORS + 1] = event_anchors1;
  assign events[CNT_ANCHORS + 2] = event_anchors2;
  assign events[CNT_ANCHOR_OVERFLOW] = event_anchor_overflow;
  assign events[CNT_REPEAT] = event_repeat;
  assign events[CNT_CTX_FULL] = event_ctx_full;
  assign events[CNT_BANKQ_FULL] = event_bankq_full;
  assign events[CNT_BUCKET_READS] = event_bucket_reads;
  assign events[CNT_SLOT_FULL] = event_slot_full;
  assign events[CNT_CANDIDATES] = event_candidates;
  assign events[CNT_POOL_FULL] = event_pool_full;
  assign events[CNT_LIVE_DROP] = event_live_drop;
  assign events[CNT_HORIZON_DROP] = event_horizon_drop;
  assign events[CNT_FETCH_BEATS] = event_fetch_beats;
  assign events[CNT_MATCHES] = event_matches;
  assign events[CNT_SHORT] = event_short;
  assign events[CNT_WRITE_BACKS] = event_write_backs;
  assign events[CNT_RESP_ERRORS] = event_resp_errors;
  assign events[CNT_MATCH_DROP] = event_match_drop;
  assign events[CNT_HORIZON_CUT] = event_horizon_cut;

  // SCAN
  // The chains are stitched after placement, which replaces these ties.
  assign scan_out = '0;

endmodule
