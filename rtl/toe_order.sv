// ----------------------------------------------------------------------------
// toe_order.sv  pending entries, hazard check, tags and ages
// ----------------------------------------------------------------------------

module toe_order
  import toe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  input  logic                           check_valid,
  input  logic [7:0]                     check_destination,
  input  logic [1:0]                     check_queue,
  input  logic [19:0]                    check_signature,
  input  logic                           check_channel,
  input  logic                           check_first,
  input  logic                           check_local,
  output logic                           check_hold,
  output logic [TAG_WIDTH-1:0]           check_tag,
  output logic [1:0]                     check_generation,

  input  logic                           alloc_valid,
  input  logic [1:0]                     alloc_kind,

  input  logic                           sent_valid,
  input  logic [TAG_WIDTH-1:0]           sent_tag,
  input  logic                           sent_posted,
  input  logic                           complete_valid,
  input  logic [TAG_WIDTH-1:0]           complete_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           complete_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           release_valid,
  input  logic [TAG_WIDTH-1:0]           release_tag,
  input  logic                           tick,
  output logic                           timeout_valid,
  output logic [TAG_WIDTH-1:0]           timeout_tag,

  output logic [PENDING_ENTRIES-1:0]     entry_waiting,
  output logic [2*PENDING_ENTRIES-1:0]   entry_generation,
  output logic [8*PENDING_ENTRIES-1:0]   entry_destination,
  output logic [2*PENDING_ENTRIES-1:0]   entry_kind,
  output logic [6:0]                     tags_allocated
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Lowest set bit in groups of eight, so that the search is two short chains
  // rather than one of PENDING_ENTRIES.
  function automatic logic [PENDING_ENTRIES-1:0] lowest_one_hot(input logic [PENDING_ENTRIES-1:0] vector);
    logic earlier_group;
    logic earlier_bit;
    logic group_any;
    earlier_group = 1'b0;
    for (int group = 0; group < PENDING_ENTRIES; group += 8) begin
      earlier_bit = 1'b0;
      group_any   = 1'b0;
      for (int t = group; t < group + 8 && t < PENDING_ENTRIES; t++) begin
        lowest_one_hot[t] = vector[t] && !earlier_bit && !earlier_group;
        earlier_bit       = earlier_bit || vector[t];
        group_any         = group_any || vector[t];
      end
      earlier_group = earlier_group || group_any;
    end
  endfunction

  function automatic logic [TAG_WIDTH-1:0] encode(input logic [PENDING_ENTRIES-1:0] one_hot);
    encode = '0;
    for (int t = 0; t < PENDING_ENTRIES; t++) begin
      if (one_hot[t]) begin
        encode = encode | TAG_WIDTH'(t);
      end
    end
  endfunction

  function automatic logic [PENDING_ENTRIES-1:0] select_tag(input logic valid, input logic [TAG_WIDTH-1:0] tag);
    select_tag = '0;
    for (int t = 0; t < PENDING_ENTRIES; t++) begin
      select_tag[t] = valid && (tag == TAG_WIDTH'(t));
    end
  endfunction

  // --------------------------------------------------------------------------
  // R2 copy and W register
  // --------------------------------------------------------------------------

  logic [7:0]           r2_destination;
  logic [1:0]           r2_queue;
  logic [19:0]          r2_signature;
  logic                 r2_channel;
  logic                 r2_first;
  logic                 r2_local;

  logic                 w_valid;
  logic [TAG_WIDTH-1:0] w_tag;
  logic [1:0]           w_generation;
  logic [1:0]           w_kind;
  logic [7:0]           w_destination;
  logic [1:0]           w_queue;
  logic [19:0]          w_signature;
  logic                 w_channel;
  logic                 w_first;
  logic                 w_local;
  logic                 w_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_destination <= '0;
      r2_queue       <= '0;
      r2_signature   <= '0;
      r2_channel     <= 1'b0;
      r2_first       <= 1'b0;
      r2_local       <= 1'b0;
    end else if (check_valid) begin
      r2_destination <= check_destination;
      r2_queue       <= check_queue;
      r2_signature   <= check_signature;
      r2_channel     <= check_channel;
      r2_first       <= check_first;
      r2_local       <= check_local;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_tag         <= '0;
      w_generation  <= '0;
      w_kind        <= '0;
      w_destination <= '0;
      w_queue       <= '0;
      w_signature   <= '0;
      w_channel     <= 1'b0;
      w_first       <= 1'b0;
      w_local       <= 1'b0;
      w_released    <= 1'b0;
    end else if (alloc_valid) begin
      w_tag         <= check_tag;
      w_generation  <= check_generation;
      w_kind        <= alloc_kind;
      w_destination <= r2_destination;
      w_queue       <= r2_queue;
      w_signature   <= r2_signature;
      w_channel     <= r2_channel;
      w_first       <= r2_first;
      w_local       <= r2_local;
      w_released    <= release_valid && (release_tag == check_tag);
    end
  end

  // --------------------------------------------------------------------------
  // Entry fields written only in W
  // --------------------------------------------------------------------------

  logic [PENDING_ENTRIES-1:0] w_select;
  logic [PENDING_ENTRIES-1:0] entry_channel;
  logic [1:0]                 entry_queue     [PENDING_ENTRIES];
  logic [19:0]                entry_signature [PENDING_ENTRIES];

  assign w_select = select_tag(w_valid, w_tag);

  for (genvar t = 0; t < PENDING_ENTRIES; t++) begin : g_entry
    logic       gated_clk;
    logic [1:0] generation;
    logic [1:0] kind;
    logic [7:0] destination;
    logic [1:0] queue;
    logic [19:0] signature;
    logic       channel;

    toe_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_select[t]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        generation  <= '0;
        kind        <= '0;
        destination <= '0;
        queue       <= '0;
        signature   <= '0;
        channel     <= 1'b0;
      end else begin
        generation  <= w_generation;
        kind        <= w_kind;
        destination <= w_destination;
        queue       <= w_queue;
        signature   <= w_signature;
        channel     <= w_channel;
      end
    end

    assign entry_generation[2*t +: 2]  = generation;
    assign entry_kind[2*t +: 2]        = kind;
    assign entry_destination[8*t +: 8] = destination;
    assign entry_queue[t]              = queue;
    assign entry_signature[t]          = signature;
    assign entry_channel[t]            = channel;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [PENDING_ENTRIES-1:0] allocated;
  logic [PENDING_ENTRIES-1:0] quarantine;
  logic [PENDING_ENTRIES-1:0] pending;
  logic [PENDING_ENTRIES-1:0] waiting;
  logic [PENDING_ENTRIES-1:0] burst;
  logic [PENDING_ENTRIES-1:0] report;
  logic [1:0]                 age [PENDING_ENTRIES];

  logic [PENDING_ENTRIES-1:0] sent_select;
  logic [PENDING_ENTRIES-1:0] complete_select;
  logic [PENDING_ENTRIES-1:0] release_select;
  logic [PENDING_ENTRIES-1:0] report_select;
  logic [PENDING_ENTRIES-1:0] expire;
  logic [PENDING_ENTRIES-1:0] recover;

  assign sent_select     = select_tag(sent_valid, sent_tag);
  assign complete_select = select_tag(complete_valid, complete_tag);
  assign release_select  = select_tag(release_valid, release_tag);

  // A response completed in this cycle wins over a timeout at the same tick.
  for (genvar t = 0; t < PENDING_ENTRIES; t++) begin : g_age
    assign expire[t]  = tick && waiting[t] && (age[t] == 2'd3) && !complete_select[t];
    assign recover[t] = tick && quarantine[t] && (age[t] == 2'd3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated  <= '0;
      quarantine <= '0;
      pending    <= '0;
      waiting    <= '0;
      burst      <= '0;
      report     <= '0;
      for (int t = 0; t < PENDING_ENTRIES; t++) begin
        age[t] <= '0;
      end
    end else begin
      for (int t = 0; t < PENDING_ENTRIES; t++) begin

        // allocation
        if (w_select[t]) begin
          allocated[t] <= !w_released && !release_select[t];
        end else if (release_select[t]) begin
          allocated[t] <= 1'b0;
        end

        // ordering
        if (w_select[t]) begin
          pending[t] <= !w_local;
        end else if (complete_select[t] || expire[t] || (sent_select[t] && sent_posted)) begin
          pending[t] <= 1'b0;
        end

        // response wait
        if (sent_select[t] && !sent_posted) begin
          waiting[t] <= 1'b1;
        end else if (w_select[t] || complete_select[t] || expire[t]) begin
          waiting[t] <= 1'b0;
        end

        // age and quarantine
        if (sent_select[t] || expire[t] || recover[t]) begin
          age[t] <= '0;
        end else if (tick && (waiting[t] || quarantine[t])) begin
          age[t] <= age[t] + 2'd1;
        end

        if (expire[t]) begin
          quarantine[t] <= 1'b1;
        end else if (recover[t]) begin
          quarantine[t] <= 1'b0;
        end

        // burst membership
        if (w_select[t]) begin
          burst[t] <= 1'b1;
        end else if (w_valid && w_first && (entry_channel[t] == w_channel)) begin
          burst[t] <= 1'b0;
        end

        // timeout event
        if (expire[t]) begin
          report[t] <= 1'b1;
        end else if (complete_select[t] || report_select[t]) begin
          report[t] <= 1'b0;
        end
      end
    end
  end

  assign entry_waiting = waiting;

  // --------------------------------------------------------------------------
  // Timeout events, lowest tag first
  // --------------------------------------------------------------------------

  // A response matched in the cycle after a timeout cancels the event, so that
  // the piece is completed exactly once.
  logic [PENDING_ENTRIES-1:0] report_candidates;
  logic [TAG_WIDTH-1:0]       report_tag;

  assign report_candidates = report & ~complete_select;
  assign report_tag        = encode(lowest_one_hot(report_candidates));
  assign report_select     = select_tag(|report_candidates, report_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_valid <= 1'b0;
      timeout_tag   <= '0;
    end else begin
      timeout_valid <= |report_candidates;
      timeout_tag   <= report_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Hazard check
  // --------------------------------------------------------------------------

  // The W piece is not yet in the array. It is the newest piece of its side,
  // so a later piece of the same burst is exempt from it, and when it starts a
  // new burst the burst bits still set in the array no longer exempt anything.
  logic                       array_exempt;
  logic                       w_hit;
  logic [PENDING_ENTRIES-1:0] entry_hit;
  logic [PENDING_ENTRIES-1:0] free;
  logic                       hold_next;
  logic [PENDING_ENTRIES-1:0] free_first;
  logic [TAG_WIDTH-1:0]       tag_next;
  logic [1:0]                 generation_next;

  assign array_exempt = !check_first && !(w_valid && w_first && (w_channel == check_channel));

  for (genvar t = 0; t < PENDING_ENTRIES; t++) begin : g_hit
    logic same_destination;
    logic same_flow;
    logic same_block;
    logic exempt;

    assign same_destination = entry_destination[8*t +: 8] == check_destination;
    assign same_flow        = entry_queue[t] == check_queue;
    assign same_block       = entry_signature[t] == check_signature;
    assign exempt           = array_exempt && burst[t] && (entry_channel[t] == check_channel);
    assign entry_hit[t]     = pending[t] && same_destination && (same_flow || same_block) && !exempt;
  end

  assign w_hit = w_valid && !w_local
                 && (w_destination == check_destination)
                 && ((w_queue == check_queue) || (w_signature == check_signature))
                 && !(!check_first && (w_channel == check_channel));

  assign free      = ~allocated & ~quarantine & ~w_select;
  assign free_first = lowest_one_hot(free);
  assign tag_next   = encode(free_first);

  always_comb begin
    generation_next = '0;
    for (int t = 0; t < PENDING_ENTRIES; t++) begin
      if (free_first[t]) begin
        generation_next = generation_next | entry_generation[2*t +: 2];
      end
    end
  end

  assign hold_next = !(|free) || (!check_local && (w_hit || (|entry_hit)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_hold       <= 1'b0;
      check_tag        <= '0;
      check_generation <= '0;
    end else if (check_valid) begin
      check_hold       <= hold_next;
      check_tag        <= tag_next;
      check_generation <= generation_next + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Allocated count
  // --------------------------------------------------------------------------

  logic allocation_counted;
  logic release_counted;

  assign allocation_counted = w_valid && !w_released && !(|(release_select & w_select));
  assign release_counted    = |(release_select & allocated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_allocated <= '0;
    end else if (allocation_counted != release_counted) begin
      tags_allocated <= allocation_counted ? tags_allocated + 7'd1 : tags_allocated - 7'd1;
    end
  end

endmodule
