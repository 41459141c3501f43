// ----------------------------------------------------------------------------
// toe.sv  Stawell-TOE top level
// ----------------------------------------------------------------------------

module toe
  import toe_pkg::*;
(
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

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  logic core_rst_n;
  logic pclk_rst_n;
  logic core_presetn;

  // The core and the core side of the APB handshake enter reset at a clk
  // edge, because the PHY neighbor samples the phy_* outputs without a
  // synchronizer and the handshake must decide each capture at an edge.
  toe_reset_sync #(.ASSERT_AT_EDGE(1'b1)) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Reset distribution: a local synchronizer pair per unit, fed by the
  // synchronized core reset, so that every unit releases on the same edge and
  // each reset tree stays local to its unit.
  logic axi_rst_n;
  logic request_rst_n;
  logic order_rst_n;
  logic sched_rst_n;
  logic response_rst_n;
  logic regs_rst_n;

  toe_reset_sync u_axi_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  toe_reset_sync u_request_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (request_rst_n)
  );

  toe_reset_sync u_order_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (order_rst_n)
  );

  toe_reset_sync u_sched_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sched_rst_n)
  );

  toe_reset_sync u_response_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (response_rst_n)
  );

  toe_reset_sync u_regs_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (regs_rst_n)
  );

  toe_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // The core side of the handshake samples the APB side's own reset, not
  // presetn. That reset stays low until the second pclk edge after presetn
  // rises, so even a presetn pulse between two clk edges puts the core side
  // in reset before the cleared request toggle can reach it.
  toe_reset_sync #(.ASSERT_AT_EDGE(1'b1)) u_handshake_reset_sync (
    .clk       (clk),
    .rst_n_in  (pclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_presetn)
  );

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Unit signals
  // ==========================================================================

  // AXI inner side
  logic                          aw_valid;
  logic                          aw_ready;
  logic [3:0]                    aw_id;
  logic [31:0]                   aw_addr;
  logic [7:0]                    aw_len;
  logic [2:0]                    aw_size;
  logic [1:0]                    aw_burst;
  logic [3:0]                    aw_cache;
  logic [3:0]                    aw_qos;
  logic                          w_valid;
  logic                          w_ready;
  logic [63:0]                   w_data;
  logic [7:0]                    w_strb;
  logic                          w_last;
  logic                          ar_valid;
  logic                          ar_ready;
  logic [3:0]                    ar_id;
  logic [31:0]                   ar_addr;
  logic [7:0]                    ar_len;
  logic [2:0]                    ar_size;
  logic [1:0]                    ar_burst;
  logic [3:0]                    ar_qos;
  logic                          b_valid;
  logic                          b_ready;
  logic [3:0]                    b_id;
  logic [1:0]                    b_resp;
  logic                          r_valid;
  logic                          r_ready;
  logic [3:0]                    r_id;
  logic [63:0]                   r_data;
  logic [1:0]                    r_resp;
  logic                          r_last;

  // request and order
  logic                          check_valid;
  logic [7:0]                    check_destination;
  logic [1:0]                    check_queue;
  logic [19:0]                   check_signature;
  logic                          check_channel;
  logic                          check_first;
  logic                          check_local;
  logic                          check_hold;
  logic [TAG_WIDTH-1:0]          check_tag;
  logic [1:0]                    check_generation;
  logic                          alloc_valid;
  logic [1:0]                    alloc_kind;

  // order, scheduler and response
  logic                          sent_valid;
  logic [TAG_WIDTH-1:0]          sent_tag;
  logic                          sent_posted;
  logic                          complete_valid;
  logic [TAG_WIDTH-1:0]          complete_tag;
  logic                          complete_error;
  logic                          release_valid;
  logic [TAG_WIDTH-1:0]          release_tag;
  logic                          timeout_valid;
  logic [TAG_WIDTH-1:0]          timeout_tag;
  logic [PENDING_ENTRIES-1:0]    entry_waiting;
  logic [2*PENDING_ENTRIES-1:0]  entry_generation;
  logic [8*PENDING_ENTRIES-1:0]  entry_destination;
  logic [2*PENDING_ENTRIES-1:0]  entry_kind;
  logic                          tick;
  logic [6:0]                    tags_allocated;

  // request and response
  logic                          table_write_valid;
  logic                          table_write_grant;
  logic [TAG_WIDTH-1:0]          table_write_tag;
  logic [63:0]                   table_write_data;
  logic                          list_valid;
  logic [TAG_WIDTH-1:0]          list_tag;
  logic [3:0]                    list_id;
  logic                          list_read;
  logic                          list_first;
  logic                          list_last;
  logic [TAG_WIDTH-1:0]          list_head_tag;
  logic                          list_local;
  logic [1:0]                    list_status;
  logic                          list_posted;
  logic [5:0]                    list_beats;
  logic [2:0]                    list_size;
  logic [5:0]                    list_address;
  logic [2:0]                    list_region;

  // request, scheduler and payload
  logic                          header_valid;
  logic [1:0]                    header_queue;
  logic [63:0]                   header_data;
  logic                          slot_free_valid;
  logic [SLOT_WIDTH-1:0]         slot_free;
  logic                          payload_write_enable;
  logic [7:0]                    payload_write_address;
  logic [63:0]                   payload_write_data;
  logic [63:0]                   payload_write_mask;
  logic                          payload_read_enable;
  logic [7:0]                    payload_read_address;
  logic [63:0]                   payload_read_data;

  // registers
  logic [7:0]                    source_id;
  logic [15:0]                   watermark;
  logic [WINDOWS-1:0]            window_enable;
  logic [8*WINDOWS-1:0]          window_destination;
  logic [6*WINDOWS-1:0]          window_high;
  logic                          accept_enable;
  logic [3:0]                    credits;
  logic [5:0]                    slots_free;
  logic                          unexpected_valid;
  logic                          latency_valid;
  logic [13:0]                   latency;
  logic                          timeout_info_valid;
  logic [7:0]                    timeout_info_tid;
  logic [3:0]                    timeout_info_id;
  logic                          timeout_info_write;
  logic [31:0]                   timeout_info_address;

  // register access
  logic                          reg_access;
  logic                          reg_write;
  logic [11:0]                   reg_address;
  logic [31:0]                   reg_write_data;
  logic [31:0]                   reg_read_data;
  logic                          reg_error;

  // ==========================================================================
  // AXI skid registers
  // ==========================================================================

  toe_axi_if u_axi_if (
    .clk           (clk),
    .rst_n         (axi_rst_n),
    .accept_enable (accept_enable),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awqos     (axi_awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arqos     (axi_arqos),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .aw_size       (aw_size),
    .aw_burst      (aw_burst),
    .aw_cache      (aw_cache),
    .aw_qos        (aw_qos),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_size       (ar_size),
    .ar_burst      (ar_burst),
    .ar_qos        (ar_qos),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last)
  );

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  toe_request u_request (
    .clk                   (clk),
    .rst_n                 (request_rst_n),
    .aw_valid              (aw_valid),
    .aw_ready              (aw_ready),
    .aw_id                 (aw_id),
    .aw_addr               (aw_addr),
    .aw_len                (aw_len),
    .aw_size               (aw_size),
    .aw_burst              (aw_burst),
    .aw_cache              (aw_cache),
    .aw_qos                (aw_qos),
    .w_valid               (w_valid),
    .w_ready               (w_ready),
    .w_data                (w_data),
    .w_strb                (w_strb),
    .w_last                (w_last),
    .ar_valid              (ar_valid),
    .ar_ready              (ar_ready),
    .ar_id                 (ar_id),
    .ar_addr               (ar_addr),
    .ar_len                (ar_len),
    .ar_size               (ar_size),
    .ar_burst              (ar_burst),
    .ar_qos                (ar_qos),
    .window_enable         (window_enable),
    .window_destination    (window_destination),
    .window_high           (window_high),
    .check_valid           (check_valid),
    .check_destination     (check_destination),
    .check_queue           (check_queue),
    .check_signature       (check_signature),
    .check_channel         (check_channel),
    .check_first           (check_first),
    .check_local           (check_local),
    .check_hold            (check_hold),
    .check_tag             (check_tag),
    .check_generation      (check_generation),
    .alloc_valid           (alloc_valid),
    .alloc_kind            (alloc_kind),
    .table_write_valid     (table_write_valid),
    .table_write_grant     (table_write_grant),
    .table_write_tag       (table_write_tag),
    .table_write_data      (table_write_data),
    .list_valid            (list_valid),
    .list_tag              (list_tag),
    .list_id               (list_id),
    .list_read             (list_read),
    .list_first            (list_first),
    .list_last             (list_last),
    .list_head_tag         (list_head_tag),
    .list_local            (list_local),
    .list_status           (list_status),
    .list_posted           (list_posted),
    .list_beats            (list_beats),
    .list_size             (list_size),
    .list_address          (list_address),
    .list_region           (list_region),
    .complete_valid        (complete_valid),
    .complete_tag          (complete_tag),
    .complete_error        (complete_error),
    .header_valid          (header_valid),
    .header_queue          (header_queue),
    .header_data           (header_data),
    .slot_free_valid       (slot_free_valid),
    .slot_free             (slot_free),
    .slots_free            (slots_free),
    .payload_write_enable  (payload_write_enable),
    .payload_write_address (payload_write_address),
    .payload_write_data    (payload_write_data),
    .payload_write_mask    (payload_write_mask)
  );

  toe_order u_order (
    .clk               (clk),
    .rst_n             (order_rst_n),
    .scan_enable       (scan_en),
    .check_valid       (check_valid),
    .check_destination (check_destination),
    .check_queue       (check_queue),
    .check_signature   (check_signature),
    .check_channel     (check_channel),
    .check_first       (check_first),
    .check_local       (check_local),
    .check_hold        (check_hold),
    .check_tag         (check_tag),
    .check_generation  (check_generation),
    .alloc_valid       (alloc_valid),
    .alloc_kind        (alloc_kind),
    .sent_valid        (sent_valid),
    .sent_tag          (sent_tag),
    .sent_posted       (sent_posted),
    .complete_valid    (complete_valid),
    .complete_tag      (complete_tag),
    .complete_error    (complete_error),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .tick              (tick),
    .timeout_valid     (timeout_valid),
    .timeout_tag       (timeout_tag),
    .entry_waiting     (entry_waiting),
    .entry_generation  (entry_generation),
    .entry_destination (entry_destination),
    .entry_kind        (entry_kind),
    .tags_allocated    (tags_allocated)
  );

  // ==========================================================================
  // Write payload, 256 x 64 as two halves
  // ==========================================================================

  toe_sram_2p u_payload0 (
    .clk           (clk),
    .rst_n         (request_rst_n),
    .write_enable  (payload_write_enable),
    .write_address (payload_write_address),
    .write_data    (payload_write_data[31:0]),
    .write_mask    (payload_write_mask[31:0]),
    .read_enable   (payload_read_enable),
    .read_address  (payload_read_address),
    .read_data     (payload_read_data[31:0])
  );

  toe_sram_2p u_payload1 (
    .clk           (clk),
    .rst_n         (request_rst_n),
    .write_enable  (payload_write_enable),
    .write_address (payload_write_address),
    .write_data    (payload_write_data[63:32]),
    .write_mask    (payload_write_mask[63:32]),
    .read_enable   (payload_read_enable),
    .read_address  (payload_read_address),
    .read_data     (payload_read_data[63:32])
  );

  // ==========================================================================
  // Scheduler and TX
  // ==========================================================================

  toe_sched u_sched (
    .clk                  (clk),
    .rst_n                (sched_rst_n),
    .header_valid         (header_valid),
    .header_queue         (header_queue),
    .header_data          (header_data),
    .watermark            (watermark),
    .source_id            (source_id),
    .credits              (credits),
    .sent_valid           (sent_valid),
    .sent_tag             (sent_tag),
    .sent_posted          (sent_posted),
    .slot_free_valid      (slot_free_valid),
    .slot_free            (slot_free),
    .payload_read_enable  (payload_read_enable),
    .payload_read_address (payload_read_address),
    .payload_read_data    (payload_read_data),
    .phy_tx_data          (phy_tx_data),
    .phy_tx_sop           (phy_tx_sop),
    .phy_tx_eop           (phy_tx_eop),
    .phy_tx_half          (phy_tx_half),
    .phy_tx_valid         (phy_tx_valid),
    .phy_tx_ready         (phy_tx_ready),
    .phy_tx_credit        (phy_tx_credit),
    .phy_tx_init          (phy_tx_init)
  );

  // ==========================================================================
  // Response path
  // ==========================================================================

  toe_response u_response (
    .clk                  (clk),
    .rst_n                (response_rst_n),
    .scan_enable          (scan_en),
    .phy_rx_data          (phy_rx_data),
    .phy_rx_sop           (phy_rx_sop),
    .phy_rx_eop           (phy_rx_eop),
    .phy_rx_half          (phy_rx_half),
    .phy_rx_valid         (phy_rx_valid),
    .phy_rx_ready         (phy_rx_ready),
    .source_id            (source_id),
    .entry_waiting        (entry_waiting),
    .entry_generation     (entry_generation),
    .entry_destination    (entry_destination),
    .entry_kind           (entry_kind),
    .timeout_valid        (timeout_valid),
    .timeout_tag          (timeout_tag),
    .complete_valid       (complete_valid),
    .complete_tag         (complete_tag),
    .complete_error       (complete_error),
    .release_valid        (release_valid),
    .release_tag          (release_tag),
    .sent_valid           (sent_valid),
    .sent_tag             (sent_tag),
    .sent_posted          (sent_posted),
    .table_write_valid    (table_write_valid),
    .table_write_grant    (table_write_grant),
    .table_write_tag      (table_write_tag),
    .table_write_data     (table_write_data),
    .list_valid           (list_valid),
    .list_tag             (list_tag),
    .list_id              (list_id),
    .list_read            (list_read),
    .list_first           (list_first),
    .list_last            (list_last),
    .list_head_tag        (list_head_tag),
    .list_local           (list_local),
    .list_status          (list_status),
    .list_posted          (list_posted),
    .list_beats           (list_beats),
    .list_size            (list_size),
    .list_address         (list_address),
    .list_region          (list_region),
    .b_valid              (b_valid),
    .b_ready              (b_ready),
    .b_id                 (b_id),
    .b_resp               (b_resp),
    .r_valid              (r_valid),
    .r_ready              (r_ready),
    .r_id                 (r_id),
    .r_data               (r_data),
    .r_resp               (r_resp),
    .r_last               (r_last),
    .unexpected_valid     (unexpected_valid),
    .latency_valid        (latency_valid),
    .latency              (latency),
    .timeout_info_valid   (timeout_info_valid),
    .timeout_info_tid     (timeout_info_tid),
    .timeout_info_id      (timeout_info_id),
    .timeout_info_write   (timeout_info_write),
    .timeout_info_address (timeout_info_address)
  );

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  toe_regs u_regs (
    .clk                  (clk),
    .rst_n                (regs_rst_n),
    .scan_enable          (scan_en),
    .reg_access           (reg_access),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .reg_error            (reg_error),
    .source_id            (source_id),
    .watermark            (watermark),
    .window_enable        (window_enable),
    .window_destination   (window_destination),
    .window_high          (window_high),
    .tick                 (tick),
    .accept_enable        (accept_enable),
    .irq                  (irq),
    .credits              (credits),
    .tags_allocated       (tags_allocated),
    .slots_free           (slots_free),
    .sent_valid           (sent_valid),
    .unexpected_valid     (unexpected_valid),
    .complete_valid       (complete_valid),
    .complete_error       (complete_error),
    .latency_valid        (latency_valid),
    .latency              (latency),
    .timeout_info_valid   (timeout_info_valid),
    .timeout_info_tid     (timeout_info_tid),
    .timeout_info_id      (timeout_info_id),
    .timeout_info_write   (timeout_info_write),
    .timeout_info_address (timeout_info_address),
    .timeout_valid        (timeout_valid)
  );

  toe_apb u_apb (
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .core_presetn   (core_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

endmodule
