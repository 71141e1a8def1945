module combinational (
  input  logic [1:0] select,
  output logic       parity
);

  assign parity = ^select;

endmodule
