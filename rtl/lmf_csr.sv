// AXI4-Lite register slave with the block's configuration and event counters.
module lmf_csr
  import lmf_pkg::*;
(
  input  logic clk,
  input  logic clk_csr,
  input  logic rst_n,
  // rst_n one clk edge late, for the event counters
  input  logic reset_counters_n,

  // AXI4-LITE, ON CLK_CSR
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

  // CONFIGURATION
  output logic config_enable,
  output logic [3:0] config_batch,
  output logic [5:0] config_bank_shift,
  output logic [POS_W-1:0] config_hist_base,
  output logic [31:0] config_hist_mask,
  output logic [SCALES-1:0][LINE_W-1:0] config_table_base,
  output logic [SCALES-1:0][INDEX_W-1:0] config_index_mask,

  // EVENTS, ON CLK
  input  logic [COUNTERS-1:0][4:0] events
);

  // REGISTERS
  logic ctrl_enable;
  logic [3:0] batch;
  logic [5:0] bank_shift;
  logic [31:0] hist_base_lo;
  logic [7:0] hist_base_hi;
  logic [31:0] hist_mask;
  logic [SCALES-1:0][31:0] table_base_lo;
  logic [SCALES-1:0][7:0] table_base_hi;
  logic [SCALES-1:0][INDEX_W-1:0] index_mask;
  logic [COUNTERS-1:0][31:0] counters;

  // WRITE CHANNEL
  logic write_fire;
  logic [31:0] write_bits;
  logic [11:0] write_addr;

  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign write_addr = {s_axil_awaddr[11:2], 2'b00};

  always_comb begin
    for (int i = 0; i < 4; i++)
      write_bits[8*i +: 8] = {8{s_axil_wstrb[i]}};
  end

  // Address and data are taken together, so both readies rise as one.
  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end
    else begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      if (write_fire)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bvalid && s_axil_bready)
        s_axil_bvalid <= 1'b0;
      else if (!s_axil_awready && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end
    end
  end

  assign s_axil_bresp = 2'b00;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] bits);
    return (old_value & ~bits) | (new_value & bits);
  endfunction

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      batch <= 4'd4;
      bank_shift <= 6'd13;
      hist_base_lo <= '0;
      hist_base_hi <= '0;
      hist_mask <= 32'h0000_FFFF;
      table_base_lo <= '0;
      table_base_hi <= '0;
      index_mask <= {SCALES{24'h000FFF}};
    end
    else if (write_fire) begin
      case (write_addr)
        CSR_CTRL: ctrl_enable <= s_axil_wstrb[0] ? s_axil_wdata[0] : ctrl_enable;
        CSR_BATCH: batch <= 4'(merge({28'b0, batch}, s_axil_wdata, write_bits));
        CSR_BANK_SHIFT: bank_shift <= 6'(merge({26'b0, bank_shift}, s_axil_wdata, write_bits));
        CSR_HIST_BASE_LO: hist_base_lo <= merge(hist_base_lo, s_axil_wdata, write_bits) & 32'hFFFF_F000;
        CSR_HIST_BASE_HI: hist_base_hi <= 8'(merge({24'b0, hist_base_hi}, s_axil_wdata, write_bits));
        CSR_HIST_MASK: hist_mask <= merge(hist_mask, s_axil_wdata, write_bits) | 32'h0000_FFFF;
        default: begin
          for (int s = 0; s < SCALES; s++) begin
            if (write_addr == CSR_TABLE_BASE_LO + 12'(8 * s))
              table_base_lo[s] <= merge(table_base_lo[s], s_axil_wdata, write_bits) & 32'hFFFF_FFC0;
            if (write_addr == CSR_TABLE_BASE_HI + 12'(8 * s))
              table_base_hi[s] <= 8'(merge({24'b0, table_base_hi[s]}, s_axil_wdata, write_bits));
            if (write_addr == CSR_INDEX_MASK + 12'(4 * s))
              index_mask[s] <= 24'(merge({8'b0, index_mask[s]}, s_axil_wdata, write_bits));
          end
        end
      endcase
    end
  end

  // READ CHANNEL
  logic [11:0] read_addr;
  logic [31:0] read_value;

  assign read_addr = {s_axil_araddr[11:2], 2'b00};

  // Counters are read straight from the clk domain. A clk_csr edge is
  // always a clk edge too, so this is a one-period path of clk.
  always_comb begin
    read_value = '0;
    case (read_addr)
      CSR_ID: read_value = ID_VALUE;
      CSR_CTRL: read_value = {31'b0, ctrl_enable};
      CSR_BATCH: read_value = {28'b0, batch};
      CSR_BANK_SHIFT: read_value = {26'b0, bank_shift};
      CSR_HIST_BASE_LO: read_value = hist_base_lo;
      CSR_HIST_BASE_HI: read_value = {24'b0, hist_base_hi};
      CSR_HIST_MASK: read_value = hist_mask;
      default: begin
        for (int s = 0; s < SCALES; s++) begin
          if (read_addr == CSR_TABLE_BASE_LO + 12'(8 * s))
            read_value = table_base_lo[s];
          if (read_addr == CSR_TABLE_BASE_HI + 12'(8 * s))
            read_value = {24'b0, table_base_hi[s]};
          if (read_addr == CSR_INDEX_MASK + 12'(4 * s))
            read_value = {8'b0, index_mask[s]};
        end
        for (int n = 0; n < COUNTERS; n++) begin
          if (read_addr == CSR_COUNTER + 12'(4 * n))
            read_value = counters[n];
        end
      end
    endcase
  end

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end
    else begin
      s_axil_arready <= 1'b0;
      if (s_axil_arready && s_axil_arvalid)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rvalid && s_axil_rready)
        s_axil_rvalid <= 1'b0;
      else if (!s_axil_arready && !s_axil_rvalid && s_axil_arvalid)
        s_axil_arready <= 1'b1;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (s_axil_arready && s_axil_arvalid)
      s_axil_rdata <= read_value;
  end

  assign s_axil_rresp = 2'b00;

  // EVENT COUNTERS
  // Every unit whose events they count resets one edge after rst_n, and so
  // do they: no unit signals an event while it is in reset.
  always_ff @(posedge clk) begin
    if (!reset_counters_n)
      counters <= '0;
    else begin
      for (int n = 0; n < COUNTERS; n++)
        counters[n] <= counters[n] + 32'(events[n]);
    end
  end

  // CONFIGURATION OUT
  assign config_enable = ctrl_enable;
  assign config_batch = (batch == 4'd0) ? 4'd1 : (batch > 4'd8) ? 4'd8 : batch;
  assign config_bank_shift = (bank_shift < 6'd6) ? 6'd6 : (bank_shift > 6'd35) ? 6'd35 : bank_shift;
  assign config_hist_base = {hist_base_hi, hist_base_lo};
  assign config_hist_mask = hist_mask;

  always_comb begin
    for (int s = 0; s < SCALES; s++)
      config_table_base[s] = {table_base_hi[s], table_base_lo[s][31:6]};
  end

  assign config_index_mask = index_mask;

endmodule
