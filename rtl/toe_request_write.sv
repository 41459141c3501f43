// ----------------------------------------------------------------------------
// toe_request_write.sv  AW queue, W to payload and write pieces
// ----------------------------------------------------------------------------

module toe_request_write
  import toe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  aw_valid,
  output logic                  aw_ready,
  input  logic [3:0]            aw_id,
  input  logic [31:0]           aw_addr,
  input  logic [7:0]            aw_len,
  input  logic [2:0]            aw_size,
  input  logic [1:0]            aw_burst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            aw_cache,
  input  logic [3:0]            aw_qos,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  w_valid,
  output logic                  w_ready,
  input  logic [63:0]           w_data,
  input  logic [7:0]            w_strb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  w_last,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [WINDOWS-1:0]    window_enable,

  input  logic                  slot_free_valid,
  input  logic [SLOT_WIDTH-1:0] slot_free,
  output logic [5:0]            slots_free,

  output logic                  payload_write_enable,
  output logic [7:0]            payload_write_address,
  output logic [63:0]           payload_write_data,
  output logic [63:0]           payload_write_mask,

  input  logic                  piece_advance,
  input  logic                  piece_pop,
  output logic                  piece_valid,
  output logic [31:0]           piece_address,
  output logic [3:0]            piece_id,
  output logic [1:0]            piece_queue,
  output logic                  piece_first,
  output logic                  piece_last,
  output logic                  piece_local,
  output logic [1:0]            piece_status,
  output logic [1:0]            piece_kind,
  output logic [2:0]            piece_size,
  output logic [2:0]            piece_doubleword,
  output logic [3:0]            piece_size_field,
  output logic                  piece_wdptr,
  output logic [SLOT_WIDTH-1:0] piece_slot,
  output logic [2:0]            piece_doublewords,
  output logic                  piece_block_last
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [2:0] lowest_bit(input logic [7:0] vector);
    lowest_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_bit = 3'(i);
      end
    end
  endfunction

  // Largest group of set bytes that RapidIO can address at this offset
  function automatic logic [3:0] group_length(input logic [7:0] strobes, input logic [2:0] offset);
    logic [7:0] shifted;
    logic [3:0] run;
    shifted = strobes >> offset;
    run     = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!shifted[i]) begin
        run = 4'(i);
      end
    end
    if (&shifted) begin
      run = 4'd8;
    end
    case (offset)
      3'd0:    group_length = run;
      3'd1:    group_length = (run >= 4'd7) ? 4'd7 : 4'd1;
      3'd2:    group_length = (run >= 4'd6) ? 4'd6 : (run >= 4'd2) ? 4'd2 : 4'd1;
      3'd3:    group_length = (run >= 4'd5) ? 4'd5 : 4'd1;
      3'd4:    group_length = (run >= 4'd4) ? 4'd4 : (run >= 4'd2) ? 4'd2 : 4'd1;
      3'd5:    group_length = (run >= 4'd3) ? 4'd3 : 4'd1;
      3'd6:    group_length = (run >= 4'd2) ? 4'd2 : 4'd1;
      default: group_length = 4'd1;
    endcase
  endfunction

  // Size and wdptr of a group inside one doubleword
  function automatic logic [4:0] group_encoding(input logic [2:0] offset, input logic [3:0] length);
    case (length)
      4'd1:    group_encoding = {2'b00, offset[1:0], offset[2]};
      4'd2:    group_encoding = {offset[1] ? 4'd6 : 4'd4, offset[2]};
      4'd3:    group_encoding = {4'd5, offset[2]};
      4'd4:    group_encoding = {4'd8, offset[2]};
      4'd5:    group_encoding = {4'd7, offset != 3'd0};
      4'd6:    group_encoding = {4'd9, offset != 3'd0};
      4'd7:    group_encoding = {4'd10, offset != 3'd0};
      default: group_encoding = {4'd11, 1'b0};
    endcase
  endfunction

  // Size and wdptr of a run of whole doublewords
  function automatic logic [4:0] run_encoding(input logic [3:0] doublewords);
    if (doublewords == 4'd1) begin
      run_encoding = {4'd11, 1'b0};
    end else if (doublewords == 4'd2) begin
      run_encoding = {4'd11, 1'b1};
    end else if (doublewords <= 4'd4) begin
      run_encoding = {4'd12, 1'b0};
    end else begin
      run_encoding = {4'd12, 1'b1};
    end
  endfunction

  // --------------------------------------------------------------------------
  // AW queue, shifting so that the head is entry 0
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        bufferable;
    logic [1:0]  queue_index;
  } request_t;

  request_t   requests [4];
  logic [2:0] request_count;
  logic [2:0] request_slot;
  logic       request_pop;
  logic       request_push;
  request_t   incoming;
  request_t   head;

  assign aw_ready     = request_count != 3'd4;
  assign request_push = aw_valid && aw_ready;
  assign request_slot = request_pop ? request_count - 3'd1 : request_count;
  assign head         = requests[0];

  always_comb begin
    incoming.id          = aw_id;
    incoming.address     = aw_addr;
    incoming.length      = aw_len;
    incoming.size        = aw_size;
    incoming.burst       = aw_burst;
    incoming.bufferable  = aw_cache[0];
    incoming.queue_index = aw_qos[3:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        requests[i] <= '0;
      end
      request_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (request_push && (request_slot == 3'(i))) begin
          requests[i] <= incoming;
        end else if (request_pop && (i < 3)) begin
          requests[i] <= requests[(i + 1) % 4];
        end
      end
      if (request_push != request_pop) begin
        request_count <= request_push ? request_count + 3'd1 : request_count - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload slots
  // --------------------------------------------------------------------------

  logic [PAYLOAD_SLOTS-1:0] slot_used;
  logic [PAYLOAD_SLOTS-1:0] slot_vacant;
  logic [5:0]               slots_used;
  logic [PAYLOAD_SLOTS-1:0] slot_take;
  logic [PAYLOAD_SLOTS-1:0] slot_return;
  logic [SLOT_WIDTH-1:0]    slot_lowest;
  logic                     slot_taken;
  logic                     slot_released;
  logic [SLOT_WIDTH-1:0]    slot_released_index;

  always_comb begin
    slot_lowest = '0;
    for (int i = PAYLOAD_SLOTS - 1; i >= 0; i--) begin
      if (slot_vacant[i]) begin
        slot_lowest = SLOT_WIDTH'(i);
      end
    end
  end

  always_comb begin
    slot_take   = '0;
    slot_return = '0;
    for (int i = 0; i < PAYLOAD_SLOTS; i++) begin
      slot_take[i]   = slot_taken && (slot_lowest == SLOT_WIDTH'(i));
      slot_return[i] = (slot_free_valid && (slot_free == SLOT_WIDTH'(i)))
                       || (slot_released && (slot_released_index == SLOT_WIDTH'(i)));
    end
  end

  // Stored as used bits and a used count, so that every flop resets to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used  <= '0;
      slots_used <= '0;
    end else begin
      slot_used  <= (slot_used | slot_take) & ~slot_return;
      slots_used <= slots_used + 6'(slot_taken) - 6'(slot_free_valid) - 6'(slot_released);
    end
  end

  assign slot_vacant = ~slot_used;
  assign slots_free  = 6'(PAYLOAD_SLOTS) - slots_used;

  // --------------------------------------------------------------------------
  // W beats
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [25:0]           block;
    logic [3:0]            id;
    logic [1:0]            queue_index;
    logic [2:0]            size;
    logic                  bufferable;
    logic                  last_block;
    logic                  local_piece;
    logic [1:0]            status;
    logic [SLOT_WIDTH-1:0] slot;
    logic [2:0]            first_doubleword;
    logic [2:0]            last_doubleword;
    logic [63:0]           mask;
  } record_t;

  logic                  burst_active;
  logic [7:0]            beat_count;
  logic [11:0]           beat_offset;
  logic                  burst_drop;
  logic [1:0]            burst_status;
  logic                  block_open;
  logic [SLOT_WIDTH-1:0] block_slot;
  logic [2:0]            block_first_doubleword;
  logic [63:0]           block_mask;

  logic [1:0]            record_count;
  logic                  record_push;
  record_t               record_new;

  logic [11:0]           offset;
  logic [7:0]            count;
  logic                  drop;
  logic [1:0]            drop_status;
  logic [2:0]            doubleword;
  logic [5:0]            size_mask;
  logic                  beat_last;
  logic                  beat_block_end;
  logic                  beat_accept;
  logic                  beat_stored;
  logic [SLOT_WIDTH-1:0] beat_slot;
  logic [63:0]           strobe_mask;
  logic [63:0]           mask_next;

  assign offset    = burst_active ? beat_offset : head.address[11:0];
  assign count     = burst_active ? beat_count : 8'd0;
  assign size_mask = 6'((7'd1 << head.size[1:0]) - 7'd1);

  // A burst that the link cannot carry is taken beat by beat and dropped.
  always_comb begin
    if (burst_active) begin
      drop        = burst_drop;
      drop_status = burst_status;
    end else begin
      drop        = !window_enable[head.address[31:28]] || (head.burst != 2'd1) || head.size[2];
      drop_status = window_enable[head.address[31:28]] ? RESP_SLVERR : RESP_DECERR;
    end
  end

  assign doubleword     = offset[5:3];
  assign beat_last      = count == head.length;
  assign beat_block_end = beat_last || ((offset[5:0] | size_mask) == 6'h3f);

  assign w_ready     = (request_count != 3'd0) && (record_count != 2'd2)
                       && (drop || block_open || (|slot_vacant));
  assign beat_accept = w_valid && w_ready;
  assign beat_stored = beat_accept && !drop;
  assign beat_slot   = block_open ? block_slot : slot_lowest;
  assign slot_taken  = beat_stored && !block_open;

  always_comb begin
    strobe_mask = '0;
    for (int i = 0; i < 8; i++) begin
      strobe_mask[8*i +: 8] = {8{w_strb[i]}};
    end
  end

  assign mask_next = (block_open ? block_mask : 64'd0) | ({56'd0, w_strb} << {doubleword, 3'b000});

  assign payload_write_enable  = beat_stored;
  assign payload_write_address = {beat_slot, doubleword};
  assign payload_write_data    = w_data;
  assign payload_write_mask    = strobe_mask;

  assign request_pop = beat_accept && beat_last;
  assign record_push = beat_accept && (drop ? beat_last : beat_block_end);

  always_comb begin
    record_new                  = '0;
    record_new.block            = {head.address[31:12], offset[11:6]};
    record_new.id               = head.id;
    record_new.queue_index      = head.queue_index;
    record_new.size             = head.size;
    record_new.bufferable       = head.bufferable;
    record_new.last_block       = beat_last;
    record_new.local_piece      = drop;
    record_new.status           = drop ? drop_status : RESP_OKAY;
    record_new.slot             = beat_slot;
    record_new.first_doubleword = block_open ? block_first_doubleword : doubleword;
    record_new.last_doubleword  = doubleword;
    record_new.mask             = drop ? 64'd0 : mask_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active           <= 1'b0;
      beat_count             <= '0;
      beat_offset            <= '0;
      burst_drop             <= 1'b0;
      burst_status           <= '0;
      block_open             <= 1'b0;
      block_slot             <= '0;
      block_first_doubleword <= '0;
      block_mask             <= '0;
    end else if (beat_accept) begin
      burst_active <= !beat_last;
      beat_count   <= count + 8'd1;
      beat_offset  <= (offset & ~{6'd0, size_mask}) + (12'd1 << head.size[1:0]);
      burst_drop   <= drop;
      burst_status <= drop_status;

      if (!drop) begin
        block_open <= !beat_block_end;
        block_mask <= mask_next;
        if (!block_open) begin
          block_slot             <= slot_lowest;
          block_first_doubleword <= doubleword;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block records
  // --------------------------------------------------------------------------

  // The head record is a register of its own, so the generator reads it
  // without a mux.
  record_t     current;
  record_t     following;
  logic        record_pop;
  logic        record_update;
  logic [63:0] record_mask_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current      <= '0;
      following    <= '0;
      record_count <= '0;
    end else begin
      if (record_pop) begin
        current <= (record_count == 2'd2) ? following : record_new;
      end else if (record_update) begin
        current.mask <= record_mask_next;
      end else if (record_push && record_count == 2'd0) begin
        current <= record_new;
      end
      if (record_push && (record_count == 2'd1) && !record_pop) begin
        following <= record_new;
      end
      if (record_push != record_pop) begin
        record_count <= record_push ? record_count + 2'd1 : record_count - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Piece generator
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0]           address;
    logic [3:0]            id;
    logic [1:0]            queue_index;
    logic                  first;
    logic                  last;
    logic                  local_piece;
    logic [1:0]            status;
    logic [1:0]            kind;
    logic [2:0]            size;
    logic [3:0]            size_field;
    logic                  wdptr;
    logic [SLOT_WIDTH-1:0] slot;
    logic [2:0]            doublewords;
    logic                  block_last;
  } piece_t;

  logic [1:0] piece_count;
  logic       step;
  logic       emit;
  logic       first_pending;
  logic       burst_continues;
  piece_t     generated;

  // per doubleword, in parallel
  logic [7:0] whole;
  logic [7:0] touched;
  logic [2:0] group_offset   [8];
  logic [3:0] group_size     [8];
  logic [7:0] group_leftover [8];
  logic [4:0] group_code     [8];
  logic [7:0] run_strobes    [8];
  logic [3:0] run_length     [8];

  for (genvar d = 0; d < 8; d++) begin : g_doubleword
    logic [7:0] strobes;

    assign strobes           = current.mask[8*d +: 8];
    assign whole[d]          = &strobes;
    assign touched[d]        = |strobes;
    assign group_offset[d]   = lowest_bit(strobes);
    assign group_size[d]     = group_length(strobes, group_offset[d]);
    assign group_leftover[d] = strobes & ~(8'((9'd1 << group_size[d]) - 9'd1) << group_offset[d]);
    assign group_code[d]     = group_encoding(group_offset[d], group_size[d]);

    // whole doublewords from d upwards
    always_comb begin
      logic counting;
      counting       = 1'b1;
      run_strobes[d] = 8'd0;
      run_length[d]  = 4'd0;
      for (int e = d; e < 8; e++) begin
        counting = counting && whole[e];
        if (counting) begin
          run_strobes[d][e] = 1'b1;
          run_length[d]     = run_length[d] + 4'd1;
        end
      end
    end
  end

  // Cycle one selects the lowest doubleword with a strobe and registers what
  // the piece needs. Cycle two emits the piece and removes its strobes, so a
  // piece leaves every second cycle, which is the launch rate of a side.
  logic [7:0] covered;
  logic [7:0] lowest_hot;
  logic       analysed;
  logic       analyse;
  logic       posted;
  logic       empty;
  logic [7:0] start_hot;
  logic [2:0] start;
  logic       start_whole;
  logic [2:0] offset_selected;
  logic [7:0] run_selected;
  logic [3:0] length_selected;
  logic [4:0] code_selected;
  logic [7:0] leftover_selected;
  logic       rest;

  assign covered    = (8'hff << current.first_doubleword) & (8'hff >> (3'd7 - current.last_doubleword));
  assign lowest_hot = touched & ~(touched - 8'd1);
  assign analyse    = !analysed && (record_count != 2'd0) && (piece_count != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysed          <= 1'b0;
      posted            <= 1'b0;
      empty             <= 1'b0;
      start_hot         <= '0;
      start             <= '0;
      start_whole       <= 1'b0;
      offset_selected   <= '0;
      run_selected      <= '0;
      length_selected   <= '0;
      code_selected     <= '0;
      leftover_selected <= '0;
    end else begin
      analysed <= analyse;
      if (analyse) begin
        posted            <= current.bufferable && ((whole & covered) == covered);
        empty             <= touched == 8'd0;
        start_hot         <= lowest_hot;
        start_whole       <= |(lowest_hot & whole);
        start             <= '0;
        offset_selected   <= '0;
        run_selected      <= '0;
        length_selected   <= '0;
        code_selected     <= '0;
        leftover_selected <= '0;
        for (int d = 0; d < 8; d++) begin
          if (lowest_hot[d]) begin
            start             <= 3'(d);
            offset_selected   <= group_offset[d];
            run_selected      <= run_strobes[d];
            length_selected   <= run_length[d];
            code_selected     <= group_code[d];
            leftover_selected <= group_leftover[d];
          end
        end
      end
    end
  end

  // Remaining strobes once this piece is taken
  always_comb begin
    record_mask_next = current.mask;
    for (int d = 0; d < 8; d++) begin
      if (posted || (start_whole && run_selected[d])) begin
        record_mask_next[8*d +: 8] = 8'd0;
      end else if (!start_whole && start_hot[d]) begin
        record_mask_next[8*d +: 8] = leftover_selected;
      end
    end
  end

  always_comb begin
    if (posted) begin
      rest = 1'b0;
    end else if (start_whole) begin
      rest = |(touched & ~run_selected);
    end else begin
      rest = (|leftover_selected) || (|(touched & ~start_hot));
    end
  end

  always_comb begin
    generated             = '0;
    generated.id          = current.id;
    generated.queue_index = current.queue_index;
    generated.first       = first_pending;
    generated.size        = current.size;
    generated.slot        = current.slot;
    generated.block_last  = !rest;
    generated.last        = !rest && current.last_block;
    generated.kind        = KIND_NWRITE_R;

    if (current.local_piece || empty) begin
      generated.address     = {current.block, 6'd0};
      generated.local_piece = 1'b1;
      generated.kind        = KIND_LOCAL;
      generated.status      = current.status;
      generated.block_last  = 1'b1;
      generated.last        = 1'b1;
    end else if (posted) begin
      generated.address     = {current.block, current.first_doubleword, 3'd0};
      generated.kind        = KIND_SWRITE;
      generated.doublewords = current.last_doubleword - current.first_doubleword;
    end else if (start_whole) begin
      generated.address     = {current.block, start, 3'd0};
      generated.doublewords = 3'(length_selected - 4'd1);
      {generated.size_field, generated.wdptr} = run_encoding(length_selected);
    end else begin
      generated.address     = {current.block, start, offset_selected};
      {generated.size_field, generated.wdptr} = code_selected;
    end
  end

  // An empty block gives its slot back at once. Only the last block of a
  // burst turns into a local OKAY piece, to carry the B response.
  assign step          = analysed;
  assign emit          = step && (current.local_piece || !empty || current.last_block);
  assign record_update = step && !current.local_piece && !empty;
  assign record_pop    = step && (current.local_piece || empty || !rest);

  assign slot_released       = step && !current.local_piece && empty;
  assign slot_released_index = current.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_continues <= 1'b0;
    end else if (emit) begin
      burst_continues <= !generated.last;
    end
  end

  assign first_pending = !burst_continues;

  // --------------------------------------------------------------------------
  // Piece buffer
  // --------------------------------------------------------------------------

  piece_t offered;

  toe_piece_buffer #(
    .WIDTH ($bits(piece_t))
  ) u_pieces (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (emit),
    .push_piece    (generated),
    .pop           (piece_pop),
    .advance       (piece_advance),
    .offered_valid (piece_valid),
    .offered_piece (offered),
    .count         (piece_count)
  );

  assign piece_address     = offered.address;
  assign piece_id          = offered.id;
  assign piece_queue       = offered.queue_index;
  assign piece_first       = offered.first;
  assign piece_last        = offered.last;
  assign piece_local       = offered.local_piece;
  assign piece_status      = offered.status;
  assign piece_kind        = offered.kind;
  assign piece_size        = offered.size;
  assign piece_doubleword  = offered.address[5:3];
  assign piece_size_field  = offered.size_field;
  assign piece_wdptr       = offered.wdptr;
  assign piece_slot        = offered.slot;
  assign piece_doublewords = offered.doublewords;
  assign piece_block_last  = offered.block_last;

endmodule
