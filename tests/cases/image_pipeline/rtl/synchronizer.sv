// A chain of STAGES flops that samples a signal of another clock. It has no reset: it follows its
// source, which its own domain's reset sets, within STAGES cycles.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] later_stage [STAGES-1];

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    later_stage[0] <= first_stage;
    for (int index = 1; index < STAGES - 1; index++) later_stage[index] <= later_stage[index - 1];
  end

  assign sync_out = later_stage[STAGES-2];

endmodule
