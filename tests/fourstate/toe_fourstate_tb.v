// ----------------------------------------------------------------------------
// toe_fourstate_tb.v  four-state reset check of the toe netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module toe_fourstate_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg [127:0] zeros = 128'd0;
  integer cycle;
  integer unknown;

  always #3.6495 clk = ~clk;
  always #10 pclk = ~pclk;

  // Outputs under check
  wire        axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast;
  wire [3:0]  axi_bid, axi_rid;
  wire [1:0]  axi_bresp, axi_rresp;
  wire [63:0] axi_rdata, phy_tx_data;
  wire        phy_tx_sop, phy_tx_eop, phy_tx_half, phy_tx_valid, phy_tx_init, phy_rx_ready;
  wire [31:0] apb_prdata;
  wire        apb_pready, apb_pslverr, irq;
  wire [7:0]  scan_out;

  toe dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(zeros[7:0]), .scan_out(scan_out), .irq(irq),
    .axi_awid(zeros[3:0]), .axi_awaddr(zeros[31:0]), .axi_awlen(zeros[7:0]), .axi_awsize(zeros[2:0]),
    .axi_awburst(zeros[1:0]), .axi_awlock(1'b0), .axi_awcache(zeros[3:0]), .axi_awprot(zeros[2:0]),
    .axi_awqos(zeros[3:0]), .axi_awvalid(1'b0), .axi_awready(axi_awready),
    .axi_wdata(zeros[63:0]), .axi_wstrb(zeros[7:0]), .axi_wlast(1'b0), .axi_wvalid(1'b0), .axi_wready(axi_wready),
    .axi_bid(axi_bid), .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(1'b1),
    .axi_arid(zeros[3:0]), .axi_araddr(zeros[31:0]), .axi_arlen(zeros[7:0]), .axi_arsize(zeros[2:0]),
    .axi_arburst(zeros[1:0]), .axi_arlock(1'b0), .axi_arcache(zeros[3:0]), .axi_arprot(zeros[2:0]),
    .axi_arqos(zeros[3:0]), .axi_arvalid(1'b0), .axi_arready(axi_arready),
    .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1),
    .phy_tx_data(phy_tx_data), .phy_tx_sop(phy_tx_sop), .phy_tx_eop(phy_tx_eop), .phy_tx_half(phy_tx_half),
    .phy_tx_valid(phy_tx_valid), .phy_tx_ready(1'b1), .phy_tx_credit(1'b0), .phy_tx_init(phy_tx_init),
    .phy_rx_data(zeros[63:0]), .phy_rx_sop(1'b0), .phy_rx_eop(1'b0), .phy_rx_half(1'b0), .phy_rx_valid(1'b0),
    .phy_rx_ready(phy_rx_ready),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(zeros[11:0]), .apb_pwdata(zeros[31:0]),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // Control outputs
  wire [18:0] control = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast,
                         phy_tx_sop, phy_tx_eop, phy_tx_half, phy_tx_valid, phy_tx_init, phy_rx_ready,
                         apb_pready, apb_pslverr, irq, scan_out[3:0]};

  initial begin
    unknown = 0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 8 && ^control === 1'bx) begin
        unknown = unknown + 1;
        $display("FOURSTATE unknown control output at cycle %0d: %b", cycle, control);
      end
    end
    if (unknown == 0)
      $display("FOURSTATE PASS: no control output unknown in 192 cycles after reset");
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
