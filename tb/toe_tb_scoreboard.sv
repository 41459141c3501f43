// ----------------------------------------------------------------------------
// toe_tb_scoreboard.sv  port checker and reference model of toe
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_tb_scoreboard (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  awid,
  input logic [31:0] awaddr,
  input logic [7:0]  awlen,
  input logic [2:0]  awsize,
  input logic [1:0]  awburst,
  input logic [3:0]  awcache,
  input logic [3:0]  awqos,
  input logic        awvalid,
  input logic        awready,
  input logic [63:0] wdata,
  input logic [7:0]  wstrb,
  input logic        wlast,
  input logic        wvalid,
  input logic        wready,
  input logic [3:0]  bid,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic [3:0]  arid,
  input logic [31:0] araddr,
  input logic [7:0]  arlen,
  input logic [2:0]  arsize,
  input logic [1:0]  arburst,
  input logic [3:0]  arqos,
  input logic        arvalid,
  input logic        arready,
  input logic [3:0]  rid,
  input logic [63:0] rdata,
  input logic [1:0]  rresp,
  input logic        rlast,
  input logic        rvalid,
  input logic        rready,
  input logic [63:0] tx_data,
  input logic        tx_sop,
  input logic        tx_eop,
  input logic        tx_half,
  input logic        tx_valid,
  input logic        tx_ready,
  input logic        tx_init,
  input logic [63:0] rx_data,
  input logic        rx_sop,
  input logic        rx_eop,
  input logic        rx_half,
  input logic        rx_valid,
  input logic        rx_ready
);

  import toe_tb_pkg::*;

  // ==========================================================================
  // Configuration, as the registers were written
  // ==========================================================================

  int         source_id = 0;
  bit         window_enable [16];
  int         window_dest [16];
  logic [5:0] window_high [16];
  int         tick = RESET_TICK;
  bit         debug = 0;

  initial
    debug = $test$plusargs("debug");

  function automatic void set_window(int window, bit enable, int dest, int high);
    window_enable[window] = enable;
    window_dest[window] = dest;
    window_high[window] = 6'(high);
  endfunction

  // cycles after a send from which the block may have timed a piece out, and
  // after which it must have
  function automatic longint unsigned timeout_early();
    return longint'(3 * tick - 4);
  endfunction

  function automatic longint unsigned timeout_late();
    return longint'(4 * tick + 8);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  int unsigned     serial = 0;
  tb_burst         read_list [16][$];
  tb_burst         write_list [16][$];
  tb_burst         aw_wait [$];
  tb_burst         active_reads [$];
  tb_burst         active_writes [$];
  logic [63:0]     w_early_data [$];
  logic [7:0]      w_early_strobe [$];
  tb_piece_list    read_wait [longint unsigned];
  tb_piece_list    write_wait [longint unsigned];
  tb_history       history [longint unsigned];
  tb_piece         tid_piece [256];
  longint unsigned tid_timed_out [256];
  bit              tid_was_timed_out [256];
  int unsigned     sent_to_block [longint unsigned];
  logic [3:0]      floor_queues [16];
  int              waiting = 0;

  // SWRITEs sent and not yet known to have arrived, by destination
  typedef struct {
    logic [33:0]     block;
    int              queue;
    longint unsigned sent_cycle;
  } posted_t;

  posted_t         unproven [int][$];

  longint unsigned release_cycle = 0;
  bit              released = 0;
  int              reset_edges = 0;

  // counters that the registers must show
  int unsigned count_request = 0;
  int unsigned count_response = 0;
  int unsigned count_error = 0;
  int unsigned count_unexpected = 0;
  int unsigned count_timeout = 0;
  int          last_timeout_tid = 0;
  int          last_timeout_id = 0;
  int          last_timeout_write = 0;
  longint unsigned last_timeout_address = 0;
  longint unsigned latency_low = 0;
  longint unsigned latency_high = 0;
  longint unsigned latency_max_low = 0;
  longint unsigned latency_max_high = 0;

  // traffic figures
  int unsigned     r_bytes = 0;
  int              piece_spread = 0;
  int              last_queue [16];
  int unsigned     bursts_done [16];
  int unsigned     reads_done = 0;
  int unsigned     writes_done = 0;
  longint unsigned last_progress = 0;

  function automatic void clear_counters();
    count_request = 0;
    count_response = 0;
    count_error = 0;
    count_unexpected = 0;
    count_timeout = 0;
    latency_max_low = 0;
    latency_max_high = 0;
  endfunction

  function automatic int outstanding();
    int total;
    total = aw_wait.size();
    for (int id = 0; id < 16; id++)
      total += read_list[id].size() + write_list[id].size();
    return total;
  endfunction

  function automatic bit in_quarantine(longint unsigned at);
    return !released || at < release_cycle + 7 * RESET_TICK;
  endfunction

  function automatic bit near_quarantine_end(longint unsigned at);
    return released && at >= release_cycle + 7 * RESET_TICK && at <= release_cycle + 8 * RESET_TICK + 16;
  endfunction

  function automatic longint unsigned block_key(int dest, logic [33:0] block);
    return memory_key(dest, block & ~34'h3F);
  endfunction

  function automatic int sent_count(int dest, logic [33:0] block);
    longint unsigned key;
    key = block_key(dest, block);
    return sent_to_block.exists(key) ? sent_to_block[key] : 0;
  endfunction

  // ==========================================================================
  // Reference memory
  // ==========================================================================

  function automatic bit uncertain(tb_burst writer);
    if (writer == null)
      return 0;
    return writer.abandoned || (writer.response_done && writer.response != OKAY);
  endfunction

  // index of the newest write that the read must see at least
  function automatic int history_floor(longint unsigned key);
    tb_history entry;
    if (!history.exists(key))
      return -1;
    entry = history[key];
    for (int i = entry.writer.size() - 1; i >= 0; i--)
      if (entry.writer[i].response_done)
        return i;
    return -1;
  endfunction

  function automatic bit byte_allowed(int dest, logic [33:0] address, int floor, logic [7:0] value,
                                      output string allowed);
    longint unsigned key;
    tb_history       entry;
    int              i;
    key = memory_key(dest, address);
    allowed = "";
    if (!history.exists(key)) begin
      allowed = $sformatf(" %02h", initial_byte(dest, address));
      return value == initial_byte(dest, address);
    end
    entry = history[key];

    // the floor write and any earlier ones that may not have landed
    i = floor;
    forever begin
      logic [7:0] candidate;
      candidate = i < 0 ? initial_byte(dest, address) : entry.value[i];
      allowed = {allowed, $sformatf(" %02h", candidate)};
      if (candidate == value)
        return 1;
      if (i < 0 || !uncertain(entry.writer[i]))
        break;
      i--;
    end

    // writes that may have been performed before the read
    for (i = floor + 1; i < entry.writer.size(); i++) begin
      allowed = {allowed, $sformatf(" %02h", entry.value[i])};
      if (entry.value[i] == value)
        return 1;
    end
    return 0;
  endfunction

  function automatic void record_write(tb_burst burst, logic [33:0] address, logic [7:0] value);
    longint unsigned key;
    key = memory_key(burst.dest, address);
    if (!history.exists(key))
      history[key] = new();
    history[key].writer.push_back(burst);
    history[key].value.push_back(value);
  endfunction

  // ==========================================================================
  // Piece completion
  // ==========================================================================

  function automatic void time_out(tb_piece piece);
    piece.state = STATE_COMPLETE;
    piece.outcome = SLVERR;
    piece.timed_out = 1;
    if (piece.tid >= 0 && tid_piece[piece.tid] == piece) begin
      tid_piece[piece.tid] = null;
      tid_timed_out[piece.tid] = piece.sent_cycle;
      tid_was_timed_out[piece.tid] = 1;
    end
    waiting--;
    count_timeout++;
    last_timeout_tid = piece.tid;
    last_timeout_id = piece.burst.id;
    last_timeout_write = piece.burst.write;
    last_timeout_address = piece_address(piece);
  endfunction

  // AXI address of the first byte of a piece
  function automatic longint unsigned piece_address(tb_piece piece);
    if (piece.kind == KIND_NREAD)
      return piece.index == 0 ? piece.burst.address : piece.axi_block;
    return piece.axi_block + longint'(piece.first_dword * 8 + (piece.bytes < 8 ? piece.offset : 0));
  endfunction

  // A waiting piece that the block may already have timed out is taken as
  // timed out when the ports show it.
  function automatic bit settle(tb_piece piece);
    if (piece.state == STATE_WAITING && cycle >= piece.sent_cycle + timeout_early())
      time_out(piece);
    return piece.state == STATE_COMPLETE;
  endfunction

  function automatic bit retired(tb_burst burst);
    return burst.abandoned || (burst.pieces_complete() && (!burst.write || burst.data_done));
  endfunction

  // ==========================================================================
  // AXI requests
  // ==========================================================================

  function automatic tb_burst open_burst(bit write, int id, longint unsigned address, int len,
                                         int size, int burst_type, int cache, int qos);
    tb_burst burst;
    burst = new();
    burst.serial = serial++;
    burst.write = write;
    burst.id = id;
    burst.address = address;
    burst.len = len;
    burst.size = size;
    burst.burst_type = burst_type;
    burst.cache = cache;
    burst.qos = qos;
    burst.queue = qos >> 2;
    burst.window = int'(address[31:28]);
    burst.enabled = window_enable[burst.window];
    burst.dest = window_dest[burst.window];
    burst.high = window_high[burst.window];
    burst.accept_cycle = cycle;
    if (!burst.enabled)
      burst.local_status = DECERR;
    else if (burst_type != 1 || size > 3)
      burst.local_status = SLVERR;
    if (in_quarantine(cycle))
      fail($sformatf("%s request of ID %0d accepted %0d cycles after the core reset, in the quarantine",
             write ? "write" : "read", id, cycle - release_cycle));
    return burst;
  endfunction

  function automatic void accept_read();
    tb_burst         burst;
    tb_piece         piece;
    longint unsigned address;
    logic [7:0]      lanes;
    longint unsigned block;
    burst = open_burst(0, arid, araddr, arlen, arsize, arburst, 0, arqos);
    if (burst.local_status < 0) begin
      for (int beat = 0; beat <= burst.len; beat++) begin
        address = beat_address(burst.address, burst.size, beat);
        lanes = beat_lanes(address, burst.size);
        block = address >> 6;
        if (burst.pieces.size() == 0 || burst.pieces[$].axi_block != (block << 6)) begin
          piece = new();
          piece.burst = burst;
          piece.index = burst.pieces.size();
          piece.kind = KIND_NREAD;
          piece.dest = burst.dest;
          piece.axi_block = block << 6;
          piece.block = burst.rio_address(block << 6);
          piece.first_byte = 64;
          piece.last_byte = -1;
          burst.pieces.push_back(piece);
        end
        for (int lane = 0; lane < 8; lane++)
          if (lanes[lane]) begin
            int offset;
            longint unsigned key;
            offset = int'(((address & ~longint'(7)) + lane) & 63);
            if (offset < piece.first_byte)
              piece.first_byte = offset;
            if (offset > piece.last_byte)
              piece.last_byte = offset;
            key = memory_key(burst.dest, piece.block + 34'(offset));
            burst.floor_index[key] = history_floor(key);
          end
      end
      foreach (burst.pieces[i]) begin
        int         span;
        logic [4:0] code;
        piece = burst.pieces[i];
        span = 8;
        while (piece.first_byte / span != piece.last_byte / span)
          span = span * 2;
        piece.first_dword = (piece.first_byte / span) * span / 8;
        piece.dwords = span / 8;
        code = dword_code(piece.dwords);
        piece.size = int'(code[4:1]);
        piece.wdptr = int'(code[0]);
        if (!read_wait.exists(block_key(piece.dest, piece.block)))
          read_wait[block_key(piece.dest, piece.block)] = new();
        read_wait[block_key(piece.dest, piece.block)].items.push_back(piece);
      end
      active_reads.push_back(burst);
    end
    read_list[burst.id].push_back(burst);
  endfunction

  function automatic void accept_write();
    tb_burst burst;
    burst = open_burst(1, awid, awaddr, awlen, awsize, awburst, awcache, awqos);
    write_list[burst.id].push_back(burst);
    aw_wait.push_back(burst);
    if (burst.local_status < 0)
      active_writes.push_back(burst);
    while (w_early_data.size() > 0 && aw_wait.size() > 0)
      take_beat(w_early_data.pop_front(), w_early_strobe.pop_front());
  endfunction

  function automatic void close_block(tb_burst burst);
    tb_piece_list    list;
    tb_piece         pieces [$];
    longint unsigned key;
    list = new();
    cut_block(burst.fill_strobe, burst.fill_covered, burst.fill_data, burst.cache[0], list);
    pieces = list.items;
    foreach (pieces[i]) begin
      pieces[i].burst = burst;
      pieces[i].index = burst.pieces.size();
      pieces[i].dest = burst.dest;
      pieces[i].axi_block = burst.fill_block << 6;
      pieces[i].block = burst.rio_address(burst.fill_block << 6);
      burst.pieces.push_back(pieces[i]);
      key = block_key(burst.dest, pieces[i].block);
      if (!write_wait.exists(key))
        write_wait[key] = new();
      write_wait[key].items.push_back(pieces[i]);
    end
    for (int dword = 0; dword < 8; dword++)
      for (int lane = 0; lane < 8; lane++)
        if (burst.fill_strobe[dword][lane])
          record_write(burst, burst.rio_address(burst.fill_block << 6) + 34'(dword * 8 + lane),
                       burst.fill_data[dword * 8 + lane]);
  endfunction

  function automatic void take_beat(logic [63:0] data, logic [7:0] strobe);
    tb_burst         burst;
    int              beat;
    longint unsigned address;
    logic [7:0]      lanes;
    longint unsigned block;
    int              dword;
    burst = aw_wait[0];
    beat = burst.beats_done;
    if (burst.local_status < 0) begin
      address = beat_address(burst.address, burst.size, beat);
      lanes = beat_lanes(address, burst.size);
      block = address >> 6;
      if (burst.fill_block != block) begin
        burst.fill_block = block;
        for (int i = 0; i < 8; i++) begin
          burst.fill_strobe[i] = 0;
          burst.fill_covered[i] = 0;
        end
        for (int i = 0; i < 64; i++)
          burst.fill_data[i] = 0;
      end
      dword = int'((address >> 3) & 7);
      burst.fill_covered[dword] = 1;
      for (int lane = 0; lane < 8; lane++)
        if (lanes[lane] && strobe[lane]) begin
          burst.fill_strobe[dword][lane] = 1'b1;
          burst.fill_data[dword * 8 + lane] = data[8 * lane +: 8];
        end
      if (beat == burst.len || (beat_address(burst.address, burst.size, beat + 1) >> 6) != block)
        close_block(burst);
    end
    burst.beats_done++;
    if (beat == burst.len) begin
      burst.data_done = 1;
      burst.beats_done = 0;
      void'(aw_wait.pop_front());
    end
  endfunction

  // ==========================================================================
  // AXI responses
  // ==========================================================================

  function automatic void check_r();
    tb_burst         burst;
    tb_piece         piece;
    int              beat;
    longint unsigned address;
    logic [7:0]      lanes;
    int              expected;
    string           allowed;
    if (read_list[rid].size() == 0) begin
      fail($sformatf("R beat of ID %0d with no read outstanding", rid));
      return;
    end
    burst = read_list[rid][0];
    beat = burst.beats_done;
    address = beat_address(burst.address, burst.size, beat);
    lanes = beat_lanes(address, burst.size);
    piece = null;
    if (burst.local_status >= 0)
      expected = burst.local_status;
    else begin
      piece = burst.pieces[(address >> 6) - (burst.address >> 6)];
      if (!settle(piece)) begin
        fail($sformatf("R beat %0d of ID %0d (address 0x%08h) before its piece was %s", beat, rid,
                       address, piece.state == STATE_UNSENT ? "sent" : "answered"));
        expected = OKAY;
      end else
        expected = piece.outcome;
    end

    if (rresp != 2'(expected))
      fail($sformatf("R beat %0d of ID %0d at 0x%08h: RRESP %0d, expected %0d", beat, rid, address,
                     rresp, expected));
    else if (expected != OKAY) begin
      if (rdata != 0)
        fail($sformatf("R beat %0d of ID %0d with RRESP %0d carries data 0x%016h, expected 0", beat,
                       rid, rresp, rdata));
    end else
      for (int lane = 0; lane < 8; lane++)
        if (lanes[lane]) begin
          int         offset;
          logic [7:0] value;
          longint unsigned key;
          offset = int'(((address & ~longint'(7)) + lane) & 63);
          value = rdata[8 * lane +: 8];
          key = memory_key(burst.dest, piece.block + 34'(offset));
          if (piece.response_open && offset - piece.region_start() >= piece.response_bytes)
            fail($sformatf("R beat %0d of ID %0d: byte at 0x%08h given before its response data arrived",
                           beat, rid, (address & ~longint'(7)) + lane));
          else if (piece.response_open && offset - piece.region_start() >= piece.response_bytes - 2)
            ;
          else if (piece.response_valid[offset] && piece.response[offset] != value)
            fail($sformatf("R beat %0d of ID %0d: byte at 0x%08h is %02h, the response carried %02h",
                           beat, rid, (address & ~longint'(7)) + lane, value, piece.response[offset]));
          else if (piece.response_valid[offset] &&
                   !byte_allowed(burst.dest, piece.block + 34'(offset), burst.floor_index[key], value, allowed))
            fail($sformatf("read of ID %0d: byte at 0x%08h (device 0x%02h) is %02h, ordering allows%s",
                           rid, (address & ~longint'(7)) + lane, burst.dest, value, allowed));
        end

    if (rlast != (beat == burst.len))
      fail($sformatf("R beat %0d of %0d of ID %0d has RLAST %0d", beat, burst.len + 1, rid, rlast));
    r_bytes += (1 << burst.size);
    burst.beats_done++;
    if (beat == burst.len) begin
      if (burst.pieces.size() > 1) begin
        longint unsigned low;
        longint unsigned high;
        low = burst.pieces[0].sent_cycle;
        high = low;
        foreach (burst.pieces[i]) begin
          if (burst.pieces[i].sent_cycle < low)
            low = burst.pieces[i].sent_cycle;
          if (burst.pieces[i].sent_cycle > high)
            high = burst.pieces[i].sent_cycle;
        end
        if (int'(high - low) > piece_spread)
          piece_spread = int'(high - low);
      end
      void'(read_list[rid].pop_front());
      burst.response_done = 1;
      bursts_done[rid]++;
      reads_done++;
    end
  endfunction

  function automatic void check_b();
    tb_burst burst;
    int      expected;
    if (write_list[bid].size() == 0) begin
      fail($sformatf("B of ID %0d with no write outstanding", bid));
      return;
    end
    burst = write_list[bid][0];
    if (!burst.data_done)
      fail($sformatf("B of ID %0d before the last W beat of its burst", bid));
    expected = burst.local_status >= 0 ? burst.local_status : OKAY;
    foreach (burst.pieces[i]) begin
      if (!settle(burst.pieces[i]))
        fail($sformatf("B of ID %0d (address 0x%08h) before its piece %0d was %s", bid, burst.address, i,
                       burst.pieces[i].state == STATE_UNSENT ? "sent" : "answered"));
      expected = worst_response(expected, burst.pieces[i].outcome);
    end
    if (bresp != 2'(expected))
      fail($sformatf("B of ID %0d (address 0x%08h, %0d pieces): BRESP %0d, expected %0d", bid,
                     burst.address, burst.pieces.size(), bresp, expected));
    burst.response_done = 1;
    burst.response = bresp;
    void'(write_list[bid].pop_front());
    bursts_done[bid]++;
    writes_done++;
  endfunction

  // ==========================================================================
  // Request packets
  // ==========================================================================

  logic [7:0] tx_bytes [$];
  bit         tx_open = 0;

  function automatic string describe(tb_piece piece);
    return $sformatf("%s at 0x%09h size %0d wdptr %0d, %0d doublewords",
                     piece.kind == KIND_NREAD ? "NREAD" : piece.kind == KIND_SWRITE ? "SWRITE" : "NWRITE_R",
                     piece.block + 34'(piece.first_dword * 8), piece.size, piece.wdptr, piece.dwords);
  endfunction

  function automatic tb_piece match_write(tb_request request, longint unsigned key);
    tb_piece_list list;
    tb_burst      head;
    string        expected;
    if (!write_wait.exists(key) || write_wait[key].items.size() == 0) begin
      fail($sformatf("%s to device 0x%02h at 0x%09h matches no write", request.kind == KIND_SWRITE ?
                     "SWRITE" : "NWRITE_R", request.dest, request.address));
      return null;
    end
    list = write_wait[key];
    head = list.items[0].burst;
    expected = "";
    foreach (list.items[i]) begin
      tb_piece piece;
      piece = list.items[i];
      if (piece.burst != head)
        break;
      expected = {expected, "; ", describe(piece)};
      if (piece.kind == request.kind && request.address == piece.block + 34'(piece.first_dword * 8) &&
          (piece.kind == KIND_SWRITE || (piece.size == request.size && piece.wdptr == request.wdptr)) &&
          request.payload.size() == 8 * piece.dwords) begin
        list.items.delete(i);
        return piece;
      end
    end
    fail($sformatf("%s to device 0x%02h at 0x%09h size %0d wdptr %0d with %0d payload bytes; the block expects%s",
                   request.kind == KIND_SWRITE ? "SWRITE" : "NWRITE_R", request.dest, request.address,
                   request.size, request.wdptr, request.payload.size(), expected));
    return null;
  endfunction

  // Same flow and overlap: no earlier request of the channel may still be
  // pending on the flow key or on the block.
  function automatic void check_order(tb_piece piece);
    tb_burst list [$];
    list = piece.burst.write ? active_writes : active_reads;
    foreach (list[i]) begin
      tb_burst earlier;
      earlier = list[i];
      if (earlier.serial >= piece.burst.serial)
        break;
      if (earlier.abandoned)
        continue;
      foreach (earlier.pieces[j]) begin
        tb_piece other;
        int      queue;
        other = earlier.pieces[j];
        if (other.state == STATE_COMPLETE || other.dest != piece.dest ||
            (other.state == STATE_WAITING && cycle >= other.sent_cycle + timeout_early()))
          continue;
        if (other.block == piece.block)
          fail($sformatf("%s sent while an earlier request of ID %0d to the same block is pending",
                         describe(piece), earlier.id));
        queue = other.state == STATE_WAITING ? other.queue_sent :
                floor_queues[earlier.window] == 0 ? earlier.queue : -1;
        if (queue == piece.queue_sent)
          fail($sformatf("%s sent while an earlier request of ID %0d in the same flow is pending",
                         describe(piece), earlier.id));
      end
    end
  endfunction

  // ==========================================================================
  // Posted writes in the fabric
  // ==========================================================================

  // A packet never passes one of its own or a higher queue, so a response to
  // a request sent after an SWRITE in a queue no higher than the SWRITE's
  // shows that the SWRITE has arrived.
  function automatic void prove_posted(tb_piece piece);
    if (!unproven.exists(piece.dest))
      return;
    for (int i = unproven[piece.dest].size() - 1; i >= 0; i--)
      if (unproven[piece.dest][i].queue >= piece.queue_sent &&
          unproven[piece.dest][i].sent_cycle < piece.sent_cycle)
        unproven[piece.dest].delete(i);
  endfunction

  // A later request to the block of an SWRITE that may still be in the
  // fabric must not be sent in a higher queue, which could pass it.
  function automatic void check_posted(tb_request request, int queue);
    logic [33:0] block;
    block = request.address & ~34'h3F;
    if (!unproven.exists(request.dest))
      return;
    foreach (unproven[request.dest][i])
      if (unproven[request.dest][i].block == block && unproven[request.dest][i].queue < queue)
        fail($sformatf("%s to device 0x%02h at 0x%09h sent in queue %0d, above an SWRITE to its block sent in queue %0d at cycle %0d that no response has shown to have arrived",
                       request.kind == KIND_NREAD ? "NREAD" : "NWRITE_R", request.dest, request.address, queue,
                       unproven[request.dest][i].queue, unproven[request.dest][i].sent_cycle));
  endfunction

  // ==========================================================================
  // Pieces of one block
  // ==========================================================================

  function automatic int block_offset(tb_piece piece);
    return piece.first_dword * 8 + (piece.bytes < 8 ? piece.offset : 0);
  endfunction

  // The pieces of one block of a write burst go in one queue, in ascending
  // address order.
  function automatic void check_block_pieces(tb_piece piece, int queue);
    foreach (piece.burst.pieces[i]) begin
      tb_piece other;
      other = piece.burst.pieces[i];
      if (other == piece || other.axi_block != piece.axi_block)
        continue;
      if (other.state == STATE_UNSENT && block_offset(other) < block_offset(piece))
        fail($sformatf("%s sent before %s of the same block of ID %0d", describe(piece), describe(other),
                       piece.burst.id));
      if (other.state != STATE_UNSENT && other.queue_sent != queue)
        fail($sformatf("%s sent in queue %0d, %s of the same block of ID %0d in queue %0d", describe(piece),
                       queue, describe(other), piece.burst.id, other.queue_sent));
    end
  endfunction

  function automatic void take_request();
    tb_request       request;
    tb_piece         piece;
    string           problem;
    longint unsigned key;
    int              queue;

    request = new();
    if (debug)
      $display("DEBUG cycle %0d request %p", cycle, tx_bytes);
    problem = parse_request(tx_bytes, request);
    tx_bytes.delete();
    count_request++;
    if (problem != "") begin
      fail({"request packet format: ", problem});
      return;
    end
    if (request.source != source_id)
      fail($sformatf("request source ID 0x%02h, SOURCE_ID is 0x%02h", request.source, source_id));
    queue = queue_of(request.prio, request.crf);
    if (queue < 0)
      fail($sformatf("request with prio %0d and CRF %0d", request.prio, request.crf));
    key = block_key(request.dest, request.address);
    if (!sent_to_block.exists(key))
      sent_to_block[key] = 0;
    sent_to_block[key]++;

    // find the piece
    if (request.kind == KIND_NREAD) begin
      if (!read_wait.exists(key) || read_wait[key].items.size() == 0) begin
        fail($sformatf("NREAD to device 0x%02h at 0x%09h matches no read", request.dest, request.address));
        return;
      end
      piece = read_wait[key].items.pop_front();
      if (request.address != piece.block + 34'(piece.first_dword * 8) || request.size != piece.size ||
          request.wdptr != piece.wdptr)
        fail($sformatf("NREAD at 0x%09h size %0d wdptr %0d, expected %s", request.address, request.size,
                       request.wdptr, describe(piece)));
    end else begin
      piece = match_write(request, key);
      if (piece == null)
        return;
      for (int i = 0; i < 8 * piece.dwords; i++) begin
        int offset;
        offset = piece.first_dword * 8 + i;
        if (piece.mask[offset] && request.payload[i] != piece.data[offset])
          fail($sformatf("%s: payload byte at 0x%09h is %02h, written %02h", describe(piece),
                         piece.block + 34'(offset), request.payload[i], piece.data[offset]));
      end
    end

    // queue and order
    piece.queue_sent = queue;
    last_queue[piece.burst.window] = queue;
    if (queue != piece.burst.queue && !(queue < piece.burst.queue && floor_queues[piece.burst.window][queue]))
      fail($sformatf("%s of AXI QoS %0d sent in queue %0d", describe(piece), piece.burst.qos, queue));
    check_order(piece);
    if (request.kind != KIND_SWRITE)
      check_posted(request, queue);
    if (request.kind != KIND_NREAD)
      check_block_pieces(piece, queue);
    piece.sent_cycle = cycle;

    if (request.kind == KIND_SWRITE) begin
      posted_t posted;
      piece.state = STATE_COMPLETE;
      piece.outcome = OKAY;
      floor_queues[piece.burst.window][queue] = 1'b1;
      posted.block = request.address & ~34'h3F;
      posted.queue = queue;
      posted.sent_cycle = cycle;
      unproven[request.dest].push_back(posted);
    end else begin
      if (request.tid[5:0] >= tags)
        fail($sformatf("transaction ID 0x%02h has tag %0d", request.tid, request.tid[5:0]));
      if (tid_piece[request.tid] != null)
        fail($sformatf("transaction ID 0x%02h sent while its earlier use is waiting", request.tid));
      else if (tid_was_timed_out[request.tid] && cycle < tid_timed_out[request.tid] + longint'(6 * tick))
        fail($sformatf("transaction ID 0x%02h reused %0d cycles after a send that timed out", request.tid,
                       cycle - tid_timed_out[request.tid]));
      tid_was_timed_out[request.tid] = 0;
      tid_piece[request.tid] = piece;
      piece.tid = request.tid;
      piece.state = STATE_WAITING;
      waiting++;
      if (waiting > tags)
        fail($sformatf("%0d transactions waiting for responses", waiting));
    end
    last_progress = cycle;
  endfunction

  // ==========================================================================
  // Response packets
  // ==========================================================================

  logic [7:0]      rx_bytes [$];
  bit              rx_open = 0;
  longint unsigned rx_sop_cycle = 0;
  tb_piece         rx_piece = null;

  // Classify a response on its first beat, which holds the whole header.
  function automatic void take_header();
    int      ftype;
    int      dest;
    int      source;
    int      ttype;
    int      status;
    int      tid;
    tb_piece piece;
    bit      fits;

    rx_piece = null;
    ftype = rx_bytes[1][3:0];
    dest = rx_bytes[2];
    source = rx_bytes[3];
    ttype = rx_bytes[4][7:4];
    status = rx_bytes[4][3:0];
    tid = rx_bytes[5];

    if (near_quarantine_end(rx_sop_cycle))
      fail("bench set-up: response at the end of the quarantine");
    piece = tid_piece[tid];
    if (in_quarantine(rx_sop_cycle) || ftype != 13 || rx_bytes[1][5:4] != 0 || dest != source_id ||
        piece == null || source != piece.dest) begin
      count_unexpected++;
      return;
    end
    if (status == 0)
      fits = piece.kind == KIND_NREAD ? ttype == 8 : ttype == 0;
    else
      fits = ttype == 0 || ttype == 8;
    if (!fits) begin
      count_unexpected++;
      return;
    end
    if (rx_sop_cycle >= piece.sent_cycle + timeout_early())
      fail($sformatf("bench set-up: response to TID 0x%02h came %0d cycles after its send, near the timeout",
                     tid, rx_sop_cycle - piece.sent_cycle));

    // matched
    tid_piece[tid] = null;
    waiting--;
    prove_posted(piece);
    piece.state = STATE_COMPLETE;
    piece.outcome = status == 0 ? OKAY : SLVERR;
    count_response++;
    if (status != 0)
      count_error++;
    if (piece.kind == KIND_NREAD && status == 0) begin
      rx_piece = piece;
      piece.response_open = 1;
      piece.response_bytes = 0;
    end
    latency_low = rx_sop_cycle - piece.sent_cycle;
    latency_high = rx_sop_cycle - piece.burst.accept_cycle + 12;
    if (latency_low > latency_max_low)
      latency_max_low = latency_low;
    if (latency_high > latency_max_high)
      latency_max_high = latency_high;
    last_progress = cycle;
  endfunction

  // data bytes of a matched read response, by offset in its region
  function automatic void take_data(int first);
    for (int i = first; i < rx_bytes.size(); i++) begin
      int offset;
      offset = i - 6;
      if (offset >= 0 && offset < 8 * rx_piece.dwords) begin
        rx_piece.response[rx_piece.region_start() + offset] = rx_bytes[i];
        rx_piece.response_valid[rx_piece.region_start() + offset] = 1;
      end
      if (offset >= 0)
        rx_piece.response_bytes = offset + 1;
    end
  endfunction

  // The last two bytes are the CRC field.
  function automatic void end_response();
    int crc;
    crc = rx_bytes.size() - 8;
    for (int offset = crc; offset < crc + 2; offset++)
      if (offset >= 0 && offset < 8 * rx_piece.dwords)
        rx_piece.response_valid[rx_piece.region_start() + offset] = 0;
    rx_piece.response_bytes = crc;
    rx_piece.response_open = 0;
    rx_piece = null;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  always @(negedge rst_n) begin
    for (int id = 0; id < 16; id++) begin
      foreach (read_list[id][i])
        read_list[id][i].abandoned = 1;
      foreach (write_list[id][i])
        write_list[id][i].abandoned = 1;
      read_list[id].delete();
      write_list[id].delete();
    end
    foreach (aw_wait[i])
      aw_wait[i].abandoned = 1;
    aw_wait.delete();
    active_reads.delete();
    active_writes.delete();
    w_early_data.delete();
    w_early_strobe.delete();
    read_wait.delete();
    write_wait.delete();
    for (int i = 0; i < 256; i++) begin
      tid_piece[i] = null;
      tid_was_timed_out[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      floor_queues[i] = 0;
    unproven.delete();
    waiting = 0;
    tx_bytes.delete();
    tx_open = 0;
    rx_bytes.delete();
    rx_open = 0;
    rx_piece = null;
    released = 0;
    reset_edges = 0;
    tick = RESET_TICK;
    clear_counters();
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
    released = 1;
  end

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // The core enters reset at the second clk edge after rst_n falls, or the
  // third within the synchronizer's setup and hold window, so the outputs
  // are checked from the edge after that.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 4) begin
        if (awready || wready || arready || bvalid || rvalid || tx_valid || rx_ready)
          fail("a ready or valid output is high during the core reset");
        if (!tx_init)
          fail("phy_tx_init is low during the core reset");
      end
    end else begin
      if (released && cycle == release_cycle + 8 && tx_init)
        fail("phy_tx_init is still high 8 cycles after the core reset");
      if (released && cycle > release_cycle + 8 && tx_init)
        fail("phy_tx_init rose outside a core reset");

      // AXI
      if (awvalid && awready)
        accept_write();
      if (wvalid && wready) begin
        if (aw_wait.size() > 0)
          take_beat(wdata, wstrb);
        else begin
          w_early_data.push_back(wdata);
          w_early_strobe.push_back(wstrb);
        end
      end
      if (arvalid && arready)
        accept_read();
      if (rvalid && rready) begin
        check_r();
        last_progress = cycle;
      end
      if (bvalid && bready) begin
        check_b();
        last_progress = cycle;
      end

      // request beats
      if (tx_open && !tx_valid)
        fail("phy_tx_valid fell inside a request packet");
      if (tx_valid && tx_ready) begin
        if (tx_sop && tx_open)
          fail("phy_tx_sop inside a request packet");
        if (!tx_sop && !tx_open)
          fail("request beat outside a packet");
        if (tx_half && !tx_eop)
          fail("phy_tx_half without phy_tx_eop");
        if (tx_sop) begin
          tx_open = 1;
          tx_bytes.delete();
        end
        for (int i = 0; i < ((tx_eop && tx_half) ? 4 : 8); i++)
          tx_bytes.push_back(tx_data[63 - 8 * i -: 8]);
        if (tx_eop) begin
          tx_open = 0;
          take_request();
        end
      end

      // response beats
      if (rx_valid && rx_ready) begin
        if (rx_sop) begin
          rx_open = 1;
          rx_sop_cycle = cycle;
          rx_bytes.delete();
        end
        if (rx_open) begin
          int first;
          first = rx_bytes.size();
          for (int i = 0; i < ((rx_eop && rx_half) ? 4 : 8); i++)
            rx_bytes.push_back(rx_data[63 - 8 * i -: 8]);
          if (rx_sop) begin
            if (debug)
              $display("DEBUG cycle %0d response header %p", cycle, rx_bytes);
            take_header();
          end
          if (rx_piece != null)
            take_data(first);
          if (rx_eop) begin
            if (rx_piece != null)
              end_response();
            rx_open = 0;
          end
        end
      end

      // timeouts
      if (waiting > 0 && cycle[1:0] == 0)
        for (int tid = 0; tid < 256; tid++)
          if (tid_piece[tid] != null && cycle > tid_piece[tid].sent_cycle + timeout_late())
            time_out(tid_piece[tid]);

      while (active_reads.size() > 0 && retired(active_reads[0]))
        void'(active_reads.pop_front());
      while (active_writes.size() > 0 && retired(active_writes[0]))
        void'(active_writes.pop_front());
    end
  end

  initial begin
    for (int i = 0; i < 16; i++) begin
      window_enable[i] = 0;
      window_dest[i] = 0;
      window_high[i] = 0;
      floor_queues[i] = 0;
      bursts_done[i] = 0;
      last_queue[i] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      tid_piece[i] = null;
      tid_timed_out[i] = 0;
      tid_was_timed_out[i] = 0;
    end
  end

endmodule
