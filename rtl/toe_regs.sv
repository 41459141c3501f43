// ----------------------------------------------------------------------------
// toe_regs.sv  registers, counters, tick, quarantine and interrupt
// ----------------------------------------------------------------------------

module toe_regs
  import toe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,

  input  logic                 reg_access,
  input  logic                 reg_write,
  input  logic [11:0]          reg_address,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,
  output logic                 reg_error,

  output logic [7:0]           source_id,
  output logic [15:0]          watermark,
  output logic [WINDOWS-1:0]   window_enable,
  output logic [8*WINDOWS-1:0] window_destination,
  output logic [6*WINDOWS-1:0] window_high,
  output logic                 tick,
  output logic                 accept_enable,
  output logic                 irq,

  input  logic [3:0]           credits,
  input  logic [6:0]           tags_allocated,
  input  logic [5:0]           slots_free,
  input  logic                 sent_valid,
  input  logic                 unexpected_valid,
  input  logic                 complete_valid,
  input  logic                 complete_error,
  input  logic                 latency_valid,
  input  logic [13:0]          latency,
  input  logic                 timeout_info_valid,
  input  logic [7:0]           timeout_info_tid,
  input  logic [3:0]           timeout_info_id,
  input  logic                 timeout_info_write,
  input  logic [31:0]          timeout_info_address,
  input  logic                 timeout_valid
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [9:0] WORD_ID                   = 10'h000;
  localparam logic [9:0] WORD_CONFIG               = 10'h001;
  localparam logic [9:0] WORD_SOURCE_ID            = 10'h002;
  localparam logic [9:0] WORD_TIMEOUT              = 10'h003;
  localparam logic [9:0] WORD_WATERMARK            = 10'h004;
  localparam logic [9:0] WORD_STATUS               = 10'h005;
  localparam logic [9:0] WORD_IRQ_STATUS           = 10'h006;
  localparam logic [9:0] WORD_IRQ_ENABLE           = 10'h007;
  localparam logic [9:0] WORD_TIMEOUT_COUNT        = 10'h008;
  localparam logic [9:0] WORD_UNEXPECTED_COUNT     = 10'h009;
  localparam logic [9:0] WORD_ERROR_COUNT          = 10'h00A;
  localparam logic [9:0] WORD_REQUEST_COUNT        = 10'h00B;
  localparam logic [9:0] WORD_RESPONSE_COUNT       = 10'h00C;
  localparam logic [9:0] WORD_LAST_TIMEOUT         = 10'h00D;
  localparam logic [9:0] WORD_LAST_TIMEOUT_ADDRESS = 10'h00E;
  localparam logic [9:0] WORD_LATENCY_LAST         = 10'h00F;
  localparam logic [9:0] WORD_LATENCY_MAX          = 10'h010;
  localparam logic [9:0] WORD_WINDOW               = 10'h020;

  localparam logic [31:0] ID_VALUE        = 32'h544F_0100;
  localparam logic [19:0] PRESCALE_RESET  = 20'h003FF;
  localparam logic [15:0] WATERMARK_RESET = 16'h0123;
  localparam int          QUARANTINE_BITS = 13;

  logic [9:0] word;
  logic       write_access;
  logic       window_hit;
  logic [3:0] window_index;

  assign word         = reg_address[11:2];
  assign write_access = reg_access & reg_write;
  assign window_hit   = word[9:4] == WORD_WINDOW[9:4];
  assign window_index = word[3:0];

  // ==========================================================================
  // Configuration registers, behind the clock gate
  // ==========================================================================

  logic        config_clk;
  logic [19:0] prescale;
  logic [19:0] prescale_flipped;
  logic [15:0] watermark_flipped;
  logic [2:0]  irq_enable;

  toe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_access),
    .test_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  // TIMEOUT and WATERMARK are stored inverted against their reset values,
  // because flops with asynchronous set are not on the cell list.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_id         <= '0;
      prescale_flipped  <= '0;
      watermark_flipped <= '0;
      irq_enable        <= '0;
    end else if (write_access) begin
      if (word == WORD_SOURCE_ID) begin
        source_id <= reg_write_data[7:0];
      end
      if (word == WORD_TIMEOUT) begin
        prescale_flipped <= reg_write_data[19:0] ^ PRESCALE_RESET;
      end
      if (word == WORD_WATERMARK) begin
        watermark_flipped <= reg_write_data[15:0] ^ WATERMARK_RESET;
      end
      if (word == WORD_IRQ_ENABLE) begin
        irq_enable <= reg_write_data[2:0];
      end
    end
  end

  assign prescale  = prescale_flipped ^ PRESCALE_RESET;
  assign watermark = watermark_flipped ^ WATERMARK_RESET;

  // windows
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable      <= '0;
      window_destination <= '0;
      window_high        <= '0;
    end else if (write_access && window_hit) begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (window_index == 4'(w)) begin
          window_enable[w]            <= reg_write_data[0];
          window_destination[8*w +: 8] <= reg_write_data[15:8];
          window_high[6*w +: 6]        <= reg_write_data[21:16];
        end
      end
    end
  end

  // ==========================================================================
  // Tick and quarantine
  // ==========================================================================

  logic [19:0]              prescale_count;
  logic [QUARANTINE_BITS:0] quarantine_count;

  // The tick restarts when the count reaches or passes PRESCALE, so that a
  // smaller value written in mid-count takes effect at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_count <= '0;
      tick           <= 1'b0;
    end else if (prescale_count >= prescale) begin
      prescale_count <= '0;
      tick           <= 1'b1;
    end else begin
      prescale_count <= prescale_count + 20'd1;
      tick           <= 1'b0;
    end
  end

  // Eight ticks at the reset value of PRESCALE are 8,192 cycles, counted
  // apart from the tick so that a write to TIMEOUT cannot shorten them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarantine_count <= '0;
    end else if (!quarantine_count[QUARANTINE_BITS]) begin
      quarantine_count <= quarantine_count + 1'b1;
    end
  end

  assign accept_enable = quarantine_count[QUARANTINE_BITS];

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] timeout_count;
  logic [31:0] unexpected_count;
  logic [31:0] error_count;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic [13:0] latency_last;
  logic [13:0] latency_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (write_access && word == WORD_TIMEOUT_COUNT) begin
      timeout_count <= '0;
    end else if (timeout_valid) begin
      timeout_count <= timeout_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unexpected_count <= '0;
    end else if (write_access && word == WORD_UNEXPECTED_COUNT) begin
      unexpected_count <= '0;
    end else if (unexpected_valid) begin
      unexpected_count <= unexpected_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (write_access && word == WORD_ERROR_COUNT) begin
      error_count <= '0;
    end else if (complete_valid && complete_error) begin
      error_count <= error_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
    end else if (write_access && word == WORD_REQUEST_COUNT) begin
      request_count <= '0;
    end else if (sent_valid) begin
      request_count <= request_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count <= '0;
    end else if (write_access && word == WORD_RESPONSE_COUNT) begin
      response_count <= '0;
    end else if (complete_valid) begin
      response_count <= response_count + 32'd1;
    end
  end

  // latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_last <= '0;
    end else if (latency_valid) begin
      latency_last <= latency;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (write_access && word == WORD_LATENCY_MAX) begin
      latency_max <= '0;
    end else if (latency_valid && latency > latency_max) begin
      latency_max <= latency;
    end
  end

  // ==========================================================================
  // Timeout status and interrupt
  // ==========================================================================

  logic [16:0] last_timeout;
  logic [31:0] last_timeout_address;
  logic [2:0]  irq_status;
  logic [2:0]  irq_events;
  logic [2:0]  irq_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_timeout         <= '0;
      last_timeout_address <= '0;
    end else if (timeout_info_valid) begin
      last_timeout         <= {1'b1, 3'b000, timeout_info_write, timeout_info_id, timeout_info_tid};
      last_timeout_address <= timeout_info_address;
    end
  end

  // An event in the cycle of a clearing write stays set.
  assign irq_events = {complete_valid & complete_error, unexpected_valid, timeout_valid};
  assign irq_clear  = (write_access && word == WORD_IRQ_STATUS) ? reg_write_data[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  // The read is registered by group in the access cycle, and the group is
  // selected in the next one, because a single multiplexer over every
  // register did not close in one core cycle. The address stays stable until
  // the access is acknowledged.
  typedef enum logic [1:0] {GROUP_CONTROL, GROUP_COUNTER, GROUP_WINDOW, GROUP_NONE} read_group_t;

  read_group_t read_group;
  logic [31:0] control_read;
  logic [31:0] counter_read;
  logic [21:0] window_read;
  logic [31:0] control_held;
  logic [31:0] counter_held;
  logic [21:0] window_held;

  always_comb begin
    read_group = GROUP_NONE;
    if (window_hit) begin
      read_group = GROUP_WINDOW;
    end else if (word <= WORD_IRQ_ENABLE) begin
      read_group = GROUP_CONTROL;
    end else if (word <= WORD_LATENCY_MAX) begin
      read_group = GROUP_COUNTER;
    end
  end

  assign window_read = {window_high[6*window_index+:6], window_destination[8*window_index+:8], 7'd0, window_enable[window_index]};

  always_comb begin
    case (word[2:0])
      3'(WORD_ID):         control_read = ID_VALUE;
      3'(WORD_CONFIG):     control_read = {18'd0, 6'(PAYLOAD_SLOTS), 1'b0, 7'(PENDING_ENTRIES)};
      3'(WORD_SOURCE_ID):  control_read = {24'd0, source_id};
      3'(WORD_TIMEOUT):    control_read = {12'd0, prescale};
      3'(WORD_WATERMARK):  control_read = {16'd0, watermark};
      3'(WORD_STATUS):     control_read = {10'd0, slots_free, 1'b0, tags_allocated, 3'd0, ~accept_enable, credits};
      3'(WORD_IRQ_STATUS): control_read = {29'd0, irq_status};
      default:             control_read = {29'd0, irq_enable};
    endcase
  end

  always_comb begin
    case (word)
      WORD_TIMEOUT_COUNT:        counter_read = timeout_count;
      WORD_UNEXPECTED_COUNT:     counter_read = unexpected_count;
      WORD_ERROR_COUNT:          counter_read = error_count;
      WORD_REQUEST_COUNT:        counter_read = request_count;
      WORD_RESPONSE_COUNT:       counter_read = response_count;
      WORD_LAST_TIMEOUT:         counter_read = {15'd0, last_timeout};
      WORD_LAST_TIMEOUT_ADDRESS: counter_read = last_timeout_address;
      WORD_LATENCY_LAST:         counter_read = {18'd0, latency_last};
      default:                   counter_read = {18'd0, latency_max};
    endcase
  end

  // group registers, no reset
  always_ff @(posedge clk) begin
    if (reg_access) begin
      control_held <= control_read;
      counter_held <= counter_read;
      window_held  <= window_read;
    end
  end

  always_comb begin
    case (read_group)
      GROUP_CONTROL: reg_read_data = control_held;
      GROUP_COUNTER: reg_read_data = counter_held;
      GROUP_WINDOW:  reg_read_data = {10'd0, window_held};
      default:       reg_read_data = '0;
    endcase
  end

  assign reg_error = read_group == GROUP_NONE;

endmodule
