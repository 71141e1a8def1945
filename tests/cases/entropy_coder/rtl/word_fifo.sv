module word_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 8,
  localparam int USED_BITS = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 first_valid,
  input  logic [WIDTH-1:0]     first_data,
  input  logic                 second_valid,
  input  logic [WIDTH-1:0]     second_data,
  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [WIDTH-1:0]     read_data,
  output logic [USED_BITS-1:0] used
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  if (DEPTH != 1 << POINTER_BITS) begin : gen_depth_check
    $error("word_fifo needs a power of two DEPTH");
  end

  // the second word is written only together with the first
  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer, read_pointer, next_pointer;
  logic                    take;

  assign next_pointer = write_pointer + 1'b1;
  assign read_valid = used != '0;
  assign read_data = storage[read_pointer];
  assign take = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (first_valid) storage[write_pointer] <= first_data;
    if (second_valid) storage[next_pointer] <= second_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(first_valid) + POINTER_BITS'(second_valid);
      if (take) read_pointer <= read_pointer + 1'b1;
      used <= used + USED_BITS'(first_valid) + USED_BITS'(second_valid) - USED_BITS'(take);
    end
  end

endmodule
