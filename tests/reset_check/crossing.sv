(* blackbox *)
module table_macro (
  input  logic       clk,
  input  logic [1:0] addr_in,
  input  logic       we_in,
  output logic [3:0] rd_out
);
endmodule

module crossing_logic (
  input  logic armed,
  input  logic [1:0] select,
  output logic [1:0] address,
  output logic write
);

  assign address = select ^ {armed, armed};
  assign write = armed & select[0];

endmodule

module crossing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       other_rst_n,
  input  logic [1:0] select,
  output logic [3:0] table_out,
  output logic [4:0] state_out
);

  logic armed, held, enabled, cleared, other_cleared, sync_cleared, divided;
  logic [1:0] address;
  logic write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) armed <= 1'b0;
    else armed <= select[1];

  crossing_logic u_logic (.armed(armed), .select(select), .address(address), .write(write));

  // loaded through logic, never cleared
  always_ff @(posedge clk) held <= address[0] ^ address[1];

  always_ff @(posedge clk)
    if (write) enabled <= select[0];

  // cleared by the same reset, so not a crossing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cleared <= 1'b0;
    else cleared <= address[1];

  // cleared by another reset, or at a clock edge
  always_ff @(posedge clk or negedge other_rst_n)
    if (!other_rst_n) other_cleared <= 1'b0;
    else other_cleared <= ~address[1];

  always_ff @(posedge clk)
    if (!rst_n) sync_cleared <= 1'b0;
    else sync_cleared <= address[0] | select[1];

  always_ff @(posedge armed) divided <= ~divided;

  table_macro u_table (.clk(clk), .addr_in(address), .we_in(write), .rd_out(table_out));

  assign state_out = {held, enabled, cleared ^ other_cleared, sync_cleared, divided};

endmodule
