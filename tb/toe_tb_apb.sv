// ----------------------------------------------------------------------------
// toe_tb_apb.sv  APB master model of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import toe_tb_pkg::*;

  // wait states of a crossing access at 137 MHz and 50 MHz (interface datasheet, table 2-4)
  localparam int WAIT_LOW  = 5;
  localparam int WAIT_HIGH = 6;

  // The APB side sees a core reset through the ready flag, two pclk edges
  // late, so an access set up within three pclk periods of a reset is taken
  // as one around the reset.
  localparam real SETTLE_NS = 60.0;

  // result of the last access
  logic [31:0] read_data = 0;
  bit          error = 0;
  bit          aborted = 0;
  int          wait_cycles = 0;
  int unsigned accesses = 0;

  // request from the calling process
  bit          request = 0;
  bit          done = 0;
  bit          request_write = 0;
  logic [11:0] request_address = 0;
  logic [31:0] request_data = 0;
  int          phase = 0;

  // back-to-back accesses, queued and answered in order
  bit          chain_write [$];
  logic [11:0] chain_address [$];
  logic [31:0] chain_data [$];
  logic [31:0] chain_read_data [$];
  bit          chain_error [$];
  int          chain_wait [$];
  bit          chaining = 0;

  // access in progress
  bit          current_write = 0;
  logic [11:0] current_address = 0;
  realtime     setup_time = 0;
  bit          first_after_reset = 0;
  int unsigned edges_since_presetn = 0;
  realtime     reset_fall_time = -1000.0;

  // wait states of the run
  int unsigned crossed = 0;
  int unsigned refused = 0;
  int unsigned stranded = 0;
  int unsigned around_reset = 0;
  int          wait_min = 0;
  int          wait_max = 0;

  always @(negedge presetn or negedge rst_n)
    reset_fall_time = $realtime;

  function automatic void drive(bit write, logic [11:0] address, logic [31:0] data);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    current_write = write;
    current_address = address;
    setup_time = $realtime;
    first_after_reset = edges_since_presetn == 0;
    wait_cycles = 0;
    phase = 1;
  endfunction

  // check the wait states of a completed access
  function automatic void record(bit slave_error);
    string kind;
    kind = current_write ? string'("write") : string'("read");
    if (first_after_reset) begin
      stranded++;
      if (!slave_error || wait_cycles < 1)
        fail($sformatf("APB %s of 0x%03h set up in the first cycle after presetn rose: PSLVERR %0d after %0d wait states, expected PSLVERR after at least 1",
                       kind, current_address, slave_error, wait_cycles));
    end else if (reset_fall_time > setup_time - SETTLE_NS) begin
      around_reset++;
    end else if (wait_cycles == 0) begin
      refused++;
      if (!slave_error)
        fail($sformatf("APB %s of 0x%03h completed without wait states and without PSLVERR", kind, current_address));
    end else begin
      if (crossed == 0 || wait_cycles < wait_min)
        wait_min = wait_cycles;
      if (crossed == 0 || wait_cycles > wait_max)
        wait_max = wait_cycles;
      crossed++;
      if (wait_cycles < WAIT_LOW || wait_cycles > WAIT_HIGH)
        fail($sformatf("APB %s of 0x%03h took %0d wait states, the datasheet gives %0d to %0d",
                       kind, current_address, wait_cycles, WAIT_LOW, WAIT_HIGH));
    end
  endfunction

  // The bus is driven here on pclk edges. The master is reset with presetn,
  // and an access in progress is then reported as aborted.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel    <= 1'b0;
      penable <= 1'b0;
      edges_since_presetn = 0;
      if (phase != 0) begin
        aborted = 1;
        around_reset++;
        if (chaining) begin
          chain_read_data.push_back(32'h0);
          chain_error.push_back(1'b1);
          chain_wait.push_back(wait_cycles);
          chain_write.delete();
          chain_address.delete();
          chain_data.delete();
        end
        done = 1;
      end
      phase = 0;
    end else begin
      case (phase)
        0: if (request) begin
          request = 0;
          drive(request_write, request_address, request_data);
        end
        1: begin
          penable <= 1'b1;
          phase = 2;
        end
        default: begin
          if (pready) begin
            read_data = prdata;
            error = pslverr;
            accesses++;
            record(pslverr);
            if (chaining) begin
              chain_read_data.push_back(prdata);
              chain_error.push_back(pslverr);
              chain_wait.push_back(wait_cycles);
            end
            if (chaining && chain_address.size() > 0) begin
              drive(chain_write.pop_front(), chain_address.pop_front(), chain_data.pop_front());
            end else begin
              psel    <= 1'b0;
              penable <= 1'b0;
              phase = 0;
              done = 1;
            end
          end else begin
            wait_cycles++;
            if (wait_cycles == 400) begin
              fail($sformatf("APB access to 0x%03h never completed", current_address));
              psel    <= 1'b0;
              penable <= 1'b0;
              phase = 0;
              done = 1;
            end
          end
        end
      endcase
      edges_since_presetn++;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    aborted = 0;
    error = 0;
    read_data = 0;
    wait_cycles = 0;
    request_write = write;
    request_address = address;
    request_data = data;
    done = 0;
    request = 1;
    wait (done);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  task automatic read(input logic [11:0] address);
    access(1'b0, address, 32'h0);
  endtask

  // queue an access for run_chain
  function automatic void chain_add(bit write, logic [11:0] address, logic [31:0] data = 0);
    chain_write.push_back(write);
    chain_address.push_back(address);
    chain_data.push_back(data);
  endfunction

  // Run the queued accesses back to back: each setup phase follows the
  // completing access phase with no idle cycle between them.
  task automatic run_chain();
    chain_read_data.delete();
    chain_error.delete();
    chain_wait.delete();
    chaining = 1;
    access(chain_write.pop_front(), chain_address.pop_front(), chain_data.pop_front());
    chaining = 0;
  endtask

  function automatic void report();
    if (crossed == 0)
      fail("no APB access crossed into clk, so the wait states were not checked");
    else
      note($sformatf("APB wait states %0d to %0d over %0d crossing accesses (datasheet %0d to %0d); %0d refused, %0d set up in the first cycle after presetn, %0d around a reset",
                     wait_min, wait_max, crossed, WAIT_LOW, WAIT_HIGH, refused, stranded, around_reset));
  endfunction

endmodule
