// ----------------------------------------------------------------------------
// toe_sched.sv  priority queues, credits and request packet build
// ----------------------------------------------------------------------------

module toe_sched
  import toe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // header entries from the request unit
  input  logic                 header_valid,
  input  logic [1:0]           header_queue,
  input  logic [63:0]          header_data,

  input  logic [7:0]           source_id,
  input  logic [15:0]          watermark,

  // PHY transmit
  output logic [63:0]          phy_tx_data,
  output logic                 phy_tx_sop,
  output logic                 phy_tx_eop,
  output logic                 phy_tx_half,
  output logic                 phy_tx_valid,
  input  logic                 phy_tx_ready,
  input  logic                 phy_tx_credit,
  output logic                 phy_tx_init,

  // payload macros, port B
  output logic                 payload_read_enable,
  output logic [7:0]           payload_read_address,
  input  logic [63:0]          payload_read_data,

  // events
  output logic                 sent_valid,
  output logic [TAG_WIDTH-1:0] sent_tag,
  output logic                 sent_posted,
  output logic                 slot_free_valid,
  output logic [SLOT_WIDTH-1:0] slot_free,
  output logic [3:0]           credits
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [63:0] swap_bytes(input logic [63:0] value);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = value[56 - 8*b +: 8];
    end
    return result;
  endfunction

  // ==========================================================================
  // Link initialization
  // ==========================================================================

  logic init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b1;
    end
  end

  assign phy_tx_init = ~init_done;

  // ==========================================================================
  // Header rings
  // ==========================================================================

  logic [5:0]  write_pointer [4];
  logic [5:0]  read_pointer  [4];
  logic [6:0]  ring_count    [4];
  logic        fetch;
  logic [1:0]  fetch_queue;
  logic        fetch_stage1;
  logic        fetch_stage2;
  logic [1:0]  fetch_queue1;
  logic [1:0]  fetch_queue2;
  logic        header_enable;
  logic [7:0]  header_address;
  logic [63:0] header_read_data;

  assign header_enable  = header_valid | fetch;
  assign header_address = header_valid ? {header_queue, write_pointer[header_queue]}
                                       : {fetch_queue, read_pointer[fetch_queue]};

  toe_sram_header u_header (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (header_enable),
    .write      (header_valid),
    .address    (header_address),
    .write_data (header_data),
    .read_data  (header_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        write_pointer[q] <= '0;
        read_pointer[q]  <= '0;
        ring_count[q]    <= '0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (header_valid && header_queue == 2'(q)) begin
          write_pointer[q] <= write_pointer[q] + 6'd1;
        end
        if (fetch && fetch_queue == 2'(q)) begin
          read_pointer[q] <= read_pointer[q] + 6'd1;
        end
        if ((header_valid && header_queue == 2'(q)) && !(fetch && fetch_queue == 2'(q))) begin
          ring_count[q] <= ring_count[q] + 7'd1;
        end else if (!(header_valid && header_queue == 2'(q)) && (fetch && fetch_queue == 2'(q))) begin
          ring_count[q] <= ring_count[q] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      fetch_queue1 <= '0;
      fetch_queue2 <= '0;
    end else begin
      fetch_stage1 <= fetch;
      fetch_stage2 <= fetch_stage1;
      fetch_queue1 <= fetch_queue;
      fetch_queue2 <= fetch_queue1;
    end
  end

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // A fetched entry can start a packet in the cycle it arrives, before it is
  // written into the head register.
  logic [3:0]  head_valid;
  logic [63:0] head_data [4];
  logic [3:0]  arriving;
  logic [3:0]  available;
  logic [63:0] head_entry [4];
  logic [3:0]  consume;
  logic [3:0]  fetch_need;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      arriving[q]   = fetch_stage2 & (fetch_queue2 == 2'(q));
      available[q]  = head_valid[q] | arriving[q];
      head_entry[q] = head_valid[q] ? head_data[q] : header_read_data;
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      fetch_need[q] = ~(available[q] & ~consume[q])
                    & ~(fetch_stage1 & (fetch_queue1 == 2'(q)))
                    & (ring_count[q] != 7'd0);
    end
  end

  // header writes have the port first
  always_comb begin
    fetch       = 1'b0;
    fetch_queue = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (fetch_need[q] && !header_valid) begin
        fetch       = 1'b1;
        fetch_queue = 2'(q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      for (int q = 0; q < 4; q++) begin
        head_data[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (consume[q]) begin
          head_valid[q] <= 1'b0;
        end else if (arriving[q]) begin
          head_valid[q] <= 1'b1;
          head_data[q]  <= header_read_data;
        end
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_pulse;
  logic [3:0] credit_count;
  logic [1:0] in_flight;
  logic       start;
  logic       sop_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credit_count <= '0;
      in_flight    <= '0;
    end else begin
      credit_pulse <= phy_tx_credit;
      if (credit_pulse && !sop_accept && credit_count != 4'd15) begin
        credit_count <= credit_count + 4'd1;
      end else if (sop_accept && !credit_pulse) begin
        credit_count <= credit_count - 4'd1;
      end
      if (start && !sop_accept) begin
        in_flight <= in_flight + 2'd1;
      end else if (sop_accept && !start) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  assign credits = credit_count;

  // Packets started but not yet at the PHY hold their credit, so the check
  // uses the count that will remain when this packet is accepted.
  logic [3:0] eligible;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      eligible[q] = available[q]
                  & ({1'b0, credit_count} > ({1'b0, watermark[4*q +: 4]} + {3'b0, in_flight}));
    end
  end

  // ==========================================================================
  // Packet selection
  // ==========================================================================

  logic       packet_active;
  logic       space_ready;
  logic [1:0] pick_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pick_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // strict priority, queue 3 first
  always_comb begin
    pick_queue = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (eligible[q]) begin
        pick_queue = 2'(q);
      end
    end
  end

  assign start      = ~packet_active & space_ready & (|eligible);
  assign pick_entry = head_entry[pick_queue];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      consume[q] = start & (pick_queue == 2'(q));
    end
  end

  // header entry fields
  logic [1:0]  entry_kind;
  logic [7:0]  entry_tid;
  logic [7:0]  entry_destination;
  logic [30:0] entry_address;
  logic [3:0]  entry_size;
  logic        entry_wdptr;
  logic [4:0]  entry_slot;
  logic [2:0]  entry_words;
  logic        entry_block_last;

  assign entry_kind        = pick_entry[63:62];
  assign entry_tid         = pick_entry[61:54];
  assign entry_destination = pick_entry[53:46];
  assign entry_address     = pick_entry[45:15];
  assign entry_size        = pick_entry[14:11];
  assign entry_wdptr       = pick_entry[10];
  assign entry_slot        = pick_entry[9:5];
  assign entry_words       = pick_entry[4:2];
  assign entry_block_last  = pick_entry[1];

  // first beat
  logic        entry_posted;
  logic [3:0]  entry_ftype;
  logic [3:0]  entry_ttype;
  logic [1:0]  entry_priority;
  logic        entry_crf;
  logic [31:0] address_field;
  logic [63:0] first_beat;

  assign entry_posted   = entry_kind == KIND_SWRITE;
  assign entry_ftype    = (entry_kind == KIND_NREAD) ? FTYPE_NREAD
                        : entry_posted               ? FTYPE_SWRITE
                                                     : FTYPE_NWRITE;
  assign entry_ttype    = (entry_kind == KIND_NREAD) ? TTYPE_NREAD : TTYPE_NWRITE_R;
  assign entry_crf      = pick_queue == 2'd3;
  assign entry_priority = entry_crf ? 2'd2 : pick_queue;
  assign address_field  = {entry_address[28:0], entry_wdptr & ~entry_posted, entry_address[30:29]};

  always_comb begin
    if (entry_posted) begin
      first_beat = {7'd0, entry_crf, entry_priority, 2'd0, entry_ftype, entry_destination, source_id,
                    address_field};
    end else begin
      first_beat = {7'd0, entry_crf, entry_priority, 2'd0, entry_ftype, entry_destination, source_id,
                    entry_ttype, entry_size, entry_tid, address_field[31:16]};
    end
  end

  // ==========================================================================
  // Packet build
  // ==========================================================================

  logic [1:0]           packet_kind;
  logic [3:0]           packet_beat;
  logic [2:0]           packet_words;
  logic [4:0]           packet_slot;
  logic [2:0]           packet_first_word;
  logic [TAG_WIDTH-1:0] packet_tag;
  logic                 packet_block_last;
  logic [15:0]          packet_address_low;

  typedef struct packed {
    logic [63:0]          fixed;
    logic                 use_carry;
    logic                 use_low;
    logic                 use_word;
    logic                 sop;
    logic                 eop;
    logic [TAG_WIDTH-1:0] tag;
    logic                 posted;
    logic                 free;
    logic [4:0]           slot;
  } beat_t;

  beat_t      issue_beat;
  logic       issue;
  logic       body_final;
  logic       body_read;
  logic [2:0] body_word;

  assign issue     = space_ready & (packet_active | start);
  assign body_word = packet_beat[2:0] - 3'd1;

  // NREAD ends at beat 1, writes at beat k + 1
  always_comb begin
    if (packet_kind == KIND_NREAD) begin
      body_final = 1'b1;
      body_read  = 1'b0;
    end else begin
      body_final = packet_beat == ({1'b0, packet_words} + 4'd2);
      body_read  = ~body_final;
    end
  end

  always_comb begin
    issue_beat = '0;
    if (packet_active) begin
      issue_beat.sop    = 1'b0;
      issue_beat.eop    = body_final;
      issue_beat.tag    = packet_tag;
      issue_beat.posted = packet_kind == KIND_SWRITE;
      issue_beat.free   = (packet_kind != KIND_NREAD) & packet_block_last;
      issue_beat.slot   = packet_slot;
      if (packet_kind == KIND_SWRITE) begin
        issue_beat.use_word = body_read;
      end else begin
        issue_beat.use_carry = packet_beat != 4'd1;
        issue_beat.use_low   = body_read;
        if (packet_beat == 4'd1) begin
          issue_beat.fixed = {packet_address_low, 48'd0};
        end
      end
    end else begin
      issue_beat.fixed = first_beat;
      issue_beat.sop   = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active      <= 1'b0;
      packet_kind        <= '0;
      packet_beat        <= '0;
      packet_words       <= '0;
      packet_slot        <= '0;
      packet_first_word  <= '0;
      packet_tag         <= '0;
      packet_block_last  <= 1'b0;
      packet_address_low <= '0;
    end else if (issue) begin
      if (packet_active) begin
        packet_beat <= packet_beat + 4'd1;
        if (body_final) begin
          packet_active <= 1'b0;
        end
      end else begin
        packet_active      <= 1'b1;
        packet_kind        <= entry_kind;
        packet_beat        <= 4'd1;
        packet_words       <= entry_words;
        packet_slot        <= entry_slot;
        packet_first_word  <= entry_address[2:0];
        packet_tag         <= entry_tid[TAG_WIDTH-1:0];
        packet_block_last  <= entry_block_last;
        packet_address_low <= address_field[15:0];
      end
    end
  end

  // payload two cycles ahead of the beat
  assign payload_read_enable  = issue & packet_active & body_read;
  assign payload_read_address = {packet_slot, packet_first_word + body_word};

  // ==========================================================================
  // Beat pipeline and output FIFO
  // ==========================================================================

  typedef struct packed {
    logic [63:0]          data;
    logic                 sop;
    logic                 eop;
    logic [TAG_WIDTH-1:0] tag;
    logic                 posted;
    logic                 free;
    logic [4:0]           slot;
  } tx_entry_t;

  logic       stage1_valid;
  logic       stage2_valid;
  beat_t      stage1_beat;
  beat_t      stage2_beat;
  logic [15:0] carry;
  logic [63:0] payload_wire;
  tx_entry_t  push_entry;
  tx_entry_t  fifo [4];
  logic [2:0] fifo_count;
  logic [2:0] fifo_fill;
  logic       tx_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage1_beat  <= '0;
      stage2_beat  <= '0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage1_beat  <= issue_beat;
      stage2_beat  <= stage1_beat;
    end
  end

  // Write data starts at byte 10 (NWRITE_R) or byte 8 (SWRITE) of the packet,
  // so an NWRITE_R doubleword spans two beats.
  assign payload_wire = swap_bytes(payload_read_data);

  always_comb begin
    push_entry.data = stage2_beat.fixed;
    if (stage2_beat.use_carry) begin
      push_entry.data[63:48] = carry;
    end
    if (stage2_beat.use_low) begin
      push_entry.data[47:0] = payload_wire[63:16];
    end
    if (stage2_beat.use_word) begin
      push_entry.data = payload_wire;
    end
    push_entry.sop    = stage2_beat.sop;
    push_entry.eop    = stage2_beat.eop;
    push_entry.tag    = stage2_beat.tag;
    push_entry.posted = stage2_beat.posted;
    push_entry.free   = stage2_beat.free;
    push_entry.slot   = stage2_beat.slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (stage2_valid && stage2_beat.use_low) begin
      carry <= payload_wire[15:0];
    end
  end

  assign tx_pop      = phy_tx_valid & phy_tx_ready;
  assign fifo_fill   = fifo_count - {2'b0, tx_pop};
  assign sop_accept  = tx_pop & phy_tx_sop;

  // The issue decision ignores the beat popped in the same cycle, so that
  // phy_tx_ready reaches only the FIFO. Four entries then still cover the
  // two-cycle payload latency at full rate.
  assign space_ready = (fifo_count + {2'b0, stage1_valid} + {2'b0, stage2_valid}) <= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count   <= '0;
      phy_tx_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        fifo[i] <= '0;
      end
    end else begin
      fifo_count   <= fifo_fill + {2'b0, stage2_valid};
      phy_tx_valid <= (fifo_fill != 3'd0) | stage2_valid;
      if (tx_pop) begin
        fifo[0] <= fifo[1];
        fifo[1] <= fifo[2];
        fifo[2] <= fifo[3];
      end
      if (stage2_valid) begin
        fifo[fifo_fill[1:0]] <= push_entry;
      end
    end
  end

  assign phy_tx_data = fifo[0].data;
  assign phy_tx_sop  = fifo[0].sop;
  assign phy_tx_eop  = fifo[0].eop;
  assign phy_tx_half = fifo[0].eop;

  // ==========================================================================
  // Sent events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid      <= 1'b0;
      sent_tag        <= '0;
      sent_posted     <= 1'b0;
      slot_free_valid <= 1'b0;
      slot_free       <= '0;
    end else begin
      sent_valid      <= tx_pop & fifo[0].eop;
      sent_tag        <= fifo[0].tag;
      sent_posted     <= fifo[0].posted;
      slot_free_valid <= tx_pop & fifo[0].eop & fifo[0].free;
      slot_free       <= fifo[0].slot;
    end
  end

endmodule
