// ----------------------------------------------------------------------------
// toe_request_read.sv  AR queue and read piece generator
// ----------------------------------------------------------------------------

module toe_request_read
  import toe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ar_valid,
  output logic        ar_ready,
  input  logic [3:0]  ar_id,
  input  logic [31:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic [2:0]  ar_size,
  input  logic [1:0]  ar_burst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  ar_qos,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        piece_advance,
  input  logic        piece_pop,
  output logic        piece_valid,
  output logic [31:0] piece_address,
  output logic [3:0]  piece_id,
  output logic [1:0]  piece_queue,
  output logic        piece_first,
  output logic        piece_last,
  output logic        piece_local,
  output logic [1:0]  piece_status,
  output logic [2:0]  piece_size,
  output logic [5:0]  piece_beats,
  output logic [2:0]  piece_doubleword,
  output logic [3:0]  piece_size_field,
  output logic        piece_wdptr
);

  // --------------------------------------------------------------------------
  // AR queue
  // --------------------------------------------------------------------------

  // The queue shifts, so the head is always entry 0. The last byte of the
  // burst inside its 4 KB page is computed once, as the request is taken.
  typedef struct packed {
    logic [3:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [1:0]  queue_index;
    logic [11:0] final_byte;
  } request_t;

  request_t   requests [4];
  logic [2:0] request_count;
  logic [2:0] request_slot;
  logic       request_pop;
  logic       request_push;
  request_t   incoming;
  request_t   head;

  assign ar_ready     = request_count != 3'd4;
  assign request_push = ar_valid && ar_ready;
  assign request_slot = request_pop ? request_count - 3'd1 : request_count;
  assign head         = requests[0];

  always_comb begin
    logic [5:0] size_mask;
    size_mask            = 6'((7'd1 << ar_size[1:0]) - 7'd1);
    incoming.id          = ar_id;
    incoming.address     = ar_addr;
    incoming.length      = ar_len;
    incoming.size        = ar_size;
    incoming.burst       = ar_burst;
    incoming.queue_index = ar_qos[3:2];
    incoming.final_byte  = {ar_addr[11:6], ar_addr[5:0] | size_mask} + ({4'd0, ar_len} << ar_size[1:0]);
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
  // Piece generator, one block per cycle
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] address;
    logic [3:0]  id;
    logic [1:0]  queue_index;
    logic        first;
    logic        last;
    logic        local_piece;
    logic [1:0]  status;
    logic [2:0]  size;
    logic [5:0]  beats;
    logic [2:0]  doubleword;
    logic [3:0]  size_field;
    logic        wdptr;
  } piece_t;

  logic       started;
  logic [5:0] next_block;
  logic [1:0] piece_count;
  logic       generate_piece;

  logic       served;
  logic [5:0] block;
  logic       block_first;
  logic       block_last;
  logic [5:0] first_byte;
  logic [5:0] last_byte;
  logic [2:0] first_doubleword;
  logic [2:0] last_doubleword;
  piece_t     generated;

  assign generate_piece = (request_count != 3'd0) && (piece_count != 2'd2);

  // Bursts wider than the bus, FIXED and WRAP give one local SLVERR piece.
  assign served = (head.burst == 2'd1) && !head.size[2];

  assign block       = started ? next_block : head.address[11:6];
  assign block_first = !started;
  assign block_last  = !served || (block == head.final_byte[11:6]);
  assign first_byte  = block_first ? head.address[5:0] : 6'd0;
  assign last_byte   = block_last ? head.final_byte[5:0] : 6'h3f;

  assign first_doubleword = first_byte[5:3];
  assign last_doubleword  = last_byte[5:3];

  always_comb begin
    generated             = '0;
    generated.address     = {head.address[31:12], block, first_byte};
    generated.id          = head.id;
    generated.queue_index = head.queue_index;
    generated.first       = block_first;
    generated.last        = block_last;
    generated.size        = head.size;
    generated.beats       = (last_byte >> head.size[1:0]) - (first_byte >> head.size[1:0]);

    // smallest aligned region of 8, 16, 32 or 64 bytes
    if (first_doubleword == last_doubleword) begin
      generated.doubleword = first_doubleword;
      generated.size_field = 4'd11;
      generated.wdptr      = 1'b0;
    end else if (first_doubleword[2:1] == last_doubleword[2:1]) begin
      generated.doubleword = {first_doubleword[2:1], 1'b0};
      generated.size_field = 4'd11;
      generated.wdptr      = 1'b1;
    end else if (first_doubleword[2] == last_doubleword[2]) begin
      generated.doubleword = {first_doubleword[2], 2'b00};
      generated.size_field = 4'd12;
      generated.wdptr      = 1'b0;
    end else begin
      generated.doubleword = 3'd0;
      generated.size_field = 4'd12;
      generated.wdptr      = 1'b1;
    end

    if (!served) begin
      generated.address     = head.address;
      generated.local_piece = 1'b1;
      generated.status      = RESP_SLVERR;
      generated.beats       = head.length[5:0];
    end
  end

  assign request_pop = generate_piece && block_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      next_block <= '0;
    end else if (generate_piece) begin
      started    <= !block_last;
      next_block <= block + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Piece buffer
  // --------------------------------------------------------------------------

  piece_t offered;

  toe_piece_buffer #(
    .WIDTH ($bits(piece_t))
  ) u_pieces (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (generate_piece),
    .push_piece    (generated),
    .pop           (piece_pop),
    .advance       (piece_advance),
    .offered_valid (piece_valid),
    .offered_piece (offered),
    .count         (piece_count)
  );

  assign piece_address    = offered.address;
  assign piece_id         = offered.id;
  assign piece_queue      = offered.queue_index;
  assign piece_first      = offered.first;
  assign piece_last       = offered.last;
  assign piece_local      = offered.local_piece;
  assign piece_status     = offered.status;
  assign piece_size       = offered.size;
  assign piece_beats      = offered.beats;
  assign piece_doubleword = offered.doubleword;
  assign piece_size_field = offered.size_field;
  assign piece_wdptr      = offered.wdptr;

endmodule
