// A reset of any width is caught at once and reaches the logic only at clock edges. The raw reset
// clears the capture stages, and its release passes through them, so the domain stays in reset for at
// least CAPTURE_STAGES cycles after the raw reset falls. Two alignment stages hand both the assertion and
// the release to the logic at a clock edge, so no register or macro pin changes inside a cycle.
module reset_synchronizer #(
  parameter int CAPTURE_STAGES = 4
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [CAPTURE_STAGES-1:0] capture;
  logic [1:0]                align;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) capture <= '0;
    else capture <= {capture[CAPTURE_STAGES-2:0], 1'b1};
  end

  always_ff @(posedge clk) align <= {align[0], capture[CAPTURE_STAGES-1]};

  assign rst_n = align[1];

endmodule
