// ----------------------------------------------------------------------------
// toe_tb_pkg.sv  shared types and RapidIO rules of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package toe_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONFIG           = 12'h004;
  localparam logic [11:0] REG_SOURCE_ID        = 12'h008;
  localparam logic [11:0] REG_TIMEOUT          = 12'h00C;
  localparam logic [11:0] REG_WATERMARK        = 12'h010;
  localparam logic [11:0] REG_STATUS           = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h01C;
  localparam logic [11:0] REG_TIMEOUT_COUNT    = 12'h020;
  localparam logic [11:0] REG_UNEXPECTED_COUNT = 12'h024;
  localparam logic [11:0] REG_ERROR_COUNT      = 12'h028;
  localparam logic [11:0] REG_REQUEST_COUNT    = 12'h02C;
  localparam logic [11:0] REG_RESPONSE_COUNT   = 12'h030;
  localparam logic [11:0] REG_LAST_TIMEOUT     = 12'h034;
  localparam logic [11:0] REG_LAST_ADDRESS     = 12'h038;
  localparam logic [11:0] REG_LATENCY_LAST     = 12'h03C;
  localparam logic [11:0] REG_LATENCY_MAX      = 12'h040;
  localparam logic [11:0] REG_WINDOW           = 12'h080;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam int LINK_BUFFERS  = 8;
  localparam int RESET_TICK    = 1024;

  localparam int KIND_NREAD    = 0;
  localparam int KIND_NWRITE_R = 1;
  localparam int KIND_SWRITE   = 2;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;

  localparam int STATE_UNSENT   = 0;
  localparam int STATE_WAITING  = 1;
  localparam int STATE_COMPLETE = 2;

  // ==========================================================================
  // Failures and time
  // ==========================================================================

  int unsigned      error_count = 0;
  int               tags        = 32;
  longint unsigned  cycle       = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0t cycle %0d: %s", $realtime, cycle, text);
    if (error_count == 40)
      $display("BENCH FAIL further failures are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so that every stream is fixed by its seed alone
  function automatic longint unsigned random_step(inout longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint unsigned random_seed(longint unsigned seed, longint unsigned stream);
    longint unsigned state;
    state = (seed + 64'h9E37_79B9_7F4A_7C15) * (stream * 2 + 1);
    if (state == 0)
      state = 64'h1234_5678;
    void'(random_step(state));
    return state;
  endfunction

  // ==========================================================================
  // Target memory content
  // ==========================================================================

  // Every byte depends on its device, so data from a wrong device never matches.
  function automatic logic [7:0] initial_byte(int dest, logic [33:0] address);
    logic [63:0] hash;
    logic [7:0]  device;
    hash   = {30'b0, address} * 64'h9E37_79B1_85EB_CA87;
    device = 8'(dest) * 8'h3B;
    return hash[47:40] ^ device;
  endfunction

  function automatic longint unsigned memory_key(int dest, logic [33:0] address);
    return {22'b0, 8'(dest), address};
  endfunction

  // ==========================================================================
  // Size and wdptr (interface datasheet tables 3-1 and 5-3)
  // ==========================================================================

  function automatic bit group_allowed(int offset, int bytes);
    case (offset)
      0:       return bytes >= 1 && bytes <= 8;
      1:       return bytes == 1 || bytes == 7;
      2:       return bytes == 1 || bytes == 2 || bytes == 6;
      3:       return bytes == 1 || bytes == 5;
      4:       return bytes == 1 || bytes == 2 || bytes == 4;
      5:       return bytes == 1 || bytes == 3;
      6:       return bytes == 1 || bytes == 2;
      default: return bytes == 1;
    endcase
  endfunction

  // {size, wdptr} of a group inside one doubleword
  function automatic logic [4:0] group_code(int offset, int bytes);
    logic wdptr;
    wdptr = offset >= 4;
    case (bytes)
      1:       return {4'(offset & 3), wdptr};
      2:       return (offset == 0 || offset == 4) ? {4'd4, wdptr} : {4'd6, wdptr};
      3:       return {4'd5, offset != 0};
      4:       return {4'd8, wdptr};
      5:       return {4'd7, offset != 0};
      6:       return {4'd9, offset != 0};
      7:       return {4'd10, offset != 0};
      default: return {4'd11, 1'b0};
    endcase
  endfunction

  // {size, wdptr} of a payload or region of whole doublewords
  function automatic logic [4:0] dword_code(int dwords);
    if (dwords <= 1)
      return {4'd11, 1'b0};
    if (dwords == 2)
      return {4'd11, 1'b1};
    if (dwords <= 4)
      return {4'd12, 1'b0};
    return {4'd12, 1'b1};
  endfunction

  // Bytes that a size and wdptr select, as offset and count from the doubleword
  function automatic void size_bytes(int size, int wdptr, output int offset, output int bytes);
    offset = 0;
    bytes  = 0;
    case (size)
      0, 1, 2, 3: begin offset = size + 4 * wdptr;    bytes = 1;                 end
      4:          begin offset = 4 * wdptr;           bytes = 2;                 end
      5:          begin offset = wdptr ? 5 : 0;       bytes = 3;                 end
      6:          begin offset = wdptr ? 6 : 2;       bytes = 2;                 end
      7:          begin offset = wdptr ? 3 : 0;       bytes = 5;                 end
      8:          begin offset = 4 * wdptr;           bytes = 4;                 end
      9:          begin offset = wdptr ? 2 : 0;       bytes = 6;                 end
      10:         begin offset = wdptr;               bytes = 7;                 end
      11:         begin offset = 0;                   bytes = wdptr ? 16 : 8;    end
      12:         begin offset = 0;                   bytes = wdptr ? 64 : 32;   end
      default:    begin offset = 0;                   bytes = 0;                 end
    endcase
  endfunction

  // ==========================================================================
  // AXI beats
  // ==========================================================================

  function automatic longint unsigned beat_address(longint unsigned address, int size, int beat);
    longint unsigned aligned;
    aligned = address & ~((64'd1 << size) - 1);
    if (beat == 0)
      return address;
    return aligned + longint'(beat) * (64'd1 << size);
  endfunction

  // byte lanes that a beat carries
  function automatic logic [7:0] beat_lanes(longint unsigned address, int size);
    logic [7:0] lanes;
    int first;
    int last;
    first = int'(address & 7);
    last  = int'((address | ((64'd1 << size) - 1)) & 7);
    lanes = 0;
    for (int lane = first; lane <= last; lane++)
      lanes[lane] = 1'b1;
    return lanes;
  endfunction

  function automatic int worst_response(int a, int b);
    if (a == DECERR || b == DECERR)
      return DECERR;
    if (a == SLVERR || b == SLVERR)
      return SLVERR;
    return OKAY;
  endfunction

  // ==========================================================================
  // Bursts and pieces
  // ==========================================================================

  typedef class tb_burst;

  class tb_piece;
    tb_burst         burst;
    int              index;
    int              kind;
    int              dest;
    logic [33:0]     block;
    longint unsigned axi_block;
    int              first_byte;
    int              last_byte;
    int              first_dword;
    int              dwords;
    int              offset;
    int              bytes;
    int              size;
    int              wdptr;
    logic [7:0]      data [64];
    bit              mask [64];
    int              state;
    int              tid;
    longint unsigned sent_cycle;
    int              queue_sent;
    int              outcome;
    bit              timed_out;
    logic [7:0]      response [64];
    bit              response_valid [64];
    bit              response_open;
    int              response_bytes;

    function new();
      state = STATE_UNSENT;
      tid = -1;
      outcome = OKAY;
      response_open = 0;
      response_bytes = 0;
      for (int i = 0; i < 64; i++) begin
        data[i] = 0;
        mask[i] = 0;
        response[i] = 0;
        response_valid[i] = 0;
      end
    endfunction

    // region start inside the block, in bytes
    function int region_start();
      return first_dword * 8;
    endfunction
  endclass

  class tb_burst;
    int unsigned     serial;
    bit              write;
    int              id;
    longint unsigned address;
    int              len;
    int              size;
    int              burst_type;
    int              cache;
    int              qos;
    int              queue;
    int              window;
    bit              enabled;
    int              dest;
    logic [5:0]      high;
    int              local_status;
    tb_piece         pieces [$];
    longint unsigned accept_cycle;
    int              beats_done;
    bit              data_done;
    bit              response_done;
    int              response;
    bit              abandoned;
    int              floor_index [longint unsigned];
    // block being filled by W beats
    longint unsigned fill_block;
    logic [7:0]      fill_strobe [8];
    logic [7:0]      fill_data [64];
    bit              fill_covered [8];

    function new();
      local_status = -1;
      beats_done = 0;
      data_done = 0;
      response_done = 0;
      response = OKAY;
      abandoned = 0;
      fill_block = '1;
    endfunction

    function logic [33:0] rio_address(longint unsigned axi_address);
      return {high, axi_address[27:0]};
    endfunction

    function bit pieces_complete();
      foreach (pieces[i])
        if (pieces[i].state != STATE_COMPLETE)
          return 0;
      return 1;
    endfunction
  endclass

  class tb_piece_list;
    tb_piece items [$];
  endclass

  // write history of one target byte
  class tb_history;
    tb_burst    writer [$];
    logic [7:0] value [$];
  endclass

  // Cut one 64-byte block of a write into its pieces. strobe and covered are per
  // doubleword; data is by byte offset inside the block.
  function automatic void cut_block(input logic [7:0] strobe [8], input bit covered [8],
                                    input logic [7:0] data [64], input bit bufferable,
                                    input tb_piece_list pieces);
    bit      all_full;
    int      first;
    int      count;
    int      dword;
    logic [4:0] code;
    tb_piece piece;

    all_full = 1;
    first = -1;
    count = 0;
    for (int i = 0; i < 8; i++)
      if (covered[i]) begin
        if (first < 0)
          first = i;
        count++;
        if (strobe[i] != 8'hFF)
          all_full = 0;
      end
    if (first < 0)
      return;

    // posted block
    if (bufferable && all_full) begin
      piece = new();
      piece.kind = KIND_SWRITE;
      piece.first_dword = first;
      piece.dwords = count;
      piece.offset = 0;
      piece.bytes = 8 * count;
      piece.size = 0;
      piece.wdptr = 0;
      for (int b = first * 8; b < (first + count) * 8; b++) begin
        piece.mask[b] = 1;
        piece.data[b] = data[b];
      end
      pieces.items.push_back(piece);
      return;
    end

    // non-posted pieces
    dword = 0;
    while (dword < 8) begin
      if (strobe[dword] == 8'hFF) begin
        first = dword;
        while (dword < 8 && strobe[dword] == 8'hFF)
          dword++;
        piece = new();
        piece.kind = KIND_NWRITE_R;
        piece.first_dword = first;
        piece.dwords = dword - first;
        piece.offset = 0;
        piece.bytes = 8 * piece.dwords;
        code = dword_code(piece.dwords);
        piece.size = int'(code[4:1]);
        piece.wdptr = int'(code[0]);
        for (int b = first * 8; b < dword * 8; b++) begin
          piece.mask[b] = 1;
          piece.data[b] = data[b];
        end
        pieces.items.push_back(piece);
      end else begin
        logic [7:0] left;
        left = strobe[dword];
        while (left != 0) begin
          int offset;
          int run;
          int take;
          offset = 0;
          while (!left[offset])
            offset++;
          run = 0;
          while (offset + run < 8 && left[offset + run])
            run++;
          take = run;
          while (!group_allowed(offset, take))
            take--;
          piece = new();
          piece.kind = KIND_NWRITE_R;
          piece.first_dword = dword;
          piece.dwords = 1;
          piece.offset = offset;
          piece.bytes = take;
          code = group_code(offset, take);
          piece.size = int'(code[4:1]);
          piece.wdptr = int'(code[0]);
          for (int b = 0; b < take; b++) begin
            piece.mask[dword * 8 + offset + b] = 1;
            piece.data[dword * 8 + offset + b] = data[dword * 8 + offset + b];
            left[offset + b] = 1'b0;
          end
          pieces.items.push_back(piece);
        end
        dword++;
      end
    end
  endfunction


  // ==========================================================================
  // Packets (interface datasheet section 5)
  // ==========================================================================

  class tb_request;
    int              ftype;
    int              kind;
    int              prio;
    int              crf;
    int              dest;
    int              source;
    int              tid;
    int              size;
    int              wdptr;
    logic [33:0]     address;
    logic [7:0]      payload [$];
    longint unsigned sent_cycle;
    longint unsigned deliver;
    int unsigned     order;
    int              action;
    int              extra;
  endclass

  class tb_response;
    logic [7:0]      bytes [$];
    longint unsigned ready;
    int unsigned     order;
  endclass

  // Decode a request packet. The text returned names the first format fault,
  // or is empty.
  function automatic string parse_request(input logic [7:0] bytes [$], input tb_request request);
    int          length;
    int          dwords;
    logic [31:0] word;

    length = bytes.size();
    if (length < 12)
      return $sformatf("request of %0d bytes", length);
    request.crf    = bytes[0][0];
    request.prio   = bytes[1][7:6];
    request.ftype  = bytes[1][3:0];
    request.dest   = bytes[2];
    request.source = bytes[3];
    request.payload.delete();
    if (bytes[0][7:1] != 0)
      return $sformatf("byte 0 is 0x%02h, ackID and VC must be 0", bytes[0]);
    if (bytes[1][5:4] != 0)
      return $sformatf("tt is %0d", bytes[1][5:4]);

    case (request.ftype)
      2, 5: begin
        request.kind = request.ftype == 2 ? KIND_NREAD : KIND_NWRITE_R;
        if (bytes[4][7:4] != (request.ftype == 2 ? 4 : 5))
          return $sformatf("ttype %0d in ftype %0d", bytes[4][7:4], request.ftype);
        request.size = bytes[4][3:0];
        request.tid  = bytes[5];
        word = {bytes[6], bytes[7], bytes[8], bytes[9]};
        request.wdptr   = word[2];
        request.address = {word[1:0], word[31:3], 3'b000};
        if (request.ftype == 2) begin
          if (length != 12)
            return $sformatf("NREAD of %0d bytes", length);
        end else begin
          dwords = (length - 12) / 8;
          if (length != 12 + 8 * dwords || dwords < 1 || dwords > 8)
            return $sformatf("NWRITE_R of %0d bytes", length);
          for (int i = 10; i < 10 + 8 * dwords; i++)
            request.payload.push_back(bytes[i]);
        end
        if (bytes[length - 2] != 0 || bytes[length - 1] != 0)
          return "CRC field is not zero";
      end
      6: begin
        request.kind = KIND_SWRITE;
        request.tid  = -1;
        request.size = -1;
        word = {bytes[4], bytes[5], bytes[6], bytes[7]};
        request.wdptr   = 0;
        request.address = {word[1:0], word[31:3], 3'b000};
        if (word[2] != 0)
          return "SWRITE address word bit 2 is set";
        dwords = (length - 12) / 8;
        if (length != 12 + 8 * dwords || dwords < 1 || dwords > 8)
          return $sformatf("SWRITE of %0d bytes", length);
        for (int i = 8; i < 8 + 8 * dwords; i++)
          request.payload.push_back(bytes[i]);
        for (int i = length - 4; i < length; i++)
          if (bytes[i] != 0)
            return "SWRITE CRC or pad is not zero";
      end
      default:
        return $sformatf("ftype %0d in a request", request.ftype);
    endcase
    return "";
  endfunction

  // queue that a prio and CRF pair stands for, or -1
  function automatic int queue_of(int prio, int crf);
    if (crf)
      return prio == 2 ? 3 : -1;
    if (prio == 3)
      return -1;
    return prio;
  endfunction

endpackage
