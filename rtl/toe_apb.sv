// ----------------------------------------------------------------------------
// toe_apb.sv  APB slave and toggle handshake into clk
// ----------------------------------------------------------------------------

module toe_apb
  import toe_pkg::*;
(
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  // ==========================================================================
  // APB side, pclk
  // ==========================================================================

  logic        request_toggle;
  logic        in_flight;
  logic        ready_seen;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        refusing;
  logic        bridge_open;
  logic        setup;
  logic        stranded;
  logic        refuse;
  logic        launch;
  logic [11:2] held_address;
  logic [31:0] held_write_data;
  logic        held_write;

  // from the core side
  logic        bridge_ready;
  logic        acknowledge_toggle;
  logic [31:0] held_read_data;
  logic        held_error;

  toe_sync u_ready_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (bridge_ready),
    .data_out (ready_seen)
  );

  toe_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // An access phase with nothing in flight began while the APB side was in
  // reset, and is refused.
  assign bridge_open = ready_seen & (acknowledge_seen == request_toggle);
  assign setup       = apb_psel & ~apb_penable & ~in_flight;
  assign stranded    = apb_psel & apb_penable & ~apb_pready & ~in_flight;
  assign refuse      = (setup & ~bridge_open) | stranded;
  assign launch      = setup & bridge_open;

  // The acknowledge takes one flop more than the ready flag, so that a core
  // reset, which clears both at once, is always seen as not ready before the
  // cleared acknowledge can look like a completion.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      acknowledge_seen <= 1'b0;
      refusing         <= 1'b0;
      request_toggle   <= 1'b0;
      in_flight        <= 1'b0;
      apb_pready       <= 1'b0;
      apb_pslverr      <= 1'b0;
      apb_prdata       <= '0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      refusing         <= ~ready_seen;
      apb_pready       <= 1'b0;
      apb_pslverr      <= 1'b0;

      if (in_flight && !ready_seen) begin
        in_flight   <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (in_flight && acknowledge_seen == request_toggle) begin
        in_flight   <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= held_error;
        apb_prdata  <= held_read_data;
      end else if (refuse) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (launch) begin
        in_flight      <= 1'b1;
        request_toggle <= ~request_toggle;
      end
    end
  end

  // held request, no reset
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_address    <= apb_paddr[11:2];
      held_write_data <= apb_pwdata;
      held_write      <= apb_pwrite;
    end
  end

  // ==========================================================================
  // Core side, clk
  // ==========================================================================

  logic handshake_rst_n;
  logic request_sync;
  logic refusing_sync;
  logic last_seen;
  logic capture;
  logic read_stage;

  // either reset restarts the core side
  assign handshake_rst_n = rst_n & core_presetn;

  toe_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  toe_sync u_refusing_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .data_in  (refusing),
    .data_out (refusing_sync)
  );

  // core_presetn is the APB side's reset sampled at clk edges, so capture
  // never changes between edges. That reset is low for at least one pclk
  // period, which always spans two clk edges. request_toggle clears only
  // through its own clear-to-output after that reset has fallen, so the
  // change reaches request_sync no earlier than the edge at which the core
  // side enters reset, and is never captured as a request.
  assign capture = bridge_ready & ~reg_access & ~read_stage & (request_sync != last_seen);

  // An access that has started runs to its end through an APB reset, so
  // that the reset's asynchronous assertion cannot cut a write short. Only
  // the core reset, which also resets toe_regs, stops it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_access <= 1'b0;
      read_stage <= 1'b0;
    end else begin
      reg_access <= capture;
      read_stage <= reg_access;
    end
  end

  // The bridge becomes ready only once the APB side has reported that it
  // refuses accesses, and then takes the request toggle as already served.
  // The read data of toe_regs is valid one cycle after the access cycle.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bridge_ready       <= 1'b0;
      last_seen          <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (!bridge_ready && refusing_sync) begin
        bridge_ready       <= 1'b1;
        last_seen          <= request_sync;
        acknowledge_toggle <= request_sync;
      end else if (capture) begin
        last_seen <= request_sync;
      end else if (read_stage) begin
        acknowledge_toggle <= last_seen;
      end
    end
  end

  // core copy of the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
    end else if (capture) begin
      reg_write      <= held_write;
      reg_address    <= {held_address, 2'b00};
      reg_write_data <= held_write_data;
    end
  end

  // held response, no reset
  always_ff @(posedge clk) begin
    if (read_stage) begin
      held_read_data <= reg_read_data;
      held_error     <= reg_error;
    end
  end

endmodule
