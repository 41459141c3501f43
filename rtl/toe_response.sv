// ----------------------------------------------------------------------------
// toe_response.sv  response matching, read buffer, AXI R and B
// ----------------------------------------------------------------------------

module toe_response
  import toe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  // PHY receive
  input  logic [63:0]                    phy_rx_data,
  input  logic                           phy_rx_sop,
  input  logic                           phy_rx_eop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           phy_rx_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           phy_rx_valid,
  output logic                           phy_rx_ready,

  input  logic [7:0]                     source_id,

  // ordering unit
  input  logic [PENDING_ENTRIES-1:0]     entry_waiting,
  input  logic [2*PENDING_ENTRIES-1:0]   entry_generation,
  input  logic [8*PENDING_ENTRIES-1:0]   entry_destination,
  input  logic [2*PENDING_ENTRIES-1:0]   entry_kind,
  input  logic                           timeout_valid,
  input  logic [TAG_WIDTH-1:0]           timeout_tag,
  output logic                           complete_valid,
  output logic [TAG_WIDTH-1:0]           complete_tag,
  output logic                           complete_error,
  output logic                           release_valid,
  output logic [TAG_WIDTH-1:0]           release_tag,

  // scheduler
  input  logic                           sent_valid,
  input  logic [TAG_WIDTH-1:0]           sent_tag,
  input  logic                           sent_posted,

  // table port and lists from the request unit
  input  logic                           table_write_valid,
  output logic                           table_write_grant,
  input  logic [TAG_WIDTH-1:0]           table_write_tag,
  input  logic [63:0]                    table_write_data,
  input  logic                           list_valid,
  input  logic [TAG_WIDTH-1:0]           list_tag,
  input  logic [3:0]                     list_id,
  input  logic                           list_read,
  input  logic                           list_first,
  input  logic                           list_last,
  input  logic [TAG_WIDTH-1:0]           list_head_tag,
  input  logic                           list_local,
  input  logic [1:0]                     list_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           list_posted,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]                     list_beats,
  input  logic [2:0]                     list_size,
  input  logic [5:0]                     list_address,
  input  logic [2:0]                     list_region,

  // AXI B and R
  output logic                           b_valid,
  input  logic                           b_ready,
  output logic [3:0]                     b_id,
  output logic [1:0]                     b_resp,
  output logic                           r_valid,
  input  logic                           r_ready,
  output logic [3:0]                     r_id,
  output logic [63:0]                    r_data,
  output logic [1:0]                     r_resp,
  output logic                           r_last,

  // events to the registers
  output logic                           unexpected_valid,
  output logic                           latency_valid,
  output logic [13:0]                    latency,
  output logic                           timeout_info_valid,
  output logic [7:0]                     timeout_info_tid,
  output logic [3:0]                     timeout_info_id,
  output logic                           timeout_info_write,
  output logic [31:0]                    timeout_info_address
);

  localparam int N = PENDING_ENTRIES;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // {found, index} of the lowest set bit, in groups of eight to keep the
  // priority chains short
  function automatic logic [TAG_WIDTH:0] lowest_set(input logic [N-1:0] vector);
    logic [63:0]        padded;
    logic [7:0]         group_any;
    logic [2:0]         group_index [8];
    logic [TAG_WIDTH:0] result;
    padded = 64'(vector);
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |padded[8*g +: 8];
      group_index[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[8*g + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    result = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        result = {1'b1, 3'(g), group_index[g]};
      end
    end
    return result;
  endfunction

  // byte swap between wire order and AXI lane order
  function automatic logic [63:0] swap_bytes(input logic [63:0] value);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = value[56 - 8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [N-1:0] onehot(input logic valid, input logic [TAG_WIDTH-1:0] tag);
    return N'(valid) << tag;
  endfunction

  function automatic logic [1:0] worse_status(input logic [1:0] first, input logic [1:0] second);
    return (first > second) ? first : second;
  endfunction

  // ==========================================================================
  // Per-tag state
  // ==========================================================================

  // A tag holds either a read piece or a write piece, so both share one
  // record. A write piece keeps only the tag of its burst's head.
  typedef struct packed {
    logic [5:0] offset;
    logic [5:0] beats;
    logic [2:0] size;
    logic       last;
  } read_record_t;

  // written only at allocation, on the list clock
  logic [15:0]          record       [N];
  logic [3:0]           tag_id       [N];
  logic [N-1:0]         tag_read;
  logic [TAG_WIDTH-1:0] next_tag     [N];
  logic [TAG_WIDTH-1:0] read_tail    [AXI_IDS];
  logic [TAG_WIDTH-1:0] write_tail   [AXI_IDS];

  // completion and list state
  logic [N-1:0]         complete;
  logic [1:0]           tag_status   [N];
  logic [N-1:0]         is_head;
  logic [AXI_IDS-1:0]   read_nonempty;
  logic [AXI_IDS-1:0]   write_nonempty;
  logic [N-1:0]         write_pending;
  logic [N-1:0]         release_pending;

  // write bursts: pieces not yet counted, and per head the last-piece flag
  // and the worst status
  logic [N-1:0]         outstanding;
  logic [N-1:0]         burst_closed;
  logic [1:0]           burst_worst  [N];

  // ==========================================================================
  // RX input register (X0)
  // ==========================================================================

  // Ready follows the synchronized core reset, so a beat in the first cycle
  // after the release is taken (and dropped by the quarantine).
  assign phy_rx_ready = rst_n;

  logic        x0_valid;
  logic        x0_sop;
  logic        x0_eop;
  logic [63:0] x0_data;
  logic        x0_response_header;

  // The response header's claim on the table port is decoded at the port,
  // because through X1 it set the critical path into the header ring address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_valid           <= 1'b0;
      x0_sop             <= 1'b0;
      x0_eop             <= 1'b0;
      x0_data            <= '0;
      x0_response_header <= 1'b0;
    end else begin
      x0_valid           <= phy_rx_valid;
      x0_sop             <= phy_rx_sop;
      x0_eop             <= phy_rx_eop;
      x0_data            <= phy_rx_data;
      x0_response_header <= phy_rx_valid & phy_rx_sop & (phy_rx_data[51:48] == FTYPE_RESPONSE);
    end
  end

  // ==========================================================================
  // Header decode and match (X1)
  // ==========================================================================

  logic [1:0]           rx_tt;
  logic [3:0]           rx_ftype;
  logic [7:0]           rx_destination;
  logic [7:0]           rx_source;
  logic [3:0]           rx_ttype;
  logic [3:0]           rx_status;
  logic [1:0]           rx_generation;
  logic [TAG_WIDTH-1:0] rx_tag;

  assign rx_tt          = x0_data[53:52];
  assign rx_ftype       = x0_data[51:48];
  assign rx_destination = x0_data[47:40];
  assign rx_source      = x0_data[39:32];
  assign rx_ttype       = x0_data[31:28];
  assign rx_status      = x0_data[27:24];
  assign rx_generation  = x0_data[23:22];
  assign rx_tag         = x0_data[21:16];

  // entry fields padded to 64 tags, since the packet can name any tag
  logic [N-1:0] waiting_open;
  logic [63:0]  waiting_padded;
  logic [127:0] generation_padded;
  logic [511:0] destination_padded;
  logic [127:0] kind_padded;

  assign waiting_open       = entry_waiting & ~complete;
  assign waiting_padded     = 64'(waiting_open);
  assign generation_padded  = 128'(entry_generation);
  assign destination_padded = 512'(entry_destination);
  assign kind_padded        = 128'(entry_kind);

  logic       header_beat;
  logic       rx_response;
  logic       rx_error;
  logic [1:0] rx_kind;
  logic       kind_fits;
  logic       timeout_now;
  logic       rx_match;

  assign header_beat = x0_valid & x0_sop;
  assign rx_response = rx_ftype == FTYPE_RESPONSE;
  assign rx_error    = rx_status != STATUS_DONE;
  assign rx_kind     = kind_padded[2*rx_tag +: 2];
  assign timeout_now = timeout_valid & (timeout_tag == rx_tag);

  always_comb begin
    if (rx_error) begin
      kind_fits = ((rx_ttype == TTYPE_NO_DATA) | (rx_ttype == TTYPE_DATA))
                & ((rx_kind == KIND_NREAD) | (rx_kind == KIND_NWRITE_R));
    end else begin
      kind_fits = ((rx_kind == KIND_NREAD) & (rx_ttype == TTYPE_DATA))
                | ((rx_kind == KIND_NWRITE_R) & (rx_ttype == TTYPE_NO_DATA));
    end
  end

  assign rx_match = header_beat
                  & rx_response
                  & (rx_tt == 2'd0)
                  & (rx_destination == source_id)
                  & waiting_padded[rx_tag]
                  & (generation_padded[2*rx_tag +: 2] == rx_generation)
                  & (destination_padded[8*rx_tag +: 8] == rx_source)
                  & kind_fits
                  & ~timeout_now;

  // ==========================================================================
  // Match result (X2) and X3
  // ==========================================================================

  logic                 x2_header;
  logic                 x2_match;
  logic                 x2_error;
  logic [TAG_WIDTH-1:0] x2_tag;
  logic                 x3_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2_header <= 1'b0;
      x2_match  <= 1'b0;
      x2_error  <= 1'b0;
      x2_tag    <= '0;
      x3_match  <= 1'b0;
    end else begin
      x2_header <= header_beat;
      x2_match  <= rx_match;
      x2_error  <= rx_error;
      x2_tag    <= rx_tag;
      x3_match  <= x2_match;
    end
  end

  assign complete_valid   = x2_match;
  assign complete_tag     = x2_tag;
  assign complete_error   = x2_error;
  assign unexpected_valid = x2_header & ~x2_match;

  // ==========================================================================
  // Read response data into the read buffer
  // ==========================================================================

  // Doubleword i of the response starts at byte 6, so it joins the last two
  // bytes of one beat with the first six of the next.
  logic                 rx_data_active;
  logic [TAG_WIDTH-1:0] rx_data_tag;
  logic [3:0]           rx_data_count;
  logic [15:0]          rx_carry;
  logic                 rx_write;

  assign rx_write = x0_valid & ~x0_sop & rx_data_active & ~rx_data_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data_active <= 1'b0;
      rx_data_tag    <= '0;
      rx_data_count  <= '0;
      rx_carry       <= '0;
    end else if (x0_valid) begin
      rx_carry <= x0_data[15:0];
      if (x0_sop) begin
        rx_data_active <= rx_match & (rx_kind == KIND_NREAD) & ~rx_error & ~x0_eop;
        rx_data_tag    <= rx_tag;
        rx_data_count  <= '0;
      end else if (rx_data_active) begin
        if (rx_write) begin
          rx_data_count <= rx_data_count + 4'd1;
        end
        if (x0_eop) begin
          rx_data_active <= 1'b0;
        end
      end
    end
  end

  logic [63:0] rx_write_data;
  logic [7:0]  rx_write_address;

  assign rx_write_data    = swap_bytes({rx_carry, x0_data[63:16]});
  assign rx_write_address = {rx_data_tag[5:1], rx_data_count[2:0]};

  // ==========================================================================
  // Table port
  // ==========================================================================

  logic                 table_header_read;
  logic                 table_timeout_read;
  logic                 table_enable;
  logic                 table_write;
  logic [5:0]           table_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 timeout_pending;
  logic [TAG_WIDTH-1:0] timeout_pending_tag;
  logic [1:0]           timeout_pending_generation;

  assign table_header_read  = x0_response_header;
  assign table_timeout_read = timeout_pending & ~table_header_read;
  assign table_write_grant  = ~table_header_read & ~timeout_pending;
  assign table_write        = table_write_valid & table_write_grant;
  assign table_enable       = table_header_read | table_timeout_read | table_write;

  always_comb begin
    if (table_header_read) begin
      table_address = rx_tag;
    end else if (timeout_pending) begin
      table_address = timeout_pending_tag;
    end else begin
      table_address = table_write_tag;
    end
  end

  toe_sram_table u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // ==========================================================================
  // Timeouts
  // ==========================================================================

  // Only the latest timeout waits for its table read, because the status
  // registers keep only the last one.
  logic [1:0] timeout_generation;

  assign timeout_generation = entry_generation[2*timeout_tag +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_pending            <= 1'b0;
      timeout_pending_tag        <= '0;
      timeout_pending_generation <= '0;
    end else if (timeout_valid) begin
      timeout_pending            <= 1'b1;
      timeout_pending_tag        <= timeout_tag;
      timeout_pending_generation <= timeout_generation;
    end else if (table_timeout_read) begin
      timeout_pending <= 1'b0;
    end
  end

  // table read pipeline
  logic                 table_timeout_stage1;
  logic                 table_timeout_stage2;
  logic [7:0]           table_tid_stage1;
  logic [7:0]           table_tid_stage2;
  logic [13:0]          cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_timeout_stage1 <= 1'b0;
      table_timeout_stage2 <= 1'b0;
      table_tid_stage1     <= '0;
      table_tid_stage2     <= '0;
      cycle_count          <= '0;
    end else begin
      table_timeout_stage1 <= table_timeout_read;
      table_timeout_stage2 <= table_timeout_stage1;
      table_tid_stage1     <= {timeout_pending_generation, timeout_pending_tag};
      table_tid_stage2     <= table_tid_stage1;
      cycle_count          <= cycle_count + 14'd1;
    end
  end

  // The row arrives in X3, three cycles after the header beat was at the
  // port, so the latency subtracts those three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid        <= 1'b0;
      latency              <= '0;
      timeout_info_valid   <= 1'b0;
      timeout_info_tid     <= '0;
      timeout_info_id      <= '0;
      timeout_info_write   <= 1'b0;
      timeout_info_address <= '0;
    end else begin
      latency_valid      <= x3_match;
      timeout_info_valid <= table_timeout_stage2;
      if (x3_match) begin
        latency <= cycle_count - table_read_data[13:0] - 14'd3;
      end
      if (table_timeout_stage2) begin
        timeout_info_tid     <= table_tid_stage2;
        timeout_info_id      <= table_read_data[63:60];
        timeout_info_write   <= table_read_data[17:16] != KIND_NREAD;
        timeout_info_address <= table_read_data[59:28];
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic [N-1:0] allocate_onehot;
  logic [N-1:0] match_onehot;
  logic [N-1:0] timeout_onehot;
  logic [N-1:0] posted_onehot;
  logic [N-1:0] local_write_onehot;
  logic [N-1:0] match_write_onehot;

  assign allocate_onehot    = onehot(list_valid, list_tag);
  assign match_onehot       = onehot(rx_match, rx_tag);
  assign timeout_onehot     = onehot(timeout_valid, timeout_tag) & ~complete;
  assign posted_onehot      = onehot(sent_valid & sent_posted, sent_tag);
  assign local_write_onehot = onehot(list_valid & ~list_read & list_local, list_tag);
  assign match_write_onehot = onehot(rx_match & (rx_kind == KIND_NWRITE_R), rx_tag);

  // write completions, one per cycle
  logic [TAG_WIDTH:0]   write_select;
  logic [N-1:0]         write_select_onehot;
  logic                 write_stage;
  logic [TAG_WIDTH-1:0] write_stage_tag;
  logic [TAG_WIDTH-1:0] write_stage_head;
  logic [1:0]           write_stage_status;

  assign write_select        = lowest_set(write_pending);
  assign write_select_onehot = onehot(write_select[TAG_WIDTH], write_select[TAG_WIDTH-1:0]);
  assign write_stage_head    = record[write_stage_tag][15:10];
  assign write_stage_status  = tag_status[write_stage_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete      <= '0;
      write_pending <= '0;
    end else begin
      complete      <= (complete & ~allocate_onehot)
                     | (allocate_onehot & {N{list_local}})
                     | match_onehot
                     | timeout_onehot
                     | posted_onehot;
      write_pending <= (write_pending & ~write_select_onehot)
                     | local_write_onehot
                     | match_write_onehot
                     | (timeout_onehot & ~tag_read)
                     | posted_onehot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < N; t++) begin
        tag_status[t] <= RESP_OKAY;
      end
    end else begin
      for (int t = 0; t < N; t++) begin
        if (allocate_onehot[t]) begin
          tag_status[t] <= list_local ? list_status : RESP_OKAY;
        end else if (match_onehot[t]) begin
          tag_status[t] <= rx_error ? RESP_SLVERR : RESP_OKAY;
        end else if (timeout_onehot[t]) begin
          tag_status[t] <= RESP_SLVERR;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage     <= 1'b0;
      write_stage_tag <= '0;
    end else begin
      write_stage     <= write_select[TAG_WIDTH];
      write_stage_tag <= write_select[TAG_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Write bursts
  // ==========================================================================

  logic [TAG_WIDTH-1:0] list_burst_head;
  logic [N-1:0]         grow_onehot;
  logic [N-1:0]         merge_onehot;
  logic [N-1:0]         write_stage_onehot;

  assign list_burst_head    = list_first ? list_tag : list_head_tag;
  assign grow_onehot        = onehot(list_valid & ~list_read & ~list_first & list_last, list_head_tag);
  assign merge_onehot       = onehot(write_stage, write_stage_head);
  assign write_stage_onehot = onehot(write_stage, write_stage_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding  <= '0;
      burst_closed <= '0;
      for (int t = 0; t < N; t++) begin
        burst_worst[t] <= RESP_OKAY;
      end
    end else begin
      outstanding  <= (outstanding & ~write_stage_onehot) | (allocate_onehot & {N{~list_read}});
      burst_closed <= (burst_closed & ~allocate_onehot)
                    | (allocate_onehot & {N{~list_read & list_first & list_last}})
                    | grow_onehot;
      for (int t = 0; t < N; t++) begin
        if (allocate_onehot[t]) begin
          burst_worst[t] <= RESP_OKAY;
        end else if (merge_onehot[t]) begin
          burst_worst[t] <= worse_status(burst_worst[t], write_stage_status);
        end
      end
    end
  end

  // ==========================================================================
  // Allocation-time state on the list clock
  // ==========================================================================

  logic         list_clk;
  read_record_t list_read_record;

  // offset from the start of the NREAD region, which is row 0 of the slot
  assign list_read_record.offset = {list_address[5:3] - list_region, list_address[2:0]};
  assign list_read_record.beats  = list_beats;
  assign list_read_record.size   = list_size;
  assign list_read_record.last   = list_last;

  toe_clock_gate u_list_clock_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (scan_enable),
    .gated_clk   (list_clk)
  );

  // list pops, one cycle after each grant
  logic                 read_pop;
  logic [TAG_WIDTH-1:0] read_pop_tag;
  logic [3:0]           read_pop_id;
  logic                 write_pop;
  logic [TAG_WIDTH-1:0] write_pop_tag;
  logic [3:0]           write_pop_id;

  logic                 list_to_read;
  logic                 list_to_write;
  logic                 read_list_empty;
  logic                 write_list_empty;

  assign list_to_read  = list_valid & list_read;
  assign list_to_write = list_valid & ~list_read & list_first;

  // A list whose only tag is popped in this cycle counts as empty.
  assign read_list_empty  = ~read_nonempty[list_id]
                          | (read_pop & (read_pop_id == list_id) & (read_pop_tag == read_tail[list_id]));
  assign write_list_empty = ~write_nonempty[list_id]
                          | (write_pop & (write_pop_id == list_id) & (write_pop_tag == write_tail[list_id]));

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read <= '0;
      for (int t = 0; t < N; t++) begin
        record[t]   <= '0;
        tag_id[t]   <= '0;
        next_tag[t] <= '0;
      end
      for (int i = 0; i < AXI_IDS; i++) begin
        read_tail[i]  <= '0;
        write_tail[i] <= '0;
      end
    end else if (list_valid) begin
      record[list_tag]   <= list_read ? 16'(list_read_record) : {list_burst_head, 10'd0};
      tag_id[list_tag]   <= list_id;
      tag_read[list_tag] <= list_read;
      if (list_to_read) begin
        read_tail[list_id] <= list_tag;
        if (!read_list_empty) begin
          next_tag[read_tail[list_id]] <= list_tag;
        end
      end
      if (list_to_write) begin
        write_tail[list_id] <= list_tag;
        if (!write_list_empty) begin
          next_tag[write_tail[list_id]] <= list_tag;
        end
      end
    end
  end

  // ==========================================================================
  // Order lists
  // ==========================================================================

  logic                 read_grant;
  logic [TAG_WIDTH-1:0] read_grant_tag;
  logic                 b_grant;
  logic [TAG_WIDTH-1:0] b_grant_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_head        <= '0;
      read_nonempty  <= '0;
      write_nonempty <= '0;
    end else begin
      if (read_grant) begin
        is_head[read_grant_tag] <= 1'b0;
      end
      if (b_grant) begin
        is_head[b_grant_tag] <= 1'b0;
      end

      if (read_pop) begin
        if (read_pop_tag == read_tail[read_pop_id]) begin
          read_nonempty[read_pop_id] <= 1'b0;
        end else begin
          is_head[next_tag[read_pop_tag]] <= 1'b1;
        end
      end
      if (write_pop) begin
        if (write_pop_tag == write_tail[write_pop_id]) begin
          write_nonempty[write_pop_id] <= 1'b0;
        end else begin
          is_head[next_tag[write_pop_tag]] <= 1'b1;
        end
      end

      if (list_to_read) begin
        read_nonempty[list_id] <= 1'b1;
        if (read_list_empty) begin
          is_head[list_tag] <= 1'b1;
        end
      end
      if (list_to_write) begin
        write_nonempty[list_id] <= 1'b1;
        if (write_list_empty) begin
          is_head[list_tag] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // R selection
  // ==========================================================================

  logic [N-1:0]         read_request;
  logic [N-1:0]         read_priority;
  logic [TAG_WIDTH:0]   read_masked_pick;
  logic [TAG_WIDTH:0]   read_any_pick;
  logic                 select_free;

  assign read_request     = is_head & tag_read & complete;
  assign read_masked_pick = lowest_set(read_request & read_priority);
  assign read_any_pick    = lowest_set(read_request);
  assign read_grant_tag   = read_masked_pick[TAG_WIDTH] ? read_masked_pick[TAG_WIDTH-1:0]
                                                        : read_any_pick[TAG_WIDTH-1:0];
  assign read_grant       = read_any_pick[TAG_WIDTH] & select_free;

  // selected piece, waiting to stream
  logic                 select_valid;
  logic [TAG_WIDTH-1:0] select_tag;
  logic [3:0]           select_id;
  read_record_t         select_record;
  logic [1:0]           select_status;

  // piece streaming
  logic                 stream_valid;
  logic [TAG_WIDTH-1:0] stream_tag;
  logic [3:0]           stream_id;
  read_record_t         stream_record;
  logic [1:0]           stream_status;

  logic                 issue;
  logic                 issue_final;
  logic                 select_taken;

  // The select register refills only when empty, which keeps the issue
  // decision out of the grant path at the cost of one idle cycle between
  // single-beat pieces.
  assign select_taken = issue & ~stream_valid;
  assign select_free  = ~select_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_priority  <= '0;
      select_valid   <= 1'b0;
      select_tag     <= '0;
      select_id      <= '0;
      select_record  <= '0;
      select_status  <= '0;
      read_pop       <= 1'b0;
      read_pop_tag   <= '0;
      read_pop_id    <= '0;
    end else begin
      read_pop     <= read_grant;
      read_pop_tag <= read_grant_tag;
      read_pop_id  <= tag_id[read_grant_tag];
      if (read_grant) begin
        read_priority  <= {N{1'b1}} << (read_grant_tag + 1'b1);
        select_valid   <= 1'b1;
        select_tag     <= read_grant_tag;
        select_id      <= tag_id[read_grant_tag];
        select_record  <= read_record_t'(record[read_grant_tag]);
        select_status  <= tag_status[read_grant_tag];
      end else if (select_taken) begin
        select_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // R beat issue
  // ==========================================================================

  logic [TAG_WIDTH-1:0] current_tag;
  logic [3:0]           current_id;
  read_record_t         current_record;
  logic [1:0]           current_status;

  assign current_tag    = stream_valid ? stream_tag    : select_tag;
  assign current_id     = stream_valid ? stream_id     : select_id;
  assign current_record = stream_valid ? stream_record : select_record;
  assign current_status = stream_valid ? stream_status : select_status;

  logic [2:0]   current_index;
  logic         current_zero;
  logic         data_ready;
  logic         space_ready;
  read_record_t next_record;
  logic [2:0]   fifo_count;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         r_pop;

  assign current_index = current_record.offset[5:3];
  assign current_zero  = current_status != RESP_OKAY;
  assign issue_final   = current_record.beats == 6'd0;

  // INCR beats after the first are aligned to the size
  assign next_record.offset = ((current_record.offset >> current_record.size) + 6'd1) << current_record.size;
  assign next_record.beats  = current_record.beats - 6'd1;
  assign next_record.size   = current_record.size;
  assign next_record.last   = current_record.last;

  // A beat waits for its doubleword while the response is still arriving.
  assign data_ready = current_zero
                    | ~rx_data_active
                    | (rx_data_tag != current_tag)
                    | ({1'b0, current_index} < rx_data_count);

  // Three FIFO entries cover the two-cycle read latency at full rate.
  assign space_ready = (fifo_count - {2'b0, r_pop} + {2'b0, stage1_valid} + {2'b0, stage2_valid}) <= 3'd2;

  assign issue = (stream_valid | select_valid) & data_ready & space_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid  <= 1'b0;
      stream_tag    <= '0;
      stream_id     <= '0;
      stream_record <= '0;
      stream_status <= '0;
    end else if (issue) begin
      stream_valid  <= ~issue_final;
      stream_tag    <= current_tag;
      stream_id     <= current_id;
      stream_record <= next_record;
      stream_status <= current_status;
    end
  end

  // ==========================================================================
  // Read buffer
  // ==========================================================================

  logic [1:0]  rbuf_write;
  logic [1:0]  rbuf_read;
  logic [7:0]  rbuf_read_address;
  logic [63:0] rbuf_data [2];

  // Bank by the lowest tag bit, so both banks serve at every PENDING_ENTRIES
  assign rbuf_write[0]     = rx_write & ~rx_data_tag[0];
  assign rbuf_write[1]     = rx_write & rx_data_tag[0];
  assign rbuf_read[0]      = issue & ~current_zero & ~current_tag[0];
  assign rbuf_read[1]      = issue & ~current_zero & current_tag[0];
  assign rbuf_read_address = {current_tag[5:1], current_index};

  toe_sram_2p u_rbuf0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (rbuf_write[0]),
    .write_address (rx_write_address),
    .write_data    (rx_write_data[31:0]),
    .write_mask    ({32{1'b1}}),
    .read_enable   (rbuf_read[0]),
    .read_address  (rbuf_read_address),
    .read_data     (rbuf_data[0][31:0])
  );

  toe_sram_2p u_rbuf1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (rbuf_write[0]),
    .write_address (rx_write_address),
    .write_data    (rx_write_data[63:32]),
    .write_mask    ({32{1'b1}}),
    .read_enable   (rbuf_read[0]),
    .read_address  (rbuf_read_address),
    .read_data     (rbuf_data[0][63:32])
  );

  toe_sram_2p u_rbuf2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (rbuf_write[1]),
    .write_address (rx_write_address),
    .write_data    (rx_write_data[31:0]),
    .write_mask    ({32{1'b1}}),
    .read_enable   (rbuf_read[1]),
    .read_address  (rbuf_read_address),
    .read_data     (rbuf_data[1][31:0])
  );

  toe_sram_2p u_rbuf3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (rbuf_write[1]),
    .write_address (rx_write_address),
    .write_data    (rx_write_data[63:32]),
    .write_mask    ({32{1'b1}}),
    .read_enable   (rbuf_read[1]),
    .read_address  (rbuf_read_address),
    .read_data     (rbuf_data[1][63:32])
  );

  // ==========================================================================
  // R beat pipeline and output FIFO
  // ==========================================================================

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic                 piece_end;
    logic [3:0]           id;
    logic [1:0]           resp;
    logic                 last;
    logic                 zero;
    logic                 bank;
  } beat_t;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic                 piece_end;
    logic [3:0]           id;
    logic [1:0]           resp;
    logic                 last;
    logic [63:0]          data;
  } r_entry_t;

  beat_t    issue_beat;
  beat_t    stage1_beat;
  beat_t    stage2_beat;
  r_entry_t push_entry;
  r_entry_t fifo [3];

  assign issue_beat.tag       = current_tag;
  assign issue_beat.piece_end = issue_final;
  assign issue_beat.id        = current_id;
  assign issue_beat.resp      = current_status;
  assign issue_beat.last      = current_record.last & issue_final;
  assign issue_beat.zero      = current_zero;
  assign issue_beat.bank      = current_tag[0];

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

  assign push_entry.tag       = stage2_beat.tag;
  assign push_entry.piece_end = stage2_beat.piece_end;
  assign push_entry.id        = stage2_beat.id;
  assign push_entry.resp      = stage2_beat.resp;
  assign push_entry.last      = stage2_beat.last;
  assign push_entry.data      = stage2_beat.zero ? 64'd0 : rbuf_data[stage2_beat.bank];

  logic [2:0] fifo_fill;

  assign r_pop     = r_valid & r_ready;
  assign fifo_fill = fifo_count - {2'b0, r_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      for (int i = 0; i < 3; i++) begin
        fifo[i] <= '0;
      end
    end else begin
      fifo_count <= fifo_fill + {2'b0, stage2_valid};
      if (r_pop) begin
        fifo[0] <= fifo[1];
        fifo[1] <= fifo[2];
      end
      if (stage2_valid) begin
        fifo[fifo_fill[1:0]] <= push_entry;
      end
    end
  end

  assign r_valid = fifo_count != 3'd0;
  assign r_id    = fifo[0].id;
  assign r_data  = fifo[0].data;
  assign r_resp  = fifo[0].resp;
  assign r_last  = fifo[0].last;

  // ==========================================================================
  // B channel
  // ==========================================================================

  // One closed head per cycle is checked against every outstanding piece.
  // A head that still has pieces out is picked again later.
  logic [N-1:0]         b_request;
  logic [N-1:0]         b_priority;
  logic [TAG_WIDTH:0]   b_masked_pick;
  logic [TAG_WIDTH:0]   b_any_pick;
  logic [TAG_WIDTH-1:0] b_pick_tag;
  logic                 b_check;
  logic [TAG_WIDTH-1:0] b_check_tag;
  logic [N-1:0]         b_members;
  logic                 b_load;
  logic                 b_handshake;
  logic [TAG_WIDTH-1:0] b_tag;

  assign b_request     = is_head & ~tag_read & burst_closed & ~onehot(b_check, b_check_tag);
  assign b_masked_pick = lowest_set(b_request & b_priority);
  assign b_any_pick    = lowest_set(b_request);
  assign b_pick_tag    = b_masked_pick[TAG_WIDTH] ? b_masked_pick[TAG_WIDTH-1:0]
                                                  : b_any_pick[TAG_WIDTH-1:0];

  always_comb begin
    for (int t = 0; t < N; t++) begin
      b_members[t] = outstanding[t] & (record[t][15:10] == b_check_tag);
    end
  end

  assign b_handshake = b_valid & b_ready;
  assign b_load      = ~b_valid | b_handshake;
  assign b_grant     = b_check & ~|b_members & b_load;
  assign b_grant_tag = b_check_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_priority    <= '0;
      b_check       <= 1'b0;
      b_check_tag   <= '0;
      b_valid       <= 1'b0;
      b_tag         <= '0;
      b_id          <= '0;
      b_resp        <= '0;
      write_pop     <= 1'b0;
      write_pop_tag <= '0;
      write_pop_id  <= '0;
    end else begin
      b_check     <= b_any_pick[TAG_WIDTH];
      b_check_tag <= b_pick_tag;
      if (b_any_pick[TAG_WIDTH]) begin
        b_priority <= {N{1'b1}} << (b_pick_tag + 1'b1);
      end
      write_pop     <= b_grant;
      write_pop_tag <= b_check_tag;
      write_pop_id  <= tag_id[b_check_tag];
      if (b_grant) begin
        b_valid <= 1'b1;
        b_tag   <= b_check_tag;
        b_id    <= tag_id[b_check_tag];
        b_resp  <= burst_worst[b_check_tag];
      end else if (b_handshake) begin
        b_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic [TAG_WIDTH:0] release_select;

  assign release_select = lowest_set(release_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= '0;
      release_valid   <= 1'b0;
      release_tag     <= '0;
    end else begin
      release_valid <= release_select[TAG_WIDTH];
      release_tag   <= release_select[TAG_WIDTH-1:0];
      if (release_select[TAG_WIDTH]) begin
        release_pending[release_select[TAG_WIDTH-1:0]] <= 1'b0;
      end
      if (r_pop && fifo[0].piece_end) begin
        release_pending[fifo[0].tag] <= 1'b1;
      end
      if (b_handshake) begin
        release_pending[b_tag] <= 1'b1;
      end
      if (write_stage && write_stage_tag != write_stage_head) begin
        release_pending[write_stage_tag] <= 1'b1;
      end
    end
  end

endmodule
