// ----------------------------------------------------------------------------
// toe_tb.sv  self-checking top-level testbench of toe
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_tb;

  import toe_tb_pkg::*;

  localparam int SOURCE = 8'h0A;

  localparam int ACTION_ERROR      = 1;
  localparam int ACTION_DROP       = 2;
  localparam int ACTION_LATE       = 3;
  localparam int ACTION_DUPLICATE  = 4;
  localparam int ACTION_DELAY      = 5;
  localparam int ACTION_LONG       = 6;
  localparam int ACTION_SHORT      = 7;
  localparam int ACTION_BAD_TTYPE  = 8;
  localparam int ACTION_BAD_SOURCE = 9;
  localparam int ACTION_ECHO       = 10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   period_ns = 7.299;
  string test = "workload";
  int    seed = 1;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // clocks, held low by clocks_stopped
  logic clocks_stopped = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk & ~clocks_stopped;
    end
  end

  // APB clock with its own phase
  initial begin
    #3.7;
    forever begin
      #10.0;
      pclk = ~pclk & ~clocks_stopped;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // cycle of the last response header taken and of the first R beat after it
  longint unsigned rx_header_cycle = 0;
  longint unsigned r_first_cycle = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready && rx_sop)
      rx_header_cycle <= cycle;
    if (rvalid && r_first_cycle < rx_header_cycle)
      r_first_cycle <= cycle;
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic [7:0]  scan_out;
  logic        irq;
  logic [3:0]  awid;
  logic [31:0] awaddr;
  logic [7:0]  awlen;
  logic [2:0]  awsize;
  logic [1:0]  awburst;
  logic        awlock;
  logic [3:0]  awcache;
  logic [2:0]  awprot;
  logic [3:0]  awqos;
  logic        awvalid;
  logic        awready;
  logic [63:0] wdata;
  logic [7:0]  wstrb;
  logic        wlast;
  logic        wvalid;
  logic        wready;
  logic [3:0]  bid;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [3:0]  arid;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic [2:0]  arsize;
  logic [1:0]  arburst;
  logic        arlock;
  logic [3:0]  arcache;
  logic [2:0]  arprot;
  logic [3:0]  arqos;
  logic        arvalid;
  logic        arready;
  logic [3:0]  rid;
  logic [63:0] rdata;
  logic [1:0]  rresp;
  logic        rlast;
  logic        rvalid;
  logic        rready;
  logic [63:0] tx_data;
  logic        tx_sop;
  logic        tx_eop;
  logic        tx_half;
  logic        tx_valid;
  logic        tx_ready;
  logic        tx_credit;
  logic        tx_init;
  logic [63:0] rx_data;
  logic        rx_sop;
  logic        rx_eop;
  logic        rx_half;
  logic        rx_valid;
  logic        rx_ready;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  toe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .irq          (irq),
    .axi_awid     (awid),
    .axi_awaddr   (awaddr),
    .axi_awlen    (awlen),
    .axi_awsize   (awsize),
    .axi_awburst  (awburst),
    .axi_awlock   (awlock),
    .axi_awcache  (awcache),
    .axi_awprot   (awprot),
    .axi_awqos    (awqos),
    .axi_awvalid  (awvalid),
    .axi_awready  (awready),
    .axi_wdata    (wdata),
    .axi_wstrb    (wstrb),
    .axi_wlast    (wlast),
    .axi_wvalid   (wvalid),
    .axi_wready   (wready),
    .axi_bid      (bid),
    .axi_bresp    (bresp),
    .axi_bvalid   (bvalid),
    .axi_bready   (bready),
    .axi_arid     (arid),
    .axi_araddr   (araddr),
    .axi_arlen    (arlen),
    .axi_arsize   (arsize),
    .axi_arburst  (arburst),
    .axi_arlock   (arlock),
    .axi_arcache  (arcache),
    .axi_arprot   (arprot),
    .axi_arqos    (arqos),
    .axi_arvalid  (arvalid),
    .axi_arready  (arready),
    .axi_rid      (rid),
    .axi_rdata    (rdata),
    .axi_rresp    (rresp),
    .axi_rlast    (rlast),
    .axi_rvalid   (rvalid),
    .axi_rready   (rready),
    .phy_tx_data  (tx_data),
    .phy_tx_sop   (tx_sop),
    .phy_tx_eop   (tx_eop),
    .phy_tx_half  (tx_half),
    .phy_tx_valid (tx_valid),
    .phy_tx_ready (tx_ready),
    .phy_tx_credit(tx_credit),
    .phy_tx_init  (tx_init),
    .phy_rx_data  (rx_data),
    .phy_rx_sop   (rx_sop),
    .phy_rx_eop   (rx_eop),
    .phy_rx_half  (rx_half),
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

  toe_tb_axi u_axi (
    .clk(clk), .rst_n(rst_n),
    .awid(awid), .awaddr(awaddr), .awlen(awlen), .awsize(awsize), .awburst(awburst),
    .awlock(awlock), .awcache(awcache), .awprot(awprot), .awqos(awqos), .awvalid(awvalid),
    .awready(awready), .wdata(wdata), .wstrb(wstrb), .wlast(wlast), .wvalid(wvalid),
    .wready(wready), .bid(bid), .bresp(bresp), .bvalid(bvalid), .bready(bready),
    .arid(arid), .araddr(araddr), .arlen(arlen), .arsize(arsize), .arburst(arburst),
    .arlock(arlock), .arcache(arcache), .arprot(arprot), .arqos(arqos), .arvalid(arvalid),
    .arready(arready), .rid(rid), .rdata(rdata), .rresp(rresp), .rlast(rlast),
    .rvalid(rvalid), .rready(rready)
  );

  toe_tb_apb u_apb (
    .pclk(pclk), .presetn(presetn), .rst_n(rst_n), .psel(psel), .penable(penable), .pwrite(pwrite),
    .paddr(paddr), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  toe_tb_phy u_phy (
    .clk(clk),
    .tx_data(tx_data), .tx_sop(tx_sop), .tx_eop(tx_eop), .tx_half(tx_half),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_credit(tx_credit), .tx_init(tx_init),
    .rx_data(rx_data), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_half(rx_half),
    .rx_valid(rx_valid), .rx_ready(rx_ready)
  );

  toe_tb_scoreboard u_score (
    .clk(clk), .rst_n(rst_n),
    .awid(awid), .awaddr(awaddr), .awlen(awlen), .awsize(awsize), .awburst(awburst),
    .awcache(awcache), .awqos(awqos), .awvalid(awvalid), .awready(awready),
    .wdata(wdata), .wstrb(wstrb), .wlast(wlast), .wvalid(wvalid), .wready(wready),
    .bid(bid), .bresp(bresp), .bvalid(bvalid), .bready(bready),
    .arid(arid), .araddr(araddr), .arlen(arlen), .arsize(arsize), .arburst(arburst),
    .arqos(arqos), .arvalid(arvalid), .arready(arready),
    .rid(rid), .rdata(rdata), .rresp(rresp), .rlast(rlast), .rvalid(rvalid), .rready(rready),
    .tx_data(tx_data), .tx_sop(tx_sop), .tx_eop(tx_eop), .tx_half(tx_half),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_init(tx_init),
    .rx_data(rx_data), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_half(rx_half),
    .rx_valid(rx_valid), .rx_ready(rx_ready)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h99;

  function automatic int draw(int range);
    longint unsigned value;
    value = random_step(random_state);
    return int'(value[62:31] % longint'(range));
  endfunction

  function automatic logic [63:0] draw64();
    return random_step(random_state);
  endfunction

  // ==========================================================================
  // Windows
  // ==========================================================================

  function automatic int window_dest(int window);
    return 8'h10 + 5 * window;
  endfunction

  function automatic int window_high(int window);
    return (7 * window + 3) & 6'h3F;
  endfunction

  function automatic longint unsigned axi_address(int window, longint unsigned offset);
    return {32'b0, 4'(window), 28'(offset)};
  endfunction

  function automatic logic [33:0] rio_address(int window, longint unsigned offset);
    return {6'(window_high(window)), 28'(offset)};
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 200000);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (u_score.outstanding() == 0 && u_axi.idle() && u_phy.quiet() && u_score.waiting == 0)
        quiet++;
      else
        quiet = 0;
      if (quiet == 16)
        return;
    end
    fail($sformatf("traffic did not drain in %0d cycles: %0d bursts outstanding, %0d waiting",
                   limit, u_score.outstanding(), u_score.waiting));
  endtask

  // until a number of request packets to a block have been sent
  task automatic wait_sent(int window, longint unsigned offset, int count);
    for (int i = 0; i < 20000; i++) begin
      if (u_score.sent_count(window_dest(window), rio_address(window, offset)) >= count)
        return;
      @(posedge clk);
    end
    fail($sformatf("bench set-up: no request to window %0d at 0x%07h was sent", window, offset));
  endtask

  // keep the number of outstanding bursts bounded
  task automatic throttle(int limit);
    int i;
    i = 0;
    while (u_score.outstanding() + u_axi.aw_queue.size() + u_axi.ar_queue.size() >= limit) begin
      @(posedge clk);
      i++;
      if (i == 100000) begin
        fail("traffic stopped while throttled");
        return;
      end
    end
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    u_apb.read(address);
    value = u_apb.read_data;
    if (u_apb.error || u_apb.aborted)
      fail($sformatf("APB read of 0x%03h gave PSLVERR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    u_apb.write(address, value);
    if (u_apb.error || u_apb.aborted)
      fail($sformatf("APB write of 0x%03h gave PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // poll ID until the bridge is ready
  task automatic wait_bridge();
    for (int i = 0; i < 50; i++) begin
      u_apb.read(REG_ID);
      if (!u_apb.error && !u_apb.aborted) begin
        if (u_apb.read_data != 32'h544F_0100)
          fail($sformatf("ID reads 0x%08h", u_apb.read_data));
        u_apb.read(REG_CONFIG);
        if (u_apb.read_data != 32'h0000_2020)
          fail($sformatf("CONFIG reads 0x%08h, expected 0x00002020", u_apb.read_data));
        if (u_apb.read_data[6:0] >= 32 && u_apb.read_data[6:0] <= 64)
          tags = u_apb.read_data[6:0];
        return;
      end
    end
    fail("the APB bridge never became ready");
  endtask

  function automatic logic [31:0] window_value(int window, bit enable);
    return {10'b0, 6'(window_high(window)), 8'(window_dest(window)), 7'b0, enable};
  endfunction

  task automatic set_window(int window, bit enable);
    reg_write(REG_WINDOW + 12'(4 * window), window_value(window, enable));
    u_score.set_window(window, enable, window_dest(window), window_high(window));
  endtask

  // The PHY model takes the lower of the old and new watermark while the
  // write crosses, since a held packet can start as soon as it lands.
  task automatic set_watermark(logic [15:0] value);
    for (int q = 0; q < 4; q++)
      if (value[4 * q +: 4] < u_phy.watermark[q])
        u_phy.watermark[q] = value[4 * q +: 4];
    reg_write(REG_WATERMARK, {16'b0, value});
    for (int q = 0; q < 4; q++)
      u_phy.watermark[q] = value[4 * q +: 4];
  endtask

  task automatic set_prescale(int prescale);
    reg_write(REG_TIMEOUT, prescale);
    u_score.tick = prescale + 1;
    u_phy.tick_cycles = prescale + 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int cycles);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    for (int q = 0; q < 4; q++)
      u_phy.watermark[q] = 3 - q;
    wait_cycles(cycles);
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    #3.1;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #7.3;
    presetn = 1'b1;
  endtask

  // Configure after a core reset and wait for the quarantine to end.
  task automatic bring_up(int prescale);
    logic [31:0]     status;
    longint unsigned elapsed;
    wait_bridge();
    reg_write(REG_SOURCE_ID, SOURCE);
    u_score.source_id = SOURCE;
    u_phy.source_id = SOURCE;
    for (int w = 0; w < 16; w++)
      set_window(w, 1);
    reg_expect(REG_SOURCE_ID, SOURCE, "SOURCE_ID");
    for (int w = 0; w < 16; w++)
      reg_expect(REG_WINDOW + 12'(4 * w), window_value(w, 1), "WINDOW");
    for (int i = 0; i < 2000; i++) begin
      u_apb.read(REG_STATUS);
      status = u_apb.read_data;
      if (!u_apb.error && !status[4])
        break;
    end
    elapsed = cycle - u_score.release_cycle;
    if (status[4])
      fail("STATUS.QUARANTINE never cleared");
    else if (elapsed < 7 * RESET_TICK || elapsed > 8 * RESET_TICK + 80)
      fail($sformatf("quarantine ended %0d cycles after the core reset", elapsed));
    set_prescale(prescale);
  endtask

  // Reset with the clocks stopped and the synchronizers bypassed: the core
  // must leave reset at the first clk edge after rst_n rises.
  task automatic cold_reset();
    clocks_stopped = 1'b1;
    test_mode = 1'b1;
    #(period_ns * 2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(period_ns * 2.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(period_ns * 2.0);
    clocks_stopped = 1'b0;
    @(posedge clk);
    #(period_ns * 0.25);
    if (tx_init !== 1'b0)
      fail($sformatf("phy_tx_init is %b one clk edge after rst_n rose with test_mode set", tx_init));
    wait_cycles(8);
    repeat (4) @(posedge pclk);
    test_mode = 1'b0;

    // no event may have been counted from the state before the reset
    wait_bridge();
    reg_expect(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT after a cold reset");
    reg_expect(REG_UNEXPECTED_COUNT, 0, "UNEXPECTED_COUNT after a cold reset");
    reg_expect(REG_ERROR_COUNT, 0, "ERROR_COUNT after a cold reset");
    reg_expect(REG_REQUEST_COUNT, 0, "REQUEST_COUNT after a cold reset");
    reg_expect(REG_RESPONSE_COUNT, 0, "RESPONSE_COUNT after a cold reset");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a cold reset");
  endtask

  task automatic start(int prescale);
    random_state = random_seed(seed, 3);
    u_axi.set_seed(seed);
    u_phy.set_seed(seed);
    cold_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #50;
    presetn = 1'b1;
    wait_cycles(10);
    phy_reset_value = phy_outputs();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    bring_up(prescale);
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  task automatic check_counters();
    logic [31:0] value;
    reg_expect(REG_REQUEST_COUNT, u_score.count_request, "REQUEST_COUNT");
    reg_expect(REG_RESPONSE_COUNT, u_score.count_response, "RESPONSE_COUNT");
    reg_expect(REG_ERROR_COUNT, u_score.count_error, "ERROR_COUNT");
    reg_expect(REG_UNEXPECTED_COUNT, u_score.count_unexpected, "UNEXPECTED_COUNT");
    reg_expect(REG_TIMEOUT_COUNT, u_score.count_timeout, "TIMEOUT_COUNT");
    if (u_score.count_response > 0) begin
      reg_read(REG_LATENCY_LAST, value);
      if (value[13:0] < 14'(u_score.latency_low) || value[13:0] > 14'(u_score.latency_high))
        fail($sformatf("LATENCY_LAST is %0d, the ports bound it to %0d..%0d", value[13:0],
                       u_score.latency_low, u_score.latency_high));
      reg_read(REG_LATENCY_MAX, value);
      if (u_score.latency_max_high < 16384 &&
          (value[13:0] < 14'(u_score.latency_max_low) || value[13:0] > 14'(u_score.latency_max_high)))
        fail($sformatf("LATENCY_MAX is %0d, the ports bound it to %0d..%0d", value[13:0],
                       u_score.latency_max_low, u_score.latency_max_high));
    end
  endtask

  task automatic check_idle_status();
    reg_expect(REG_STATUS, 32'h0020_0008, "STATUS when idle");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // strobe mode: 0 every lane, 1 random lanes, 2 the pattern, 3 mostly full
  function automatic void write_burst(int id, longint unsigned address, int len, int size, int cache,
                                      int qos, int mode = 0, int delay = 0, int burst_type = 1,
                                      logic [7:0] pattern = 8'hFF, int lock = 0);
    u_axi.write_request(id, address, len, size, burst_type, cache, qos, lock);
    for (int beat = 0; beat <= len; beat++) begin
      logic [7:0] lanes;
      logic [7:0] strobe;
      lanes = beat_lanes(burst_type == 1 ? beat_address(address, size, beat) : address, size);
      case (mode)
        0:       strobe = lanes;
        1:       strobe = lanes & 8'(draw(256));
        2:       strobe = lanes & pattern;
        default: strobe = draw(4) != 0 ? lanes : lanes & 8'(draw(256));
      endcase
      u_axi.write_beat(draw64(), strobe, delay);
    end
  endfunction

  function automatic void read_burst(int id, longint unsigned address, int len, int size, int qos,
                                     int burst_type = 1, int lock = 0);
    u_axi.read_request(id, address, len, size, burst_type, qos, lock);
  endfunction

  // random INCR burst inside one 4 KB page of a window
  function automatic void random_burst(bit write, int window, int page, int span);
    int              size;
    int              len;
    int              bytes;
    longint unsigned offset;
    int              pick;
    size = draw(4);
    pick = draw(10);
    len = pick < 5 ? draw(4) : pick < 8 ? draw(16) : pick < 9 ? draw(64) : draw(256);
    bytes = (len + 1) << size;
    while (bytes > span) begin
      len = len / 2;
      bytes = (len + 1) << size;
    end
    offset = longint'(draw(span - bytes + 1)) & ~((64'd1 << size) - 1);
    if (draw(4) == 0)
      offset = offset + longint'(draw(1 << size));
    offset = longint'(page) * 4096 + offset;
    if (write)
      write_burst(draw(16), axi_address(window, offset), len, size, draw(16), draw(16), draw(4), draw(3) == 0 ? -1 : 0,
                  1, 8'hFF, draw(20) == 0);
    else
      read_burst(draw(16), axi_address(window, offset), len, size, draw(16), 1, draw(20) == 0);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  real mbytes_per_s;

  function automatic real rate(longint unsigned bytes, longint unsigned cycles);
    return cycles == 0 ? 0.0 : real'(bytes) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

  task automatic run_workload();
    int unsigned     first;
    longint unsigned cycle_start;
    longint unsigned bytes_start;
    real             interval;

    start(1023);
    u_phy.latency = 40;
    u_phy.credit_delay = 4;

    // posted writes over 64 flows
    first = u_phy.packets;
    for (int i = 0; i < 640; i++)
      write_burst(i % 16, axi_address(i % 16, 32'h0010_0000 + 64 * i), 7, 3, 4'b0011, 4 * ((i / 16) % 4));
    wait (u_phy.packets >= first + 40);
    cycle_start = cycle;
    bytes_start = u_phy.packet_bytes;
    wait (u_phy.packets >= first + 600);
    mbytes_per_s = rate(u_phy.packet_bytes - bytes_start, cycle - cycle_start);
    $display("FIGURE tx_mbytes_per_s %0d", int'(mbytes_per_s));
    $display("NOTE tx window %0d cycles", cycle - cycle_start);
    wait_quiet();

    // 64-byte reads over 64 flows
    first = u_phy.responses_sent;
    for (int i = 0; i < 600; i++)
      read_burst(i % 16, axi_address(i % 16, 32'h0020_0000 + 64 * i), 7, 3, 4 * ((i / 16) % 4));
    wait (u_phy.responses_sent >= first + 40);
    cycle_start = cycle;
    bytes_start = u_phy.rx_bytes;
    wait (u_phy.responses_sent >= first + 560);
    mbytes_per_s = rate(u_phy.rx_bytes - bytes_start, cycle - cycle_start);
    $display("FIGURE rx_mbytes_per_s %0d", int'(mbytes_per_s));
    $display("NOTE rx window %0d cycles", cycle - cycle_start);
    wait_quiet();

    // 8-byte reads: header rate, with a neighbor whose buffers never throttle
    u_phy.credit_delay = 1;
    first = u_phy.packets;
    for (int i = 0; i < 700; i++)
      read_burst(i % 16, axi_address(i % 16, 32'h0030_0000 + 64 * i + 8 * (i % 8)), 0, 3, 4 * ((i / 16) % 4));
    wait (u_phy.packets >= first + 660);
    interval = real'(u_phy.sop_cycle[first + 650] - u_phy.sop_cycle[first + 100]) / 550.0;
    $display("FIGURE header_interval_cycles %0.2f", interval);
    wait_quiet();
    u_phy.credit_delay = 4;

    // mixed traffic for activity
    u_phy.jitter = 20;
    u_phy.error_permille = 10;
    u_phy.duplicate_permille = 10;
    for (int i = 0; i < 400; i++) begin
      throttle(24);
      random_burst(draw(2), draw(4), draw(2), 1024);
    end
    wait_quiet();
    u_phy.clear_faults();
    check_counters();
    check_idle_status();
  endtask

  // ==========================================================================
  // Run: flow (single flow, held pieces, multi-flow bursts)
  // ==========================================================================

  task automatic run_flow();
    longint unsigned cycle_start;
    int unsigned     bytes_start;
    int unsigned     done;
    int              round_trip;

    start(1023);
    round_trip = int'(1000.0 / period_ns);

    // one flow: 256-byte reads, one request per round trip
    u_phy.latency = round_trip;
    for (int i = 0; i < 16; i++)
      write_burst(i, axi_address(2, 32'h0004_0000 + 256 * i), 31, 3, 0, 0);
    wait_quiet();
    cycle_start = cycle;
    bytes_start = u_score.r_bytes;
    for (int i = 0; i < 16; i++)
      read_burst(i, axi_address(2, 32'h0004_0000 + 256 * i), 31, 3, 0);
    wait_quiet();
    mbytes_per_s = rate(u_score.r_bytes - bytes_start, cycle - cycle_start);
    $display("FIGURE single_flow_mbytes_per_s %0d", int'(mbytes_per_s));
    if (mbytes_per_s > 256.0 * 1000.0 / (round_trip * period_ns) * 1.02)
      fail($sformatf("one flow moved %0.0f MB/s, above its bound of one request per round trip", mbytes_per_s));
    if (mbytes_per_s < 128.0)
      fail($sformatf("one flow moved only %0.0f MB/s, the pieces of a burst wait for each other", mbytes_per_s));

    // a held read lets writes go
    u_phy.latency = 60;
    u_phy.add_rule(window_dest(3), rio_address(3, 32'h0005_0000), 0, KIND_NREAD, ACTION_DELAY, 1500, 1);
    read_burst(1, axi_address(3, 32'h0005_0000), 0, 3, 0);
    read_burst(2, axi_address(3, 32'h0005_1000), 0, 3, 0);
    wait_cycles(40);
    done = u_score.writes_done;
    for (int i = 0; i < 12; i++)
      write_burst(3 + i, axi_address(4 + i % 4, 32'h0005_0000 + 64 * i), 7, 3, 0, 0);
    for (int i = 0; i < 1200 && u_score.writes_done < done + 12; i++)
      @(posedge clk);
    if (u_score.writes_done < done + 12)
      fail("writes did not complete while a read was held");
    if (u_score.sent_count(window_dest(3), rio_address(3, 32'h0005_1000)) != 0)
      fail("the held read was sent before the earlier read of its flow completed");
    wait_quiet();

    // a held write lets reads go
    u_phy.add_rule(window_dest(5), rio_address(5, 32'h0006_0000), 0, KIND_NWRITE_R, ACTION_DELAY, 1500, 1);
    write_burst(1, axi_address(5, 32'h0006_0000), 0, 3, 0, 4);
    write_burst(2, axi_address(5, 32'h0006_1000), 0, 3, 0, 4);
    wait_cycles(40);
    done = u_score.reads_done;
    for (int i = 0; i < 12; i++)
      read_burst(3 + i, axi_address(6 + i % 4, 32'h0006_0000 + 64 * i), 7, 3, 4);
    for (int i = 0; i < 1200 && u_score.reads_done < done + 12; i++)
      @(posedge clk);
    if (u_score.reads_done < done + 12)
      fail("reads did not complete while a write was held");
    if (u_score.sent_count(window_dest(5), rio_address(5, 32'h0006_1000)) != 0)
      fail("the held write was sent before the earlier write of its flow completed");
    wait_quiet();

    // sixteen destinations in turn, 256-byte reads, 1 us round trip
    u_phy.latency = round_trip;
    u_score.piece_spread = 0;
    cycle_start = cycle;
    bytes_start = u_score.r_bytes;
    for (int i = 0; i < 96; i++)
      read_burst(i % 16, axi_address(i % 16, 32'h0007_0000 + 256 * (i / 16)), 31, 3, 0);
    wait_quiet();
    mbytes_per_s = rate(u_score.r_bytes - bytes_start, cycle - cycle_start);
    $display("FIGURE burst_read_mbytes_per_s %0d", int'(mbytes_per_s));
    if (mbytes_per_s < 512.0)
      fail($sformatf("sixteen flows moved only %0.0f MB/s", mbytes_per_s));
    if (u_score.piece_spread > round_trip / 2)
      fail($sformatf("the pieces of one burst were sent up to %0d cycles apart", u_score.piece_spread));
    check_counters();
    check_idle_status();
  endtask

  // ==========================================================================
  // Run: writes (cutting rules, local responses)
  // ==========================================================================

  // The first piece of a block waits behind a fenced read in the floor's
  // queue while the second is not yet launched. The fence's response clears
  // the floor between the two, and forty writes then take the free payload
  // slots before the first piece is sent. Each trial releases the response
  // one cycle later.
  task automatic split_block_slot();
    int              dest;
    int unsigned     writes;
    int unsigned     reads;
    longint unsigned offset;

    dest = window_dest(4);
    set_watermark(16'h0000);
    for (int trial = 0; trial < 24; trial++) begin
      offset = 32'h0008_0000 + 32'h4000 * trial;

      // floor of window 4 at queue 1, and a read fenced in it
      writes = u_score.writes_done;
      write_burst(1, axi_address(4, offset + 32'h1000), 7, 3, 4'b0001, 4);
      wait (u_score.writes_done > writes);
      u_phy.add_rule(dest, rio_address(4, offset + 32'h2000), 0, KIND_NREAD, ACTION_DELAY, 20 + trial, 1);
      read_burst(2, axi_address(4, offset + 32'h2000), 0, 3, 12);
      wait_sent(4, offset + 32'h2000, 1);
      set_watermark(16'h00F0);

      // one byte at offset 7, then 56 bytes
      writes = u_score.writes_done;
      reads = u_score.reads_done;
      u_axi.write_request(3, axi_address(4, offset + 32'h3000), 7, 3, 1, 4'b0000, 12, 0);
      for (int beat = 0; beat < 8; beat++)
        u_axi.write_beat(draw64(), beat == 0 ? 8'h80 : 8'hFF, 0);
      wait (u_score.reads_done > reads);
      wait_cycles(12);

      // full blocks through other windows
      for (int i = 0; i < 40; i++)
        write_burst(4, axi_address(8 + i % 8, offset + 64 * i), 7, 3, 4'b0000, 0);
      wait (u_score.writes_done >= writes + 40);
      set_watermark(16'h0000);
      wait_quiet();
    end
    set_watermark(16'h0123);
  endtask

  task automatic run_writes();
    int id;
    int len;
    int dest;
    int unsigned count;

    start(1023);
    u_phy.latency = 60;

    // W beats ahead of their AW: the two skid entries of the W channel fill
    u_axi.aw_hold = 1;
    count = u_axi.w_handshakes;
    write_burst(1, axi_address(1, 32'h0000_8000), 7, 3, 0, 0, 0, -1);
    wait_cycles(40);
    if (u_axi.w_handshakes - count != 2)
      fail($sformatf("%0d W beats were taken ahead of their AW, expected 2 for the two W skid entries",
                     u_axi.w_handshakes - count));
    u_axi.aw_hold = 0;
    wait_quiet();

    // bufferable bursts with W late
    for (int i = 0; i < 8; i++)
      write_burst(i, axi_address(1, 32'h0001_0000 + 1024 * i), 8 * (i + 1) - 1, 3, 4'b0001, 4 * (i % 4), 0, 20);
    wait_quiet();

    // partial last strobe and a 0x5A beat
    u_axi.write_request(2, axi_address(1, 32'h0002_0000), 31, 3, 1, 4'b0011, 0, 0);
    for (int beat = 0; beat < 32; beat++)
      u_axi.write_beat(draw64(), beat == 31 ? 8'h0F : 8'hFF, 20);
    u_axi.write_request(3, axi_address(1, 32'h0002_1000), 7, 3, 1, 4'b0011, 0, 0);
    for (int beat = 0; beat < 8; beat++)
      u_axi.write_beat(draw64(), beat == 3 ? 8'h5A : 8'hFF, 0);
    u_axi.write_request(4, axi_address(1, 32'h0002_2000), 7, 3, 1, 4'b0011, 0, 0);
    for (int beat = 0; beat < 8; beat++)
      u_axi.write_beat(draw64(), beat == 6 ? 8'hFE : beat == 7 ? 8'h7E : 8'hFF, 0);
    wait_quiet();

    // the 256-beat burst at 0x1008, posted and late, then read back
    write_burst(5, axi_address(1, 32'h0000_1008), 255, 3, 4'b0111, 0, 0, 20);
    wait_quiet();
    read_burst(6, axi_address(1, 32'h0000_1008), 255, 3, 0);
    wait_quiet();

    // NWRITE_R bursts of 2 and 33 pieces, ERROR on a middle piece
    write_burst(7, axi_address(2, 32'h0003_0000), 15, 3, 0, 0);
    dest = window_dest(2);
    u_phy.add_rule(dest, rio_address(2, 32'h0003_1000), 0, KIND_NWRITE_R, ACTION_ERROR, 0, 1);
    write_burst(8, axi_address(2, 32'h0003_1000), 15, 3, 0, 4);
    u_phy.add_rule(dest, rio_address(2, 32'h0003_2000 + 64 * 16), 0, KIND_NWRITE_R, ACTION_ERROR, 0, 1);
    write_burst(9, axi_address(2, 32'h0003_2008), 255, 3, 0, 8);
    write_burst(10, axi_address(2, 32'h0003_3008), 255, 3, 0, 12);
    wait_quiet();
    read_burst(11, axi_address(2, 32'h0003_2008), 255, 3, 0);
    read_burst(12, axi_address(2, 32'h0003_3008), 255, 3, 4);
    wait_quiet();

    // more pieces than tags: WSTRB 0x01 on every beat
    write_burst(13, axi_address(3, 32'h0004_0000), 63, 3, 0, 0, 2, 0, 1, 8'h01);
    write_burst(14, axi_address(3, 32'h0004_1000), 63, 3, 1, 4, 2, 0, 1, 8'h81);
    wait_quiet();
    read_burst(13, axi_address(3, 32'h0004_0000), 63, 3, 0);
    read_burst(14, axi_address(3, 32'h0004_1000), 63, 3, 0);
    wait_quiet();

    // every strobe pattern in one doubleword
    for (int pattern = 1; pattern < 256; pattern++)
      write_burst(pattern % 16, axi_address(4, 32'h0005_0000 + 8 * pattern), 0, 3, pattern % 2, 4 * (pattern % 4),
                  2, 0, 1, 8'(pattern));
    wait_quiet();
    for (int i = 0; i < 32; i++)
      read_burst(i % 16, axi_address(4, 32'h0005_0000 + 64 * i), 7, 3, 0);
    wait_quiet();

    // all-zero strobes: B without a packet
    write_burst(1, axi_address(4, 32'h0006_0000), 3, 3, 0, 0, 2, 0, 1, 8'h00);
    write_burst(1, axi_address(4, 32'h0006_0040), 15, 2, 1, 0, 2, 0, 1, 8'h00);
    wait_quiet();

    // FIXED and WRAP bursts, disabled window, exclusive access
    set_window(14, 0);
    for (int i = 0; i < 8; i++) begin
      write_burst(i, axi_address(5, 32'h0007_0000 + 64 * i), i, 3, 0, 0, 0, 0, 0);
      read_burst(i, axi_address(5, 32'h0007_0000 + 64 * i), i, 2, 0, 0);
      write_burst(i + 8, axi_address(5, 32'h0007_1000 + 64 * i), (2 << (i % 4)) - 1, 3 - (i % 4), 0, 0, 0, 0, 2);
      read_burst(i + 8, axi_address(5, 32'h0007_1000 + 64 * i), (2 << (i % 4)) - 1, i % 4, 0, 2);
      write_burst(i, axi_address(14, 32'h0007_2000 + 256 * i), 8 * i + 3, 3, i % 2, 0);
      read_burst(i + 8, axi_address(14, 32'h0007_2000 + 256 * i), 8 * i + 3, 3, 0);
      write_burst(i, axi_address(6, 32'h0007_3000 + 64 * i), 7, 3, 0, 0, 0, 0, 1, 8'hFF, 1);
      read_burst(i + 8, axi_address(6, 32'h0007_3000 + 64 * i), 7, 3, 0, 1, 1);
    end
    wait_quiet();
    set_window(14, 1);

    // every size and length, written and read back
    id = 0;
    for (int size = 0; size < 4; size++)
      for (int step = 0; step < 40; step++) begin
        longint unsigned offset;
        len = step < 18 ? step : step < 36 ? 16 + draw(240) : 252 + step - 36;
        if (((len + 1) << size) > 4096)
          len = (4096 >> size) - 1;
        offset = longint'(draw(4096 - ((len + 1) << size) + 1)) & ~((64'd1 << size) - 1);
        if (draw(2))
          offset = offset + longint'(draw(1 << size));
        offset = 32'h0010_0000 + 4096 * (size * 40 + step) + offset;
        write_burst(id, axi_address(7 + step % 8, offset), len, size, draw(16), draw(16), draw(4));
        read_burst(id, axi_address(7 + step % 8, offset), len, size, draw(16));
        id = (id + 1) % 16;
        throttle(16);
      end
    wait_quiet();
    split_block_slot();
    check_counters();
    check_idle_status();
  endtask

  // ==========================================================================
  // Run: tags (reuse, exhaustion, slots, table port)
  // ==========================================================================

  task automatic run_tags();
    logic [31:0] status;
    int unsigned count;

    start(511);
    u_phy.latency = 60;

    // a posted write's B waits behind a delayed one of its ID while another ID reads
    u_phy.add_rule(window_dest(1), rio_address(1, 32'h0001_0000), 0, KIND_NWRITE_R, ACTION_DELAY, 800, 1);
    write_burst(2, axi_address(1, 32'h0001_0000), 0, 3, 0, 0);
    write_burst(2, axi_address(2, 32'h0001_0000), 7, 3, 1, 0);
    write_burst(2, axi_address(2, 32'h0001_0040), 7, 3, 1, 4);
    for (int i = 0; i < 24; i++)
      read_burst(3, axi_address(3, 32'h0001_0000 + 64 * i), 0, 3, 4 * (i % 4));
    for (int i = 0; i < 8; i++)
      read_burst(2, axi_address(4, 32'h0001_0000 + 64 * i), 1, 3, 4 * (i % 4));
    wait_quiet();

    // a timeout taken while RREADY is low
    u_axi.rready_hold = 1;
    u_phy.add_rule(window_dest(5), rio_address(5, 32'h0002_0040), 0, KIND_NREAD, ACTION_DROP, 0, 1);
    for (int i = 0; i < 4; i++)
      read_burst(4, axi_address(4 + i, 32'h0002_0000 + 64 * i), 7, 3, 0);
    for (int i = 0; i < 60; i++)
      read_burst(5 + i % 4, axi_address(8 + i % 8, 32'h0002_0000 + 64 * i), 0, 3, 4 * ((i / 8) % 4));
    for (int i = 0; i < 8; i++)
      write_burst(9 + i % 4, axi_address(13, 32'h0002_0000 + 64 * i), 0, 3, 0, 4 * (i % 4));
    wait_cycles(600);
    reg_read(REG_STATUS, status);
    if (status[14:8] != 7'(tags))
      fail($sformatf("STATUS shows %0d tags allocated with RREADY held low, expected %0d", status[14:8], tags));
    wait_cycles(10 * 512);
    u_axi.rready_hold = 0;
    wait_quiet();

    // all tags but one in use, then two pieces back to back
    u_phy.latency = 1200;
    for (int i = 0; i < tags - 1; i++)
      read_burst(i % 16, axi_address(3 + i % 13, 32'h0003_0000 + 64 * i), 0, 3, 4 * (i / 13));
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[14:8] != 7'(tags - 1))
      fail($sformatf("STATUS shows %0d tags allocated, expected %0d", status[14:8], tags - 1));
    read_burst(15, axi_address(15, 32'h0003_1038), 1, 3, 12);
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[14:8] != 7'(tags))
      fail($sformatf("STATUS shows %0d tags allocated, expected %0d", status[14:8], tags));
    if (u_score.sent_count(window_dest(15), rio_address(15, 32'h0003_1040)) != 0)
      fail("a piece was sent with every tag taken");
    wait_quiet();
    for (int i = 0; i < tags - 1; i++)
      read_burst(i % 16, axi_address(3 + i % 13, 32'h0003_2000 + 64 * i), 0, 3, 4 * (i / 13));
    wait_cycles(300);
    write_burst(15, axi_address(15, 32'h0003_3038), 1, 3, 0, 12);
    wait_quiet();

    // more pieces than tags
    u_phy.latency = 400;
    for (int i = 0; i < 40; i++)
      read_burst(i % 16, axi_address(i % 16, 32'h0004_0000 + 256 * i), 3 + 8 * (i % 4), 3, 4 * (i % 4));
    wait_quiet();

    // every payload slot taken while no credit returns
    u_phy.latency = 60;
    u_phy.credit_hold = 1;
    for (int i = 0; i < 48; i++)
      write_burst(i % 16, axi_address(3 + i % 13, 32'h0005_0000 + 64 * i), 7, 3, 0, 4 * ((i / 13) % 4));
    wait_cycles(1200);
    reg_read(REG_STATUS, status);
    if (status[21:16] != 0)
      fail($sformatf("STATUS shows %0d free slots with the link blocked, expected 0", status[21:16]));
    count = u_axi.w_handshakes;
    wait_cycles(200);
    if (u_axi.w_handshakes != count)
      fail("W beats were taken with no payload slot free");
    u_phy.credit_hold = 0;
    u_phy.release_credits();
    wait_quiet();
    check_idle_status();

    // table port: back-to-back one-beat responses with requests flowing
    u_phy.latency = 30;
    for (int i = 0; i < 400; i++) begin
      read_burst(i % 16, axi_address(i % 16, 32'h0006_0000 + 64 * i + 8 * (i % 8)), 0, 3, 4 * ((i / 16) % 4));
      if (i % 4 == 0)
        write_burst(i % 16, axi_address((i + 5) % 16, 32'h0007_0000 + 64 * i), 0, 3, i % 8 == 0, 4 * (i % 4));
    end
    wait_quiet();
    check_counters();
  endtask

  // ==========================================================================
  // Run: errors (timeouts, late, duplicate, unexpected, ERROR, irq)
  // ==========================================================================

  task automatic run_errors();
    logic [31:0]     value;
    int unsigned     done;
    longint unsigned timeout_cycle;

    start(127);
    u_phy.latency = 40;
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS");

    // one read timeout
    u_phy.add_rule(window_dest(2), rio_address(2, 32'h0001_0040), 0, KIND_NREAD, ACTION_DROP, 0, 1);
    read_burst(5, axi_address(2, 32'h0001_0040), 0, 3, 0);
    wait_quiet();
    reg_expect(REG_TIMEOUT_COUNT, 1, "TIMEOUT_COUNT");
    reg_expect(REG_LAST_TIMEOUT, {15'b0, 1'b1, 3'b0, 1'b0, 4'd5, 8'(u_score.last_timeout_tid)}, "LAST_TIMEOUT");
    reg_expect(REG_LAST_ADDRESS, axi_address(2, 32'h0001_0040), "LAST_TIMEOUT_ADDRESS");
    reg_expect(REG_IRQ_STATUS, 1, "IRQ_STATUS");
    if (irq)
      fail("irq is high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 1);
    wait_cycles(4);
    if (!irq)
      fail("irq is low with IRQ_STATUS.TIMEOUT enabled");
    reg_write(REG_IRQ_STATUS, 1);
    wait_cycles(4);
    if (irq)
      fail("irq stayed high after IRQ_STATUS was cleared");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the clear");

    // one write timeout
    u_phy.add_rule(window_dest(3), rio_address(3, 32'h0001_0080), 0, KIND_NWRITE_R, ACTION_DROP, 0, 1);
    write_burst(9, axi_address(3, 32'h0001_0080), 0, 3, 0, 4);
    wait_quiet();
    reg_expect(REG_TIMEOUT_COUNT, 2, "TIMEOUT_COUNT");
    reg_expect(REG_LAST_TIMEOUT, {15'b0, 1'b1, 3'b0, 1'b1, 4'd9, 8'(u_score.last_timeout_tid)}, "LAST_TIMEOUT");
    reg_expect(REG_LAST_ADDRESS, axi_address(3, 32'h0001_0080), "LAST_TIMEOUT_ADDRESS");
    if (!irq)
      fail("irq is low after a timeout with IRQ_STATUS.TIMEOUT enabled");

    // a sub-doubleword write timeout gives the address of its first byte
    u_phy.add_rule(window_dest(3), rio_address(3, 32'h0001_00C0), 0, KIND_NWRITE_R, ACTION_DROP, 0, 1);
    write_burst(10, axi_address(3, 32'h0001_00D0), 0, 3, 0, 4, 2, 0, 1, 8'h10);
    wait_quiet();
    reg_expect(REG_TIMEOUT_COUNT, 3, "TIMEOUT_COUNT");
    reg_expect(REG_LAST_TIMEOUT, {15'b0, 1'b1, 3'b0, 1'b1, 4'd10, 8'(u_score.last_timeout_tid)}, "LAST_TIMEOUT");
    reg_expect(REG_LAST_ADDRESS, axi_address(3, 32'h0001_00D4), "LAST_TIMEOUT_ADDRESS of a one-byte piece");
    reg_write(REG_IRQ_STATUS, 1);
    reg_write(REG_IRQ_ENABLE, 0);

    // A timed-out tag stays out of allocation for one more timeout period,
    // which ends at the fourth tick after the timeout. With every other tag
    // held by a write whose B is not taken, the next read waits for it.
    wait_cycles(8 * 128);
    u_phy.add_rule(window_dest(11), rio_address(11, 32'h0001_0100), 0, KIND_NREAD, ACTION_DROP, 0, 1);
    done = u_score.reads_done;
    read_burst(12, axi_address(11, 32'h0001_0100), 0, 3, 0);
    wait_sent(11, 32'h0001_0100, 1);
    u_axi.bready_hold = 1;
    for (int i = 0; i < tags + 1; i++)
      write_burst(i % 12, axi_address(12 + i % 4, 32'h0001_1000 + 64 * i), 0, 3, 0, 4 * ((i / 4) % 4));
    wait_cycles(200);
    reg_read(REG_STATUS, value);
    if (value[14:8] != 7'(tags) || u_score.reads_done != done)
      fail($sformatf("bench set-up: %0d tags allocated before the timeout, expected %0d", value[14:8], tags));
    wait (u_score.reads_done > done);
    timeout_cycle = cycle;
    read_burst(13, axi_address(11, 32'h0001_0140), 0, 3, 4);
    while (u_score.sent_count(window_dest(11), rio_address(11, 32'h0001_0140)) == 0 && cycle < timeout_cycle + 8 * 128)
      @(posedge clk);
    note($sformatf("read on the quarantined tag sent %0d cycles after the timeout", cycle - timeout_cycle));
    if (cycle < timeout_cycle + 448 || cycle > timeout_cycle + 576)
      fail($sformatf("a read waiting for the one tag in quarantine was sent %0d cycles after the timeout, expected 4 ticks of 128",
                     cycle - timeout_cycle));
    u_axi.bready_hold = 0;
    wait_quiet();
    reg_write(REG_IRQ_STATUS, 1);

    // late responses while the same tags and device are busy again
    u_phy.add_rule(window_dest(2), 0, 1, KIND_NREAD, ACTION_LATE, 0, 12);
    for (int i = 0; i < 12; i++)
      read_burst(i, axi_address(2, 32'h0002_0000 + 64 * i), 0, 3, 4 * (i % 4));
    wait_cycles(100);
    for (int i = 0; i < 300; i++) begin
      read_burst(i % 16, axi_address(i % 2 ? 2 : 3, 32'h0002_1000 + 64 * i), 0, 3, 4 * (i % 4));
      if (i % 16 == 0)
        wait_cycles(20);
    end
    wait_quiet();

    // duplicate responses
    u_phy.add_rule(window_dest(4), 0, 1, -1, ACTION_DUPLICATE, 0, 40);
    for (int i = 0; i < 20; i++) begin
      read_burst(i % 16, axi_address(4, 32'h0003_0000 + 64 * i), 7, 3, 4 * (i % 4));
      write_burst(i % 16, axi_address(4, 32'h0003_1000 + 64 * i), 0, 3, 0, 4 * (i % 4));
    end
    wait_quiet();

    // unexpected packets of every kind
    for (int i = 0; i < 18; i++) begin
      u_phy.junk(i % 6);
      wait_cycles(3);
    end
    u_phy.add_rule(window_dest(5), 0, 1, KIND_NREAD, ACTION_BAD_TTYPE, 0, 3);
    u_phy.add_rule(window_dest(6), 0, 1, KIND_NWRITE_R, ACTION_BAD_TTYPE, 0, 3);
    u_phy.add_rule(window_dest(7), 0, 1, KIND_NREAD, ACTION_BAD_SOURCE, 0, 3);
    u_phy.add_rule(window_dest(8), 0, 1, KIND_NWRITE_R, ACTION_BAD_SOURCE, 0, 3);
    for (int i = 0; i < 3; i++) begin
      read_burst(1, axi_address(5, 32'h0004_0000 + 64 * i), 7, 3, 0);
      write_burst(2, axi_address(6, 32'h0004_0000 + 64 * i), 7, 3, 0, 0);
      read_burst(3, axi_address(7, 32'h0004_0000 + 64 * i), 0, 3, 0);
      write_burst(4, axi_address(8, 32'h0004_0000 + 64 * i), 0, 2, 0, 0);
    end
    wait_quiet();
    reg_read(REG_IRQ_STATUS, value);
    if (value != 32'h3)
      fail($sformatf("IRQ_STATUS is 0x%08h after late and unexpected responses, expected 0x3", value));
    reg_write(REG_IRQ_ENABLE, 2);
    wait_cycles(4);
    if (!irq)
      fail("irq is low with IRQ_STATUS.UNEXPECTED enabled");
    reg_write(REG_IRQ_STATUS, 2);
    wait_cycles(4);
    if (irq)
      fail("irq stayed high after IRQ_STATUS.UNEXPECTED was cleared");
    reg_write(REG_IRQ_STATUS, 7);
    reg_write(REG_IRQ_ENABLE, 4);

    // ERROR responses on reads and writes
    u_phy.add_rule(window_dest(9), rio_address(9, 32'h0005_0040), 0, KIND_NREAD, ACTION_ERROR, 0, 1);
    read_burst(6, axi_address(9, 32'h0005_0000), 31, 3, 0);
    u_phy.add_rule(window_dest(9), rio_address(9, 32'h0005_1000), 0, KIND_NWRITE_R, ACTION_ERROR, 0, 1);
    write_burst(7, axi_address(9, 32'h0005_1000), 0, 3, 0, 0);
    u_phy.add_rule(window_dest(10), 0, 1, KIND_NREAD, ACTION_ERROR, 0, 6);
    for (int i = 0; i < 6; i++)
      read_burst(8, axi_address(10, 32'h0005_2000 + 64 * i), 3, 2, 0);
    wait_quiet();
    if (!irq)
      fail("irq is low with IRQ_STATUS.ERROR enabled");
    reg_expect(REG_IRQ_STATUS, 4, "IRQ_STATUS after ERROR responses");
    reg_write(REG_IRQ_STATUS, 7);
    reg_write(REG_IRQ_ENABLE, 0);

    // long and short read responses
    u_phy.add_rule(window_dest(11), 0, 1, KIND_NREAD, ACTION_LONG, 0, 8);
    u_phy.add_rule(window_dest(12), 0, 1, KIND_NREAD, ACTION_SHORT, 0, 8);
    for (int i = 0; i < 8; i++) begin
      read_burst(9, axi_address(11, 32'h0006_0000 + 64 * i), 7 - i, 3, 0);
      read_burst(10, axi_address(12, 32'h0006_0000 + 64 * i), 7 - i, 3, 0);
    end
    wait_quiet();
    check_counters();

    // mixed faults
    u_phy.error_permille = 30;
    u_phy.drop_permille = 15;
    u_phy.late_permille = 15;
    u_phy.duplicate_permille = 30;
    u_phy.length_permille = 30;
    u_phy.junk_permille = 3;
    for (int i = 0; i < 300; i++) begin
      throttle(12);
      random_burst(draw(2), draw(6), draw(2), 512);
    end
    wait_quiet();
    u_phy.clear_faults();
    wait_cycles(8 * 128);
    check_counters();

    // counters clear on any write
    reg_write(REG_TIMEOUT_COUNT, 32'h1234);
    reg_write(REG_UNEXPECTED_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_ERROR_COUNT, 0);
    reg_write(REG_REQUEST_COUNT, 1);
    reg_write(REG_RESPONSE_COUNT, 1);
    reg_write(REG_LATENCY_MAX, 1);
    u_score.clear_counters();
    check_counters();
    reg_expect(REG_LATENCY_MAX, 0, "LATENCY_MAX after a write");
    check_idle_status();
  endtask

  // ==========================================================================
  // Run: priority (credit starvation, posted-write floor)
  // ==========================================================================

  // An SWRITE of the given queue is held by its watermark while queue 0
  // lowers the window's floor and its fence is answered. It is sent after
  // the fence, so a read of its block must still be sent no higher than its
  // queue, or the fabric can perform the read first. base is the held
  // SWRITE's block, and the next three blocks of 4 KB take the other
  // requests. Each window keeps a floor of its own, so every window is run.
  task automatic posted_behind_fence(int window, int queue, logic [31:0] base);
    int unsigned writes;
    int unsigned reads;

    u_phy.pass_enable = 1;
    u_phy.low_priority_hold = 200;
    set_watermark(16'hF << (4 * queue));
    writes = u_score.writes_done;
    write_burst(1, axi_address(window, base), 7, 3, 4'b0001, 4 * queue);
    wait_cycles(36);
    write_burst(2, axi_address(window, base + 32'h1000), 7, 3, 4'b0001, 0);
    wait (u_score.writes_done > writes);
    reads = u_score.reads_done;
    read_burst(3, axi_address(window, base + 32'h2000), 0, 3, 0);
    wait (u_score.reads_done > reads);
    if (u_score.sent_count(window_dest(window), rio_address(window, base)) != 0)
      fail($sformatf("bench set-up: the SWRITE of queue %0d in window %0d was sent under a watermark of 15",
                     queue, window));
    set_watermark(16'h0000);
    wait (u_score.writes_done > writes + 1);
    read_burst(4, axi_address(window, base), 0, 3, 12);
    wait_quiet();

    // a read in the held queue, which ends any floor left on the window
    read_burst(5, axi_address(window, base + 32'h0040), 0, 3, 4 * queue);
    wait_quiet();
    u_phy.pass_enable = 0;
    u_phy.low_priority_hold = 0;
    set_watermark(16'h0123);
  endtask

  task automatic run_priority();
    int unsigned done;

    start(255);
    u_phy.latency = 60;
    for (int w = 0; w < 16; w++) begin
      posted_behind_fence(w, 1, 32'h0000_1000);
      posted_behind_fence(w, 2, 32'h0000_5000);
    end

    // queue 0 starved of credits while queue 3 sends
    set_watermark(16'h0126);
    u_phy.hold_next = 2;
    write_burst(0, axi_address(1, 32'h0001_0000), 7, 3, 1, 12);
    write_burst(0, axi_address(1, 32'h0001_0040), 7, 3, 1, 12);
    wait_cycles(100);
    write_burst(1, axi_address(6, 32'h0002_0000), 7, 3, 0, 0);
    for (int i = 0; i < 60; i++) begin
      read_burst(2 + i % 4, axi_address(2 + i % 4, 32'h0003_0000 + 64 * i), 1, 3, 12);
      write_burst(6 + i % 4, axi_address(2 + i % 4, 32'h0004_0000 + 64 * i), 0, 3, i % 2, 12);
      wait_cycles(20);
    end
    if (u_score.sent_count(window_dest(6), rio_address(6, 32'h0002_0000)) != 0)
      fail("a queue 0 packet was sent below its watermark");
    write_burst(1, axi_address(6, 32'h0002_0000), 7, 3, 0, 0);
    write_burst(3, axi_address(6, 32'h0002_0000), 7, 3, 1, 4);
    write_burst(4, axi_address(6, 32'h0002_0000), 3, 3, 0, 0, 1);
    wait_cycles(200);
    u_phy.release_credits();
    wait_quiet();
    reg_expect(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT after the starved queue");
    read_burst(5, axi_address(6, 32'h0002_0000), 7, 3, 0);
    wait_quiet();
    set_watermark(16'h0123);

    // scarce credits against every watermark
    set_watermark(16'h2574);
    u_phy.credit_delay = 30;
    for (int i = 0; i < 160; i++) begin
      throttle(16);
      if (i % 3 == 0)
        write_burst(i % 16, axi_address(i % 16, 32'h0004_8000 + 64 * i), 7, 3, i % 2, 4 * draw(4));
      else
        read_burst(i % 16, axi_address(i % 16, 32'h0004_8000 + 64 * i), draw(8), 3, 4 * draw(4));
    end
    wait_quiet();
    u_phy.credit_delay = 4;
    set_watermark(16'h0123);

    // posted writes passed in the fabric by higher priority
    u_phy.pass_enable = 1;
    u_phy.low_priority_hold = 200;
    for (int i = 0; i < 6; i++) begin
      int window;
      window = 7 + i;
      done = u_score.writes_done;
      write_burst(i, axi_address(window, 32'h0005_0000), 7, 3, 4'b0001, 0);
      wait (u_score.writes_done > done);
      read_burst(i + 6, axi_address(window, 32'h0005_0000), 7, 3, 8);
      wait_quiet();
      if (u_score.last_queue[window] != 0)
        fail($sformatf("read behind a posted write of queue 0 was sent in queue %0d", u_score.last_queue[window]));
      read_burst(i + 6, axi_address(window, 32'h0005_0040), 7, 3, 8);
      wait_quiet();
      if (u_score.last_queue[window] != 2)
        fail($sformatf("read after the floor was cleared was sent in queue %0d, expected 2",
                       u_score.last_queue[window]));
    end

    // On every window the floor holds until a response to its own fenced
    // read, so a response through another window must not clear it.
    for (int window = 0; window < 16; window++) begin
      int other;
      other = (window + 1) % 16;
      done = u_score.writes_done;
      write_burst(window, axi_address(window, 32'h0007_0000), 7, 3, 4'b0001, 0);
      wait (u_score.writes_done > done);
      u_phy.add_rule(window_dest(window), rio_address(window, 32'h0007_0040), 0, KIND_NREAD, ACTION_DELAY, 300, 1);
      read_burst(1, axi_address(window, 32'h0007_0040), 0, 3, 8);
      wait_sent(window, 32'h0007_0040, 1);
      done = u_score.reads_done;
      read_burst(2, axi_address(other, 32'h0007_0080), 0, 3, 8);
      wait (u_score.reads_done > done);
      read_burst(3, axi_address(window, 32'h0007_0000), 7, 3, 8);
      wait_cycles(60);
      if (u_score.sent_count(window_dest(window), rio_address(window, 32'h0007_0000)) != 1)
        fail($sformatf("a read through window %0d was sent while the read fenced by its floor was unanswered, after a response through window %0d",
                       window, other));
      wait_quiet();
      read_burst(4, axi_address(window, 32'h0007_00C0), 0, 3, 8);
      wait_quiet();
      if (u_score.last_queue[window] != 2)
        fail($sformatf("read through window %0d after its floor was cleared was sent in queue %0d, expected 2",
                       window, u_score.last_queue[window]));
    end

    // posted writes and reads of every queue on three windows
    for (int i = 0; i < 200; i++) begin
      int window;
      int offset;
      window = 1 + i % 3;
      offset = 64 * draw(4);
      throttle(12);
      if (draw(2))
        write_burst(draw(16), axi_address(window, 32'h0006_0000 + offset), draw(8), 3, draw(2) ? 1 : 3, 4 * draw(4));
      else
        read_burst(draw(16), axi_address(window, 32'h0006_0000 + offset), draw(8), 3, 4 * draw(4));
    end
    wait_quiet();
    u_phy.pass_enable = 0;
    check_counters();
    check_idle_status();
  endtask

  // ==========================================================================
  // Port changes after rst_n falls
  // ==========================================================================

  logic [69:0] phy_reset_value;
  bit          port_watch = 0;
  realtime     port_edges [$];
  realtime     port_change_time [$];
  string       port_change_name [$];

  function automatic logic [69:0] phy_outputs();
    return {tx_valid, tx_sop, tx_eop, tx_half, tx_data, rx_ready, tx_init};
  endfunction

  function automatic void port_changed(string name);
    if (port_watch) begin
      port_change_time.push_back($realtime);
      port_change_name.push_back(name);
    end
  endfunction

  always @(tx_valid) port_changed("phy_tx_valid");
  always @(tx_sop)   port_changed("phy_tx_sop");
  always @(tx_eop)   port_changed("phy_tx_eop");
  always @(tx_half)  port_changed("phy_tx_half");
  always @(tx_data)  port_changed("phy_tx_data");
  always @(rx_ready) port_changed("phy_rx_ready");
  always @(tx_init)  port_changed("phy_tx_init");
  always @(awready)  port_changed("axi_awready");
  always @(wready)   port_changed("axi_wready");
  always @(arready)  port_changed("axi_arready");
  always @(bvalid)   port_changed("axi_bvalid");
  always @(bid)      port_changed("axi_bid");
  always @(bresp)    port_changed("axi_bresp");
  always @(rvalid)   port_changed("axi_rvalid");
  always @(rid)      port_changed("axi_rid");
  always @(rdata)    port_changed("axi_rdata");
  always @(rresp)    port_changed("axi_rresp");
  always @(rlast)    port_changed("axi_rlast");
  always @(irq)      port_changed("irq");

  // A beat at an edge where phy_tx_init already shows the core in reset
  // would be taken by logic in reset.
  always @(posedge clk)
    if (port_watch) begin
      port_edges.push_back($realtime);
      if (rx_ready && tx_init)
        fail("phy_rx_ready is high at a clk edge at which phy_tx_init shows the core in reset");
    end

  // rst_n falls offset ns before a clk edge, with a request packet on
  // phy_tx, its last beat or a response beat on phy_rx where traffic gives
  // one. The neighbor samples the PHY outputs on clk with no synchronizer,
  // so each may change only at a rising edge of clk.
  task automatic reset_before_edge(real offset, bit response_beat);
    realtime     edge_time;
    realtime     step;
    realtime     fall;
    logic [69:0] value;
    bit          found;

    u_phy.tx_stall_permille = 500;
    for (int i = 0; i < 24; i++)
      random_burst(draw(2), draw(8), 0, 1024);
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    step = $realtime - edge_time;
    found = 0;
    for (int i = 0; i < 4000 && !found; i++) begin
      @(posedge clk);
      edge_time = $realtime;
      #0.01;
      found = tx_valid && rx_ready && (i >= 3000 || (response_beat ? rx_valid : tx_eop));
    end
    if (!found)
      fail("bench set-up: no request packet on phy_tx before the core reset");
    #(edge_time + step - offset - $realtime);
    fall = $realtime;
    note($sformatf("rst_n falls %0.1f ns before a clk edge with phy_tx_valid %b, phy_tx_eop %b, phy_rx_valid %b",
                   offset, tx_valid, tx_eop, rx_valid));
    port_edges.delete();
    port_change_time.delete();
    port_change_name.delete();
    port_watch = 1;
    rst_n = 1'b0;

    repeat (3) @(posedge clk);
    #0.01;
    value = phy_outputs();
    if (tx_valid || rx_ready || !tx_init || value != phy_reset_value)
      fail($sformatf("PHY outputs at the third clk edge after rst_n fell %0.1f ns before an edge: phy_tx_valid %b, phy_rx_ready %b, phy_tx_init %b, {valid, sop, eop, half, data, rx_ready, init} 0x%018h, reset value 0x%018h",
                     offset, tx_valid, rx_ready, tx_init, value, phy_reset_value));
    wait_cycles(7);
    #(step * 0.4);
    port_watch = 0;

    foreach (port_change_time[i]) begin
      bit      on_edge;
      realtime next_edge;
      on_edge = 0;
      next_edge = 0;
      foreach (port_edges[e]) begin
        if (port_edges[e] > port_change_time[i] - 0.0005 && port_edges[e] < port_change_time[i] + 0.0005)
          on_edge = 1;
        if (next_edge == 0 && port_edges[e] > port_change_time[i])
          next_edge = port_edges[e];
      end
      if (!on_edge)
        fail($sformatf("%s changed %0.3f ns after rst_n fell %0.1f ns before a clk edge, %0.3f ns before the next rising edge",
                       port_change_name[i], port_change_time[i] - fall, offset, next_edge - port_change_time[i]));
    end

    rst_n = 1'b1;
    u_phy.tx_stall_permille = 0;
    bring_up(1023);
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic run_core_reset();
    logic [31:0] status;
    int unsigned aw_before;
    bit          first_error;

    start(1023);
    u_phy.latency = 60;

    // five link buffers in use across a core reset, pulses during it
    u_phy.hold_next = 5;
    for (int i = 0; i < 5; i++)
      write_burst(i, axi_address(i, 32'h0001_0000), 7, 3, 1, 12);
    wait (u_phy.held.size() == 5);
    wait_cycles(20);
    fork
      core_reset(40);
      begin
        wait_cycles(10);
        u_phy.release_count = 2;
      end
    join
    wait_bridge();
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[3:0] != 5 || !status[4])
      fail($sformatf("STATUS is 0x%08h after the core reset with 3 link buffers in use, expected credits 5 and QUARANTINE",
                     status));
    u_phy.release_count = 3;
    wait_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[3:0] != 8)
      fail($sformatf("STATUS credits %0d after the link buffers returned, expected 8", status[3:0]));
    bring_up(1023);
    for (int i = 0; i < 32; i++) begin
      write_burst(i % 16, axi_address(i % 16, 32'h0002_0000 + 64 * i), 7, 3, i % 2, 4 * (i % 4));
      read_burst(i % 16, axi_address(i % 16, 32'h0002_1000 + 64 * i), 7, 3, 4 * ((i + 1) % 4));
    end
    wait_quiet();
    check_counters();

    // every tag waiting, answered after the reset
    u_phy.latency = 2000;
    read_burst(1, axi_address(5, 32'h0003_0000), 8 * (tags < 32 ? tags : 32) - 1, 3, 0);
    if (tags > 32)
      read_burst(2, axi_address(5, 32'h0003_1000), 8 * (tags - 32) - 1, 3, 4);
    wait (u_score.waiting == tags);
    wait_cycles(100);
    core_reset(30);
    bring_up(1023);
    u_phy.latency = 60;
    reg_expect(REG_UNEXPECTED_COUNT, tags, "UNEXPECTED_COUNT after the reset");
    if (u_phy.quiet() == 0)
      fail("bench set-up: responses from before the reset still queued");
    read_burst(3, axi_address(6, 32'h0003_0000), 255, 3, 0);
    read_burst(4, axi_address(5, 32'h0003_0800), 127, 3, 4);
    read_burst(5, axi_address(5, 32'h0003_0000), 63, 3, 8);
    wait_quiet();
    check_counters();

    // reset in mid-traffic, requests and a response in the first cycle after it
    u_phy.tx_stall_permille = 300;
    u_phy.jitter = 40;
    for (int i = 0; i < 120; i++) begin
      throttle(20);
      random_burst(draw(2), draw(8), 0, 4096);
    end
    wait_cycles(37);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(3);
    write_burst(7, axi_address(3, 32'h0004_0000), 3, 3, 0, 0);
    read_burst(8, axi_address(4, 32'h0004_0000), 3, 3, 0);
    wait_cycles(5);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    u_phy.junk(0);
    aw_before = u_axi.aw_handshakes;
    u_apb.write(REG_SOURCE_ID, 32'h5C);
    first_error = u_apb.error;
    wait_bridge();
    reg_expect(REG_SOURCE_ID, first_error ? 0 : 32'h5C, "SOURCE_ID written in the first cycle after a core reset");
    u_phy.tx_stall_permille = 0;
    u_phy.jitter = 0;
    bring_up(1023);
    wait_quiet();
    reg_expect(REG_UNEXPECTED_COUNT, u_score.count_unexpected, "UNEXPECTED_COUNT");
    if (u_axi.aw_handshakes != aw_before + 1)
      fail("the write presented in the first cycle after the reset was not taken once");
    check_counters();
    check_idle_status();

    // resets at four points of a cycle with packets on the PHY ports
    reset_before_edge(0.1, 0);
    reset_before_edge(1.2, 1);
    reset_before_edge(2.8, 0);
    reset_before_edge(5.0, 1);
    check_counters();
    check_idle_status();
  endtask

  // ==========================================================================
  // Run: apb (registers, crossings under resets)
  // ==========================================================================

  logic [31:0] shadow [logic [11:0]];

  function automatic logic [31:0] rw_mask(logic [11:0] address);
    case (address)
      REG_SOURCE_ID:  return 32'h0000_00FF;
      REG_TIMEOUT:    return 32'h000F_FFFF;
      REG_WATERMARK:  return 32'h0000_FFFF;
      REG_IRQ_ENABLE: return 32'h0000_0007;
      default:        return address >= REG_WINDOW && address < REG_WINDOW + 64 ? 32'h003F_FF01 : 32'h0;
    endcase
  endfunction

  task automatic check_rw_registers(string when);
    foreach (shadow[address])
      reg_expect(address, shadow[address], {"register after ", when});
  endtask

  function automatic void reset_shadow();
    shadow[REG_SOURCE_ID] = 0;
    shadow[REG_TIMEOUT] = 32'h3FF;
    shadow[REG_WATERMARK] = 32'h123;
    shadow[REG_IRQ_ENABLE] = 0;
    for (int w = 0; w < 16; w++)
      shadow[REG_WINDOW + 12'(4 * w)] = 0;
  endfunction

  // UNEXPECTED_COUNT as the bench last set it, for reads of the counter group
  logic [31:0] unexpected_count = 0;

  function automatic logic [31:0] expected_value(logic [11:0] address);
    return address == REG_UNEXPECTED_COUNT ? unexpected_count : shadow[address];
  endfunction

  bit crossing_error = 0;

  // One access with a reset of either domain. With edges below 0 the reset
  // falls at the delay after the call, else at the delay after that many clk
  // edges from the launch edge of the access.
  task automatic crossing(bit core, bit write, real delay, logic [11:0] address, logic [31:0] value,
                          int edges = -1);
    logic [31:0] old;
    logic [31:0] seen;
    bit          error;
    bit          aborted;
    old = expected_value(address);
    fork
      begin
        u_apb.access(write, address, value);
        error = u_apb.error;
        aborted = u_apb.aborted;
        seen = u_apb.read_data;
      end
      begin
        if (edges >= 0) begin
          wait (psel && !penable);
          @(posedge pclk);
          repeat (edges) @(posedge clk);
        end
        #(delay);
        if (core) begin
          rst_n = 1'b0;
          wait_cycles(4);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          repeat (2) @(posedge pclk);
          #4.3;
          presetn = 1'b1;
        end
      end
    join
    crossing_error = error || aborted;
    if (!write && !error && !aborted && seen != old && !(core && seen == rw_reset(address)))
      fail($sformatf("read of 0x%03h across a %s reset returned 0x%08h, the register held 0x%08h",
                     address, core ? "core" : "APB", seen, old));
    if (core) begin
      reset_shadow();
      unexpected_count = 0;
    end
    wait_bridge();
    u_apb.read(address);
    if (u_apb.read_data != expected_value(address) && !(write && u_apb.read_data == (value & rw_mask(address))))
      fail($sformatf("0x%03h reads 0x%08h after a %s reset during an access, expected 0x%08h%s",
                     address, u_apb.read_data, core ? "core" : "APB", expected_value(address),
                     write ? $sformatf(" or 0x%08h", value & rw_mask(address)) : ""));
    if (address != REG_UNEXPECTED_COUNT)
      shadow[address] = u_apb.read_data;
  endtask

  // Resets at each clk edge from the launch edge of an access, early and late
  // in the cycle. The request takes two or three clk cycles to cross, so
  // reg_access and read_stage lie within edges 2 to 5 at any clock phase.
  task automatic phase_sweep(bit core);
    logic [11:0] address;
    string       outcome;
    for (int group = 0; group < 3; group++)
      for (int write = 0; write < 2; write++) begin
        if (write && group == 2)
          continue;
        address = group == 0 ? REG_SOURCE_ID : group == 1 ? REG_WINDOW + 12'h24 : REG_UNEXPECTED_COUNT;
        outcome = "";
        for (int edges = 0; edges < 18; edges++)
          for (int late = 0; late < 2; late++) begin
            if (core && group == 2) begin
              u_phy.junk(0);
              wait_cycles(40);
              unexpected_count++;
            end
            crossing(core, write, period_ns * (0.2 + 0.55 * late), address, draw64(), edges);
            outcome = {outcome, crossing_error ? "E" : write ? "W" : "R"};
            if (write && late == 1 && edges % 3 == 2)
              check_rw_registers("writes across resets");
          end
        note($sformatf("%s reset in a %s of 0x%03h at clk edges 0 to 17 from the launch: %s",
                       core ? string'("core") : string'("APB"), write ? string'("write") : string'("read"),
                       address, outcome));
      end
  endtask

  // A read of each group in the first pclk cycle in which the master can set
  // up an access after a reset ends, and in each of the next 13. It is refused
  // until the bridge is ready, and then returns the register.
  task automatic first_reads(bit core, bit apb);
    logic [11:0] address;
    logic [31:0] expected;
    string       name;
    string       outcome;
    int          ready_delay;
    name = core && apb ? string'("both resets") : core ? string'("a core reset") : string'("an APB reset");
    outcome = "";
    ready_delay = -1;
    for (int delay = 0; delay < 14; delay++) begin
      address = delay % 3 == 0 ? REG_SOURCE_ID : delay % 3 == 1 ? REG_WINDOW + 12'h14 : REG_UNEXPECTED_COUNT;
      reg_write(REG_SOURCE_ID, 32'h40 + delay);
      shadow[REG_SOURCE_ID] = 32'h40 + delay;
      reg_write(REG_WINDOW + 12'h14, window_value(delay, 1));
      shadow[REG_WINDOW + 12'h14] = window_value(delay, 1);

      // The last access before the reset clears a counter that then counts
      // again, so that a repeat of that access after the reset shows.
      reg_write(REG_UNEXPECTED_COUNT, 0);
      u_phy.junk(0);
      wait_cycles(40);
      unexpected_count = 1;

      @(posedge pclk);
      #3.1;
      if (core)
        rst_n = 1'b0;
      if (apb)
        presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #(5.3 + 0.9 * delay);
      rst_n = 1'b1;
      presetn = 1'b1;
      if (core) begin
        reset_shadow();
        unexpected_count = 0;
      end
      expected = expected_value(address);
      repeat (delay) @(posedge pclk);
      if (delay > 0)
        #1;
      u_apb.read(address);
      if (u_apb.error || u_apb.aborted) begin
        outcome = {outcome, "E"};
        if (delay >= 12 || ready_delay >= 0)
          fail($sformatf("read of 0x%03h set up %0d pclk cycles after %s ended gave PSLVERR%s", address, delay + 1,
                         name, ready_delay >= 0 ? $sformatf(", after a read set up at cycle %0d had not", ready_delay + 1) : ""));
      end else begin
        outcome = {outcome, "R"};
        if (ready_delay < 0)
          ready_delay = delay;
        if (u_apb.read_data !== expected)
          fail($sformatf("read of 0x%03h set up %0d pclk cycles after %s ended returned 0x%08h, expected 0x%08h",
                         address, delay + 1, name, u_apb.read_data, expected));
      end
      if (apb && delay == 0 && !(u_apb.error && u_apb.wait_cycles >= 1))
        fail($sformatf("read in the first cycle after presetn rose: PSLVERR %0d after %0d wait states, expected PSLVERR with pready low first",
                       u_apb.error, u_apb.wait_cycles));
      wait_bridge();
      reg_expect(address, expected, {"register once the bridge is ready after ", name});
    end
    note($sformatf("reads set up 1 to 14 pclk cycles after %s ended: %s", name, outcome));
    if (ready_delay < 0)
      fail($sformatf("no read within 14 pclk cycles after %s was taken", name));
  endtask

  // back-to-back accesses, with no idle cycle between them
  task automatic back_to_back();
    logic [11:0] address [$];
    logic [31:0] expected [$];
    logic [31:0] value;
    int          index;

    // a read right after a write of the same register
    value = draw64();
    u_apb.chain_add(1, REG_SOURCE_ID, value);
    u_apb.chain_add(0, REG_SOURCE_ID);
    u_apb.chain_add(1, REG_WINDOW + 12'h18, value);
    u_apb.chain_add(0, REG_WINDOW + 12'h18);
    u_apb.chain_add(1, REG_WATERMARK, ~value);
    u_apb.chain_add(0, REG_WATERMARK);
    u_apb.chain_add(0, REG_WINDOW + 12'h18);
    u_apb.run_chain();
    shadow[REG_SOURCE_ID] = value & rw_mask(REG_SOURCE_ID);
    shadow[REG_WINDOW + 12'h18] = value & rw_mask(REG_WINDOW + 12'h18);
    shadow[REG_WATERMARK] = ~value & rw_mask(REG_WATERMARK);
    expected = '{0, shadow[REG_SOURCE_ID], 0, shadow[REG_WINDOW + 12'h18], 0, shadow[REG_WATERMARK],
                 shadow[REG_WINDOW + 12'h18]};
    if (u_apb.chain_error.size() != 7)
      fail($sformatf("back-to-back writes and reads: %0d of 7 completed", u_apb.chain_error.size()));
    else
      for (int i = 0; i < 7; i++)
        if (u_apb.chain_error[i] || (i % 2 == 1 || i == 6) && u_apb.chain_read_data[i] !== expected[i])
          fail($sformatf("back-to-back access %0d of a write and read chain: PSLVERR %0d, data 0x%08h, expected 0x%08h",
                         i, u_apb.chain_error[i], u_apb.chain_read_data[i], expected[i]));

    // reads alternating over the control, counter and window groups
    for (int i = 0; i < 24; i++) begin
      index = draw(7);
      case (i % 3 == 0 ? index % 3 : i % 3)
        0: address.push_back(index < 3 ? REG_ID : index < 5 ? REG_SOURCE_ID : REG_WATERMARK);
        1: address.push_back(index < 4 ? REG_UNEXPECTED_COUNT : REG_LATENCY_MAX);
        default: address.push_back(REG_WINDOW + 12'(4 * (index % 2 ? 6 : 4)));
      endcase
      case (address[i])
        REG_ID:               expected.push_back(32'h544F_0100);
        REG_LATENCY_MAX:      expected.push_back(0);
        default:              expected.push_back(expected_value(address[i]));
      endcase
      u_apb.chain_add(0, address[i]);
    end
    u_apb.run_chain();
    if (u_apb.chain_error.size() != 24)
      fail($sformatf("back-to-back reads: %0d of 24 completed", u_apb.chain_error.size()));
    else
      for (int i = 0; i < 24; i++)
        if (u_apb.chain_error[i] || u_apb.chain_read_data[i] !== expected[i + 7])
          fail($sformatf("back-to-back read %0d of 0x%03h after 0x%03h: PSLVERR %0d, data 0x%08h, expected 0x%08h",
                         i, address[i], i > 0 ? address[i - 1] : 12'h0, u_apb.chain_error[i],
                         u_apb.chain_read_data[i], expected[i + 7]));
  endtask

  function automatic logic [31:0] rw_reset(logic [11:0] address);
    case (address)
      REG_TIMEOUT:   return 32'h3FF;
      REG_WATERMARK: return 32'h123;
      default:       return 0;
    endcase
  endfunction

  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] address;

    random_state = random_seed(seed, 3);
    u_axi.set_seed(seed);
    u_phy.set_seed(seed);
    u_phy.credits_paused = 1;
    #50;
    presetn = 1'b1;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_bridge();

    // reset values
    reg_expect(REG_CONFIG, 32'h0000_2020, "CONFIG");
    reg_expect(REG_STATUS, 32'h0020_0010, "STATUS after reset");
    reset_shadow();
    check_rw_registers("reset");
    for (int a = 12'h018; a <= 12'h040; a += 4)
      if (a != 12'h01C)
        reg_expect(12'(a), 0, "status register after reset");
    u_phy.credits_paused = 0;
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h0020_0018, "STATUS with 8 credits in the quarantine");

    // unlisted addresses
    for (int i = 0; i < 7; i++) begin
      case (i)
        0: address = 12'h044;
        1: address = 12'h048;
        2: address = 12'h07C;
        3: address = 12'h0C0;
        4: address = 12'h100;
        5: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      u_apb.read(address);
      if (!u_apb.error || u_apb.read_data != 0)
        fail($sformatf("read of unlisted 0x%03h: PSLVERR %0d, data 0x%08h", address, u_apb.error, u_apb.read_data));
      u_apb.write(address, 32'hFFFF_FFFF);
      if (!u_apb.error)
        fail($sformatf("write of unlisted 0x%03h without PSLVERR", address));
    end
    check_rw_registers("writes to unlisted addresses");

    // read-write registers, reserved bits and ignored address bits
    foreach (shadow[a]) begin
      reg_write(a, 32'hFFFF_FFFF);
      reg_expect(a, rw_mask(a), "register written with ones");
      value = 32'h5A5A_A5A5 ^ {20'b0, a};
      reg_write(a | 12'h3, value);
      reg_expect(a, value & rw_mask(a), "register written with a pattern at address + 3");
      shadow[a] = value & rw_mask(a);
    end
    reg_write(REG_ID, 0);
    reg_write(REG_CONFIG, 0);
    reg_write(REG_STATUS, 0);
    reg_write(REG_LAST_TIMEOUT, 32'hFFFF_FFFF);
    reg_write(REG_LAST_ADDRESS, 32'hFFFF_FFFF);
    reg_write(REG_LATENCY_LAST, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h544F_0100, "ID after a write");
    reg_expect(REG_CONFIG, 32'h0000_2020, "CONFIG after a write");
    reg_expect(REG_STATUS, 32'h0020_0018, "STATUS after a write");
    reg_expect(REG_LAST_ADDRESS, 0, "LAST_TIMEOUT_ADDRESS after a write");
    reg_expect(REG_LATENCY_LAST, 0, "LATENCY_LAST after a write");
    reg_expect(REG_LAST_TIMEOUT, 0, "LAST_TIMEOUT after a write");
    check_rw_registers("pattern writes");

    // crossings with each reset at every phase
    for (int step = 0; step < 64; step++) begin
      crossing(0, 1, 0.5 + 2.7 * step, REG_WINDOW + 12'h24, draw64());
      crossing(0, 0, 0.9 + 2.7 * step, REG_WINDOW + 12'h24, 0);
      crossing(1, 1, 0.7 + 2.7 * step, REG_WINDOW + 12'h24, draw64());
      crossing(1, 0, 1.3 + 2.7 * step, REG_SOURCE_ID, 0);
      if (step % 8 == 0) begin
        reg_write(REG_SOURCE_ID, 32'h33);
        shadow[REG_SOURCE_ID] = 32'h33;
        check_rw_registers("crossings");
      end
    end

    // each reset at every clk edge of an access, with a live counter group
    unexpected_count = 0;
    u_phy.junk(0);
    u_phy.junk(0);
    wait_cycles(40);
    unexpected_count = 2;
    phase_sweep(0);
    phase_sweep(1);
    check_rw_registers("resets at every clk edge of an access");

    // odd and even numbers of accesses, then each reset alone
    for (int parity = 0; parity < 2; parity++) begin
      for (int i = 0; i < 4 + parity; i++)
        reg_read(REG_ID, value);
      reg_write(REG_WINDOW + 12'h0C, 32'h0012_3401);
      core_reset(20);
      reset_shadow();
      wait_bridge();
      check_rw_registers("a core reset alone");

      for (int i = 0; i < 4 + parity; i++)
        reg_read(REG_ID, value);
      reg_write(REG_WINDOW + 12'h10, 32'h0021_4301);
      shadow[REG_WINDOW + 12'h10] = 32'h0021_4301;
      reg_write(REG_UNEXPECTED_COUNT, 0);
      for (int i = 0; i < 3; i++)
        u_phy.junk(0);
      wait_cycles(40);
      apb_reset(3);
      wait_bridge();
      reg_expect(REG_UNEXPECTED_COUNT, 3, "UNEXPECTED_COUNT after an APB reset alone");
      check_rw_registers("an APB reset alone");
    end
    unexpected_count = 3;
    back_to_back();

    // reads from the first cycle after each reset
    first_reads(1, 0);
    first_reads(0, 1);
    first_reads(1, 1);

    // an access in the first cycle after each reset
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.9;
    presetn = 1'b1;
    u_apb.write(REG_SOURCE_ID, 32'h77);
    if (!u_apb.error || u_apb.wait_cycles < 1)
      fail($sformatf("access in the first cycle after an APB reset: PSLVERR %0d after %0d wait cycles",
                     u_apb.error, u_apb.wait_cycles));
    repeat (12) @(posedge pclk);
    u_apb.read(REG_SOURCE_ID);
    if (u_apb.error || u_apb.read_data != shadow[REG_SOURCE_ID])
      fail($sformatf("SOURCE_ID 12 cycles after an APB reset: PSLVERR %0d, 0x%08h", u_apb.error, u_apb.read_data));
    core_reset(20);
    reset_shadow();
    u_apb.write(REG_SOURCE_ID, 32'h66);
    if (!u_apb.error)
      shadow[REG_SOURCE_ID] = 32'h66;
    repeat (12) @(posedge pclk);
    u_apb.read(REG_SOURCE_ID);
    if (u_apb.error || u_apb.read_data != shadow[REG_SOURCE_ID])
      fail($sformatf("SOURCE_ID 12 cycles after a core reset: PSLVERR %0d, 0x%08h", u_apb.error, u_apb.read_data));

    // APB resets in mid-traffic
    bring_up(255);
    u_phy.latency = 50;
    fork
      for (int i = 0; i < 200; i++) begin
        throttle(16);
        random_burst(draw(2), draw(16), draw(2), 2048);
      end
      for (int i = 0; i < 6; i++) begin
        wait_cycles(300);
        apb_reset(2 + i);
      end
    join
    wait_bridge();
    wait_quiet();
    check_counters();
    check_idle_status();
    reg_expect(REG_SOURCE_ID, SOURCE, "SOURCE_ID after APB resets");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  // Scoreboard counts of the last 64 clk cycles, sampled between edges. A
  // live counter is read against the counts from LIVE_SLACK cycles before
  // the access to LIVE_SLACK cycles after it, to allow for the cycles between
  // a packet at the port and its count.
  localparam int LIVE_SLACK = 16;

  int unsigned request_history [64];
  int unsigned response_history [64];

  always @(negedge clk) begin
    request_history[cycle % 64] = u_score.count_request;
    response_history[cycle % 64] = u_score.count_response;
  end

  bit live_stop = 0;

  // REQUEST_COUNT and RESPONSE_COUNT read in turn while traffic runs
  task automatic read_live_counters();
    string           name;
    logic [31:0]     value;
    logic [31:0]     last [2];
    int unsigned     low;
    int unsigned     high;
    int unsigned     reads;
    int unsigned     moved;
    longint unsigned start_cycle;
    bit              response;
    reads = 0;
    moved = 0;
    last = '{0, 0};
    while (!live_stop) begin
      response = reads % 2;
      name = response ? string'("RESPONSE_COUNT") : string'("REQUEST_COUNT");
      start_cycle = cycle;
      low = response ? response_history[(start_cycle - LIVE_SLACK) % 64] : request_history[(start_cycle - LIVE_SLACK) % 64];
      reg_read(response ? REG_RESPONSE_COUNT : REG_REQUEST_COUNT, value);
      wait_cycles(LIVE_SLACK);
      high = response ? u_score.count_response : u_score.count_request;
      if (value < low || value > high)
        fail($sformatf("%s read 0x%08h during traffic, the counter went from 0x%08h to 0x%08h around the access",
                       name, value, low, high));
      if (value - last[response] >= 32'h8000_0000)
        fail($sformatf("%s read 0x%08h after 0x%08h", name, value, last[response]));
      if (low != high)
        moved++;
      last[response] = value;
      reads++;
    end
    note($sformatf("%0d reads of REQUEST_COUNT and RESPONSE_COUNT during traffic, %0d while the counter moved",
                   reads, moved));
    if (moved == 0)
      fail("no read of a live counter was taken while it moved");
  endtask

  task automatic run_random();
    int prescale;
    int windows;
    prescale = seed % 2 ? 255 : 511;
    start(prescale);
    u_phy.latency = 30 + draw(170);
    u_phy.jitter = draw(30);
    u_phy.credit_delay = 2 + draw(20);
    u_phy.tx_stall_permille = draw(300);
    u_phy.rx_gap_permille = draw(200);
    u_phy.pass_enable = draw(2);
    u_phy.low_priority_hold = draw(150);
    u_phy.error_permille = draw(20);
    u_phy.drop_permille = draw(8);
    u_phy.late_permille = draw(8);
    u_phy.duplicate_permille = draw(20);
    u_phy.length_permille = draw(20);
    u_phy.junk_permille = draw(3);
    u_axi.valid_gap_permille = draw(300);
    u_axi.rready_low_permille = draw(300);
    u_axi.bready_low_permille = draw(300);
    set_window(5, 0);
    set_watermark(16'(draw(65536)) & 16'h7777);
    windows = 6;
    note($sformatf("random run: latency %0d, jitter %0d, passing %0d, prescale %0d", u_phy.latency,
                   u_phy.jitter, u_phy.pass_enable, prescale));
    live_stop = 0;
    fork
      read_live_counters();
      begin
        for (int i = 0; i < 500; i++) begin
          throttle(4 + draw(24));
          random_burst(draw(2), draw(windows), draw(2), 256 << draw(5));
        end
        wait_quiet();
        live_stop = 1;
      end
    join
    u_phy.clear_faults();
    u_axi.rready_low_permille = 0;
    u_axi.bready_low_permille = 0;
    wait_cycles(8 * (prescale + 1));
    check_counters();

    // read back every block touched
    for (int window = 0; window < windows; window++)
      for (int page = 0; page < 2; page++)
        for (int block = 0; block < 64; block++) begin
          throttle(24);
          read_burst(block % 16, axi_address(window, 4096 * page + 64 * block), 7, 3, 4 * (block % 4));
        end
    wait_quiet();
    check_counters();
    check_idle_status();
  endtask

  // ==========================================================================
  // Watchdog and run selection
  // ==========================================================================

  initial begin
    longint unsigned limit;
    limit = 400_000;
    forever begin
      wait_cycles(1000);
      if (cycle > limit) begin
        fail($sformatf("watchdog: run %s did not finish in %0d cycles", test, limit));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      if (u_score.outstanding() > 0 && cycle > u_score.last_progress + 30000) begin
        fail($sformatf("watchdog: no progress for 30000 cycles with %0d bursts outstanding", u_score.outstanding()));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Run: protocol-model counterexamples
  // ==========================================================================

  task automatic run_model_cases();
    logic [31:0] unexpected_before;
    logic [31:0] unexpected_after;

    start(4095);
    u_phy.latency = 40;

    // an overlap hit on every entry: write k holds tag k and answers late,
    // and a read of its block in another queue must wait for that answer
    for (int k = 0; k < tags - 1; k++) begin
      u_phy.add_rule(window_dest(k % 16), rio_address(k % 16, 32'h0009_0000 + 64 * k), 0, KIND_NWRITE_R,
                     ACTION_DELAY, 400 + 150 * k, 1);
      write_burst(k % 16, axi_address(k % 16, 32'h0009_0000 + 64 * k), 0, 3, 0, 4 * (k / 16));
    end
    wait_cycles(300);
    for (int k = 0; k < tags - 1; k++) begin
      read_burst(k % 16, axi_address(k % 16, 32'h0009_0000 + 64 * k), 0, 3, 8);
      wait_cycles(100);
      if (u_score.sent_count(window_dest(k % 16), rio_address(k % 16, 32'h0009_0000 + 64 * k)) != 1)
        fail($sformatf("a read passed the pending write to its block held in tag %0d", k));
      while (u_score.sent_count(window_dest(k % 16), rio_address(k % 16, 32'h0009_0000 + 64 * k)) != 2)
        wait_cycles(1);
    end
    wait_quiet();

    // first R beat of a response at the head of its list, against the bound of 7
    read_burst(10, axi_address(10, 32'h000A_0000), 0, 3, 0);
    wait_quiet();
    $display("FIGURE first_beat_cycles %0d", r_first_cycle - rx_header_cycle);
    if (r_first_cycle - rx_header_cycle > 7)
      fail($sformatf("the first R beat came %0d cycles after its response header, bound 7",
                     r_first_cycle - rx_header_cycle));

    // burst bits of the previous burst seen one cycle late, write side
    u_phy.add_rule(window_dest(6), rio_address(6, 32'h0008_0040), 0, KIND_NWRITE_R, ACTION_DELAY, 600, 1);
    write_burst(1, axi_address(6, 32'h0008_0040), 7, 3, 0, 0);
    wait_cycles(60);
    write_burst(2, axi_address(6, 32'h0008_0000), 15, 3, 0, 4);
    wait_cycles(400);
    if (u_score.sent_count(window_dest(6), rio_address(6, 32'h0008_0040)) != 1)
      fail("the second piece of a burst passed a pending write to its block in another queue");
    wait_quiet();

    // the same on the read side
    u_phy.add_rule(window_dest(7), rio_address(7, 32'h0008_0040), 0, KIND_NREAD, ACTION_DELAY, 600, 1);
    read_burst(3, axi_address(7, 32'h0008_0040), 7, 3, 4);
    wait_cycles(60);
    read_burst(4, axi_address(7, 32'h0008_0000), 15, 3, 0);
    wait_cycles(400);
    if (u_score.sent_count(window_dest(7), rio_address(7, 32'h0008_0040)) != 1)
      fail("the second piece of a read burst passed a pending read of its block in another queue");
    wait_quiet();

    // a duplicate DONE response in the cycle after the first
    reg_read(REG_UNEXPECTED_COUNT, unexpected_before);
    u_phy.add_rule(window_dest(8), rio_address(8, 32'h0008_0000), 0, KIND_NWRITE_R, ACTION_DUPLICATE, 0, 1);
    write_burst(5, axi_address(8, 32'h0008_0000), 15, 3, 0, 0);
    wait_quiet();
    reg_read(REG_UNEXPECTED_COUNT, unexpected_after);
    if (unexpected_after != unexpected_before + 1)
      fail($sformatf("a back-to-back duplicate changed UNEXPECTED_COUNT by %0d, expected 1", unexpected_after - unexpected_before));

    // a duplicate unexpected_after three more uses of its tag is still dropped
    reg_read(REG_UNEXPECTED_COUNT, unexpected_before);
    u_phy.add_rule(window_dest(9), rio_address(9, 32'h0008_0000), 0, KIND_NREAD, ACTION_ECHO, 420, 1);
    u_phy.add_rule(window_dest(9), rio_address(9, 32'h0008_00C0), 0, KIND_NREAD, ACTION_DELAY, 400, 1);
    read_burst(6, axi_address(9, 32'h0008_0000), 0, 3, 0);
    wait_cycles(120);
    read_burst(6, axi_address(9, 32'h0008_0040), 0, 3, 0);
    wait_cycles(120);
    read_burst(6, axi_address(9, 32'h0008_0080), 0, 3, 0);
    wait_cycles(120);
    read_burst(6, axi_address(9, 32'h0008_00C0), 0, 3, 0);
    wait_quiet();
    reg_read(REG_UNEXPECTED_COUNT, unexpected_after);
    if (unexpected_after != unexpected_before + 1)
      fail($sformatf("a duplicate after three reuses of its tag changed UNEXPECTED_COUNT by %0d, expected 1",
                     unexpected_after - unexpected_before));
    check_counters();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #2;
    $display("NOTE run %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":   run_workload();
      "flow":       run_flow();
      "writes":     run_writes();
      "tags":       run_tags();
      "errors":     run_errors();
      "priority":   run_priority();
      "core_reset": run_core_reset();
      "apb":        run_apb();
      "random":     run_random();
      "model_cases": run_model_cases();
      default:      fail({"unknown run ", test});
    endcase
    wait_cycles(20);
    u_apb.report();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", error_count);
    $finish;
  end

endmodule
