// Bank queues of the bucket reads, with the bank picker and the AR skid queue.
module lmf_batcher
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] config_batch,

  // BANK QUEUE WRITES
  input  logic bankq_write_valid,
  input  logic [BANK_W-1:0] bankq_write_bank,
  input  logic [45:0] bankq_write_entry,
  output logic [BANKS-1:0] bankq_full,

  // BUCKET READS
  output logic bucket_req_valid,
  output logic [AXI_ADDR_W-1:0] bucket_req_addr,
  output logic [CTX_W-1:0] bucket_req_ctx,
  input  logic bucket_req_ready,
  input  logic ar_credit_return
);

  localparam int QUEUE_W = 5;
  localparam int REQUEST_W = LINE_W + CTX_W;  // entry bits 45 to 4
  localparam int SKID_W = 2;
  localparam int CLUSTERS = 4;
  localparam int CLUSTER_BANKS = BANKS / CLUSTERS;

  logic grant_valid;
  logic [BANK_W-1:0] grant_bank;

  // Scale and spare bits are stored with the entry but not read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] queue_data [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  logic read_valid;
  logic [BANKS-1:0] read_select;               // bank read on the last edge
  logic [REQUEST_W-1:0] cluster_data [CLUSTERS];
  logic [REQUEST_W-1:0] read_request;

  logic [REQUEST_W-1:0] skid_entry [AR_CREDITS];
  logic [SKID_W-1:0] skid_head;
  logic [SKID_W-1:0] skid_tail;
  logic [SKID_W:0] skid_count;
  logic skid_empty;
  logic skid_push;
  logic skid_pop;
  logic [REQUEST_W-1:0] head_request;

  // PICKER
  lmf_bank_picker u_picker (
    .clk(clk),
    .rst_n(rst_n),
    .config_batch(config_batch),
    .write_valid(bankq_write_valid),
    .write_bank(bankq_write_bank),
    .credit_return(ar_credit_return),
    .bankq_full(bankq_full),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank)
  );

  // BANK QUEUES
  // Each queue keeps its pointers and its read select beside its register
  // file. The read address is captured on the edge after the grant.
  for (genvar i = 0; i < BANKS; i++) begin : g_queue
    logic write_enable;
    logic read_enable;
    logic [QUEUE_W-1:0] write_pointer;
    logic [QUEUE_W-1:0] read_pointer;

    assign write_enable = bankq_write_valid && bankq_write_bank == BANK_W'(i);
    assign read_enable = grant_valid && grant_bank == BANK_W'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (write_enable)
          write_pointer <= write_pointer + 1'b1;
        if (read_enable)
          read_pointer <= read_pointer + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      read_select[i] <= read_enable;
    end

    lmf_mem_rf32x46 u_queue (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_addr(write_pointer),
      .write_data(bankq_write_entry),
      .read_enable(read_enable),
      .read_addr(read_pointer),
      .read_data(queue_data[i])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= grant_valid;
  end

  // Register file output goes through the 8:1 select of its cluster and
  // the 4:1 select at the centre, then straight to the AR register. The
  // selects are one-hot, so each is an AND-OR and a cluster that was not
  // read gives zero.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_data[c] = '0;
      for (int k = 0; k < CLUSTER_BANKS; k++) begin
        if (read_select[c * CLUSTER_BANKS + k])
          cluster_data[c] = cluster_data[c] | queue_data[c * CLUSTER_BANKS + k][45:4];
      end
    end
  end

  always_comb begin
    read_request = '0;
    for (int c = 0; c < CLUSTERS; c++)
      read_request = read_request | cluster_data[c];
  end

  // SKID QUEUE
  // A read that AR cannot take at once waits here. The picker's credits
  // keep it from overflowing.
  assign skid_empty = skid_count == '0;
  assign skid_push = read_valid && !(skid_empty && bucket_req_ready);
  assign skid_pop = !skid_empty && bucket_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push)
        skid_tail <= skid_tail + 1'b1;
      if (skid_pop)
        skid_head <= skid_head + 1'b1;
      if (skid_push && !skid_pop)
        skid_count <= skid_count + 1'b1;
      else if (!skid_push && skid_pop)
        skid_count <= skid_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push)
      skid_entry[skid_tail] <= read_request;
  end

  // REQUEST TO AR
  assign head_request = skid_empty ? read_request : skid_entry[skid_head];
  assign bucket_req_valid = read_valid || !skid_empty;
  assign bucket_req_addr = {head_request[REQUEST_W-1:CTX_W], 6'b000000};
  assign bucket_req_ctx = head_request[CTX_W-1:0];

  // CHECKS
  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n) skid_push |-> skid_count < (SKID_W+1)'(AR_CREDITS) || skid_pop);

endmodule
