// ----------------------------------------------------------------------------
// toe_apb_reset_tb.sv  presetn in the capture cycle and between clk edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_apb_reset_tb;

  import toe_tb_pkg::*;

  // ==========================================================================
  // Trial values
  // ==========================================================================

  localparam logic [11:0] TARGET    = REG_WINDOW + 12'h0C;
  localparam logic [31:0] OLD_VALUE = 32'h0012_3401;
  localparam logic [31:0] NEW_VALUE = 32'h0025_6701;
  localparam int          TRIALS    = 30;

  real period_ns = 7.299;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [63:0] rx_data = 0;
  logic        rx_sop = 0;
  logic        rx_eop = 0;
  logic        rx_valid = 0;
  logic        rx_ready;

  logic [7:0]  scan_out;
  logic        irq;
  logic        awready;
  logic        wready;
  logic [3:0]  bid;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [3:0]  rid;
  logic [63:0] rdata;
  logic [1:0]  rresp;
  logic        rlast;
  logic        rvalid;
  logic [63:0] tx_data;
  logic        tx_sop;
  logic        tx_eop;
  logic        tx_half;
  logic        tx_valid;
  logic        tx_init;

  toe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .irq          (irq),
    .axi_awid     (4'h0),
    .axi_awaddr   (32'h0),
    .axi_awlen    (8'h0),
    .axi_awsize   (3'h0),
    .axi_awburst  (2'h1),
    .axi_awlock   (1'b0),
    .axi_awcache  (4'h0),
    .axi_awprot   (3'h0),
    .axi_awqos    (4'h0),
    .axi_awvalid  (1'b0),
    .axi_awready  (awready),
    .axi_wdata    (64'h0),
    .axi_wstrb    (8'h0),
    .axi_wlast    (1'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (wready),
    .axi_bid      (bid),
    .axi_bresp    (bresp),
    .axi_bvalid   (bvalid),
    .axi_bready   (1'b1),
    .axi_arid     (4'h0),
    .axi_araddr   (32'h0),
    .axi_arlen    (8'h0),
    .axi_arsize   (3'h0),
    .axi_arburst  (2'h1),
    .axi_arlock   (1'b0),
    .axi_arcache  (4'h0),
    .axi_arprot   (3'h0),
    .axi_arqos    (4'h0),
    .axi_arvalid  (1'b0),
    .axi_arready  (arready),
    .axi_rid      (rid),
    .axi_rdata    (rdata),
    .axi_rresp    (rresp),
    .axi_rlast    (rlast),
    .axi_rvalid   (rvalid),
    .axi_rready   (1'b1),
    .phy_tx_data  (tx_data),
    .phy_tx_sop   (tx_sop),
    .phy_tx_eop   (tx_eop),
    .phy_tx_half  (tx_half),
    .phy_tx_valid (tx_valid),
    .phy_tx_ready (1'b1),
    .phy_tx_credit(1'b0),
    .phy_tx_init  (tx_init),
    .phy_rx_data  (rx_data),
    .phy_rx_sop   (rx_sop),
    .phy_rx_eop   (rx_eop),
    .phy_rx_half  (1'b0),
    .phy_rx_valid (rx_valid),
    .phy_rx_ready (rx_ready),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;
  int trial_failures = 0;

  function automatic void fail(string text);
    failures++;
    trial_failures++;
    if (failures <= 60)
      $display("APB RESET FAIL at %0t: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] read_data;
  bit          slave_error;
  bit          aborted;

  // The master is reset with presetn.
  always @(negedge presetn) begin
    psel    <= 1'b0;
    penable <= 1'b0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    read_data = 0;
    slave_error = 0;
    aborted = 0;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    penable <= 1'b1;
    for (int i = 0; i < 400; i++) begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1;
        return;
      end
      if (pready) begin
        read_data = prdata;
        slave_error = pslverr;
        psel    <= 1'b0;
        penable <= 1'b0;
        return;
      end
    end
    fail($sformatf("APB access to 0x%03h never completed", address));
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    access(1, address, value);
    if (slave_error || aborted)
      fail($sformatf("write of 0x%03h gave PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    access(0, address, 0);
    if (slave_error || aborted)
      fail($sformatf("read of %s (0x%03h) gave PSLVERR", name, address));
    else if (read_data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, read_data, expected));
  endtask

  // poll ID until the bridge is ready
  task automatic wait_bridge();
    for (int i = 0; i < 50; i++) begin
      access(0, REG_ID, 0);
      if (!slave_error && !aborted)
        return;
    end
    fail("the APB bridge never became ready");
  endtask

  // ==========================================================================
  // Unexpected responses
  // ==========================================================================

  // A RESPONSE to another device ID, dropped and counted as unexpected
  task automatic unexpected_response();
    @(posedge clk);
    rx_data  <= 64'h00CD_EE11_0000_0000;
    rx_sop   <= 1'b1;
    rx_eop   <= 1'b1;
    rx_valid <= 1'b1;
    do
      @(posedge clk);
    while (!rx_ready);
    rx_valid <= 1'b0;
    rx_sop   <= 1'b0;
    rx_eop   <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // ==========================================================================
  // Capture cycle
  // ==========================================================================

  bit      watch = 0;
  realtime edges [$];
  realtime changes [$];

  always @(posedge clk)
    if (watch)
      edges.push_back($realtime);

  always @(dut.u_apb.capture)
    if (watch)
      changes.push_back($realtime);

  // One write of TARGET with presetn falling offset ns into the cycle in
  // which capture is high.
  task automatic trial(int index, real offset);
    realtime start;
    realtime fall;
    bit      seen;
    string   outcome;

    trial_failures = 0;

    // fresh start of both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_bridge();

    // The access before the trial clears a counter that counts again, so a
    // repeat of it shows.
    write_register(TARGET, OLD_VALUE);
    unexpected_response();
    unexpected_response();
    write_register(REG_UNEXPECTED_COUNT, 0);
    unexpected_response();

    seen = 0;
    fork
      access(1, TARGET, NEW_VALUE);
      begin
        for (int i = 0; i < 200 && !seen; i++) begin
          @(posedge clk);
          start = $realtime;
          #0.001;
          seen = dut.u_apb.capture;
        end
        if (seen) begin
          #(start + offset - $realtime);
          fall = $realtime;
          edges.delete();
          changes.delete();
          watch = 1;
          presetn = 1'b0;
          repeat (4) @(posedge clk);
          #0.01;
          watch = 0;
          repeat (3) @(posedge pclk);
          #7.3;
          presetn = 1'b1;
        end
      end
    join
    if (!seen) begin
      fail($sformatf("trial %0d: capture never rose for the write", index));
      return;
    end

    // capture may change only at a rising edge of clk
    foreach (changes[i]) begin
      bit on_edge;
      on_edge = 0;
      foreach (edges[e])
        if (edges[e] > changes[i] - 0.0005 && edges[e] < changes[i] + 0.0005)
          on_edge = 1;
      if (!on_edge)
        fail($sformatf("offset %0.3f ns: capture changed %0.3f ns after presetn fell, %0.3f ns into its clk cycle",
                       offset, changes[i] - fall, changes[i] - start));
    end

    // the write landed whole or not at all, and nothing else changed
    wait_bridge();
    access(0, TARGET, 0);
    outcome = read_data == NEW_VALUE ? "new" : read_data == OLD_VALUE ? "old" : "neither";
    if (slave_error || (read_data != OLD_VALUE && read_data != NEW_VALUE))
      fail($sformatf("offset %0.3f ns: WINDOW3 reads 0x%08h, expected 0x%08h or 0x%08h", offset, read_data,
                     OLD_VALUE, NEW_VALUE));
    expect_register(REG_UNEXPECTED_COUNT, 1, "UNEXPECTED_COUNT");
    expect_register(REG_SOURCE_ID, 0, "SOURCE_ID");
    expect_register(REG_TIMEOUT, 32'h3FF, "TIMEOUT");
    expect_register(REG_WATERMARK, 32'h123, "WATERMARK");
    expect_register(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    expect_register(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT");
    expect_register(REG_ERROR_COUNT, 0, "ERROR_COUNT");
    expect_register(REG_REQUEST_COUNT, 0, "REQUEST_COUNT");
    expect_register(REG_RESPONSE_COUNT, 0, "RESPONSE_COUNT");
    for (int w = 0; w < 16; w++)
      if (REG_WINDOW + 12'(4 * w) != TARGET)
        expect_register(REG_WINDOW + 12'(4 * w), 0, $sformatf("WINDOW%0d", w));
    $display("APB RESET %s offset %0.3f ns: %0d changes of capture, WINDOW3 %s value",
             trial_failures == 0 ? "pass" : "fail", offset, changes.size(), outcome);
  endtask

  // ==========================================================================
  // Pulses between clk edges
  // ==========================================================================

  realtime last_edge;
  int      pulses = 0;
  int      pulse_misses = 0;

  always @(posedge clk)
    last_edge = $realtime;

  // A presetn pulse offset ns after a clk edge and width ns long, after the
  // given number of accesses since an APB reset. The last access clears
  // UNEXPECTED_COUNT and three responses then count it to 3, so a repeat of
  // that write after the pulse leaves it at 0. An odd count leaves the
  // request toggle at 1, which the pulse clears.
  task automatic pulse(real offset, real width, int accesses);
    realtime start;

    trial_failures = 0;
    pulses++;

    // APB reset and the accesses
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #4.1;
    presetn = 1'b1;
    wait_bridge();
    for (int i = 2; i < accesses; i++)
      expect_register(REG_SOURCE_ID, 0, "SOURCE_ID");
    write_register(REG_UNEXPECTED_COUNT, 0);

    repeat (3) unexpected_response();

    // pulse
    @(posedge clk);
    start = $realtime;
    #(offset);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
    if (last_edge != start)
      fail($sformatf("pulse of %0.3f ns at %0.3f ns crossed a clk edge", width, offset));

    // nothing executed again
    wait_bridge();
    access(0, REG_UNEXPECTED_COUNT, 0);
    if (slave_error || aborted)
      fail("read of UNEXPECTED_COUNT gave PSLVERR");
    else if (read_data !== 3)
      fail($sformatf("pulse of %0.3f ns at %0.3f ns after %0d accesses: UNEXPECTED_COUNT reads %0d, expected 3",
                     width, offset, accesses, read_data));

    if (trial_failures != 0)
      pulse_misses++;
    $display("APB RESET %s pulse of %0.3f ns at %0.3f ns after %0d accesses: UNEXPECTED_COUNT %0d",
             trial_failures == 0 ? "pass" : "fail", width, offset, accesses, read_data);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));

    // offsets at most 0.25 ns apart across the whole cycle
    for (int index = 0; index < TRIALS; index++)
      trial(index, period_ns * (real'(index) + 0.5) / real'(TRIALS));

    // pulse offset and width in ns, accesses since the APB reset
    pulse(3.4, 2.8, 3);
    pulse(0.2, 0.5, 3);
    pulse(0.2, 6.0, 3);
    pulse(0.8, 1.0, 5);
    pulse(1.0, 4.0, 3);
    pulse(1.6, 2.0, 3);
    pulse(2.0, 5.0, 3);
    pulse(2.6, 0.5, 5);
    pulse(3.4, 1.5, 3);
    pulse(4.2, 2.5, 3);
    pulse(4.8, 0.5, 3);
    pulse(5.3, 1.5, 5);
    pulse(6.0, 1.0, 3);
    pulse(6.6, 0.5, 3);

    // even counts leave the toggle at 0 and pass either way
    pulse(3.4, 2.8, 2);
    pulse(1.0, 4.0, 4);

    if (failures == 0)
      $display("APB RESET PASS: %0d offsets of presetn in the capture cycle, %0d pulses between clk edges",
               TRIALS, pulses);
    else
      $display("APB RESET FAIL: %0d failures over %0d offsets and %0d pulses, %0d pulses missed", failures,
               TRIALS, pulses, pulse_misses);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("APB RESET FAIL: watchdog");
    $finish;
  end

endmodule
