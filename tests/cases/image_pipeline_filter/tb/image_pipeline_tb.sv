module image_pipeline_tb;
  import image_pipeline_config::*;

  localparam int PIXEL_WIDTH = CHANNELS * PIXEL_BITS;
  localparam int BEAT_BITS = LANES * PIXEL_WIDTH;
  localparam int LINE_BEATS = 8;
  localparam int FRAME_LINES = 6;
  localparam int PIXEL_MAX = (1 << PIXEL_BITS) - 1;
  localparam int TAP_BITS = 3;

  // clocks: the processing period comes from +period_ns, the others are the specification's
  real proc_period_ns = 1.36;
  real sensor_period_ns = 1.25;
  real reg_period_ns = 2.5;

  logic sensor_clk = 1'b0, proc_clk = 1'b0, reg_clk = 1'b0;
  logic sensor_rst_n = 1'b0, proc_rst_n = 1'b0, reg_rst_n = 1'b0;

  logic                 pix_valid = 1'b0, pix_ready, pix_frame_start = 1'b0, pix_line_end = 1'b0;
  logic [BEAT_BITS-1:0] pix_data = '0;
  logic                 out_valid, out_ready = 1'b0, out_frame_start, out_line_end;
  logic [BEAT_BITS-1:0] out_data;
  logic                 reg_valid = 1'b0, reg_ready, reg_write = 1'b0, reg_resp_valid;
  logic [3:0]           reg_addr = '0;
  logic [15:0]          reg_wdata = '0, reg_rdata;

  image_pipeline dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", proc_period_ns));
    forever #(proc_period_ns / 2.0) proc_clk = !proc_clk;
  end
  initial forever #(sensor_period_ns / 2.0) sensor_clk = !sensor_clk;
  initial forever #(reg_period_ns / 2.0) reg_clk = !reg_clk;

  // reference model of the register file
  logic       filter_enable = 1'b0, threshold_enable = 1'b0, line_overflow = 1'b0;
  logic [3:0] shift = '0;
  int         threshold = 0;
  int         coef [9] = '{default: 0};
  logic       hfilter_enable = 1'b0;
  int         hshift = 0;
  int         htap [3] = '{default: 0};
  int         errors = 0;

  task automatic fail(string what);
    errors++;
    $display("%0t: error: %s", $time, what);
  endtask

  function automatic int sign_extend(int value, int bits);
    return (value & (1 << (bits - 1))) != 0 ? value - (1 << bits) : value;
  endfunction

  function automatic int tap_field(int tap);
    return tap & ((1 << TAP_BITS) - 1);
  endfunction

  function automatic int model_read(int address);
    if (address == 0) return {shift, 2'b00, threshold_enable, filter_enable};
    if (address == 1) return threshold;
    if (address >= 3 && address <= 11) return coef[address - 3] & 16'hffff;
    if (address == 12) return (hshift << 4) | int'(hfilter_enable);
    if (address == 13) return (tap_field(htap[2]) << 8) | (tap_field(htap[1]) << 4) | tap_field(htap[0]);
    return 0;
  endfunction

  function automatic void model_write(int address, int data);
    if (address == 0) begin
      filter_enable = data[0];
      threshold_enable = data[1];
      shift = data[7:4];
    end
    if (address == 1) threshold = data & PIXEL_MAX;
    if (address == 2) line_overflow = 1'b0;
    if (address >= 3 && address <= 11) coef[address - 3] = sign_extend(data & ((1 << COEF_BITS) - 1), COEF_BITS);
    if (address == 12) begin
      hfilter_enable = data[0];
      hshift = (data >> 4) & 7;
    end
    if (address == 13)
      for (int tap = 0; tap < 3; tap++) htap[tap] = sign_extend((data >> (4 * tap)) & 7, TAP_BITS);
  endfunction

  function automatic void model_reset_registers();
    filter_enable = 1'b0;
    threshold_enable = 1'b0;
    shift = '0;
    threshold = 0;
    line_overflow = 1'b0;
    foreach (coef[tap]) coef[tap] = 0;
    hfilter_enable = 1'b0;
    hshift = 0;
    foreach (htap[tap]) htap[tap] = 0;
  endfunction

  // register port; an access abandoned by a reset never responds
  int   register_epoch = 0;
  logic register_busy = 1'b0;

  task automatic register_access(input logic write, input int address, input int data, output int rdata,
                                 output logic done);
    int epoch = register_epoch;
    done = 1'b0;
    register_busy = 1'b1;
    #0.01;
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = 4'(address);
    reg_wdata = 16'(data);
    do @(posedge reg_clk); while (!(reg_ready && reg_rst_n && proc_rst_n) && epoch == register_epoch);
    #0.01;
    reg_valid = 1'b0;
    if (epoch != register_epoch) begin
      register_busy = 1'b0;
      return;
    end
    do @(posedge reg_clk); while (!reg_resp_valid && epoch == register_epoch);
    if (epoch == register_epoch) begin
      rdata = reg_rdata;
      done = 1'b1;
      if (write) model_write(address, data);
    end
    register_busy = 1'b0;
  endtask

  task automatic register_write(int address, int data);
    int   rdata;
    logic done;
    register_access(1'b1, address, data, rdata, done);
    if (!done) fail($sformatf("write of register %0d abandoned", address));
  endtask

  task automatic register_check(int address);
    int   rdata;
    logic done;
    register_access(1'b0, address, 0, rdata, done);
    if (!done) fail($sformatf("read of register %0d abandoned", address));
    else if (rdata != model_read(address))
      fail($sformatf("register %0d reads %h, expected %h", address, rdata, model_read(address)));
  endtask

  task automatic check_registers();
    for (int address = 0; address < 16; address++)
      if (address != 2) register_check(address);
  endtask

  task automatic write_taps(int tap0, int tap1, int tap2);
    register_write(13, (tap_field(tap2) << 8) | (tap_field(tap1) << 4) | tap_field(tap0));
  endtask

  // variants 2 and 6 leave the stage off with its shift and taps set
  task automatic program_stage(int variant);
    int shifts [10] = '{2, 0, 5, 1, 3, 4, 7, 5, 6, 7};
    int stage_shift = variant < 10 ? shifts[variant] : variant % 8;
    int taps [3];
    logic negative = 1'b0;

    for (int tap = 0; tap < 3; tap++) begin
      taps[tap] = int'($urandom_range(7)) - 4;
      if (taps[tap] < 0) negative = 1'b1;
    end
    if (!negative) taps[$urandom_range(2)] = -1 - int'($urandom_range(3));
    case (variant)
      0: taps = '{1, 2, 1};
      1: taps = '{-1, 0, 1};
      5: taps = '{3, -4, 3};
      6: taps = '{-4, -4, -4};
      7: taps = '{3, 3, 3};
      14: begin
        taps = '{1, -2, 3};
        stage_shift = 1;
      end
      default: ;
    endcase

    write_taps(taps[0], taps[1], taps[2]);
    register_write(12, (stage_shift << 4) | int'(variant != 2 && variant != 6));
  endtask

  task automatic program_filter(int variant);
    register_write(0, {8'h00, 4'(variant == 0 ? 3 : 2), 2'b00, variant % 4 == 3, variant % 5 != 4});
    register_write(1, $urandom_range(PIXEL_MAX));
    for (int tap = 0; tap < 9; tap++)
      register_write(tap + 3, variant == 0 ? (tap == 4 ? 4 : tap % 2) : $urandom_range(15) - 8);
    program_stage(variant);
    check_registers();
  endtask

  // reference model of the pipeline: the window's newest pixel is the one that enters
  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic                 frame_start, line_end, frame_end;
    logic                 optional;
    int                   index, epoch;
  } beat_t;

  beat_t expected [$];
  int    stream_epoch = 0;
  logic  resync = 1'b0;
  int    image [FRAME_LINES][LINE_BEATS * LANES][CHANNELS];
  int    windowed [FRAME_LINES][LINE_BEATS * LANES][CHANNELS];
  int    frames_started = 0, frames_finished = 0, beats_checked = 0, beats_sent = 0;

  function automatic int window_pixel(int line, int column, int channel);
    return line < 0 || column < 0 ? 0 : image[line][column][channel];
  endfunction

  function automatic int clamp(int value);
    return value < 0 ? 0 : value > PIXEL_MAX ? PIXEL_MAX : value;
  endfunction

  function automatic void model_beat(int line, int beat, logic [BEAT_BITS-1:0] data, logic line_end);
    beat_t result;
    for (int lane = 0; lane < LANES; lane++)
      for (int channel = 0; channel < CHANNELS; channel++)
        image[line][beat * LANES + lane][channel] =
          data[(lane * CHANNELS + channel) * PIXEL_BITS +: PIXEL_BITS];

    // window stage
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int column = beat * LANES + lane;
        int value = image[line][column][channel];
        if (filter_enable) begin
          int sum = 0;
          for (int row = 0; row < 3; row++)
            for (int tap = 0; tap < 3; tap++)
              sum += coef[3 * row + tap] * window_pixel(line - 2 + row, column - 2 + tap, channel);
          value = sum >>> shift;
        end
        windowed[line][column][channel] = clamp(value);
      end
    end

    // horizontal stage and threshold
    result.data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int column = beat * LANES + lane;
        int value = windowed[line][column][channel];
        if (hfilter_enable) begin
          int sum = 0;
          for (int tap = 0; tap < 3; tap++)
            if (column - 2 + tap >= 0) sum += htap[tap] * windowed[line][column - 2 + tap][channel];
          value = clamp(sum >>> hshift);
        end
        if (threshold_enable) value = value >= threshold ? PIXEL_MAX : 0;
        result.data[(lane * CHANNELS + channel) * PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'(value);
      end
    end
    result.frame_start = line == 0 && beat == 0;
    result.line_end = line_end;
    result.frame_end = line_end && line == FRAME_LINES - 1;
    result.epoch = stream_epoch;
    result.optional = !(sensor_rst_n && proc_rst_n);
    result.index = beats_sent;
    expected.push_back(result);
  endfunction

  // sensor: frames with random gaps; a reset leaves the frame's rest to be sent and dropped
  int   busy_percent = 80;

  task automatic send_frame();
    frames_started++;
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        logic [BEAT_BITS-1:0] data;
        for (int bit_index = 0; bit_index < BEAT_BITS; bit_index++) data[bit_index] = 1'($urandom);
        while ($urandom_range(99) >= busy_percent) @(posedge sensor_clk);
        #0.01;
        pix_valid = 1'b1;
        pix_data = data;
        pix_frame_start = line == 0 && beat == 0;
        pix_line_end = beat == LINE_BEATS - 1;
        do @(posedge sensor_clk); while (!pix_ready);
        model_beat(line, beat, data, beat == LINE_BEATS - 1);
        beats_sent++;
        #0.01;
        pix_valid = 1'b0;
      end
    end
  endtask

  // with a resync pending, the rest of the queue is never sent
  task automatic wait_drained();
    while ((expected.size() != 0 && !resync) || register_busy) @(posedge proc_clk);
    repeat (40) @(posedge proc_clk);
  endtask

  // output stalls: independent cycles, bursts of up to stall_burst cycles, or every other cycle
  typedef enum {STALL_RANDOM, STALL_BURST, STALL_ALTERNATE} stall_t;

  stall_t stall_mode = STALL_RANDOM;
  int     ready_percent = 90;
  int     stall_burst = 0;
  int     stall_left = 0;

  always @(posedge proc_clk) begin
    if (stall_mode == STALL_ALTERNATE) begin
      out_ready <= !out_ready;
    end else if (stall_left > 0) begin
      out_ready <= 1'b0;
      stall_left--;
    end else if ($urandom_range(99) >= ready_percent) begin
      out_ready <= 1'b0;
      if (stall_mode == STALL_BURST) stall_left = $urandom_range(stall_burst);
    end else begin
      out_ready <= 1'b1;
    end
  end

  // which sensor transfers the fifo's read side took, by their order; a flush drops the rest
  int   fifo_entries [$];
  int   fifo_writes = 0;
  logic read_taken [int];

  // the probes need the RTL's hierarchy, so only the RTL runs define BENCH_PROBES; without them a beat taken
  // in a reset's first edges is expected never to come out, and the workload run has no reset in traffic
`ifdef BENCH_PROBES
  always @(posedge sensor_clk)
    if (dut.u_pixel_fifo.write_valid && dut.u_pixel_fifo.write_ready) fifo_entries.push_back(fifo_writes++);
  always @(posedge proc_clk) begin
    if (dut.u_pixel_fifo.read_flush) fifo_entries.delete();
    else if (dut.take_beat && fifo_entries.size() != 0) read_taken[fifo_entries.pop_front()] = 1'b1;
  end
`endif

  // output checker; after a stream reset the tail of the broken frame is skipped
  always @(posedge proc_clk) begin
    if (out_valid && out_ready) begin
      beat_t want;
      // a beat taken after a reset fell but before it reached the sensor side comes out only if the
      // fifo's read side took it before flushing
      while (expected.size() != 0 && expected[0].optional && !read_taken.exists(expected[0].index))
        void'(expected.pop_front());
      if (resync && out_frame_start && !(expected.size() != 0 && expected[0].epoch != stream_epoch
                                         && expected[0].frame_start && read_taken.exists(expected[0].index))) begin
        // a frame start taken before the reset reached the fifo's read side can still come out; any other
        // is the first frame after the release
        while (expected.size() != 0 && !(expected[0].frame_start && expected[0].epoch == stream_epoch))
          void'(expected.pop_front());
        resync = 1'b0;
      end
      if (expected.size() == 0) begin
        fail("output beat with none expected");
      end else begin
        want = expected.pop_front();
        if (want.data != out_data || want.frame_start != out_frame_start || want.line_end != out_line_end)
          fail($sformatf("output %h %b%b, expected %h %b%b", out_data, out_frame_start, out_line_end,
                         want.data, want.frame_start, want.line_end));
        beats_checked++;
        if (want.frame_end) frames_finished++;
      end
    end
  end

  // no port takes a transfer while the logic behind it is in reset: a reset reaches a domain's ports
  // within three edges of its clock, and out_valid, a register, one edge later
  int sensor_edges_in_reset = 0, reg_edges_in_reset = 0, proc_edges_in_reset = 0;

  always @(posedge sensor_clk) begin
    if (pix_ready && sensor_edges_in_reset >= 3) fail("pix_ready high in reset");
    sensor_edges_in_reset = sensor_rst_n && proc_rst_n ? 0 : sensor_edges_in_reset + 1;
  end
  always @(posedge reg_clk) begin
    if (reg_ready && reg_edges_in_reset >= 3) fail("reg_ready high in reset");
    reg_edges_in_reset = reg_rst_n && proc_rst_n ? 0 : reg_edges_in_reset + 1;
  end
  always @(posedge proc_clk) begin
    if (out_valid && proc_edges_in_reset >= 4) fail("out_valid high in reset");
    proc_edges_in_reset = proc_rst_n ? 0 : proc_edges_in_reset + 1;
  end

  // resets in mid-traffic, then an access in the first cycle after each ends
  task automatic reset_sensor();
    @(posedge sensor_clk);
    #(sensor_period_ns * 0.3) sensor_rst_n = 1'b0;
    resync = 1'b1;
    repeat (5) @(posedge sensor_clk);
    #(sensor_period_ns * 0.3) sensor_rst_n = 1'b1;
    stream_epoch++;
  endtask

  task automatic reset_proc();
    @(posedge proc_clk);
    #(proc_period_ns * 0.3) proc_rst_n = 1'b0;
    resync = 1'b1;
    register_epoch++;
    model_reset_registers();
    repeat (5) @(posedge proc_clk);
    #(proc_period_ns * 0.3) proc_rst_n = 1'b1;
    stream_epoch++;
    expected.delete();
  endtask

  task automatic reset_reg();
    @(posedge reg_clk);
    #(reg_period_ns * 0.3) reg_rst_n = 1'b0;
    register_epoch++;
    repeat (5) @(posedge reg_clk);
    #(reg_period_ns * 0.3) reg_rst_n = 1'b1;
  endtask

  logic polling = 1'b0;

  task automatic poll_status();
    int   rdata;
    logic done;
    while (polling) begin
      register_access(1'b0, 2, 0, rdata, done);
      if (done && (rdata[15:8] > frames_started % 256 || rdata[15:8] + 1 < frames_finished % 256))
        fail($sformatf("frame count %0d outside %0d..%0d", rdata[15:8], frames_finished, frames_started));
      repeat ($urandom_range(6)) @(posedge reg_clk);
    end
  endtask

  string test = "workload";

  initial begin
    void'($value$plusargs("test=%s", test));
    #(reg_period_ns * 4.3);
    sensor_rst_n = 1'b1;
    proc_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    for (int address = 0; address < 16; address++) register_check(address);

    if (test == "workload") begin
      for (int frame = 0; frame < 10; frame++) begin
        program_filter(frame);
        send_frame();
        wait_drained();
      end
      register_write(0, 16'h0000);
      send_frame();
      wait_drained();
      register_write(12, 16'h0000);
      send_frame();
      wait_drained();
    end else if (test == "sensor_reset" || test == "proc_reset") begin
      program_filter(1);
      send_frame();
      fork
        send_frame();
        begin
          wait (beats_sent > LINE_BEATS * (FRAME_LINES + 2) + 3);
          if (test == "sensor_reset") reset_sensor();
          else reset_proc();
        end
      join
      wait_drained();
      if (test == "proc_reset") program_filter(8);
      for (int frame = 0; frame < 2; frame++) send_frame();
      wait_drained();
    end else if (test == "sensor_reset_access" || test == "proc_reset_access") begin
      // the reset comes while the sensor offers a beat, which is held into the first cycle after it
      program_filter(3);
      send_frame();
      wait_drained();
      fork
        begin
          wait (pix_valid);
          if (test == "sensor_reset_access") reset_sensor();
          else reset_proc();
        end
        begin
          send_frame();
          send_frame();
        end
        begin
          // a write offered through the processing reset is taken once both sides are out of it
          int   rdata;
          logic done;
          if (test == "proc_reset_access") begin
            @(negedge proc_rst_n);
            #0.001;
            register_access(1'b1, 13, 16'h0263, rdata, done);
            if (!done) fail("write offered through the reset was lost");
          end
        end
      join
      wait_drained();
      check_registers();
      if (test == "proc_reset_access") register_write(12, 16'h0021);
      send_frame();
      wait_drained();
    end else if (test == "reg_reset") begin
      program_filter(4);
      fork
        begin
          send_frame();
          send_frame();
        end
        begin
          polling = 1'b1;
          poll_status();
        end
        begin
          wait (beats_sent > LINE_BEATS * (FRAME_LINES + 3) + 5);
          reset_reg();
          polling = 1'b0;
        end
      join
      // first cycle after the reset: the access waits for the synchronized reset, then completes
      register_check(13);
      wait_drained();
      program_filter(5);
      send_frame();
      wait_drained();
    end else if (test == "reg_reset_access") begin
      program_filter(8);
      send_frame();
      fork
        reset_reg();
        begin
          // a write offered through the reset, taken only once both sides are out of it
          int   rdata;
          logic done;
          @(negedge reg_rst_n);
          #0.001;
          register_access(1'b1, 1, 77, rdata, done);
          if (!done) fail("write offered through the reset was lost");
        end
      join
      register_check(1);
      register_write(1, 78);
      register_check(1);
      send_frame();
      wait_drained();
    end else if (test == "registers") begin
      // unused bits are written as ones and must read back as zero
      for (int value = 0; value < 16; value++) begin
        register_write(12, 16'hff8e | ((value % 8) << 4) | (value / 8));
        register_check(12);
      end
      for (int value = 0; value < 8; value++) begin
        register_write(13, 16'hf888 | (((value + 5) % 8) << 8) | (((value + 3) % 8) << 4) | value);
        register_check(13);
      end

      // no other address reaches the stage's registers, and theirs reach no other
      program_filter(9);
      for (int address = 0; address < 16; address++)
        if (address != 12 && address != 13) register_write(address, $urandom_range(16'hffff));
      check_registers();
      program_stage(5);
      check_registers();
      send_frame();
      wait_drained();
    end else if (test == "stall") begin
      stall_mode = STALL_RANDOM;
      ready_percent = 30;
      busy_percent = 100;
      program_filter(14);
      send_frame();
      send_frame();
      wait_drained();

      stall_mode = STALL_BURST;
      ready_percent = 70;
      stall_burst = 40;
      program_filter(5);
      send_frame();
      send_frame();
      wait_drained();

      stall_mode = STALL_ALTERNATE;
      busy_percent = 25;
      program_filter(0);
      send_frame();
      wait_drained();

      busy_percent = 100;
      program_filter(1);
      send_frame();
      wait_drained();

      stall_mode = STALL_RANDOM;
      ready_percent = 100;
      program_filter(7);
      send_frame();
      send_frame();
      wait_drained();
    end else if (test == "sensor_reset_stage" || test == "proc_reset_stage" || test == "reg_reset_stage") begin
      // bursts of stalls keep beats in the stage when the reset comes in the middle of a line
      stall_mode = STALL_BURST;
      ready_percent = 60;
      stall_burst = 20;
      busy_percent = 100;
      program_filter(14);
      send_frame();
      fork
        begin
          send_frame();
          send_frame();
        end
        begin
          wait (beats_sent > LINE_BEATS * (FRAME_LINES + 2) + LINE_BEATS / 2);
          wait (!out_ready && out_valid);
          if (test == "sensor_reset_stage") reset_sensor();
          else if (test == "proc_reset_stage") reset_proc();
          else reset_reg();
        end
      join
      if (test == "reg_reset_stage") check_registers();
      wait_drained();
      if (test == "proc_reset_stage") program_filter(14);
      for (int frame = 0; frame < 2; frame++) send_frame();
      wait_drained();
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    if (beats_checked == 0) fail("no output checked");
    $display("FIGURE cycles %0d", int'($time / proc_period_ns));
    $display("checked %0d beats of %0d frames", beats_checked, frames_started);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL");
    $display("watchdog: no end after 200 us");
    $finish;
  end

endmodule
