module symbol_histogram #(
  parameter int LANES = 2,
  parameter int SYMBOL_BITS = 8,
  parameter int COUNT_BITS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic [LANES-1:0]             lanes,
  input  logic [LANES*SYMBOL_BITS-1:0] symbols,
  input  logic [SYMBOL_BITS-1:0]       read_symbol,
  output logic [COUNT_BITS-1:0]        read_count
);

  localparam int SYMBOLS = 1 << SYMBOL_BITS;
  localparam int STEP_BITS = $clog2(LANES + 1);

  logic [COUNT_BITS-1:0] counts [SYMBOLS];

  for (genvar s = 0; s < SYMBOLS; s++) begin : gen_counter
    logic [STEP_BITS-1:0] step;
    logic [COUNT_BITS:0]  sum;

    always_comb begin
      step = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && symbols[lane*SYMBOL_BITS +: SYMBOL_BITS] == SYMBOL_BITS'(s))
          step = step + STEP_BITS'(1);
      sum = {1'b0, counts[s]} + (COUNT_BITS + 1)'(step);
    end

    // saturate at all ones
    always_ff @(posedge clk) begin
      if (!rst_n) counts[s] <= '0;
      else if (clear) counts[s] <= '0;
      else if (step != '0) counts[s] <= sum[COUNT_BITS] ? '1 : sum[COUNT_BITS-1:0];
    end
  end

  assign read_count = counts[read_symbol];

endmodule
