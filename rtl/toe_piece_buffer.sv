// ----------------------------------------------------------------------------
// toe_piece_buffer.sv  two-entry buffer of pieces offered to R0
// ----------------------------------------------------------------------------

module toe_piece_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_piece,
  input  logic             pop,
  input  logic             advance,
  output logic             offered_valid,
  output logic [WIDTH-1:0] offered_piece,
  output logic [1:0]       count
);

  // Entry 0 is the oldest piece not yet allocated. While it sits unheld in R2,
  // entry 1 is offered so that the side can launch again in the same cycle.
  logic [WIDTH-1:0] pieces [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pieces[0] <= '0;
      pieces[1] <= '0;
      count     <= '0;
    end else begin
      if ((count == 2'd0 && push) || (count == 2'd1 && pop && push)) begin
        pieces[0] <= push_piece;
      end else if (count == 2'd2 && pop) begin
        pieces[0] <= pieces[1];
      end
      if (count == 2'd1 && push && !pop) begin
        pieces[1] <= push_piece;
      end
      if (push != pop) begin
        count <= push ? count + 2'd1 : count - 2'd1;
      end
    end
  end

  assign offered_piece = advance ? pieces[1] : pieces[0];
  assign offered_valid = advance ? (count == 2'd2) : (count != 2'd0);

endmodule
