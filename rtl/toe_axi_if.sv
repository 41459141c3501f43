// ----------------------------------------------------------------------------
// toe_axi_if.sv  two-entry skid registers of the AXI channels
// ----------------------------------------------------------------------------

module toe_axi_if
  import toe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_enable,

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic [3:0]  axi_awcache,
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
  input  logic [3:0]  axi_arqos,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [3:0]  aw_id,
  output logic [31:0] aw_addr,
  output logic [7:0]  aw_len,
  output logic [2:0]  aw_size,
  output logic [1:0]  aw_burst,
  output logic [3:0]  aw_cache,
  output logic [3:0]  aw_qos,
  output logic        w_valid,
  input  logic        w_ready,
  output logic [63:0] w_data,
  output logic [7:0]  w_strb,
  output logic        w_last,
  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [3:0]  ar_id,
  output logic [31:0] ar_addr,
  output logic [7:0]  ar_len,
  output logic [2:0]  ar_size,
  output logic [1:0]  ar_burst,
  output logic [3:0]  ar_qos,
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [3:0]  b_id,
  input  logic [1:0]  b_resp,
  input  logic        r_valid,
  output logic        r_ready,
  input  logic [3:0]  r_id,
  input  logic [63:0] r_data,
  input  logic [1:0]  r_resp,
  input  logic        r_last
);

  // Every channel is a main register that drives the receiving side and a
  // skid register that takes the one beat accepted while the main register
  // stalls. The sending side sees a ready flop that is high while the skid
  // register will be empty.

  // ==========================================================================
  // Write address
  // ==========================================================================

  localparam int AW_WIDTH = 57;

  logic [AW_WIDTH-1:0] aw_in_payload;
  logic [AW_WIDTH-1:0] aw_main;
  logic [AW_WIDTH-1:0] aw_skid;
  logic                aw_main_valid;
  logic                aw_skid_valid;
  logic                aw_skid_valid_next;
  logic                aw_take;
  logic                aw_main_free;

  assign aw_in_payload      = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awqos};
  assign aw_take            = axi_awvalid & axi_awready;
  assign aw_main_free       = ~aw_main_valid | aw_ready;
  assign aw_skid_valid_next = ~aw_main_free & (aw_skid_valid | aw_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      axi_awready <= 1'b0;
    end else begin
      if (aw_main_free) begin
        aw_main_valid <= aw_skid_valid | aw_take;
      end
      aw_skid_valid <= aw_skid_valid_next;
      axi_awready <= accept_enable & ~aw_skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_main <= '0;
      aw_skid <= '0;
    end else begin
      if (aw_main_free) begin
        aw_main <= aw_skid_valid ? aw_skid : aw_in_payload;
      end
      if (!aw_skid_valid) begin
        aw_skid <= aw_in_payload;
      end
    end
  end

  assign aw_valid = aw_main_valid;
  assign {aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_qos} = aw_main;

  // ==========================================================================
  // Write data
  // ==========================================================================

  localparam int W_WIDTH = 73;

  logic [W_WIDTH-1:0] w_in_payload;
  logic [W_WIDTH-1:0] w_main;
  logic [W_WIDTH-1:0] w_skid;
  logic               w_main_valid;
  logic               w_skid_valid;
  logic               w_skid_valid_next;
  logic               w_take;
  logic               w_main_free;

  assign w_in_payload      = {axi_wdata, axi_wstrb, axi_wlast};
  assign w_take            = axi_wvalid & axi_wready;
  assign w_main_free       = ~w_main_valid | w_ready;
  assign w_skid_valid_next = ~w_main_free & (w_skid_valid | w_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      if (w_main_free) begin
        w_main_valid <= w_skid_valid | w_take;
      end
      w_skid_valid <= w_skid_valid_next;
      axi_wready <= accept_enable & ~w_skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_main <= '0;
      w_skid <= '0;
    end else begin
      if (w_main_free) begin
        w_main <= w_skid_valid ? w_skid : w_in_payload;
      end
      if (!w_skid_valid) begin
        w_skid <= w_in_payload;
      end
    end
  end

  assign w_valid = w_main_valid;
  assign {w_data, w_strb, w_last} = w_main;

  // ==========================================================================
  // Read address
  // ==========================================================================

  localparam int AR_WIDTH = 53;

  logic [AR_WIDTH-1:0] ar_in_payload;
  logic [AR_WIDTH-1:0] ar_main;
  logic [AR_WIDTH-1:0] ar_skid;
  logic                ar_main_valid;
  logic                ar_skid_valid;
  logic                ar_skid_valid_next;
  logic                ar_take;
  logic                ar_main_free;

  assign ar_in_payload      = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arqos};
  assign ar_take            = axi_arvalid & axi_arready;
  assign ar_main_free       = ~ar_main_valid | ar_ready;
  assign ar_skid_valid_next = ~ar_main_free & (ar_skid_valid | ar_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (ar_main_free) begin
        ar_main_valid <= ar_skid_valid | ar_take;
      end
      ar_skid_valid <= ar_skid_valid_next;
      axi_arready <= accept_enable & ~ar_skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_main <= '0;
      ar_skid <= '0;
    end else begin
      if (ar_main_free) begin
        ar_main <= ar_skid_valid ? ar_skid : ar_in_payload;
      end
      if (!ar_skid_valid) begin
        ar_skid <= ar_in_payload;
      end
    end
  end

  assign ar_valid = ar_main_valid;
  assign {ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_qos} = ar_main;

  // ==========================================================================
  // Write response
  // ==========================================================================

  localparam int B_WIDTH = 6;

  logic [B_WIDTH-1:0] b_in_payload;
  logic [B_WIDTH-1:0] b_main;
  logic [B_WIDTH-1:0] b_skid;
  logic               b_main_valid;
  logic               b_skid_valid;
  logic               b_skid_valid_next;
  logic               b_take;
  logic               b_main_free;

  assign b_in_payload      = {b_id, b_resp};
  assign b_take            = b_valid & b_ready;
  assign b_main_free       = ~b_main_valid | axi_bready;
  assign b_skid_valid_next = ~b_main_free & (b_skid_valid | b_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_main_valid <= 1'b0;
      b_skid_valid <= 1'b0;
      b_ready <= 1'b0;
    end else begin
      if (b_main_free) begin
        b_main_valid <= b_skid_valid | b_take;
      end
      b_skid_valid <= b_skid_valid_next;
      b_ready <= ~b_skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_main <= '0;
      b_skid <= '0;
    end else begin
      if (b_main_free) begin
        b_main <= b_skid_valid ? b_skid : b_in_payload;
      end
      if (!b_skid_valid) begin
        b_skid <= b_in_payload;
      end
    end
  end

  assign axi_bvalid = b_main_valid;
  assign {axi_bid, axi_bresp} = b_main;

  // ==========================================================================
  // Read data
  // ==========================================================================

  localparam int R_WIDTH = 71;

  logic [R_WIDTH-1:0] r_in_payload;
  logic [R_WIDTH-1:0] r_main;
  logic [R_WIDTH-1:0] r_skid;
  logic               r_main_valid;
  logic               r_skid_valid;
  logic               r_skid_valid_next;
  logic               r_take;
  logic               r_main_free;

  assign r_in_payload      = {r_id, r_data, r_resp, r_last};
  assign r_take            = r_valid & r_ready;
  assign r_main_free       = ~r_main_valid | axi_rready;
  assign r_skid_valid_next = ~r_main_free & (r_skid_valid | r_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      if (r_main_free) begin
        r_main_valid <= r_skid_valid | r_take;
      end
      r_skid_valid <= r_skid_valid_next;
      r_ready <= ~r_skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_main <= '0;
      r_skid <= '0;
    end else begin
      if (r_main_free) begin
        r_main <= r_skid_valid ? r_skid : r_in_payload;
      end
      if (!r_skid_valid) begin
        r_skid <= r_in_payload;
      end
    end
  end

  assign axi_rvalid = r_main_valid;
  assign {axi_rid, axi_rdata, axi_rresp, axi_rlast} = r_main;

endmodule
