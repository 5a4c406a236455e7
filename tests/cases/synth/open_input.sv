// Leaf instance with one input left open, for the synthesis log check.
module open_leaf (
  input  logic a,
  input  logic b,
  output logic y
);
  assign y = a & b;
endmodule

module open_top (
  input  logic a,
  output logic y
);
  open_leaf u_leaf (.a(a), .b(), .y(y));
endmodule
