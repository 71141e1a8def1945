module horizontal_filter #(
  parameter int LANES = 1,
  parameter int CHANNELS = 1,
  parameter int PIXEL_BITS = 8,
  parameter int TAP_BITS = 3,
  localparam int PIXEL_WIDTH = CHANNELS * PIXEL_BITS,
  localparam int BEAT_BITS = LANES * PIXEL_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       enable,
  input  logic [2:0]                 shift,
  input  logic signed [TAP_BITS-1:0] taps [3],

  input  logic                       in_valid,
  input  logic                       in_frame_start,
  input  logic                       in_line_end,
  input  logic [BEAT_BITS-1:0]       in_pixels,

  output logic                       out_valid,
  output logic                       out_frame_start,
  output logic                       out_line_end,
  output logic [BEAT_BITS-1:0]       out_pixels
);

  localparam int WINDOW_WIDTH = LANES + 2;
  localparam int SUM_BITS = PIXEL_BITS + TAP_BITS + 3;

  // line position from the markers
  logic line_open, line_start;

  assign line_start = in_frame_start || !line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) line_open <= 1'b0;
    else if (advance && in_valid) line_open <= !in_line_end;
  end

  // stage q: the beat and the two pixels before it
  logic [PIXEL_WIDTH-1:0] window [WINDOW_WIDTH];
  logic                   q_valid, q_frame_start, q_line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) q_valid <= 1'b0;
    else if (advance) q_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      q_frame_start <= in_frame_start;
      q_line_end <= in_line_end;
      window[0] <= line_start ? '0 : window[WINDOW_WIDTH-2];
      window[1] <= line_start ? '0 : window[WINDOW_WIDTH-1];
      for (int lane = 0; lane < LANES; lane++)
        window[lane+2] <= in_pixels[lane*PIXEL_WIDTH +: PIXEL_WIDTH];
    end
  end

  // stage h: three-tap sums, or the newest pixel in bypass
  logic                       h_valid, h_frame_start, h_line_end;
  logic signed [SUM_BITS-1:0] h_sum [LANES][CHANNELS];

  always_ff @(posedge clk) begin
    if (!rst_n) h_valid <= 1'b0;
    else if (advance) h_valid <= q_valid;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
      logic signed [SUM_BITS-1:0] sum;

      always_comb begin
        sum = '0;
        for (int column = 0; column < 3; column++)
          sum += SUM_BITS'($signed({1'b0, window[lane+column][channel*PIXEL_BITS +: PIXEL_BITS]})
                           * taps[column]);
      end

      always_ff @(posedge clk) begin
        if (advance && q_valid)
          h_sum[lane][channel] <= enable ? sum
                                  : SUM_BITS'(window[lane+2][channel*PIXEL_BITS +: PIXEL_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && q_valid) begin
      h_frame_start <= q_frame_start;
      h_line_end <= q_line_end;
    end
  end

  // scale and clamp
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic signed [SUM_BITS-1:0] scaled;
        logic [PIXEL_BITS-1:0]      value;

        scaled = enable ? h_sum[lane][channel] >>> shift : h_sum[lane][channel];
        if (scaled < 0) value = '0;
        else if (scaled > SUM_BITS'({PIXEL_BITS{1'b1}})) value = '1;
        else value = scaled[PIXEL_BITS-1:0];
        out_pixels[(lane*CHANNELS + channel)*PIXEL_BITS +: PIXEL_BITS] = value;
      end
    end
  end

  assign out_valid = h_valid;
  assign out_frame_start = h_frame_start;
  assign out_line_end = h_line_end;

endmodule
