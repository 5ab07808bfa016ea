`timescale 1ns/1ps

module lmf_ctx_tb;
  import lmf_pkg::LANES;

  // SIZES AND MAP
  localparam int CONTEXTS = 256;
  localparam int ROUNDS = 3;
  localparam int COUNTERS = 22;
  localparam int BEATS = 0;
  localparam int JOBS = 1;
  localparam int ANCHORS = 2;                  // 2 to 4, one per scale
  localparam int CTX_FULL = 7;
  localparam int BANKQ_FULL = 8;
  localparam int BUCKET_READS = 9;
  localparam int SLOT_FULL = 10;
  localparam int WRITE_BACKS = 18;
  localparam bit [31:0] ID_VALUE = 32'h4C4D_4601;
  localparam bit [39:0] TABLE_BASE [3] = '{40'h01_0000_0000, 40'h01_0100_0000, 40'h01_0200_0000};
  localparam bit [39:0] HIST_BASE = 40'h02_0000_0000;
  localparam bit [31:0] HIST_MASK = 32'h0000_FFFF;
  localparam bit [23:0] INDEX_MASK = 24'h000FFF;
  localparam int READ_LATENCY = 24;
  localparam int READY_PERMILLE = 750;
  localparam int CHURN_ANCHORS = 2500;
  localparam int CHURN_HIGH = 240;
  localparam int CHURN_LOW = 120;
  localparam int CHURN_SPREAD = 800;
  localparam int CHURN_FILL = 15;              // arready per mille
  localparam int CHURN_DRAIN = 30;
  localparam longint WATCHDOG_EDGES = 400000;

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
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR edge %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // RANDOM NUMBERS
  bit [63:0] data_state = 64'h1;
  bit [63:0] timing_state = 64'h2;

  function automatic bit [63:0] step(bit [63:0] state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state;
  endfunction

  function automatic bit [63:0] next_data();
    data_state = step(data_state);
    return data_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic bit chance(int percent);
    bit [63:0] value;
    timing_state = step(timing_state);
    value = timing_state * 64'h2545_F491_4F6C_DD1D;
    return int'(value[63:57]) % 100 < percent;
  endfunction

  function automatic int pick(int range);
    bit [63:0] value;
    timing_state = step(timing_state);
    value = timing_state * 64'h2545_F491_4F6C_DD1D;
    return int'(value[63:33]) % range;
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // STREAM SOURCE
  bit stream_on = 0;
  bit stream_stop = 0;
  longint beats_accepted = 0;
  byte unsigned ring [65536];

  function automatic void stream_edge();
    bit [63:0] beat;
    longint position;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_accepted++;
      if (s_axis_tlast === 1'b1)
        stream_on = 0;
    end
    else if (s_axis_tvalid === 1'b1)
      return;

    // history ring first, then the beat
    if (stream_on) begin
      beat = next_data();
      position = 8 * beats_accepted;
      for (int k = 0; k < 8; k++)
        ring[16'(position + longint'(k))] = beat[8 * k +: 8];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat;
      s_axis_tlast <= stream_stop;
    end
    else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  endfunction

  // MEMORY
  typedef struct {
    bit [9:0] id;
    bit [39:0] address;
    bit [7:0] length;
    longint due;
  } burst_t;

  typedef struct {
    bit [39:0] address;
    bit [511:0] data;
  } bucket_t;

  bit [255:0] lines [bit [39:0]];
  burst_t reads [$];
  int read_burst = -1;
  int read_beat = 0;
  bit [511:0] read_bucket;
  bucket_t returned [$];
  bit hold_reads = 0;
  int ar_permille = READY_PERMILLE;
  int read_spread = 0;
  int bucket_reads = 0;                        // since reset
  int bucket_returns = 0;
  bit context_busy [CONTEXTS];
  int context_reads [CONTEXTS];
  int round_reads = 0;
  int round_fetches = 0;
  bit ar_waiting = 0;
  logic [62:0] ar_held;

  bit [39:0] aw_queue [$];
  bit [511:0] w_queue [$];
  bit [255:0] w_first;
  int w_beat = 0;
  int b_owed = 0;
  int round_writes = 0;

  function automatic bit in_table(bit [39:0] address);
    for (int s = 0; s < 3; s++)
      if (address >= TABLE_BASE[s] && address < TABLE_BASE[s] + 40'(64) * (40'(INDEX_MASK) + 40'd1))
        return 1;
    return 0;
  endfunction

  function automatic void accept_read();
    burst_t burst;
    bit [7:0] context_number;
    if (m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'd1 || m_axi_araddr[4:0] !== 5'd0)
      fail($sformatf("read %03h at %010h: arsize %0d arburst %0d, expected 32-byte aligned INCR beats",
                     m_axi_arid, m_axi_araddr, m_axi_arsize, m_axi_arburst));
    if (32'(m_axi_araddr[11:0]) + 32 * (32'(m_axi_arlen) + 1) > 4096)
      fail($sformatf("read %03h at %010h of %0d beats crosses a 4 KB boundary", m_axi_arid, m_axi_araddr, m_axi_arlen + 1));
    burst.id = m_axi_arid;
    burst.address = m_axi_araddr;
    burst.length = m_axi_arlen;
    burst.due = cycle + longint'(READ_LATENCY);
    if (m_axi_arid[9:8] == 2'd0 && read_spread > 0)
      burst.due += longint'(pick(read_spread));

    // bursts of one ID keep their order
    foreach (reads[i])
      if (reads[i].id == burst.id && reads[i].due > burst.due)
        burst.due = reads[i].due;
    reads.push_back(burst);

    // bucket read or fetch
    case (m_axi_arid[9:8])
      2'd0: begin
        context_number = m_axi_arid[7:0];
        if (m_axi_arlen !== 8'd1 || m_axi_araddr[5:0] !== 6'd0 || !in_table(m_axi_araddr))
          fail($sformatf("bucket read of context %0d at %010h with arlen %0d is not a 64-byte line of a table",
                         context_number, m_axi_araddr, m_axi_arlen));
        if (context_busy[context_number])
          fail($sformatf("bucket read of context %0d while its previous bucket has not returned", context_number));
        context_busy[context_number] = 1;
        context_reads[context_number]++;
        round_reads++;
        bucket_reads++;
      end
      2'd1: begin
        if (m_axi_arid[7:3] !== 5'd0 || m_axi_arlen > 8'd7 || m_axi_araddr < HIST_BASE ||
            m_axi_araddr + 40'd32 * (40'(m_axi_arlen) + 40'd1) > HIST_BASE + 40'(HIST_MASK) + 40'd1)
          fail($sformatf("fetch %03h at %010h of %0d beats lies outside the ring", m_axi_arid, m_axi_araddr, m_axi_arlen + 1));
        round_fetches++;
      end
      default:
        fail($sformatf("read with unknown kind %0d in arid %03h", m_axi_arid[9:8], m_axi_arid));
    endcase
  endfunction

  function automatic bit [255:0] read_data(burst_t burst, int beat);
    bit [39:0] address;
    bit [255:0] data;
    address = burst.address + 40'(32 * beat);
    if (burst.id[9:8] == 2'd1) begin
      for (int k = 0; k < 32; k++)
        data[8 * k +: 8] = ring[16'(address - HIST_BASE + 40'(k))];
      return data;
    end
    return lines.exists(address) ? lines[address] : '0;
  endfunction

  // Bursts of different IDs may return in any order (interface, Memory
  // port). The earliest due burst goes next, the first issued among equals.
  function automatic int next_burst();
    int found;
    found = -1;
    foreach (reads[i])
      if (reads[i].due <= cycle && (found < 0 || reads[i].due < reads[found].due))
        found = i;
    return found;
  endfunction

  function automatic void read_edge();
    bit taken;
    bucket_t bucket;

    // AR holds until taken
    if (ar_waiting && (m_axi_arvalid !== 1'b1 || {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst} !== ar_held))
      fail($sformatf("AR request %03h at %010h changed or dropped before arready took it", ar_held[22:13], ar_held[62:23]));
    ar_waiting = 0;
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
      accept_read();
    else if (m_axi_arvalid === 1'b1) begin
      ar_waiting = 1;
      ar_held = {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    end
    m_axi_arready <= !hold_reads && pick(1000) < ar_permille;

    // R beats, one burst at a time
    taken = m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1;
    if (taken) begin
      if (reads[read_burst].id[9:8] == 2'd0)
        read_bucket[256 * read_beat +: 256] = m_axi_rdata;
      read_beat++;
      if (m_axi_rlast === 1'b1) begin
        if (reads[read_burst].id[9:8] == 2'd0) begin
          context_busy[reads[read_burst].id[7:0]] = 0;
          bucket.address = reads[read_burst].address;
          bucket.data = read_bucket;
          returned.push_back(bucket);
          bucket_returns++;
        end
        reads.delete(read_burst);
        read_burst = -1;
        read_beat = 0;
      end
    end
    if (m_axi_rvalid === 1'b1 && !taken)
      return;
    if (read_burst < 0)
      read_burst = next_burst();
    if (read_burst >= 0 && chance(90)) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= reads[read_burst].id;
      m_axi_rdata <= read_data(reads[read_burst], read_beat);
      m_axi_rlast <= read_beat == int'(reads[read_burst].length);
    end
    else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end
  endfunction

  // The written bucket is a returned one shifted down by an entry, with the
  // new anchor in entry 0. It is matched by data as well as by line, because
  // a returned bucket dropped as SLOT_FULL leaves no write, and a later read
  // of the same line may have seen another write.
  function automatic void complete_write(bit [39:0] address, bit [511:0] data);
    int found;
    bit [39:0] position;
    found = -1;
    for (int i = 0; i < returned.size() && found < 0; i++)
      if (returned[i].address == address && returned[i].data[447:0] == data[511:64])
        found = i;
    if (found < 0)
      fail($sformatf("bucket write at %010h: no returned read of that line holds its entries 1 to 7 in entries 0 to 6", address));
    else
      returned.delete(found);
    position = data[39:0];
    if (position == 0 || longint'(position) >= 8 * beats_accepted)
      fail($sformatf("bucket write at %010h: entry 0 holds position %0d, %0d bytes accepted", address, position, 8 * beats_accepted));
    lines[address] = data[255:0];
    lines[address + 40'd32] = data[511:256];
    round_writes++;
    b_owed++;
  endfunction

  function automatic void write_edge();
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
      if (m_axi_awid !== 10'd0 || m_axi_awlen !== 8'd1 || m_axi_awsize !== 3'd5 || m_axi_awburst !== 2'd1 ||
          m_axi_awaddr[5:0] !== 6'd0)
        fail($sformatf("write at %010h: awid %0d awlen %0d awsize %0d awburst %0d, expected one 64-byte line with ID 0",
                       m_axi_awaddr, m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst));
      aw_queue.push_back(m_axi_awaddr);
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
      if (m_axi_wstrb !== '1)
        fail($sformatf("write beat with wstrb %08h", m_axi_wstrb));
      if (m_axi_wlast !== (w_beat == 1))
        fail($sformatf("write beat %0d with wlast %b", w_beat, m_axi_wlast));
      if (w_beat == 0)
        w_first = m_axi_wdata;
      else
        w_queue.push_back({m_axi_wdata, w_first});
      w_beat = (m_axi_wlast === 1'b1) ? 0 : w_beat + 1;
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0)
      complete_write(aw_queue.pop_front(), w_queue.pop_front());
    m_axi_awready <= chance(80);
    m_axi_wready <= chance(80);

    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1)
      b_owed--;
    m_axi_bvalid <= b_owed > 0;
  endfunction

  // MATCH SINK
  int job_words = 0;
  longint job_end_position = 0;
  int match_words = 0;

  function automatic void match_edge();
    if (match_valid === 1'b1 && match_ready === 1'b1) begin
      if (match_data[127:95] !== '0)
        fail($sformatf("match word %032h: bits 127 to 95 must be 0", match_data));
      if (match_data[92:80] == 13'd0) begin
        if (match_data[94:40] !== '0)
          fail($sformatf("job-end word %032h: offset and scale must be 0", match_data));
        job_words++;
        job_end_position = longint'(match_data[39:0]);
      end
      else
        match_words++;
    end
    match_ready <= 1'b1;
  endfunction

  // CSR MASTER
  // The port is driven and sampled only at clk edges that are clk_csr edges,
  // which are those that end a cycle with csr_phase high. A task posts one
  // access at a time and waits for it here.
  bit csr_busy = 0;
  bit csr_is_write = 0;
  bit [11:0] csr_address = '0;
  bit [31:0] csr_data = '0;
  int csr_state = 0;
  int csr_wait = 0;

  function automatic void csr_edge();
    case (csr_state)
      0: if (csr_busy) begin
        if (csr_is_write) begin
          s_axil_awaddr <= csr_address;
          s_axil_wdata <= csr_data;
          s_axil_wstrb <= 4'hF;
          s_axil_awvalid <= 1'b1;
          s_axil_wvalid <= 1'b1;
        end
        else begin
          s_axil_araddr <= csr_address;
          s_axil_arvalid <= 1'b1;
        end
        csr_state = 1;
        csr_wait = 0;
      end
      1: begin
        csr_wait++;
        if (csr_is_write ? (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) : s_axil_arready === 1'b1) begin
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
          csr_state = 2;
          csr_wait = 0;
        end
        else if (csr_wait > 40) begin
          fail($sformatf("CSR access to %03h: not accepted within 40 clk_csr cycles", csr_address));
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
          s_axil_arvalid <= 1'b0;
          csr_state = 0;
          csr_busy = 0;
        end
      end
      default: begin
        csr_wait++;
        if (csr_is_write && s_axil_bvalid === 1'b1) begin
          if (s_axil_bresp !== 2'd0)
            fail($sformatf("CSR write to %03h: response %0d, expected OKAY", csr_address, s_axil_bresp));
          csr_state = 0;
          csr_busy = 0;
        end
        else if (!csr_is_write && s_axil_rvalid === 1'b1) begin
          if (s_axil_rresp !== 2'd0 || $isunknown(s_axil_rdata))
            fail($sformatf("CSR read of %03h: response %0d, data %08h", csr_address, s_axil_rresp, s_axil_rdata));
          csr_data = s_axil_rdata;
          csr_state = 0;
          csr_busy = 0;
        end
        else if (csr_wait > 40) begin
          fail($sformatf("CSR access to %03h: no response within 40 clk_csr cycles", csr_address));
          csr_state = 0;
          csr_busy = 0;
        end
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

  task automatic csr_read(bit [11:0] address, output bit [31:0] data);
    csr_access(0, address, '0, data);
  endtask

  // MAIN EDGE
  // rst_n is sampled low at the first five edges.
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
      if (csr_phase === 1'b1)
        csr_edge();
    end
    cycle <= cycle + 1;
  end

  task automatic read_counters(output int values [COUNTERS]);
    bit [31:0] value;
    for (int n = 0; n < COUNTERS; n++) begin
      csr_read(12'h100 + 12'(4 * n), value);
      values[n] = int'(value);
    end
  endtask

  // SET-UP
  task automatic configure();
    bit [31:0] value;
    csr_read(12'h000, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    for (int s = 0; s < 3; s++) begin
      csr_write(12'h020 + 12'(8 * s), TABLE_BASE[s][31:0]);
      csr_write(12'h024 + 12'(8 * s), {24'b0, TABLE_BASE[s][39:32]});
      csr_write(12'h040 + 12'(4 * s), {8'b0, INDEX_MASK});
    end
    csr_write(12'h010, HIST_BASE[31:0]);
    csr_write(12'h014, {24'b0, HIST_BASE[39:32]});
    csr_write(12'h018, HIST_MASK);
    csr_write(12'h00C, 32'd13);
    csr_write(12'h008, 32'd4);
    csr_write(12'h004, 32'd1);
  endtask

  function automatic int anchor_sum(int values [COUNTERS]);
    return values[ANCHORS] + values[ANCHORS + 1] + values[ANCHORS + 2];
  endfunction

  task automatic read_anchors(output int total);
    bit [31:0] value;
    total = 0;
    for (int s = 0; s < 3; s++) begin
      csr_read(12'h100 + 12'(4 * (ANCHORS + s)), value);
      total += int'(value);
    end
  endtask

  // CHURN
  // Bucket reads return out of order after a spread of latencies, and
  // arready runs at a low duty that is changed whenever the contexts in
  // flight leave the band from CHURN_LOW to CHURN_HIGH. Contexts are thus
  // freed in a mixed order while new ones are allocated.
  task automatic churn_contexts(int round);
    int first;
    int total;
    int in_flight;
    int lowest;
    int highest;
    int spells;
    bit filling;

    read_anchors(first);
    read_spread = CHURN_SPREAD;
    hold_reads = 0;
    filling = 1;
    ar_permille = pick(CHURN_FILL);
    lowest = CONTEXTS;
    highest = 0;
    spells = 1;
    do begin
      repeat (64) @(posedge clk);
      read_anchors(total);

      // The counters lag the returns, so this count is never above the true one.
      in_flight = total - bucket_returns;
      if (in_flight > CONTEXTS)
        fail($sformatf("round %0d: %0d anchors admitted and %0d buckets returned since reset, more than %0d contexts",
                       round, total, bucket_returns, CONTEXTS));

      // band, once the first fill is past
      if (total - first > 2 * CONTEXTS) begin
        lowest = in_flight < lowest ? in_flight : lowest;
        highest = in_flight > highest ? in_flight : highest;
      end

      // next spell
      if (filling && in_flight >= CHURN_HIGH) begin
        filling = 0;
        ar_permille = CHURN_DRAIN + pick(CHURN_DRAIN);
        spells++;
      end
      else if (!filling && in_flight <= CHURN_LOW) begin
        filling = 1;
        ar_permille = pick(CHURN_FILL);
        spells++;
      end
    end while (total - first < CHURN_ANCHORS);
    read_spread = 0;
    ar_permille = READY_PERMILLE;
    $display("round %0d: %0d anchors admitted in %0d spells of churn, %0d to %0d contexts in flight", round,
             total - first, spells, lowest, highest);
  endtask

  // ONE FILL
  // AR is held off once every returned bucket has been handled, so no
  // context is freed after that. Exactly 256 contexts must then be in flight
  // at the first CTX_FULL drop, each one an admitted anchor whose bucket read
  // has not been taken, and releasing AR must give one bucket read for each
  // of the 256 context numbers.
  task automatic fill_contexts(int round, bit churn);
    int start [COUNTERS];
    int hold [COUNTERS];
    int finish [COUNTERS];
    bit [31:0] value;
    bit [31:0] baseline;
    int polls;
    int admitted;
    int in_flight;
    int held_reads;
    int quiet;
    int count;
    longint round_beats;

    read_counters(start);
    round_beats = beats_accepted;
    round_reads = 0;
    round_fetches = 0;
    round_writes = 0;

    // stream, with churn first
    stream_stop = 0;
    stream_on = 1;
    if (churn)
      churn_contexts(round);

    // hold AR until the returned buckets are handled
    hold_reads = 1;
    quiet = 0;
    count = 0;
    while (quiet < 128 && count < 20000) begin
      @(posedge clk);
      count++;
      if (reads.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && b_owed == 0 &&
          m_axi_awvalid !== 1'b1 && m_axi_wvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (count >= 20000)
      fail($sformatf("round %0d: %0d reads still outstanding 20000 edges after AR was held", round, reads.size()));
    held_reads = round_reads;
    for (int c = 0; c < CONTEXTS; c++)
      context_reads[c] = 0;

    // stream until CTX_FULL counts
    csr_read(12'h100 + 12'(4 * CTX_FULL), baseline);
    polls = 0;
    do begin
      repeat (64) @(posedge clk);
      csr_read(12'h100 + 12'(4 * CTX_FULL), value);
      polls++;
    end while (value == baseline && polls < 1000);
    stream_stop = 1;
    count = 0;
    while (stream_on && count < 1000) begin
      @(posedge clk);
      count++;
    end
    if (polls >= 1000 || stream_on) begin
      fail($sformatf("round %0d: CTX_FULL did not count within %0d beats with AR held", round, beats_accepted - round_beats));
      return;
    end

    // hold state
    repeat (200) @(posedge clk);
    if (m_axi_arvalid !== 1'b1)
      fail($sformatf("round %0d: no bucket read waits on AR while arready is held low", round));
    read_counters(hold);
    admitted = anchor_sum(hold) - anchor_sum(start);
    in_flight = anchor_sum(hold) - bucket_reads;
    $display("round %0d: %0d beats, %0d anchors admitted, %0d in flight, %0d CTX_FULL and %0d BANKQ_FULL drops with AR held",
             round, beats_accepted - round_beats, admitted, in_flight, hold[CTX_FULL] - baseline,
             hold[BANKQ_FULL] - start[BANKQ_FULL]);
    if (in_flight != CONTEXTS)
      fail($sformatf("round %0d: %0d anchors admitted and %0d bucket reads taken since reset leave %0d contexts in flight at CTX_FULL, expected %0d",
                     round, anchor_sum(hold), bucket_reads, in_flight, CONTEXTS));
    if (hold[BUCKET_READS] - start[BUCKET_READS] != round_reads || round_reads != held_reads)
      fail($sformatf("round %0d: %0d bucket reads counted and %0d seen with arready low", round,
                     hold[BUCKET_READS] - start[BUCKET_READS] - held_reads, round_reads - held_reads));

    // release AR and drain
    hold_reads = 0;
    quiet = 0;
    count = 0;
    while (quiet < 64 && count < 20000) begin
      @(posedge clk);
      count++;
      if (job_words == round && reads.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && b_owed == 0 &&
          m_axi_arvalid !== 1'b1 && m_axi_awvalid !== 1'b1 && m_axi_wvalid !== 1'b1 && match_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (count >= 20000)
      fail($sformatf("round %0d: not drained within 20000 edges: %0d job-end words, %0d reads outstanding",
                     round, job_words, reads.size()));
    read_counters(finish);

    // contexts seen on AR
    if (round_reads - held_reads != CONTEXTS)
      fail($sformatf("round %0d: %0d bucket reads after AR was released, expected %0d", round, round_reads - held_reads, CONTEXTS));
    for (int c = 0; c < CONTEXTS; c++)
      if (context_reads[c] != 1)
        fail($sformatf("round %0d: context %0d carried %0d bucket reads, expected 1", round, c, context_reads[c]));

    // counters against the ports
    if (finish[BUCKET_READS] - start[BUCKET_READS] != round_reads)
      fail($sformatf("round %0d: BUCKET_READS counted %0d, %0d seen", round, finish[BUCKET_READS] - start[BUCKET_READS], round_reads));
    if (finish[WRITE_BACKS] - start[WRITE_BACKS] != round_writes)
      fail($sformatf("round %0d: WRITE_BACKS counted %0d, %0d seen", round, finish[WRITE_BACKS] - start[WRITE_BACKS], round_writes));
    if (round_writes + finish[SLOT_FULL] - start[SLOT_FULL] != round_reads)
      fail($sformatf("round %0d: %0d bucket writes and %0d SLOT_FULL for %0d bucket reads", round, round_writes,
                     finish[SLOT_FULL] - start[SLOT_FULL], round_reads));
    if (finish[BEATS] - start[BEATS] != int'(beats_accepted - round_beats))
      fail($sformatf("round %0d: BEATS counted %0d, %0d accepted", round, finish[BEATS] - start[BEATS], beats_accepted - round_beats));
    if (finish[JOBS] - start[JOBS] != 1)
      fail($sformatf("round %0d: JOBS counted %0d, expected 1", round, finish[JOBS] - start[JOBS]));
    if (job_end_position != 8 * beats_accepted)
      fail($sformatf("round %0d: job-end word at position %0d, expected %0d", round, job_end_position, 8 * beats_accepted));
    $display("round %0d: %0d bucket reads, %0d fetches, %0d bucket writes, %0d matches", round, round_reads, round_fetches,
             round_writes, match_words);
  endtask

  // RUN
  initial begin
    bit [63:0] seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    data_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    timing_state = seed ^ 64'hC2B2_AE3D_27D4_EB4F;
    $display("run contexts seed %0d lanes %0d", seed, LANES);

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
    foreach (context_busy[c])
      context_busy[c] = 0;

    while (cycle < 10)
      @(posedge clk);

    configure();
    for (int round = 1; round <= ROUNDS; round++)
      fill_contexts(round, round == ROUNDS);
    finish_run();
  end

endmodule
