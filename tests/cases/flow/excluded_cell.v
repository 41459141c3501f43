// ----------------------------------------------------------------------------
// excluded_cell.v  netlist holding one excluded cell
// ----------------------------------------------------------------------------

module excluded_cell (a, b, c, d, y, z);
  input a, b, c, d;
  output y, z;
  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(y));
  sg13g2_nand2_1 u_nand2 (.A(a), .B(b), .Y(z));
endmodule
