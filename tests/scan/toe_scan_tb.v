// -----------------------------------------------------------------------------
// toe_scan_tb.v  scan shift through all eight chains
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module toe_scan_tb;
  `include "toe_scan_setup.vh"

  localparam integer CHAINS = 8;
  localparam integer MARGIN = 256;
  localparam integer DEPTH  = 8192;
  localparam integer PERIOD = 40;

  reg        clk = 1'b0;
  reg        pclk = 1'b0;
  reg        rst_n = 1'b1;
  reg        presetn = 1'b1;
  reg        scan_en = 1'b1;
  reg        test_mode = 1'b1;
  reg  [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  toe dut (`TOE_PORTS);

  reg  [7:0] applied  [0:DEPTH-1];
  reg  [7:0] observed [0:DEPTH-1];
  integer    traced   [0:CHAINS-1];

  integer cycles, cycle, chain, length, checked, errors, total_checked, failures, seed;

  initial begin
    traced[0] = TRACED_LENGTH_0;
    traced[1] = TRACED_LENGTH_1;
    traced[2] = TRACED_LENGTH_2;
    traced[3] = TRACED_LENGTH_3;
    traced[4] = TRACED_LENGTH_4;
    traced[5] = TRACED_LENGTH_5;
    traced[6] = TRACED_LENGTH_6;
    traced[7] = TRACED_LENGTH_7;

    // Run length
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (traced[chain] > cycles) cycles = traced[chain];
    cycles = cycles + MARGIN;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL: %0d cycles exceed the testbench depth of %0d", cycles, DEPTH);
      $finish;
    end

    // Marker then pseudo-random bits
    seed = 32'h5ca7_1e55;
    applied[0] = 8'hff;
    for (cycle = 1; cycle < cycles; cycle = cycle + 1)
      applied[cycle] = $random(seed);

    // Shift with both clocks in phase, scan_out sampled before each rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = applied[cycle];
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      #(PERIOD / 4);
      clk  = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk  = 1'b0;
      pclk = 1'b0;
    end

    // The first known bit is the marker and gives the length
    failures = 0;
    total_checked = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = -1;
      for (cycle = 0; cycle < cycles && length < 0; cycle = cycle + 1)
        if (observed[cycle][chain] !== 1'bx) length = cycle;
      checked = 0;
      errors = 0;
      if (length < 0 || observed[length][chain] !== 1'b1) begin
        errors = 1;
        if (length < 0)
          $display("SCAN chain %0d: length not found (traced %0d), output unknown for %0d cycles",
                   chain, traced[chain], cycles);
        else
          $display("SCAN chain %0d: length not found (traced %0d), first known bit %b at cycle %0d is not the marker",
                   chain, traced[chain], observed[length][chain], length);
      end else begin
        for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
          checked = checked + 1;
          if (observed[cycle][chain] !== applied[cycle - length][chain]) errors = errors + 1;
        end
        if (length != traced[chain]) begin
          errors = errors + 1;
          $display("SCAN chain %0d: length %0d (traced %0d), %0d bits checked, %0d errors, length differs from the trace",
                   chain, length, traced[chain], checked, errors);
        end else begin
          $display("SCAN chain %0d: length %0d (traced %0d), %0d bits checked, %0d errors",
                   chain, length, traced[chain], checked, errors);
        end
      end
      if (errors) failures = failures + 1;
      total_checked = total_checked + checked;
    end

    $display("FIGURE scan_cycles %0d", cycles);
    $display("FIGURE scan_bits_checked %0d", total_checked);
    $display("FIGURE scan_failing_chains %0d", failures);
    if (failures)
      $display("SCAN FAIL: %0d of %0d chains wrong", failures, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d bits checked", CHAINS, total_checked);
    $finish;
  end
endmodule
