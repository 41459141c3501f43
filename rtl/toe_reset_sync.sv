// ----------------------------------------------------------------------------
// toe_reset_sync.sv  reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module toe_reset_sync
  import toe_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  // Every unit has a pair of its own, fed by the same core reset, and
  // synthesis would merge them into one flop that drives the whole core.
  // Keep holds one pair per unit, so that each pair drives a local tree.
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

  // scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
