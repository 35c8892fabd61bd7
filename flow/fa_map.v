// Techmap of Yosys's $fa cells (from extract_fa in flow/synth.tcl) to the kit's full-adder cell, one per bit.
// The resizer may later swap a cell for the stronger fa_2 or fa_4.
(* techmap_celltype = "$fa" *)
module _fa_to_cells (A, B, C, X, Y);
  parameter WIDTH = 1;
  input  [WIDTH-1:0] A;
  input  [WIDTH-1:0] B;
  input  [WIDTH-1:0] C;
  output [WIDTH-1:0] X;
  output [WIDTH-1:0] Y;
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      sky130_fd_sc_hd__fa_1 cell (.A(A[i]), .B(B[i]), .CIN(C[i]), .COUT(X[i]), .SUM(Y[i]));
    end
  endgenerate
endmodule
