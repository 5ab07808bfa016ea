`timescale 1ns/1ps

module lmf_wb_tb;
  import lmf_pkg::LANES;
  import lmf_model_pkg::*;

  // SETTINGS
  localparam bit [39:0] TABLE_BASE [SCALES] = '{40'h01_0000_0000, 40'h01_4000_0000, 40'h01_8000_0000};
  localparam bit [39:0] HIST_BASE = 40'h02_0000_0000;
  localparam bit [23:0] INDEX_MASK = 24'hFF_FFFF;
  localparam int BANK_SHIFT = 6;
  localparam longint HOLD_REACH = 65520;       // bytes past the anchor before a held reply goes
  localparam int SLOTS = 64;                   // bucket buffer words
  localparam int RREADY_BOUND = 1;            // the verifier's one-cycle wait
  localparam int DRAIN_EDGES = 40000;
  localparam longint WATCHDOG_EDGES = 600000;

  // CLOCK AND RESET
  real period_ns;
  logic clk;
  logic rst_n;
  longint cycle = 0;

  // DESIGN PORTS
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic s_axis_tlast;
  logic match_valid;
  logic match_ready;
  logic [127:0] match_data;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [39:0] m_axi_araddr;
  logic [9:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [9:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [39:0] m_axi_awaddr;
  logic [9:0] m_axi_awid;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [9:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic csr_phase;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lmf dut (.*);

  // ERRORS
  int errors = 0;
  string first_failure = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%s", first_failure);
    end
    $finish;
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // STREAM SOURCE
  // The source holds its next beat while that beat would take an unanswered
  // bucket read past the interface's 65,536-byte limit, so a read that the
  // block does not take stops the stream instead of breaking the rule.
  lmf_config cfg;
  lmf_epoch stream;
  lmf_random timing;
  int stream_upto = 0;
  int next_beat = 0;
  longint newest = 0;
  longint last_accept_edge = 0;
  longint reach = CONTEXT_SPAN - 1;
  byte unsigned ring [65536];

  function automatic void stream_edge();
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      next_beat++;
      newest += 8;
      last_accept_edge = cycle;
    end
    else if (s_axis_tvalid === 1'b1)
      return;

    // history ring first, then the beat
    if (next_beat < stream_upto && newest + 8 <= source_limit()) begin
      for (int k = 0; k < 8; k++)
        ring[16'(8 * next_beat + k)] = stream.data[8 * next_beat + k];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= stream.beat_data(next_beat);
      s_axis_tlast <= stream.beat_last(next_beat);
    end
    else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  endfunction

  // ANCHOR OF A BUCKET READ
  // A read belongs to the newest anchor of its line that has been accepted
  // and not yet given a read. Lines repeat only in copies at least 4 KiB
  // back, far beyond the few cycles between an anchor and its read.
  int anchors_of_line [bit [39:0]][$];
  bit claimed [];

  function automatic void index_anchors();
    claimed = new[stream.anchors.size()];
    foreach (stream.anchors[i])
      anchors_of_line[stream.anchors[i].line].push_back(i);
  endfunction

  // MEMORY
  typedef struct {
    bit [9:0] id;
    bit [39:0] address;
    int beats;
    longint due;
    longint anchor;
    bit [23:0] check;
    longint distance;                          // bytes past the anchor at the last beat
    bit [511:0] data;
  } burst_t;

  bit [511:0] lines [bit [39:0]];
  burst_t pending [$];
  burst_t current;
  bit current_on = 0;
  int current_beat = 0;
  burst_t returned [$];                        // bucket reads without a write-back yet
  bit hold_to_limit = 0;
  int bucket_latency = 4;
  int fetch_latency = 40;
  int reads_seen = 0;
  int reads_returned = 0;
  int near_limit = 0;
  longint farthest = 0;

  bit hold_aw = 0;
  bit hold_w = 0;
  bit [39:0] aw_queue [$];
  bit [511:0] w_queue [$];
  bit [255:0] w_first;
  int w_beat = 0;
  int b_owed = 0;
  int writes_seen = 0;
  int writes_checked = 0;
  int long_waits = 0;                          // written 65,536 bytes or more after the anchor

  function automatic longint source_limit();
    longint limit;
    limit = 64'h7FFF_FFFF_FFFF;
    foreach (pending[i])
      if (pending[i].id[9:8] == 2'd0 && pending[i].anchor + reach < limit)
        limit = pending[i].anchor + reach;
    if (current_on && current.id[9:8] == 2'd0 && current.anchor + reach < limit)
      limit = current.anchor + reach;
    return limit;
  endfunction

  function automatic void attribute(inout burst_t burst);
    int candidates [$];
    int found;
    found = -1;
    if (anchors_of_line.exists(burst.address))
      candidates = anchors_of_line[burst.address];
    foreach (candidates[k])
      if (!claimed[candidates[k]] && stream.anchors[candidates[k]].position < newest)
        found = candidates[k];
    if (found < 0) begin
      fail($sformatf("bucket read %03h at %010h: no accepted anchor of that line is without a read", burst.id, burst.address));
      burst.anchor = newest - 4096;
      return;
    end
    claimed[found] = 1;
    burst.anchor = stream.anchors[found].position;
    burst.check = stream.anchors[found].check;
  endfunction

  function automatic void accept_read();
    burst_t burst;
    burst.id = m_axi_arid;
    burst.address = m_axi_araddr;
    burst.beats = int'(m_axi_arlen) + 1;
    if (m_axi_arid[9:8] == 2'd0) begin
      if (m_axi_arlen !== 8'd1 || m_axi_araddr[5:0] !== 6'd0 || cfg.scale_of(m_axi_araddr) < 0)
        fail($sformatf("bucket read %03h at %010h with arlen %0d is not a 64-byte line of a table", m_axi_arid, m_axi_araddr, m_axi_arlen));
      burst.due = cycle + 1 + longint'(timing.below(bucket_latency));
      attribute(burst);
      reads_seen++;
    end
    else
      burst.due = cycle + 4 + longint'(timing.below(fetch_latency));
    pending.push_back(burst);
  endfunction

  function automatic bit burst_ready(int i);
    if (pending[i].id[9:8] == 2'd0 && hold_to_limit) begin
      if (newest < pending[i].anchor + HOLD_REACH && next_beat < stream.beats())
        return 0;
    end
    else if (pending[i].due > cycle)
      return 0;
    for (int j = 0; j < i; j++)
      if (pending[j].id == pending[i].id)
        return 0;
    return 1;
  endfunction

  function automatic bit [255:0] beat_data();
    bit [255:0] data;
    bit [39:0] address;
    if (current.id[9:8] == 2'd0)
      return current.data[256 * current_beat +: 256];
    address = current.address - HIST_BASE + 40'(32 * current_beat);
    for (int k = 0; k < 32; k++)
      data[8 * k +: 8] = ring[16'(address + 40'(k))];
    return data;
  endfunction

  function automatic void bucket_returned();
    current.distance = newest - current.anchor;
    if (current.distance >= CONTEXT_SPAN)
      fail($sformatf("stimulus: bucket read for the anchor at %0d returned %0d bytes after it, over the limit", current.anchor, current.distance));
    if (current.distance >= HOLD_REACH)
      near_limit++;
    if (current.distance > farthest)
      farthest = current.distance;
    returned.push_back(current);
    reads_returned++;
  endfunction

  function automatic void read_edge();
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
      accept_read();
    m_axi_arready <= 1'b1;

    // R, one burst at a time, its beats back to back
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
      current_beat++;
      if (current_beat == current.beats) begin
        if (current.id[9:8] == 2'd0)
          bucket_returned();
        current_on = 0;
      end
    end
    else if (m_axi_rvalid === 1'b1)
      return;
    for (int i = 0; i < pending.size() && !current_on; i++)
      if (burst_ready(i)) begin
        current = pending[i];
        pending.delete(i);
        current_on = 1;
        current_beat = 0;
        current.data = lines.exists(current.address) ? lines[current.address] : '0;
      end
    m_axi_rvalid <= current_on;
    m_axi_rlast <= current_on && current_beat == current.beats - 1;
    m_axi_rid <= current.id;
    m_axi_rresp <= 2'd0;
    if (current_on)
      m_axi_rdata <= beat_data();
  endfunction

  // The written bucket must be a returned one moved down by an entry, with
  // its own anchor in entry 0. Reads of one line with equal data may be
  // written in either order.
  function automatic void complete_write(bit [39:0] address, bit [511:0] data);
    int first;
    int own;
    first = -1;
    own = -1;
    foreach (returned[i])
      if (returned[i].address == address && returned[i].data[447:0] == data[511:64]) begin
        if (first < 0)
          first = i;
        if (own < 0 && returned[i].anchor == longint'(data[39:0]) && returned[i].check == data[63:40])
          own = i;
      end
    lines[address] = data;
    writes_checked++;
    if (first >= 0 && newest - returned[first].anchor >= CONTEXT_SPAN)
      long_waits++;
    if (first < 0) begin
      fail($sformatf("write-back to %010h: no returned read of that line holds its entries 1 to 7 in entries 0 to 6", address));
      return;
    end
    if (own < 0) begin
      fail($sformatf("write-back to %010h holds entry 0 = position %0d, check %06h, for the anchor at %0d, check %06h, whose read returned %0d bytes after it (%0d bytes now)",
                     address, data[39:0], data[63:40], returned[first].anchor, returned[first].check,
                     returned[first].distance, newest - returned[first].anchor));
      own = first;
    end
    returned.delete(own);
  endfunction

  function automatic void write_edge();
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
      if (m_axi_awlen !== 8'd1 || m_axi_awid !== 10'd0 || m_axi_awaddr[5:0] !== 6'd0)
        fail($sformatf("write at %010h: awlen %0d awid %0d, expected one 64-byte line with ID 0", m_axi_awaddr, m_axi_awlen, m_axi_awid));
      aw_queue.push_back(m_axi_awaddr);
      writes_seen++;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
      if (m_axi_wlast !== (w_beat == 1))
        fail($sformatf("write beat %0d with wlast %b", w_beat, m_axi_wlast));
      if (w_beat == 0)
        w_first = m_axi_wdata;
      else
        w_queue.push_back({m_axi_wdata, w_first});
      w_beat = 1 - w_beat;
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0)
      complete_write(aw_queue.pop_front(), w_queue.pop_front());
    m_axi_awready <= !hold_aw;
    m_axi_wready <= !hold_w;

    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1)
      b_owed--;
    m_axi_bvalid <= b_owed > 0;
  endfunction

  // RREADY WATCH
  // Only the verifier's one-cycle wait for the local window may hold a
  // waiting beat, so a wait beyond RREADY_BOUND edges is a fault.
  int rready_wait = 0;
  int rready_longest = 0;

  function automatic void rready_edge();
    if (m_axi_rvalid === 1'b1 && m_axi_rready !== 1'b1) begin
      rready_wait++;
      if (rready_wait == RREADY_BOUND + 1)
        fail($sformatf("m_axi_rready low for %0d edges with a %s beat waiting (%0d buckets returned, write channel %s)",
                       rready_wait, current.id[9:8] == 2'd0 ? "bucket" : "fetch", reads_returned,
                       hold_aw || hold_w ? "held" : "free"));
    end
    else
      rready_wait = 0;
    if (rready_wait > rready_longest)
      rready_longest = rready_wait;
  endfunction

  // MATCH SINK
  int job_words = 0;

  function automatic void match_edge();
    if (match_valid === 1'b1 && match_ready === 1'b1 && match_data[92:80] == 13'd0)
      job_words++;
    match_ready <= 1'b1;
  endfunction

  // CSR MASTER
  // The port is driven and sampled only at clk edges that end a cycle with
  // csr_phase high.
  bit csr_busy = 0;
  bit csr_is_write = 0;
  bit [11:0] csr_address = '0;
  bit [31:0] csr_data = '0;
  int csr_state = 0;
  int csr_wait = 0;

  function automatic void csr_edge();
    csr_wait++;
    if (csr_wait > 40 && csr_state != 0) begin
      fail($sformatf("CSR access to %03h: no answer within 40 clk_csr cycles", csr_address));
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      csr_state = 0;
      csr_busy = 0;
    end
    case (csr_state)
      0: if (csr_busy) begin
        s_axil_awaddr <= csr_address;
        s_axil_araddr <= csr_address;
        s_axil_wdata <= csr_data;
        s_axil_wstrb <= 4'hF;
        s_axil_awvalid <= csr_is_write;
        s_axil_wvalid <= csr_is_write;
        s_axil_arvalid <= !csr_is_write;
        csr_state = 1;
        csr_wait = 0;
      end
      1: if (csr_is_write ? s_axil_awready === 1'b1 && s_axil_wready === 1'b1 : s_axil_arready === 1'b1) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
        csr_state = 2;
      end
      default: if (csr_is_write ? s_axil_bvalid === 1'b1 : s_axil_rvalid === 1'b1) begin
        if (!csr_is_write)
          csr_data = s_axil_rdata;
        csr_state = 0;
        csr_busy = 0;
      end
    endcase
  endfunction

  task automatic csr_access(bit is_write, bit [11:0] address, bit [31:0] data_in, output bit [31:0] data_out);
    csr_is_write = is_write;
    csr_address = address;
    csr_data = data_in;
    csr_busy = 1;
    while (csr_busy)
      @(posedge clk);
    data_out = csr_data;
  endtask

  task automatic csr_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    csr_access(1, address, data, unused);
  endtask

  task automatic read_counter(int n, output int value);
    bit [31:0] data;
    csr_access(0, 12'h100 + 12'(4 * n), '0, data);
    value = int'(data);
  endtask

  // MAIN EDGE
  always @(posedge clk) begin
    if (cycle > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: run still going after %0d clk edges", WATCHDOG_EDGES));
      finish_run();
    end
    rst_n <= cycle >= 4;
    if (cycle >= 8) begin
      stream_edge();
      read_edge();
      write_edge();
      match_edge();
      rready_edge();
      if (csr_phase === 1'b1)
        csr_edge();
    end
    cycle <= cycle + 1;
  end

  // STEPS
  task automatic configure();
    for (int s = 0; s < SCALES; s++) begin
      csr_write(12'h020 + 12'(8 * s), TABLE_BASE[s][31:0]);
      csr_write(12'h024 + 12'(8 * s), {24'b0, TABLE_BASE[s][39:32]});
      csr_write(12'h040 + 12'(4 * s), {8'b0, INDEX_MASK});
    end
    csr_write(12'h010, HIST_BASE[31:0]);
    csr_write(12'h014, {24'b0, HIST_BASE[39:32]});
    csr_write(12'h018, 32'h0000_FFFF);
    csr_write(12'h00C, 32'(BANK_SHIFT));
    csr_write(12'h008, 32'd4);
    csr_write(12'h004, 32'd1);
  endtask

  // Sends beats up to a count, and returns early once the source has
  // waited stall_edges for a beat to be taken.
  task automatic send(int beats, int stall_edges);
    stream_upto = beats;
    last_accept_edge = cycle;
    while (next_beat < beats && cycle - last_accept_edge < stall_edges)
      @(posedge clk);
  endtask

  task automatic drain(string what);
    int quiet;
    int count;
    quiet = 0;
    count = 0;
    while (quiet < 64 && count < DRAIN_EDGES) begin
      @(posedge clk);
      count++;
      if (job_words == stream.jobs() && pending.size() == 0 && !current_on && aw_queue.size() == 0 &&
          w_queue.size() == 0 && b_owed == 0 && m_axi_arvalid !== 1'b1 && m_axi_awvalid !== 1'b1 &&
          m_axi_wvalid !== 1'b1 && match_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (count >= DRAIN_EDGES)
      fail($sformatf("%s: not drained within %0d edges: %0d of %0d job-end words, %0d reads and %0d writes outstanding",
                     what, DRAIN_EDGES, job_words, stream.jobs(), pending.size() + current_on, aw_queue.size()));
  endtask

  // Every bucket read is written back once or counted in SLOT_FULL.
  task automatic check_counters();
    int beats;
    int jobs;
    int bucket_reads;
    int slot_full;
    int write_backs;
    read_counter(COUNT_BEATS, beats);
    read_counter(COUNT_JOBS, jobs);
    read_counter(COUNT_BUCKET_READS, bucket_reads);
    read_counter(COUNT_SLOT_FULL, slot_full);
    read_counter(COUNT_WRITE_BACKS, write_backs);
    $display("%0d bytes, %0d bucket reads, %0d returned (%0d at %0d bytes or more, farthest %0d), %0d write-backs (%0d past 65536 bytes), SLOT_FULL %0d, longest rready wait %0d",
             newest, reads_seen, reads_returned, near_limit, HOLD_REACH, farthest, writes_checked, long_waits, slot_full,
             rready_longest);
    if (beats != next_beat || jobs != stream.jobs())
      fail($sformatf("BEATS %0d and JOBS %0d, expected %0d and %0d", beats, jobs, next_beat, stream.jobs()));
    if (bucket_reads != reads_seen || write_backs != writes_seen)
      fail($sformatf("BUCKET_READS %0d and WRITE_BACKS %0d, %0d and %0d seen", bucket_reads, write_backs, reads_seen, writes_seen));
    if (reads_returned != reads_seen)
      fail($sformatf("%0d of %0d bucket reads returned", reads_returned, reads_seen));
    if (writes_seen + slot_full != reads_returned || returned.size() != slot_full)
      fail($sformatf("%0d write-backs and SLOT_FULL %0d for %0d returned bucket reads, %0d of them without a write-back",
                     writes_seen, slot_full, reads_returned, returned.size()));
  endtask

  // TESTS
  // Write channel held from the start under dense scale-0 anchors. Returned
  // buckets beyond the slots must be dropped while the read channel moves.
  task automatic run_hold(string held);
    int slot_full;
    int returned_held;
    hold_aw = held != "w";
    hold_w = held != "aw";
    stream.add_random(3000);
    stream.end_job(0);
    while (stream.data.size() < 3500)
      void'(stream.add_anchor(0, 0));
    stream.add_copy(stream.data.size() - 200, 2000);
    stream.add_random(30);
    stream.end_job(0);
    index_anchors();
    configure();

    send(stream.beats(), 4000);
    repeat (1000) @(posedge clk);
    read_counter(COUNT_SLOT_FULL, slot_full);
    returned_held = reads_returned;
    $display("write channel held (%s): %0d of %0d bucket reads returned, %0d write-backs, SLOT_FULL %0d",
             held, returned_held, reads_seen, writes_checked, slot_full);
    if (returned_held < reads_seen)
      fail($sformatf("%0d of %0d bucket reads not taken while the write channel is held", reads_seen - returned_held, reads_seen));
    if (returned_held - slot_full - writes_checked > SLOTS + 16)
      fail($sformatf("%0d buckets returned while the write channel is held, %0d written back and %0d dropped as SLOT_FULL, more kept than %0d slots",
                     returned_held, writes_checked, slot_full, SLOTS));

    hold_aw = 0;
    hold_w = 0;
    send(stream.beats(), 4000);
    drain("hold");
    check_counters();
  endtask

  // Every bucket reply waits until 65,520 to 65,527 bytes past its anchor
  // have been accepted, and the source waits for it there.
  task automatic run_limit();
    int length;
    longint offset;
    for (int job = 0; job < 4; job++) begin
      while (stream.data.size() < (job + 1) * 51200) begin
        if (stream.data.size() > 8192 && stream.random.chance(40)) begin
          length = stream.random.span(256, 3000);
          offset = stream.random.span(4096, 60000);
          if (offset > stream.data.size())
            offset = stream.data.size();
          stream.add_copy(offset, length);
        end
        else
          stream.add_random(stream.random.span(256, 4096));
      end
      stream.end_job(0);
    end
    index_anchors();
    hold_to_limit = 1;
    reach = HOLD_REACH + 7;
    fetch_latency = 96;
    configure();

    send(stream.beats(), 4000);
    if (next_beat < stream.beats())
      fail($sformatf("limit: stream stopped at byte %0d", newest));
    drain("limit");
    check_counters();
    if (near_limit == 0)
      fail("limit: no bucket read returned near the limit");
  endtask

  // A 4,000-byte job drains, then the write channel is held while a
  // 90,000-byte job streams, so kept buckets wait past 65,536 bytes.
  task automatic run_keep();
    int first_beats;
    stream.add_random(4000);
    stream.end_job(0);
    first_beats = stream.beats();
    stream.add_random(90000);
    stream.end_job(0);
    index_anchors();
    configure();

    send(first_beats, 4000);
    while (job_words < 1)
      @(posedge clk);
    repeat (200) @(posedge clk);
    hold_aw = 1;
    hold_w = 1;
    send(stream.beats(), 2000);
    $display("keep: write channel released after byte %0d of %0d, %0d of %0d bucket reads returned",
             newest, 8 * stream.beats(), reads_returned, reads_seen);
    hold_aw = 0;
    hold_w = 0;
    send(stream.beats(), 4000);
    drain("keep");
    check_counters();
    if (long_waits == 0)
      fail("keep: no bucket was written back 65,536 bytes or more after its anchor");
  endtask

  // RUN
  initial begin
    string test;
    string held;
    bit [63:0] seed;
    if (!$value$plusargs("test=%s", test))
      test = "hold";
    if (!$value$plusargs("held=%s", held))
      held = "both";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("run %s held %s seed %0d lanes %0d", test, held, seed, LANES);
    build_byte_table();
    timing = new(seed ^ 64'hC2B2_AE3D_27D4_EB4F);
    cfg = new();
    cfg.table_base = TABLE_BASE;
    foreach (cfg.index_mask[s])
      cfg.index_mask[s] = INDEX_MASK;
    cfg.bank_shift = BANK_SHIFT;
    cfg.hist_base = HIST_BASE;
    stream = new(cfg, seed, test);

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    match_ready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    while (cycle < 10)
      @(posedge clk);

    case (test)
      "hold": run_hold(held);
      "limit": run_limit();
      "keep": run_keep();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
