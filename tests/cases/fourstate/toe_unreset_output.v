// ----------------------------------------------------------------------------
// toe_unreset_output.v  bad netlist: a control output without reset
// ----------------------------------------------------------------------------
// Deliberate test input: axi_awready comes from a flop that is never reset and
// holds its value, so the four-state simulation must report it unknown.

module toe (
  input clk,
  input rst_n,
  input pclk,
  input presetn,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out,
  output irq,
  input [3:0] axi_awid,
  input [31:0] axi_awaddr,
  input [7:0] axi_awlen,
  input [2:0] axi_awsize,
  input [1:0] axi_awburst,
  input axi_awlock,
  input [3:0] axi_awcache,
  input [2:0] axi_awprot,
  input [3:0] axi_awqos,
  input axi_awvalid,
  output axi_awready,
  input [63:0] axi_wdata,
  input [7:0] axi_wstrb,
  input axi_wlast,
  input axi_wvalid,
  output axi_wready,
  output [3:0] axi_bid,
  output [1:0] axi_bresp,
  output axi_bvalid,
  input axi_bready,
  input [3:0] axi_arid,
  input [31:0] axi_araddr,
  input [7:0] axi_arlen,
  input [2:0] axi_arsize,
  input [1:0] axi_arburst,
  input axi_arlock,
  input [3:0] axi_arcache,
  input [2:0] axi_arprot,
  input [3:0] axi_arqos,
  input axi_arvalid,
  output axi_arready,
  output [3:0] axi_rid,
  output [63:0] axi_rdata,
  output [1:0] axi_rresp,
  output axi_rlast,
  output axi_rvalid,
  input axi_rready,
  output [63:0] phy_tx_data,
  output phy_tx_sop,
  output phy_tx_eop,
  output phy_tx_half,
  output phy_tx_valid,
  input phy_tx_ready,
  input phy_tx_credit,
  output phy_tx_init,
  input [63:0] phy_rx_data,
  input phy_rx_sop,
  input phy_rx_eop,
  input phy_rx_half,
  input phy_rx_valid,
  output phy_rx_ready,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr
);

  reg held;

  always @(posedge clk)
    held <= held;

  assign scan_out = 0;
  assign irq = 0;
  assign axi_awready = held;
  assign axi_wready = 0;
  assign axi_bid = 0;
  assign axi_bresp = 0;
  assign axi_bvalid = 0;
  assign axi_arready = 0;
  assign axi_rid = 0;
  assign axi_rdata = 0;
  assign axi_rresp = 0;
  assign axi_rlast = 0;
  assign axi_rvalid = 0;
  assign phy_tx_data = 0;
  assign phy_tx_sop = 0;
  assign phy_tx_eop = 0;
  assign phy_tx_half = 0;
  assign phy_tx_valid = 0;
  assign phy_tx_init = 0;
  assign phy_rx_ready = 0;
  assign apb_prdata = 0;
  assign apb_pready = 0;
  assign apb_pslverr = 0;

endmodule
