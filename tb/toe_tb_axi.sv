// ----------------------------------------------------------------------------
// toe_tb_axi.sv  AXI4 master model of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_tb_axi (
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  awid,
  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic        awlock,
  output logic [3:0]  awcache,
  output logic [2:0]  awprot,
  output logic [3:0]  awqos,
  output logic        awvalid,
  input  logic        awready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  output logic        wvalid,
  input  logic        wready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [3:0]  arid,
  output logic [31:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  output logic        arlock,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot,
  output logic [3:0]  arqos,
  output logic        arvalid,
  input  logic        arready,
  input  logic [3:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        rvalid,
  output logic        rready
);

  import toe_tb_pkg::*;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] address;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } request_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strobe;
    logic        last;
    int unsigned serial;
    int          delay;
  } beat_t;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int  valid_gap_permille  = 0;
  int  rready_low_permille = 0;
  int  bready_low_permille = 0;
  bit  rready_hold         = 0;
  bit  bready_hold         = 0;
  bit  aw_hold             = 0;
  longint unsigned random_state = 64'h51;

  function automatic void set_seed(longint unsigned seed);
    random_state = random_seed(seed, 1);
  endfunction

  function automatic int draw(int range);
    longint unsigned value;
    value = random_step(random_state);
    return int'(value[62:31] % longint'(range));
  endfunction

  // ==========================================================================
  // Queues
  // ==========================================================================

  request_t        aw_queue [$];
  request_t        ar_queue [$];
  beat_t           w_queue [$];
  longint unsigned aw_cycle [int unsigned];
  int unsigned     aw_pushed = 0;
  int unsigned     aw_accepted = 0;
  int              beats_left = 0;

  int unsigned aw_handshakes = 0;
  int unsigned ar_handshakes = 0;
  int unsigned w_handshakes  = 0;
  int unsigned r_handshakes  = 0;
  int unsigned r_bursts      = 0;
  int unsigned b_handshakes  = 0;

  function automatic void write_request(int id, longint unsigned address, int len, int size,
                                        int burst, int cache, int qos, int lock);
    request_t request;
    request.id = 4'(id);
    request.address = 32'(address);
    request.len = 8'(len);
    request.size = 3'(size);
    request.burst = 2'(burst);
    request.lock = 1'(lock);
    request.cache = 4'(cache);
    request.prot = 3'(draw(8));
    request.qos = 4'(qos);
    aw_queue.push_back(request);
    aw_pushed++;
    beats_left = len + 1;
  endfunction

  // delay: cycles after the AW handshake before the beat may be presented, or
  // negative to let the beat go ahead of its AW
  function automatic void write_beat(logic [63:0] data, logic [7:0] strobe, int delay);
    beat_t beat;
    beat.data = data;
    beat.strobe = strobe;
    beats_left--;
    beat.last = beats_left == 0;
    beat.serial = aw_pushed - 1;
    beat.delay = delay;
    w_queue.push_back(beat);
  endfunction

  function automatic void read_request(int id, longint unsigned address, int len, int size,
                                       int burst, int qos, int lock);
    request_t request;
    request.id = 4'(id);
    request.address = 32'(address);
    request.len = 8'(len);
    request.size = 3'(size);
    request.burst = 2'(burst);
    request.lock = 1'(lock);
    request.cache = 4'(draw(16));
    request.prot = 3'(draw(8));
    request.qos = 4'(qos);
    ar_queue.push_back(request);
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && ar_queue.size() == 0 && w_queue.size() == 0 &&
           !awvalid && !arvalid && !wvalid;
  endfunction

  function automatic bit w_allowed(beat_t beat);
    if (beat.delay < 0)
      return 1;
    if (!aw_cycle.exists(beat.serial))
      return 0;
    return cycle >= aw_cycle[beat.serial] + longint'(beat.delay);
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  // The master is reset with the core: queued requests are dropped at the
  // falling edge, and requests pushed during the reset go out after it.
  always @(negedge rst_n) begin
    aw_queue.delete();
    ar_queue.delete();
    w_queue.delete();
    aw_cycle.delete();
    aw_accepted = aw_pushed;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      arvalid <= 1'b0;
      rready  <= 1'b0;
      bready  <= 1'b0;
    end else begin
      // handshakes
      if (awvalid && awready) begin
        aw_cycle[aw_accepted] = cycle;
        aw_accepted++;
        aw_handshakes++;
        void'(aw_queue.pop_front());
      end
      if (arvalid && arready) begin
        ar_handshakes++;
        void'(ar_queue.pop_front());
      end
      if (wvalid && wready) begin
        w_handshakes++;
        void'(w_queue.pop_front());
      end
      if (rvalid && rready) begin
        r_handshakes++;
        if (rlast)
          r_bursts++;
      end
      if (bvalid && bready)
        b_handshakes++;

      // write address
      if (!awvalid || awready) begin
        if (aw_queue.size() > 0 && !aw_hold && draw(1000) >= valid_gap_permille) begin
          awvalid <= 1'b1;
          awid    <= aw_queue[0].id;
          awaddr  <= aw_queue[0].address;
          awlen   <= aw_queue[0].len;
          awsize  <= aw_queue[0].size;
          awburst <= aw_queue[0].burst;
          awlock  <= aw_queue[0].lock;
          awcache <= aw_queue[0].cache;
          awprot  <= aw_queue[0].prot;
          awqos   <= aw_queue[0].qos;
        end else
          awvalid <= 1'b0;
      end

      // write data
      if (!wvalid || wready) begin
        if (w_queue.size() > 0 && w_allowed(w_queue[0]) && draw(1000) >= valid_gap_permille) begin
          wvalid <= 1'b1;
          wdata  <= w_queue[0].data;
          wstrb  <= w_queue[0].strobe;
          wlast  <= w_queue[0].last;
        end else
          wvalid <= 1'b0;
      end

      // read address
      if (!arvalid || arready) begin
        if (ar_queue.size() > 0 && draw(1000) >= valid_gap_permille) begin
          arvalid <= 1'b1;
          arid    <= ar_queue[0].id;
          araddr  <= ar_queue[0].address;
          arlen   <= ar_queue[0].len;
          arsize  <= ar_queue[0].size;
          arburst <= ar_queue[0].burst;
          arlock  <= ar_queue[0].lock;
          arcache <= ar_queue[0].cache;
          arprot  <= ar_queue[0].prot;
          arqos   <= ar_queue[0].qos;
        end else
          arvalid <= 1'b0;
      end

      // responses
      rready <= !rready_hold && draw(1000) >= rready_low_permille;
      bready <= !bready_hold && draw(1000) >= bready_low_permille;
    end
  end

endmodule
