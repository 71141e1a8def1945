module image_pipeline
  import image_pipeline_config::*;
#(
  parameter int LANES_P = LANES,
  parameter int CHANNELS_P = CHANNELS,
  parameter int PIXEL_BITS_P = PIXEL_BITS,
  parameter int COEF_BITS_P = COEF_BITS,
  parameter int LINE_WORDS_P = LINE_WORDS,
  parameter int WORD_BITS_P = WORD_BITS,
  parameter int FIFO_DEPTH_P = FIFO_DEPTH,
  parameter int HTAP_BITS = 3,
  localparam int PIXEL_WIDTH = CHANNELS_P * PIXEL_BITS_P,
  localparam int BEAT_BITS = LANES_P * PIXEL_WIDTH
) (
  input  logic                 sensor_clk,
  input  logic                 sensor_rst_n,
  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [BEAT_BITS-1:0] pix_data,
  input  logic                 pix_frame_start,
  input  logic                 pix_line_end,

  input  logic                 proc_clk,
  input  logic                 proc_rst_n,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_frame_start,
  output logic                 out_line_end,

  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_valid,
  output logic                 reg_ready,
  input  logic                 reg_write,
  input  logic [3:0]           reg_addr,
  input  logic [15:0]          reg_wdata,
  output logic                 reg_resp_valid,
  output logic [15:0]          reg_rdata
);

  localparam int ADDR_BITS = $clog2(LINE_WORDS_P);
  localparam int PRODUCT_BITS = PIXEL_BITS_P + COEF_BITS_P + 1;
  localparam int SUM_BITS = PRODUCT_BITS + 4;
  localparam int WINDOW_WIDTH = LANES_P + 2;

  // resets: each domain's reset reaches its logic only at a clock edge (reset_synchronizer). A
  // crossing's sides are reset together: the sensor side and the bus side are also cleared by the
  // processing reset, and their own resets reach the processing side through the crossings' flags
  logic sensor_side_rst_n, proc_core_rst_n, reg_side_rst_n;

  reset_synchronizer u_sensor_side_reset (
    .clk(sensor_clk), .async_rst_n(sensor_rst_n && proc_rst_n), .rst_n(sensor_side_rst_n)
  );
  reset_synchronizer u_proc_reset (
    .clk(proc_clk), .async_rst_n(proc_rst_n), .rst_n(proc_core_rst_n)
  );
  reset_synchronizer u_reg_side_reset (
    .clk(reg_clk), .async_rst_n(reg_rst_n && proc_rst_n), .rst_n(reg_side_rst_n)
  );

  // pixel crossing
  logic                 fifo_valid, fifo_take, stream_flush;
  logic [BEAT_BITS+1:0] fifo_data;

  async_fifo #(.WIDTH(BEAT_BITS + 2), .DEPTH(FIFO_DEPTH_P)) u_pixel_fifo (
    .write_clk(sensor_clk), .write_rst_n(sensor_side_rst_n),
    .write_valid(pix_valid), .write_ready(pix_ready),
    .write_data({pix_frame_start, pix_line_end, pix_data}),
    .read_clk(proc_clk), .read_rst_n(proc_core_rst_n), .read_flush(stream_flush),
    .read_valid(fifo_valid), .read_take(fifo_take), .read_data(fifo_data)
  );

  // register crossing and register file
  logic        bus_access, bus_write;
  logic [3:0]  bus_addr;
  logic [15:0] bus_wdata, bus_rdata;

  register_crossing #(.ADDR_BITS(4), .DATA_BITS(16)) u_register_crossing (
    .reg_clk(reg_clk), .reg_side_rst_n(reg_side_rst_n),
    .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_resp_valid(reg_resp_valid), .reg_rdata(reg_rdata),
    .proc_clk(proc_clk), .proc_side_rst_n(proc_core_rst_n),
    .access(bus_access), .access_write(bus_write), .access_addr(bus_addr),
    .access_wdata(bus_wdata), .access_rdata(bus_rdata)
  );

  logic                          filter_enable, threshold_enable, line_overflow;
  logic [3:0]                    shift;
  logic [PIXEL_BITS_P-1:0]       threshold;
  logic [7:0]                    frame_count;
  logic signed [COEF_BITS_P-1:0] coef [9];
  logic                          overflow_seen, frame_seen;
  logic                          hfilter_enable;
  logic [2:0]                    hshift;
  logic signed [HTAP_BITS-1:0]   htap [3];

  always_comb begin
    bus_rdata = '0;
    if (bus_addr == 4'h0) bus_rdata = {8'h00, shift, 2'b00, threshold_enable, filter_enable};
    if (bus_addr == 4'h1) bus_rdata = 16'(threshold);
    if (bus_addr == 4'h2) bus_rdata = {frame_count, 7'h00, line_overflow};
    for (int tap = 0; tap < 9; tap++)
      if (bus_addr == 4'(tap + 3)) bus_rdata = 16'(coef[tap]);
    if (bus_addr == 4'hC) bus_rdata = {9'h000, hshift, 3'b000, hfilter_enable};
    if (bus_addr == 4'hD)
      for (int tap = 0; tap < 3; tap++) bus_rdata[4*tap +: HTAP_BITS] = htap[tap];
  end

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) begin
      filter_enable <= 1'b0;
      threshold_enable <= 1'b0;
      shift <= '0;
      threshold <= '0;
      line_overflow <= 1'b0;
      frame_count <= '0;
      for (int tap = 0; tap < 9; tap++) coef[tap] <= '0;
      hfilter_enable <= 1'b0;
      hshift <= '0;
      for (int tap = 0; tap < 3; tap++) htap[tap] <= '0;
    end else begin
      if (overflow_seen) line_overflow <= 1'b1;
      if (frame_seen) frame_count <= frame_count + 1'b1;
      if (bus_access && bus_write) begin
        if (bus_addr == 4'h0) begin
          filter_enable <= bus_wdata[0];
          threshold_enable <= bus_wdata[1];
          shift <= bus_wdata[7:4];
        end
        if (bus_addr == 4'h1) threshold <= bus_wdata[PIXEL_BITS_P-1:0];
        if (bus_addr == 4'h2) line_overflow <= 1'b0;
        for (int tap = 0; tap < 9; tap++)
          if (bus_addr == 4'(tap + 3)) coef[tap] <= bus_wdata[COEF_BITS_P-1:0];
        if (bus_addr == 4'hC) begin
          hfilter_enable <= bus_wdata[0];
          hshift <= bus_wdata[6:4];
        end
        if (bus_addr == 4'hD) begin
          htap[0] <= bus_wdata[HTAP_BITS-1:0];
          htap[1] <= bus_wdata[4 +: HTAP_BITS];
          htap[2] <= bus_wdata[8 +: HTAP_BITS];
        end
      end
    end
  end

  // stream position: cleared while the fifo flushes, so a sensor reset drops the frame in progress
  logic                 advance, take_beat, keep_beat;
  logic                 in_frame, bank_select;
  logic [1:0]           lines_seen;
  logic [ADDR_BITS-1:0] beat_column;
  logic                 beat_frame_start, beat_line_end;
  logic [BEAT_BITS-1:0] beat_pixels;

  assign {beat_frame_start, beat_line_end, beat_pixels} = fifo_data;
  assign take_beat = advance && fifo_valid;
  assign keep_beat = take_beat && (in_frame || beat_frame_start);
  assign fifo_take = advance;
  assign frame_seen = keep_beat && beat_frame_start;
  assign overflow_seen = keep_beat && !beat_line_end && access_column == ADDR_BITS'(LINE_WORDS_P - 1);

  logic [ADDR_BITS-1:0] access_column;
  logic [1:0]           access_lines;
  logic                 access_bank;

  always_comb begin
    access_column = beat_frame_start ? '0 : beat_column;
    access_lines = beat_frame_start ? 2'd0 : lines_seen;
    access_bank = bank_select;
  end

  always_ff @(posedge proc_clk) begin
    if (stream_flush) begin
      in_frame <= 1'b0;
      bank_select <= 1'b0;
      lines_seen <= '0;
      beat_column <= '0;
    end else if (keep_beat) begin
      in_frame <= 1'b1;
      if (beat_line_end) begin
        beat_column <= '0;
        bank_select <= !bank_select;
        lines_seen <= access_lines == 2'd2 ? 2'd2 : access_lines + 1'b1;
      end else begin
        beat_column <= access_column + 1'b1;
        lines_seen <= access_lines;
      end
    end
  end

  // stage a: line buffer access
  logic [BEAT_BITS-1:0] line_above, line_above_two;

  line_buffer #(
    .LANES(LANES_P), .PIXEL_WIDTH(PIXEL_WIDTH), .LINE_WORDS(LINE_WORDS_P), .WORD_BITS(WORD_BITS_P)
  ) u_line_buffer (
    .clk(proc_clk), .rst_n(proc_core_rst_n), .access(keep_beat), .address(access_column),
    .bank_select(access_bank), .pixels(beat_pixels),
    .line_above(line_above), .line_above_two(line_above_two)
  );

  logic                 a_valid, a_frame_start, a_line_end, a_line_start;
  logic [1:0]           a_lines;
  logic [BEAT_BITS-1:0] a_pixels;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) a_valid <= 1'b0;
    else if (advance) a_valid <= keep_beat;
  end

  always_ff @(posedge proc_clk) begin
    if (advance && keep_beat) begin
      a_frame_start <= beat_frame_start;
      a_line_end <= beat_line_end;
      a_line_start <= access_column == '0;
      a_lines <= access_lines;
      a_pixels <= beat_pixels;
    end
  end

  // stage w: window of three lines, each the beat and the two pixels before it
  logic [PIXEL_WIDTH-1:0] window [3][WINDOW_WIDTH];
  logic                   w_valid, w_frame_start, w_line_end;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) w_valid <= 1'b0;
    else if (advance) w_valid <= a_valid;
  end

  always_ff @(posedge proc_clk) begin
    if (advance && a_valid) begin
      w_frame_start <= a_frame_start;
      w_line_end <= a_line_end;
      for (int row = 0; row < 3; row++) begin
        window[row][0] <= a_line_start ? '0 : window[row][WINDOW_WIDTH-2];
        window[row][1] <= a_line_start ? '0 : window[row][WINDOW_WIDTH-1];
      end
      for (int lane = 0; lane < LANES_P; lane++) begin
        window[0][lane+2] <= a_lines == 2'd2 ? line_above_two[lane*PIXEL_WIDTH +: PIXEL_WIDTH] : '0;
        window[1][lane+2] <= a_lines != 2'd0 ? line_above[lane*PIXEL_WIDTH +: PIXEL_WIDTH] : '0;
        window[2][lane+2] <= a_pixels[lane*PIXEL_WIDTH +: PIXEL_WIDTH];
      end
    end
  end

  // stage s: products and their sum; the bypass passes the newest pixel
  logic                       s_valid, s_frame_start, s_line_end;
  logic signed [SUM_BITS-1:0] s_sum [LANES_P][CHANNELS_P];

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) s_valid <= 1'b0;
    else if (advance) s_valid <= w_valid;
  end

  for (genvar lane = 0; lane < LANES_P; lane++) begin : gen_lane
    for (genvar channel = 0; channel < CHANNELS_P; channel++) begin : gen_channel
      logic signed [SUM_BITS-1:0] sum;

      always_comb begin
        sum = '0;
        for (int row = 0; row < 3; row++)
          for (int column = 0; column < 3; column++)
            sum += SUM_BITS'($signed({1'b0, window[row][lane+column][channel*PIXEL_BITS_P +: PIXEL_BITS_P]})
                             * coef[3*row + column]);
      end

      always_ff @(posedge proc_clk) begin
        if (advance && w_valid)
          s_sum[lane][channel] <= filter_enable ? sum
                                  : SUM_BITS'(window[2][lane+2][channel*PIXEL_BITS_P +: PIXEL_BITS_P]);
      end
    end
  end

  always_ff @(posedge proc_clk) begin
    if (advance && w_valid) begin
      s_frame_start <= w_frame_start;
      s_line_end <= w_line_end;
    end
  end

  // window scale and clamp
  logic [BEAT_BITS-1:0] window_result;

  always_comb begin
    for (int lane = 0; lane < LANES_P; lane++) begin
      for (int channel = 0; channel < CHANNELS_P; channel++) begin
        logic signed [SUM_BITS-1:0] scaled;
        logic [PIXEL_BITS_P-1:0]    value;

        scaled = filter_enable ? s_sum[lane][channel] >>> shift : s_sum[lane][channel];
        if (scaled < 0) value = '0;
        else if (scaled > SUM_BITS'({PIXEL_BITS_P{1'b1}})) value = '1;
        else value = scaled[PIXEL_BITS_P-1:0];
        window_result[(lane*CHANNELS_P + channel)*PIXEL_BITS_P +: PIXEL_BITS_P] = value;
      end
    end
  end

  // stages q and h: horizontal filter
  logic                 h_valid, h_frame_start, h_line_end;
  logic [BEAT_BITS-1:0] h_pixels;

  horizontal_filter #(
    .LANES(LANES_P), .CHANNELS(CHANNELS_P), .PIXEL_BITS(PIXEL_BITS_P), .TAP_BITS(HTAP_BITS)
  ) u_horizontal_filter (
    .clk(proc_clk), .rst_n(proc_core_rst_n), .advance(advance),
    .enable(hfilter_enable), .shift(hshift), .taps(htap),
    .in_valid(s_valid), .in_frame_start(s_frame_start), .in_line_end(s_line_end), .in_pixels(window_result),
    .out_valid(h_valid), .out_frame_start(h_frame_start), .out_line_end(h_line_end), .out_pixels(h_pixels)
  );

  // stage o: threshold into the output register
  logic [BEAT_BITS-1:0] result;

  always_comb begin
    for (int pixel = 0; pixel < LANES_P*CHANNELS_P; pixel++) begin
      logic [PIXEL_BITS_P-1:0] value;

      value = h_pixels[pixel*PIXEL_BITS_P +: PIXEL_BITS_P];
      if (threshold_enable) value = value >= threshold ? '1 : '0;
      result[pixel*PIXEL_BITS_P +: PIXEL_BITS_P] = value;
    end
  end

  assign advance = !out_valid || out_ready;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) out_valid <= 1'b0;
    else if (advance) out_valid <= h_valid;
  end

  always_ff @(posedge proc_clk) begin
    if (advance && h_valid) begin
      out_data <= result;
      out_frame_start <= h_frame_start;
      out_line_end <= h_line_end;
    end
  end

endmodule
