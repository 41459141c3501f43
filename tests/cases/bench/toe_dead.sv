// ----------------------------------------------------------------------------
// toe_dead.sv  toe that never answers, for a failing bench run
// ----------------------------------------------------------------------------

module toe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        irq,

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awlock,
  input  logic [3:0]  axi_awcache,
  input  logic [2:0]  axi_awprot,
  input  logic [3:0]  axi_awqos,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arlock,
  input  logic [3:0]  axi_arcache,
  input  logic [2:0]  axi_arprot,
  input  logic [3:0]  axi_arqos,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic [63:0] phy_tx_data,
  output logic        phy_tx_sop,
  output logic        phy_tx_eop,
  output logic        phy_tx_half,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  input  logic        phy_tx_credit,
  output logic        phy_tx_init,
  input  logic [63:0] phy_rx_data,
  input  logic        phy_rx_sop,
  input  logic        phy_rx_eop,
  input  logic        phy_rx_half,
  input  logic        phy_rx_valid,
  output logic        phy_rx_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  assign scan_out     = '0;
  assign irq          = '0;
  assign axi_awready  = '0;
  assign axi_wready   = '0;
  assign axi_bid      = '0;
  assign axi_bresp    = '0;
  assign axi_bvalid   = '0;
  assign axi_arready  = '0;
  assign axi_rid      = '0;
  assign axi_rdata    = '0;
  assign axi_rresp    = '0;
  assign axi_rlast    = '0;
  assign axi_rvalid   = '0;
  assign phy_tx_data  = '0;
  assign phy_tx_sop   = '0;
  assign phy_tx_eop   = '0;
  assign phy_tx_half  = '0;
  assign phy_tx_valid = '0;
  assign phy_tx_init  = '0;
  assign phy_rx_ready = '0;
  assign apb_prdata   = '0;
  assign apb_pready   = '0;
  assign apb_pslverr  = '0;

endmodule
