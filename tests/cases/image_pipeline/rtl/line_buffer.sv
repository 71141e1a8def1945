module line_buffer #(
  parameter int LANES = 1,
  parameter int PIXEL_WIDTH = 16,
  parameter int LINE_WORDS = 64,
  parameter int WORD_BITS = 21
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           access,
  input  logic [$clog2(LINE_WORDS)-1:0]  address,
  input  logic                           bank_select,
  input  logic [LANES*PIXEL_WIDTH-1:0]   pixels,
  output logic [LANES*PIXEL_WIDTH-1:0]   line_above,
  output logic [LANES*PIXEL_WIDTH-1:0]   line_above_two
);

  // bank_select names the bank that holds the line two above: it is read and overwritten with the current line
  // in the same access, since the macro returns the old word on a write
  logic [LANES*PIXEL_WIDTH-1:0] read_data [2];
  logic [LANES*PIXEL_WIDTH-1:0] held_data [2];
  logic                         fresh, fresh_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      fresh_select <= 1'b0;
    end else begin
      fresh <= access;
      if (access) fresh_select <= bank_select;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      logic [WORD_BITS-1:0] word_in, word_out;

      assign word_in = WORD_BITS'(pixels[lane*PIXEL_WIDTH +: PIXEL_WIDTH]);
      assign read_data[bank][lane*PIXEL_WIDTH +: PIXEL_WIDTH] = word_out[PIXEL_WIDTH-1:0];

      if (LINE_WORDS == 256 && WORD_BITS == 32) begin : gen_256x32
        fakeram7_256x32 u_ram (
          .clk(clk), .ce_in(access), .we_in(access && bank_select == bank),
          .addr_in(address), .wd_in(word_in), .rd_out(word_out)
        );
      end else begin : gen_64x21
        fakeram7_64x21 u_ram (
          .clk(clk), .ce_in(access), .we_in(access && bank_select == bank),
          .addr_in(address), .wd_in(word_in), .rd_out(word_out)
        );
      end
    end

    // the macro output is valid only in the cycle after an access, so it is held for stalls
    always_ff @(posedge clk) begin
      if (fresh) held_data[bank] <= read_data[bank];
    end
  end

  logic [LANES*PIXEL_WIDTH-1:0] current [2];

  assign current[0] = fresh ? read_data[0] : held_data[0];
  assign current[1] = fresh ? read_data[1] : held_data[1];
  assign line_above_two = fresh_select ? current[1] : current[0];
  assign line_above = fresh_select ? current[0] : current[1];

endmodule
