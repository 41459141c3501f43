// ----------------------------------------------------------------------------
// toe_reset_sync.sv  reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module toe_reset_sync
  import toe_pkg::*;
#(
  parameter bit ASSERT_AT_EDGE = 1'b0
)
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Every unit has a pair of its own, fed by the same core reset, and
  // synthesis would merge them into one flop that drives the whole core.
  // Keep holds one pair per unit, so that each pair drives a local tree.
  if (ASSERT_AT_EDGE) begin : g_edge

    // Assertion is sampled as well as release, so that the logic behind
    // this pair enters reset only at a clock edge and its outputs never
    // change between edges.
    (* keep *)
    always_ff @(posedge clk) begin
      first_stage  <= rst_n_in;
      second_stage <= first_stage;
    end

  end else begin : g_async

    // assert at once, release after two edges
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end

  // scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
