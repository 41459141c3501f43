// ----------------------------------------------------------------------------
// toe_tb_phy.sv  PHY, fabric and target model of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_tb_phy (
  input  logic        clk,
  input  logic [63:0] tx_data,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic        tx_half,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic        tx_credit,
  input  logic        tx_init,
  output logic [63:0] rx_data,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic        rx_half,
  output logic        rx_valid,
  input  logic        rx_ready
);

  import toe_tb_pkg::*;

  localparam int ACTION_NORMAL    = 0;
  localparam int ACTION_ERROR     = 1;
  localparam int ACTION_DROP      = 2;
  localparam int ACTION_LATE      = 3;
  localparam int ACTION_DUPLICATE = 4;
  localparam int ACTION_DELAY     = 5;
  localparam int ACTION_LONG      = 6;
  localparam int ACTION_SHORT     = 7;
  localparam int ACTION_BAD_TTYPE = 8;
  localparam int ACTION_BAD_SOURCE = 9;
  localparam int ACTION_ECHO       = 10;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          source_id          = 0;
  int          latency            = 40;
  int          jitter             = 0;
  int          credit_delay       = 4;
  int          tick_cycles        = RESET_TICK;
  int          tx_stall_permille  = 0;
  int          rx_gap_permille    = 0;
  bit          pass_enable        = 0;
  int          low_priority_hold  = 0;
  int          error_permille     = 0;
  int          drop_permille      = 0;
  int          late_permille      = 0;
  int          duplicate_permille = 0;
  int          length_permille    = 0;
  int          junk_permille      = 0;
  bit          credit_hold        = 0;
  int          hold_next          = 0;
  bit          release_held       = 0;
  int          release_count      = 0;
  bit          credits_paused     = 0;
  longint unsigned random_state   = 64'h77;
  longint unsigned idle_state     = 64'h3C;

  function automatic void set_seed(longint unsigned seed);
    random_state = random_seed(seed, 2);
    idle_state = random_seed(seed, 4);
  endfunction

  function automatic int draw(int range);
    longint unsigned value;
    value = random_step(random_state);
    return int'(value[62:31] % longint'(range));
  endfunction

  function automatic void clear_faults();
    error_permille = 0;
    drop_permille = 0;
    late_permille = 0;
    duplicate_permille = 0;
    length_permille = 0;
    junk_permille = 0;
  endfunction

  // ==========================================================================
  // Directed actions
  // ==========================================================================

  typedef struct {
    int          dest;
    logic [33:0] block;
    bit          any_block;
    int          kind;
    int          action;
    int          extra;
    int          count;
  } rule_t;

  rule_t rules [$];

  // kind -1 matches every kind; block is a 64-byte block address
  function automatic void add_rule(int dest, logic [33:0] block, bit any_block, int kind,
                                   int action, int extra, int count);
    rule_t rule;
    rule.dest = dest;
    rule.block = block & ~34'h3F;
    rule.any_block = any_block;
    rule.kind = kind;
    rule.action = action;
    rule.extra = extra;
    rule.count = count;
    rules.push_back(rule);
  endfunction

  // ==========================================================================
  // Targets
  // ==========================================================================

  logic [7:0] memory [longint unsigned];

  function automatic logic [7:0] read_byte(int dest, logic [33:0] address);
    longint unsigned key;
    key = memory_key(dest, address);
    if (memory.exists(key))
      return memory[key];
    return initial_byte(dest, address);
  endfunction

  function automatic void write_byte(int dest, logic [33:0] address, logic [7:0] value);
    memory[memory_key(dest, address)] = value;
  endfunction

  // ==========================================================================
  // Link buffers and credits
  // ==========================================================================

  int              in_use = 0;
  int              available = 0;
  int              watermark [4] = '{3, 2, 1, 0};
  longint unsigned credit_due [$];
  longint unsigned held [$];
  int              pulses_owed = 0;
  bit              init_seen = 1;
  bit              reset_seen = 0;
  int unsigned     packets = 0;
  int unsigned     packet_beats = 0;
  longint unsigned packet_bytes = 0;
  longint unsigned sop_cycle [$];

  // ==========================================================================
  // Fabric
  // ==========================================================================

  tb_request       fabric [$];
  tb_response      rx_pending [$];
  longint unsigned last_deliver [256][4];
  int unsigned     order = 0;
  int unsigned     responses_sent = 0;
  int unsigned     junk_sent = 0;
  longint unsigned rx_bytes = 0;
  longint unsigned rx_sop_cycle [$];

  function automatic void insert_request(tb_request request);
    int place;
    place = fabric.size();
    while (place > 0 && fabric[place - 1].deliver > request.deliver)
      place--;
    fabric.insert(place, request);
  endfunction

  function automatic void insert_response(tb_response response);
    int place;
    place = rx_pending.size();
    while (place > 0 && rx_pending[place - 1].ready > response.ready)
      place--;
    rx_pending.insert(place, response);
  endfunction

  function automatic tb_response response_header(int prio, int dest, int source, int ttype,
                                                 int status, int tid);
    tb_response response;
    response = new();
    response.bytes.push_back(8'h00);
    response.bytes.push_back({2'(prio), 2'b00, 4'd13});
    response.bytes.push_back(8'(dest));
    response.bytes.push_back(8'(source));
    response.bytes.push_back({4'(ttype), 4'(status)});
    response.bytes.push_back(8'(tid));
    response.order = order++;
    return response;
  endfunction

  function automatic void add_crc(tb_response response);
    response.bytes.push_back(8'h00);
    response.bytes.push_back(8'h00);
  endfunction

  function automatic int response_prio(int prio);
    return prio == 3 ? 3 : prio + 1;
  endfunction

  // Assign a delivery time. A packet never passes an earlier one of its flow
  // nor one of higher priority, and passes lower ones only when enabled.
  function automatic void schedule(tb_request request);
    longint unsigned deliver;
    deliver = cycle + longint'(latency / 2);
    if (jitter > 0)
      deliver += longint'(draw(jitter + 1));
    if (pass_enable && request.prio < 2)
      deliver += longint'(low_priority_hold);
    for (int prio = 0; prio < 4; prio++)
      if (!pass_enable || prio >= request.prio)
        if (last_deliver[request.dest][prio] > deliver)
          deliver = last_deliver[request.dest][prio];
    last_deliver[request.dest][request.prio] = deliver;
    request.deliver = deliver;
    request.order = order++;
    insert_request(request);
  endfunction

  function automatic void choose_action(tb_request request);
    int value;
    request.action = ACTION_NORMAL;
    request.extra = 0;
    foreach (rules[i])
      if (rules[i].dest == request.dest && (rules[i].any_block || rules[i].block == (request.address & ~34'h3F))
          && (rules[i].kind < 0 || rules[i].kind == request.kind)) begin
        request.action = rules[i].action;
        request.extra = rules[i].extra;
        rules[i].count--;
        if (rules[i].count == 0)
          rules.delete(i);
        return;
      end
    if (request.kind == KIND_SWRITE)
      return;
    value = draw(1000);
    if (value < error_permille)
      request.action = ACTION_ERROR;
    else if (value < error_permille + drop_permille)
      request.action = ACTION_DROP;
    else if (value < error_permille + drop_permille + late_permille)
      request.action = ACTION_LATE;
    else if (value < error_permille + drop_permille + late_permille + duplicate_permille)
      request.action = ACTION_DUPLICATE;
    else if (value < error_permille + drop_permille + late_permille + duplicate_permille + length_permille)
      request.action = request.kind == KIND_NREAD ? (draw(2) ? ACTION_LONG : ACTION_SHORT) : ACTION_NORMAL;
  endfunction

  // Carry out a request at its target and queue its response.
  function automatic void deliver(tb_request request);
    int              offset;
    int              bytes;
    int              dwords;
    tb_response      response;
    longint unsigned ready;

    size_bytes(request.size, request.wdptr, offset, bytes);
    if (request.action != ACTION_ERROR)
      case (request.kind)
        KIND_NWRITE_R: begin
          if (bytes < 8) begin
            for (int i = offset; i < offset + bytes; i++)
              write_byte(request.dest, request.address + 34'(i), request.payload[i]);
          end else
            foreach (request.payload[i])
              write_byte(request.dest, request.address + 34'(i), request.payload[i]);
        end
        KIND_SWRITE:
          foreach (request.payload[i])
            write_byte(request.dest, request.address + 34'(i), request.payload[i]);
        default: ;
      endcase
    if (request.kind == KIND_SWRITE || request.action == ACTION_DROP)
      return;

    ready = cycle + longint'(latency - latency / 2);
    if (request.action == ACTION_LATE)
      ready = request.sent_cycle + longint'(5 * tick_cycles + draw(tick_cycles / 2 + 1));
    else if (request.action == ACTION_DELAY)
      ready = ready + longint'(request.extra);
    else if (ready + 8 > request.sent_cycle + longint'(3 * tick_cycles))
      fail($sformatf("bench set-up: response to TID 0x%02h would come within 8 cycles of the timeout",
                     request.tid));

    if (request.action == ACTION_BAD_TTYPE || request.action == ACTION_BAD_SOURCE) begin
      tb_response wrong;
      if (request.action == ACTION_BAD_TTYPE)
        wrong = response_header(response_prio(request.prio), source_id, request.dest,
                                request.kind == KIND_NREAD ? 0 : 8, 0, request.tid);
      else
        wrong = response_header(response_prio(request.prio), source_id, request.dest ^ 8'h40,
                                request.kind == KIND_NREAD ? 8 : 0, 0, request.tid);
      if (request.action == ACTION_BAD_TTYPE && request.kind != KIND_NREAD)
        for (int i = 0; i < 8; i++)
          wrong.bytes.push_back(8'hA5);
      if (request.action == ACTION_BAD_SOURCE && request.kind == KIND_NREAD)
        for (int i = 0; i < 8; i++)
          wrong.bytes.push_back(8'h5A);
      add_crc(wrong);
      wrong.ready = cycle;
      insert_response(wrong);
      junk_sent++;
      ready = ready + 16;
    end

    if (request.action == ACTION_ERROR)
      response = response_header(response_prio(request.prio), source_id, request.dest,
                                 request.kind == KIND_NREAD && draw(2) ? 8 : 0,
                                 draw(4) == 0 ? 1 + draw(6) : 7, request.tid);
    else if (request.kind == KIND_NREAD) begin
      response = response_header(response_prio(request.prio), source_id, request.dest, 8, 0, request.tid);
      dwords = bytes <= 8 ? 1 : bytes / 8;
      if (request.action == ACTION_LONG)
        dwords = dwords + 1 + draw(2);
      if (request.action == ACTION_SHORT)
        dwords = draw(dwords);
      for (int i = 0; i < 8 * dwords; i++)
        response.bytes.push_back(read_byte(request.dest, request.address + 34'(i)));
    end else
      response = response_header(response_prio(request.prio), source_id, request.dest, 0, 0, request.tid);
    add_crc(response);
    response.ready = ready;
    insert_response(response);

    if (request.action == ACTION_DUPLICATE) begin
      tb_response copy;
      copy = new();
      copy.bytes = response.bytes;
      copy.ready = ready;
      copy.order = order++;
      insert_response(copy);
      junk_sent++;
    end

    // a copy of the response delivered extra cycles after it
    if (request.action == ACTION_ECHO) begin
      tb_response echo;
      echo = new();
      echo.bytes = response.bytes;
      echo.ready = ready + longint'(request.extra);
      echo.order = order++;
      insert_response(echo);
      junk_sent++;
    end
  endfunction

  // ==========================================================================
  // Unexpected packets
  // ==========================================================================

  int last_dest = 1;

  function automatic void junk(int variant);
    tb_response response;
    case (variant)
      0: response = response_header(3, source_id, last_dest, 0, 0, {2'(draw(4)), 6'(48 + draw(16))});
      1: response = response_header(3, source_id ^ 8'h80, last_dest, 0, 0, draw(256));
      2: response = response_header(3, source_id, 8'hEE, 0, 0, draw(256));
      3: begin
        response = response_header(1, source_id, last_dest, 4, 11, draw(256));
        response.bytes[1][3:0] = 4'd2;
        for (int i = 0; i < 4; i++)
          response.bytes.push_back(8'(draw(256)));
      end
      4: begin
        response = response_header(3, source_id, last_dest, 0, 0, draw(256));
        response.bytes[1][5:4] = 2'd1;
      end
      default: begin
        response = response_header(1, source_id, last_dest, 0, 0, draw(256));
        response.bytes[1][3:0] = 4'd8;
        for (int i = 0; i < 8; i++)
          response.bytes.push_back(8'(draw(256)));
      end
    endcase
    add_crc(response);
    response.ready = cycle;
    insert_response(response);
    junk_sent++;
  endfunction

  // ==========================================================================
  // TX side
  // ==========================================================================

  logic [7:0] tx_bytes [$];
  bit         tx_open = 0;
  int         tx_queue = 0;

  function automatic void take_packet();
    tb_request request;
    string     problem;
    request = new();
    problem = parse_request(tx_bytes, request);
    tx_bytes.delete();
    if (problem != "")
      return;
    request.sent_cycle = cycle;
    last_dest = request.dest;
    choose_action(request);
    schedule(request);
  endfunction

  // ==========================================================================
  // RX side
  // ==========================================================================

  tb_response rx_current;
  int         rx_next = 0;
  bit         rx_started = 0;

  function automatic void present_beat();
    logic [63:0] data;
    int          left;
    left = rx_current.bytes.size() - rx_next;
    data = 0;
    for (int i = 0; i < 8; i++)
      if (rx_next + i < rx_current.bytes.size())
        data[63 - 8 * i -: 8] = rx_current.bytes[rx_next + i];
    rx_data  <= data;
    rx_sop   <= rx_next == 0;
    rx_eop   <= left <= 8;
    rx_half  <= left <= 4;
    rx_valid <= 1'b1;
  endfunction

  // Lines that carry no beat hold noise, since the block must read them only
  // with phy_rx_valid. Its own stream keeps the other draws unchanged.
  function automatic void idle_lines();
    logic [63:0] noise;
    noise = random_step(idle_state);
    rx_data  <= random_step(idle_state);
    rx_sop   <= noise[0];
    rx_eop   <= noise[1];
    rx_half  <= noise[2];
    rx_valid <= 1'b0;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    // The core enters reset only at clk edges, so in the first cycles of a
    // run the outputs hold the start state and are not judged.
    if (tx_init)
      reset_seen = 1;

    // reset edges of the core, seen through phy_tx_init
    if (tx_init && !init_seen) begin
      tx_bytes.delete();
      if (tx_open)
        in_use--;
      tx_open = 0;
      available = 0;
      if (rx_started) begin
        rx_current = null;
        rx_started = 0;
        rx_valid <= 1'b0;
      end
    end
    if (!tx_init && init_seen && reset_seen)
      pulses_owed = LINK_BUFFERS - in_use;

    // request beats
    if (tx_valid && tx_ready && !tx_init && reset_seen) begin
      if (tx_sop) begin
        if (available <= watermark[tx_queue_of(tx_data)])
          fail($sformatf("packet of queue %0d started with %0d link credits, watermark %0d",
                         tx_queue_of(tx_data), available, watermark[tx_queue_of(tx_data)]));
        available--;
        in_use++;
        if (in_use > LINK_BUFFERS)
          fail("request packet sent without a free link buffer");
        tx_bytes.delete();
        tx_open = 1;
        packets++;
        sop_cycle.push_back(cycle);
      end
      packet_beats++;
      packet_bytes += (tx_eop && tx_half) ? 4 : 8;
      if (tx_open)
        for (int i = 0; i < ((tx_eop && tx_half) ? 4 : 8); i++)
          tx_bytes.push_back(tx_data[63 - 8 * i -: 8]);
      if (tx_eop && tx_open) begin
        tx_open = 0;
        if (credit_hold || hold_next > 0) begin
          held.push_back(cycle);
          if (hold_next > 0)
            hold_next--;
        end else
          credit_due.push_back(cycle + longint'(credit_delay));
        take_packet();
      end
    end
    init_seen = tx_init;

    // credits that the core counts
    if (tx_credit && !tx_init)
      available++;

    if (release_held) begin
      release_held = 0;
      foreach (held[i])
        credit_due.push_back(cycle);
      held.delete();
    end
    while (release_count > 0 && held.size() > 0) begin
      release_count--;
      void'(held.pop_front());
      credit_due.push_back(cycle);
    end

    // One credit pulse per cycle, and none while phy_tx_init is high
    // (interface datasheet 6.1). Buffers forwarded during a core reset are
    // returned after its fall.
    tx_credit <= 1'b0;
    if (!tx_init && pulses_owed > 0 && !credits_paused) begin
      tx_credit <= 1'b1;
      pulses_owed--;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle && !tx_init) begin
      void'(credit_due.pop_front());
      in_use--;
      tx_credit <= 1'b1;
    end

    tx_ready <= draw(1000) >= tx_stall_permille;

    // fabric and targets
    while (fabric.size() > 0 && fabric[0].deliver <= cycle) begin
      tb_request request;
      request = fabric.pop_front();
      deliver(request);
    end

    if (junk_permille > 0 && draw(1000) < junk_permille)
      junk(draw(6));

    // response beats
    if (rx_valid && rx_ready) begin
      rx_bytes += rx_half ? 4 : 8;
      if (rx_sop)
        rx_sop_cycle.push_back(cycle);
      rx_next += 8;
      rx_started = 1;
      if (rx_next >= rx_current.bytes.size()) begin
        rx_current = null;
        rx_started = 0;
        responses_sent++;
      end
      rx_valid <= 1'b0;
    end
    if (!rx_valid || rx_ready) begin
      idle_lines();
      if (rx_current == null && rx_pending.size() > 0 && rx_pending[0].ready <= cycle) begin
        rx_current = rx_pending.pop_front();
        rx_next = 0;
      end
      if (rx_current != null && draw(1000) >= rx_gap_permille)
        present_beat();
    end
  end

  function automatic int tx_queue_of(logic [63:0] data);
    int queue;
    queue = queue_of(data[55:54], data[56]);
    return queue < 0 ? 0 : queue;
  endfunction

  function automatic void release_credits();
    release_held = 1;
  endfunction

  function automatic bit quiet();
    return fabric.size() == 0 && rx_pending.size() == 0 && rx_current == null &&
           credit_due.size() == 0 && pulses_owed == 0;
  endfunction

  initial begin
    tx_ready = 0;
    tx_credit = 0;
    rx_data = 0;
    rx_sop = 0;
    rx_eop = 0;
    rx_half = 0;
    rx_valid = 0;
    rx_current = null;
    for (int d = 0; d < 256; d++)
      for (int p = 0; p < 4; p++)
        last_deliver[d][p] = 0;
  end

endmodule
