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

endmodule
