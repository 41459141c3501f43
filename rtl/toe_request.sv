// ----------------------------------------------------------------------------
// toe_request.sv  request pipeline from AXI requests to allocation
// ----------------------------------------------------------------------------

module toe_request
  import toe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      aw_valid,
  output logic                      aw_ready,
  input  logic [3:0]                aw_id,
  input  logic [31:0]               aw_addr,
  input  logic [7:0]                aw_len,
  input  logic [2:0]                aw_size,
  input  logic [1:0]                aw_burst,
  input  logic [3:0]                aw_cache,
  input  logic [3:0]                aw_qos,
  input  logic                      w_valid,
  output logic                      w_ready,
  input  logic [63:0]               w_data,
  input  logic [7:0]                w_strb,
  input  logic                      w_last,
  input  logic                      ar_valid,
  output logic                      ar_ready,
  input  logic [3:0]                ar_id,
  input  logic [31:0]               ar_addr,
  input  logic [7:0]                ar_len,
  input  logic [2:0]                ar_size,
  input  logic [1:0]                ar_burst,
  input  logic [3:0]                ar_qos,

  input  logic [WINDOWS-1:0]        window_enable,
  input  logic [8*WINDOWS-1:0]      window_destination,
  input  logic [6*WINDOWS-1:0]      window_high,

  output logic                      check_valid,
  output logic [7:0]                check_destination,
  output logic [1:0]                check_queue,
  output logic [19:0]               check_signature,
  output logic                      check_channel,
  output logic                      check_first,
  output logic                      check_local,
  input  logic                      check_hold,
  input  logic [TAG_WIDTH-1:0]      check_tag,
  input  logic [1:0]                check_generation,
  output logic                      alloc_valid,
  output logic [1:0]                alloc_kind,

  output logic                      table_write_valid,
  input  logic                      table_write_grant,
  output logic [TAG_WIDTH-1:0]      table_write_tag,
  output logic [63:0]               table_write_data,

  output logic                      list_valid,
  output logic [TAG_WIDTH-1:0]      list_tag,
  output logic [3:0]                list_id,
  output logic                      list_read,
  output logic                      list_first,
  output logic                      list_last,
  output logic [TAG_WIDTH-1:0]      list_head_tag,
  output logic                      list_local,
  output logic [1:0]                list_status,
  output logic                      list_posted,
  output logic [5:0]                list_beats,
  output logic [2:0]                list_size,
  output logic [5:0]                list_address,
  output logic [2:0]                list_region,

  input  logic                      complete_valid,
  input  logic [TAG_WIDTH-1:0]      complete_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      complete_error,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      header_valid,
  output logic [1:0]                header_queue,
  output logic [63:0]               header_data,

  input  logic                      slot_free_valid,
  input  logic [SLOT_WIDTH-1:0]     slot_free,
  output logic [5:0]                slots_free,

  output logic                      payload_write_enable,
  output logic [7:0]                payload_write_address,
  output logic [63:0]               payload_write_data,
  output logic [63:0]               payload_write_mask
);

  // --------------------------------------------------------------------------
  // Flight register
  // --------------------------------------------------------------------------

  // One piece at a time is in R1 or R2. R0 launches only into an empty
  // register or in the cycle in which the R2 piece leaves, so a piece is
  // launched at most every second cycle and R1 always meets the previous
  // piece in W.
  typedef struct packed {
    logic                  channel;
    logic [3:0]            id;
    logic [31:0]           address;
    logic [1:0]            kind;
    logic [1:0]            status;
    logic                  first;
    logic                  last;
    logic                  local_piece;
    logic [1:0]            queue_index;
    logic [7:0]            destination;
    logic [5:0]            high;
    logic [19:0]           signature;
    logic [5:0]            beats;
    logic [2:0]            size;
    logic [2:0]            doubleword;
    logic [3:0]            size_field;
    logic                  wdptr;
    logic [SLOT_WIDTH-1:0] slot;
    logic [2:0]            doublewords;
    logic                  block_last;
  } flight_t;

  flight_t flight;
  flight_t launched;
  logic    r1_valid;
  logic    r2_valid;
  logic    r2_leave;
  logic    r2_allocate;
  logic    launch;
  logic    launch_open;
  logic    last_channel;

  // --------------------------------------------------------------------------
  // Sides
  // --------------------------------------------------------------------------

  logic                  write_advance;
  logic                  write_pop;
  logic                  write_valid;
  logic [31:0]           write_address;
  logic [3:0]            write_id;
  logic [1:0]            write_queue;
  logic                  write_first;
  logic                  write_last;
  logic                  write_local;
  logic [1:0]            write_status;
  logic [1:0]            write_kind;
  logic [2:0]            write_size;
  logic [2:0]            write_doubleword;
  logic [3:0]            write_size_field;
  logic                  write_wdptr;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic [2:0]            write_doublewords;
  logic                  write_block_last;

  logic                  read_advance;
  logic                  read_pop;
  logic                  read_valid;
  logic [31:0]           read_address;
  logic [3:0]            read_id;
  logic [1:0]            read_queue;
  logic                  read_first;
  logic                  read_last;
  logic                  read_local;
  logic [1:0]            read_status;
  logic [2:0]            read_size;
  logic [5:0]            read_beats;
  logic [2:0]            read_doubleword;
  logic [3:0]            read_size_field;
  logic                  read_wdptr;

  assign r2_allocate   = r2_valid && !check_hold;
  assign write_advance = r2_allocate && !flight.channel;
  assign read_advance  = r2_allocate && flight.channel;
  assign write_pop     = alloc_valid && !flight.channel;
  assign read_pop      = alloc_valid && flight.channel;

  toe_request_write u_write (
    .clk                   (clk),
    .rst_n                 (rst_n),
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
    .window_enable         (window_enable),
    .slot_free_valid       (slot_free_valid),
    .slot_free             (slot_free),
    .slots_free            (slots_free),
    .payload_write_enable  (payload_write_enable),
    .payload_write_address (payload_write_address),
    .payload_write_data    (payload_write_data),
    .payload_write_mask    (payload_write_mask),
    .piece_advance         (write_advance),
    .piece_pop             (write_pop),
    .piece_valid           (write_valid),
    .piece_address         (write_address),
    .piece_id              (write_id),
    .piece_queue           (write_queue),
    .piece_first           (write_first),
    .piece_last            (write_last),
    .piece_local           (write_local),
    .piece_status          (write_status),
    .piece_kind            (write_kind),
    .piece_size            (write_size),
    .piece_doubleword      (write_doubleword),
    .piece_size_field      (write_size_field),
    .piece_wdptr           (write_wdptr),
    .piece_slot            (write_slot),
    .piece_doublewords     (write_doublewords),
    .piece_block_last      (write_block_last)
  );

  toe_request_read u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_id            (ar_id),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .ar_size          (ar_size),
    .ar_burst         (ar_burst),
    .ar_qos           (ar_qos),
    .piece_advance    (read_advance),
    .piece_pop        (read_pop),
    .piece_valid      (read_valid),
    .piece_address    (read_address),
    .piece_id         (read_id),
    .piece_queue      (read_queue),
    .piece_first      (read_first),
    .piece_last       (read_last),
    .piece_local      (read_local),
    .piece_status     (read_status),
    .piece_size       (read_size),
    .piece_beats      (read_beats),
    .piece_doubleword (read_doubleword),
    .piece_size_field (read_size_field),
    .piece_wdptr      (read_wdptr)
  );

  // --------------------------------------------------------------------------
  // Posted-write floors
  // --------------------------------------------------------------------------

  // Each window records the queues that hold an SWRITE not yet shown to have
  // arrived. A fence proves only the SWRITEs ahead of it in its own queue,
  // because an SWRITE of a higher queue can still be unsent when the fence
  // leaves, so an answered fence clears its own queue alone.
  logic [3:0]           floor_pending [WINDOWS];
  logic [WINDOWS-1:0]   floor_valid;
  logic [1:0]           floor_queue [WINDOWS];
  logic [WINDOWS-1:0]   fence_valid;
  logic [1:0]           fence_queue [WINDOWS];
  logic [TAG_WIDTH-1:0] fence_tag   [WINDOWS];

  function automatic logic [1:0] lowest_queue(input logic [3:0] queues);
    logic [1:0] lowest;
    lowest = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (queues[q]) begin
        lowest = 2'(q);
      end
    end
    return lowest;
  endfunction

  for (genvar v = 0; v < WINDOWS; v++) begin : g_floor
    assign floor_valid[v] = |floor_pending[v];
    assign floor_queue[v] = lowest_queue(floor_pending[v]);
  end

  logic [3:0]           flight_window;
  logic                 flight_posted;
  logic                 flight_fenced;

  assign flight_window = flight.address[31:28];
  assign flight_posted = flight.kind == KIND_SWRITE;
  assign flight_fenced = (flight.kind == KIND_NREAD || flight.kind == KIND_NWRITE_R)
                         && floor_valid[flight_window] && (floor_queue[flight_window] == flight.queue_index);

  logic [WINDOWS-1:0]   fence_answered;
  logic [WINDOWS-1:0]   fence_reused;
  logic [WINDOWS-1:0]   posted_allocate;

  // A fence whose piece timed out is dropped when its tag is allocated again.
  for (genvar v = 0; v < WINDOWS; v++) begin : g_fence
    assign fence_answered[v]  = complete_valid && fence_valid[v] && (fence_tag[v] == complete_tag);
    assign fence_reused[v]    = alloc_valid && fence_valid[v] && (fence_tag[v] == check_tag);
    assign posted_allocate[v] = alloc_valid && flight_posted && (flight_window == 4'(v));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_valid <= '0;
      for (int v = 0; v < WINDOWS; v++) begin
        floor_pending[v] <= '0;
        fence_queue[v]   <= '0;
        fence_tag[v]     <= '0;
      end
    end else begin
      for (int v = 0; v < WINDOWS; v++) begin
        if (fence_answered[v]) begin
          floor_pending[v][fence_queue[v]] <= 1'b0;
        end
        if (posted_allocate[v]) begin
          floor_pending[v][flight.queue_index] <= 1'b1;
        end

        if (alloc_valid && flight_fenced && (flight_window == 4'(v))) begin
          fence_valid[v] <= 1'b1;
          fence_queue[v] <= flight.queue_index;
          fence_tag[v]   <= check_tag;
        end else if (fence_answered[v] || fence_reused[v]
                     || (posted_allocate[v] && (flight.queue_index == fence_queue[v]))) begin
          fence_valid[v] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block queue
  // --------------------------------------------------------------------------

  // The pieces of one write block share its payload slot, which is freed
  // when the block's last piece is sent. They stay in the queue of the
  // block's first piece, so that they leave in order, even when the floor
  // rises between them.
  logic       block_open;
  logic [1:0] block_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open  <= 1'b0;
      block_queue <= '0;
    end else if (write_pop) begin
      block_open  <= !flight.block_last;
      block_queue <= flight.queue_index;
    end
  end

  // --------------------------------------------------------------------------
  // R0
  // --------------------------------------------------------------------------

  logic       select_read;
  logic [3:0] window;
  logic       window_open;
  logic       floor_set;
  logic [3:0] floor_queues;
  logic [1:0] floor_level;
  logic       block_continues;

  assign r2_leave    = r2_valid && (check_hold || table_write_grant);
  assign launch_open = !r1_valid && (!r2_valid || r2_leave);
  assign select_read = read_valid && (!write_valid || !last_channel);
  assign launch      = launch_open && (read_valid || write_valid);

  always_comb begin
    launched = '0;
    if (select_read) begin
      launched.channel     = 1'b1;
      launched.id          = read_id;
      launched.address     = read_address;
      launched.kind        = KIND_NREAD;
      launched.status      = read_status;
      launched.first       = read_first;
      launched.last        = read_last;
      launched.local_piece = read_local;
      launched.queue_index = read_queue;
      launched.beats       = read_beats;
      launched.size        = read_size;
      launched.doubleword  = read_doubleword;
      launched.size_field  = read_size_field;
      launched.wdptr       = read_wdptr;
    end else begin
      launched.channel     = 1'b0;
      launched.id          = write_id;
      launched.address     = write_address;
      launched.kind        = write_kind;
      launched.status      = write_status;
      launched.first       = write_first;
      launched.last        = write_last;
      launched.local_piece = write_local;
      launched.queue_index = write_queue;
      launched.size        = write_size;
      launched.doubleword  = write_doubleword;
      launched.size_field  = write_size_field;
      launched.wdptr       = write_wdptr;
      launched.slot        = write_slot;
      launched.doublewords = write_doublewords;
      launched.block_last  = write_block_last;
    end

    // window
    window               = launched.address[31:28];
    window_open          = window_enable[window];
    launched.destination = window_destination[8*window +: 8];
    launched.high        = window_high[6*window +: 6];

    // A read through a closed window is answered DECERR per block. Writes
    // were decided when their W beats were taken.
    if (select_read && !window_open) begin
      launched.local_piece = 1'b1;
      launched.status      = RESP_DECERR;
    end
    if (launched.local_piece) begin
      launched.kind = KIND_LOCAL;
    end

    // The floor includes an SWRITE that leaves R2 in this cycle.
    floor_set    = r2_allocate && flight_posted && (flight_window == window);
    floor_queues = floor_pending[window];
    if (floor_set) begin
      floor_queues[flight.queue_index] = 1'b1;
    end
    floor_level = lowest_queue(floor_queues);
    // The piece allocated from R2 in this cycle may have opened or closed
    // the block.
    block_continues = write_pop ? !flight.block_last : block_open;
    if (!select_read && block_continues) begin
      launched.queue_index = write_pop ? flight.queue_index : block_queue;
    end else if ((|floor_queues) && (floor_level < launched.queue_index)) begin
      launched.queue_index = floor_level;
    end

    launched.signature = launched.address[25:6] ^ {12'd0, launched.high, launched.address[27:26]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight       <= '0;
      r1_valid     <= 1'b0;
      r2_valid     <= 1'b0;
      last_channel <= 1'b0;
    end else begin
      r1_valid <= launch;
      r2_valid <= r1_valid || (r2_valid && !r2_leave);
      if (launch) begin
        flight       <= launched;
        last_channel <= select_read;
      end
    end
  end

  // --------------------------------------------------------------------------
  // R1
  // --------------------------------------------------------------------------

  assign check_valid       = r1_valid;
  assign check_destination = flight.destination;
  assign check_queue       = flight.queue_index;
  assign check_signature   = flight.signature;
  assign check_channel     = flight.channel;
  assign check_first       = flight.first;
  assign check_local       = flight.local_piece;

  // --------------------------------------------------------------------------
  // R2
  // --------------------------------------------------------------------------

  logic [13:0]          timestamp;
  logic [TAG_WIDTH-1:0] write_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 14'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head <= '0;
    end else if (write_pop && flight.first) begin
      write_head <= check_tag;
    end
  end

  assign table_write_valid = r2_allocate;
  assign alloc_valid       = r2_allocate && table_write_grant;
  assign alloc_kind        = flight.kind;

  assign table_write_tag  = check_tag;
  assign table_write_data = {flight.id, flight.address, flight.beats, flight.size, flight.last,
                             flight.kind, flight.queue_index, timestamp};

  assign list_valid    = alloc_valid;
  assign list_tag      = check_tag;
  assign list_id       = flight.id;
  assign list_read     = flight.channel;
  assign list_first    = flight.first;
  assign list_last     = flight.last;
  assign list_head_tag = flight.first ? check_tag : write_head;
  assign list_local    = flight.local_piece;
  assign list_status   = flight.local_piece ? flight.status : RESP_OKAY;
  assign list_posted   = flight_posted;
  assign list_beats    = flight.beats;
  assign list_size     = flight.size;
  assign list_address  = flight.address[5:0];
  assign list_region   = flight.doubleword;

  assign header_valid = alloc_valid && !flight.local_piece;
  assign header_queue = flight.queue_index;
  assign header_data  = {flight.kind, check_generation, check_tag, flight.destination,
                         flight.high, flight.address[27:6], flight.doubleword,
                         flight.size_field, flight.wdptr, flight.slot, flight.doublewords,
                         flight.block_last, 1'b0};

endmodule
