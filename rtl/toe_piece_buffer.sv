// ----------------------------------------------------------------------------
// toe_piece_buffer.sv  two-entry buffer of pieces offered to R0
// ----------------------------------------------------------------------------

module toe_piece_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_piece,
  input  logic             pop,
  input  logic             advance,
  output logic             offered_valid,
  output logic [WIDTH-1:0] offered_piece,
  output logic [1:0]       count
);

  // The first piece is the oldest not yet allocated. While it sits unheld in R2,
  // the second is offered so that the side can launch again in the same cycle.
  logic [WIDTH-1:0] first_piece;
  logic [WIDTH-1:0] second_piece;
  logic             first_fill;
  logic             first_shift;
  logic             second_fill;
  logic             first_clk;
  logic             second_clk;

  assign first_fill  = (count == 2'd0 && push) || (count == 2'd1 && pop && push);
  assign first_shift = count == 2'd2 && pop;
  assign second_fill = count == 2'd1 && push && !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push != pop) begin
      count <= push ? count + 2'd1 : count - 2'd1;
    end
  end

  toe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_fill | first_shift),
    .test_enable (scan_enable),
    .gated_clk   (first_clk)
  );

  toe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_fill),
    .test_enable (scan_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_piece <= '0;
    end else if (first_fill) begin
      first_piece <= push_piece;
    end else begin
      first_piece <= second_piece;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_piece <= '0;
    end else begin
      second_piece <= push_piece;
    end
  end

  assign offered_piece = advance ? second_piece : first_piece;
  assign offered_valid = advance ? (count == 2'd2) : (count != 2'd0);

endmodule
