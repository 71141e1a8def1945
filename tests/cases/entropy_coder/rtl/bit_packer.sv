module bit_packer #(
  parameter int CHUNK_BITS = 48,
  parameter int WORD_BITS = 64,
  localparam int LENGTH_WIDTH = $clog2(CHUNK_BITS + 1),
  localparam int BITS_WIDTH = $clog2(WORD_BITS + 1),
  localparam int ENTRY_BITS = WORD_BITS + BITS_WIDTH + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid,
  input  logic [CHUNK_BITS-1:0]   chunk,
  input  logic [LENGTH_WIDTH-1:0] length,
  input  logic                    last,
  output logic                    first_valid,
  output logic [ENTRY_BITS-1:0]   first_entry,
  output logic                    second_valid,
  output logic [ENTRY_BITS-1:0]   second_entry,
  output logic                    pending
);

  localparam int HELD_WIDTH = $clog2(WORD_BITS + 1);
  localparam int WIDE_BITS = WORD_BITS + CHUNK_BITS;
  localparam int TOTAL_WIDTH = $clog2(WIDE_BITS);

  // a beat then fills at most one word, and a flush adds at most one more
  if (CHUNK_BITS >= WORD_BITS) begin : gen_chunk_check
    $error("bit_packer needs CHUNK_BITS below WORD_BITS");
  end

  logic [WORD_BITS-1:0]   held;
  logic [HELD_WIDTH-1:0]  held_count;
  logic [WIDE_BITS-1:0]   wide;
  logic [TOTAL_WIDTH-1:0] total, overflow;
  logic                   spill;
  logic [WORD_BITS-1:0]   upper, lower;

  // both are zero below their lengths, so an or appends the chunk
  always_comb begin
    wide = {held, CHUNK_BITS'(0)} | ({chunk, WORD_BITS'(0)} >> held_count);
    total = TOTAL_WIDTH'(held_count) + TOTAL_WIDTH'(length);
    overflow = total - TOTAL_WIDTH'(WORD_BITS);
    spill = total > TOTAL_WIDTH'(WORD_BITS);
    upper = wide[WIDE_BITS-1 -: WORD_BITS];
    lower = {wide[CHUNK_BITS-1:0], (WORD_BITS - CHUNK_BITS)'(0)};
  end

  // a full word is held until a later code bit or the message end shows whether it is the last
  assign first_valid = valid && (spill || last);
  assign first_entry = {last && !spill, spill ? BITS_WIDTH'(WORD_BITS) : BITS_WIDTH'(total), upper};
  assign second_valid = valid && last && spill;
  assign second_entry = {1'b1, BITS_WIDTH'(overflow), lower};
  assign pending = held_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_count <= '0;
    end else if (valid) begin
      if (last) begin
        held <= '0;
        held_count <= '0;
      end else if (spill) begin
        held <= lower;
        held_count <= HELD_WIDTH'(overflow);
      end else begin
        held <= upper;
        held_count <= HELD_WIDTH'(total);
      end
    end
  end

endmodule
