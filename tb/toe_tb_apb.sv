// ----------------------------------------------------------------------------
// toe_tb_apb.sv  APB master model of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module toe_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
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

  // The bus is driven here on pclk edges. The master is reset with presetn,
  // and an access in progress is then reported as aborted.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel    <= 1'b0;
      penable <= 1'b0;
      if (phase != 0) begin
        aborted = 1;
        done = 1;
      end
      phase = 0;
    end else
      case (phase)
        0: if (request) begin
          request = 0;
          psel    <= 1'b1;
          penable <= 1'b0;
          pwrite  <= request_write;
          paddr   <= request_address;
          pwdata  <= request_data;
          phase = 1;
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
            psel    <= 1'b0;
            penable <= 1'b0;
            phase = 0;
            done = 1;
          end else begin
            wait_cycles++;
            if (wait_cycles == 400) begin
              fail($sformatf("APB access to 0x%03h never completed", request_address));
              psel    <= 1'b0;
              penable <= 1'b0;
              phase = 0;
              done = 1;
            end
          end
        end
      endcase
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

endmodule
