module entropy_coder_tb;

  localparam int LANES = 2;
  localparam int SYMBOL_BITS = 8;
  localparam int SYMBOLS = 1 << SYMBOL_BITS;
  localparam int CODE_BITS = 24;
  localparam int WORD_BITS = 64;
  localparam int COUNT_MAX = 16'hffff;
  localparam logic [31:0] STATUS_CONSTANTS = 32'((CODE_BITS << 16) | (LANES << 8));
  localparam int CONTROL = 12'h000, STATUS = 12'h001, SYMBOL_COUNT = 12'h002, WORD_COUNT = 12'h003;
  localparam int UNCODED_COUNT = 12'h004, TABLE_BOTH = 12'h100, TABLE0 = 12'h200, TABLE1 = 12'h300;
  localparam int HISTOGRAM = 12'h400;

  // after this many edges of ready output, a low in_ready can only be a table write
  localparam int STEADY = 16;

  // processing period from +period_ns
  real proc_period_ns = 1.0;
  real bus_period_ns = 2.5;

  logic proc_clk = 1'b0, bus_clk = 1'b0;
  logic proc_rst_n = 1'b0, bus_rst_n = 1'b0;

  logic                         in_valid = 1'b0, in_ready, in_count = 1'b0, in_last = 1'b0;
  logic [LANES*SYMBOL_BITS-1:0] in_symbols = '0;
  logic                         out_valid, out_ready = 1'b0, out_last;
  logic [WORD_BITS-1:0]         out_data;
  logic [6:0]                   out_bits;
  logic                         bus_valid = 1'b0, bus_ready, bus_write = 1'b0, bus_resp_valid;
  logic [11:0]                  bus_addr = '0;
  logic [31:0]                  bus_wdata = '0, bus_rdata;

  entropy_coder dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", proc_period_ns));
    forever #(proc_period_ns / 2.0) proc_clk = !proc_clk;
  end
  initial forever #(bus_period_ns / 2.0) bus_clk = !bus_clk;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) $display("%0t: error: %s", $time, what);
  endfunction

  // reference model
  logic [31:0]          table_entry [LANES][SYMBOLS];
  int                   histogram [SYMBOLS];
  logic [31:0]          symbol_count = '0, word_count = '0, uncoded_count = '0;
  logic [WORD_BITS-1:0] packed_bits = '0;
  int                   packed_count = 0;

  typedef struct {
    logic [WORD_BITS-1:0] data;
    int                   bits;
    logic                 last;
    logic                 either;
    logic [WORD_BITS-1:0] other_data;
    int                   other_bits;
    int                   other_uncoded;
  } word_t;

  word_t expected [$];
  int    words_checked = 0, beats_taken = 0, messages_sent = 0;

  function automatic int entry_length(logic [31:0] entry);
    return entry[28:24] > CODE_BITS ? 0 : int'(entry[28:24]);
  endfunction

  function automatic void push_word(logic [WORD_BITS-1:0] data, int bits, logic last);
    word_t word;
    word.data = data;
    word.bits = bits;
    word.last = last;
    word.either = 1'b0;
    word.other_data = '0;
    word.other_bits = 0;
    word.other_uncoded = 0;
    expected.push_back(word);
  endfunction

  // a full word is queued at once, and only the next code or in_last decides whether it ends the message
  logic boundary_open = 1'b0;

  function automatic void append_code(logic [31:0] entry);
    for (int position = entry_length(entry) - 1; position >= 0; position--) begin
      packed_bits[WORD_BITS - 1 - packed_count] = entry[position];
      packed_count++;
      boundary_open = 1'b0;
      if (packed_count == WORD_BITS) begin
        push_word(packed_bits, WORD_BITS, 1'b0);
        packed_bits = '0;
        packed_count = 0;
        boundary_open = 1'b1;
      end
    end
  endfunction

  function automatic void flush_message();
    if (packed_count == 0 && boundary_open) begin
      if (expected.size() != 0) begin
        word_t word = expected.pop_back();
        word.last = 1'b1;
        expected.push_back(word);
      end else begin
        fail("message ended on a word boundary after its last word went out without out_last");
      end
    end else begin
      push_word(packed_bits, packed_count, 1'b1);
    end
    packed_bits = '0;
    packed_count = 0;
    boundary_open = 1'b0;
  endfunction

  function automatic void clear_totals();
    foreach (histogram[symbol]) histogram[symbol] = 0;
    symbol_count = '0;
    word_count = '0;
    uncoded_count = '0;
  endfunction

  function automatic logic [31:0] model_read(int address, logic busy = 1'b0);
    if (address == STATUS) return STATUS_CONSTANTS | 32'(busy);
    if (address == SYMBOL_COUNT) return symbol_count;
    if (address == WORD_COUNT) return word_count;
    if (address == UNCODED_COUNT) return uncoded_count;
    if (address >= HISTOGRAM && address < HISTOGRAM + SYMBOLS) return 32'(histogram[address - HISTOGRAM]);
    return '0;
  endfunction

  // table write in flight
  logic        pending_active = 1'b0, pending_applied = 1'b0, pending_responded = 1'b0;
  logic        pending_ambiguous = 1'b0, pending_hidden = 1'b0;
  int          pending_symbol = 0, pending_grace = 0;
  logic [1:0]  pending_lanes = '0;
  logic [31:0] pending_entry = '0;
  logic [31:0] pending_previous [LANES];
  int          table_writes = 0, write_cycles_steady = 0;

  // a write cut by a reset may or may not have landed, and a probe beat shows which
  logic        unsettled_active = 1'b0;
  int          unsettled_symbol = 0;
  logic [1:0]  unsettled_lanes = '0;
  logic [31:0] unsettled_entry = '0;
  int          probes_old = 0, probes_new = 0, writes_answered = 0;

  // a cut write whose request had already crossed still takes its write cycle
  int          landing_edges = 0;

  function automatic logic [1:0] table_lanes(int address);
    if (address >= TABLE_BOTH && address < TABLE_BOTH + SYMBOLS) return 2'b11;
    if (address >= TABLE0 && address < TABLE0 + SYMBOLS) return 2'b01;
    if (address >= TABLE1 && address < TABLE1 + SYMBOLS) return 2'b10;
    return 2'b00;
  endfunction

  function automatic void apply_pending();
    for (int lane = 0; lane < LANES; lane++)
      if (pending_lanes[lane]) table_entry[lane][pending_symbol] = pending_entry;
    pending_applied = 1'b1;
  endfunction

  function automatic void abandon_pending();
    if (!pending_active || pending_responded) return;
    for (int lane = 0; lane < LANES; lane++) table_entry[lane][pending_symbol] = pending_previous[lane];
    unsettled_active = 1'b1;
    unsettled_symbol = pending_symbol;
    unsettled_lanes = pending_lanes;
    unsettled_entry = pending_entry;
    pending_active = 1'b0;
    landing_edges = pending_applied || pending_hidden ? 0 : 8;
    pending_hidden = 1'b0;
  endfunction

  function automatic logic uses_entry(logic [15:0] symbols, logic count, int symbol, logic [1:0] lanes);
    for (int lane = 0; lane < (count ? 1 : LANES); lane++)
      if (lanes[lane] && symbols[lane * SYMBOL_BITS +: SYMBOL_BITS] == SYMBOL_BITS'(symbol)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_beat(logic [15:0] symbols, logic count, logic last);
    if (pending_active && pending_ambiguous && uses_entry(symbols, count, pending_symbol, pending_lanes))
      fail($sformatf("testbench drove symbol %0d while its table write had no clear write cycle", pending_symbol));

    if (unsettled_active && uses_entry(symbols, count, unsettled_symbol, unsettled_lanes)) begin
      if (count == 1'b0 && last && packed_count == 0 && symbols[7:0] == symbols[15:8]) begin
        word_t probe;
        probe.last = 1'b1;
        probe.either = 1'b1;
        probe.other_uncoded = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [31:0] kept = table_entry[lane][unsettled_symbol];
          logic [31:0] landed = unsettled_lanes[lane] ? unsettled_entry : kept;
          if (entry_length(kept) == 0) uncoded_count++;
          if (entry_length(kept) == 0) probe.other_uncoded--;
          if (entry_length(landed) == 0) probe.other_uncoded++;
          if (histogram[unsettled_symbol] < COUNT_MAX) histogram[unsettled_symbol]++;
          symbol_count++;
        end

        append_code(table_entry[0][unsettled_symbol]);
        append_code(table_entry[1][unsettled_symbol]);
        probe.data = packed_bits;
        probe.bits = packed_count;
        packed_bits = '0;
        packed_count = 0;
        append_code(unsettled_lanes[0] ? unsettled_entry : table_entry[0][unsettled_symbol]);
        append_code(unsettled_lanes[1] ? unsettled_entry : table_entry[1][unsettled_symbol]);
        probe.other_data = packed_bits;
        probe.other_bits = packed_count;
        packed_bits = '0;
        packed_count = 0;
        expected.push_back(probe);
        return;
      end
      fail($sformatf("testbench drove symbol %0d before its abandoned write was probed", unsettled_symbol));
    end

    for (int lane = 0; lane < (count ? 1 : LANES); lane++) begin
      int          symbol = int'(symbols[lane * SYMBOL_BITS +: SYMBOL_BITS]);
      logic [31:0] entry = table_entry[lane][symbol];
      if (entry_length(entry) == 0) uncoded_count++;
      append_code(entry);
      if (histogram[symbol] < COUNT_MAX) histogram[symbol]++;
      symbol_count++;
    end
    if (last) flush_message();
  endfunction

  // processing side checks
  int   proc_since_fall = 0, proc_since_release = 0;
  logic in_ready_reset = 1'b0;
  int   steady_cycles = 0;
  int   stall_left = 0, stall_percent = 10, stall_burst_per_mille = 5;
  logic force_ready = 1'b0;
  logic skip_output = 1'b0, skip_expected = 1'b0;

  always @(posedge proc_clk) begin
    logic  write_cycle, primary_match, other_match;
    word_t want;
    write_cycle = 1'b0;

    // Edges since the raw reset fell and since it was released, both zero in normal operation. The reset
    // reaches the logic at the third edge after the fall and leaves it after the sixth edge after the
    // release. in_ready stays low one edge longer, until alive rises, and out_valid, a register, is low
    // from the fourth edge.
    if (!proc_rst_n) begin
      proc_since_fall++;
      proc_since_release = 0;
    end else if (proc_since_fall != 0) begin
      proc_since_fall++;
      proc_since_release++;
    end
    if (proc_since_release > 8) begin
      proc_since_fall = 0;
      proc_since_release = 0;
    end
    in_ready_reset = proc_since_fall >= 3 && proc_since_release <= 7;
    if (in_ready && in_ready_reset) fail("in_ready high in reset");
    if (!in_ready && proc_since_release == 8) fail("in_ready low after the processing reset ended");
    if (out_valid && proc_since_fall >= 4 && proc_since_release <= 7) fail("out_valid high in reset");

    if (!out_ready) steady_cycles = 0;
    else if (steady_cycles < STEADY) steady_cycles++;

    if (pending_active && !pending_applied && !pending_hidden) begin
      if (steady_cycles < STEADY) pending_ambiguous = 1'b1;
      if (!in_ready && !in_ready_reset) begin
        apply_pending();
        write_cycle = 1'b1;
        if (!pending_ambiguous) write_cycles_steady++;
      end else if (pending_responded) begin
        pending_grace--;
        if (pending_grace <= 0) begin
          fail($sformatf("table write of symbol %0d had no cycle with in_ready low", pending_symbol));
          apply_pending();
        end
      end
    end
    if (pending_active && pending_applied && pending_responded) pending_active = 1'b0;

    if (landing_edges > 0) begin
      landing_edges--;
      if (!in_ready && !in_ready_reset) begin
        write_cycle = 1'b1;
        landing_edges = 0;
      end
    end

    if (!in_ready_reset && proc_since_release != 8 && steady_cycles >= STEADY && in_valid && !in_ready &&
        !write_cycle)
      fail("in_ready low at full input rate with the output ready");

    if (in_valid && in_ready) begin
      model_beat(in_symbols, in_count, in_last);
      beats_taken++;
    end

    // after a wrong word both streams skip to the end of their message to keep later checks aligned
    if (out_valid && out_ready) begin
      word_count++;
      while (skip_expected && expected.size() != 0) begin
        skip_expected = !expected[0].last;
        void'(expected.pop_front());
      end
      if (skip_output) begin
        skip_output = !out_last;
      end else if (expected.size() == 0) begin
        fail($sformatf("output word %h bits %0d last %b with none expected", out_data, out_bits, out_last));
      end else begin
        want = expected.pop_front();
        primary_match = out_data === want.data && int'(out_bits) == want.bits && out_last === want.last;
        other_match = want.either && out_data === want.other_data && int'(out_bits) == want.other_bits &&
                      out_last === want.last;
        if (!primary_match && !other_match) begin
          fail($sformatf("output word %h bits %0d last %b, expected %h bits %0d last %b", out_data, out_bits,
                         out_last, want.data, want.bits, want.last));
          skip_output = !out_last;
          skip_expected = !want.last;
        end
        if (want.either) begin
          if (other_match && !primary_match) begin
            for (int lane = 0; lane < LANES; lane++)
              if (unsettled_lanes[lane]) table_entry[lane][unsettled_symbol] = unsettled_entry;
            uncoded_count += 32'(want.other_uncoded);
            probes_new++;
          end else begin
            probes_old++;
          end
          unsettled_active = 1'b0;
        end
        words_checked++;
      end
    end

    // The reset clears the pipeline at its third edge, after the beats taken and the words sent before
    // it. A table write made in the two edges before can still land then, hidden by the reset.
    if (proc_since_fall == 3) begin
      expected.delete();
      skip_output = 1'b0;
      skip_expected = 1'b0;
      packed_bits = '0;
      packed_count = 0;
      boundary_open = 1'b0;
      clear_totals();
      if (pending_active && !pending_applied) pending_hidden = 1'b1;
      steady_cycles = STEADY;
    end

    if (force_ready) begin
      out_ready <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else if ($urandom_range(999) < stall_burst_per_mille) begin
      stall_left = $urandom_range(40, 4);
      out_ready <= 1'b0;
    end else begin
      out_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  // bus side checks; the processing reset also resets the bus side
  int   bus_since_fall = 0, bus_since_release = 0;
  logic bus_in_flight = 1'b0;
  int   register_epoch = 0;

  always @(posedge bus_clk) begin
    // edges counted as on the processing side
    if (!(bus_rst_n && proc_rst_n)) begin
      bus_since_fall++;
      bus_since_release = 0;
    end else if (bus_since_fall != 0) begin
      bus_since_fall++;
      bus_since_release++;
    end
    if (bus_since_release > 8) begin
      bus_since_fall = 0;
      bus_since_release = 0;
    end
    if (bus_ready && bus_since_fall >= 3 && bus_since_release <= 6) fail("bus_ready high in reset");
    if (!bus_ready && bus_since_release == 7) fail("bus_ready low after the bus side's reset ended");

    // a write that answers has been made, so one whose write cycle a processing reset hid has landed
    if (bus_resp_valid) begin
      if (!bus_in_flight) fail("bus response with no access in flight");
      bus_in_flight = 1'b0;
      if (pending_active) begin
        pending_responded = 1'b1;
        pending_grace = 8;
        if (pending_hidden) apply_pending();
      end
    end else if (bus_in_flight && bus_ready) begin
      fail("bus_ready high with an access in flight");
    end

    if (bus_valid && bus_ready) begin
      bus_in_flight = 1'b1;
      if (bus_write && table_lanes(int'(bus_addr)) != 2'b00) begin
        if (pending_active) begin
          fail($sformatf("table write of symbol %0d still open at the next access", pending_symbol));
          if (!pending_applied) apply_pending();
        end
        pending_active = 1'b1;
        pending_applied = 1'b0;
        pending_responded = 1'b0;
        pending_hidden = 1'b0;
        pending_ambiguous = steady_cycles < STEADY;
        pending_symbol = int'(bus_addr[7:0]);
        pending_lanes = table_lanes(int'(bus_addr));
        pending_entry = bus_wdata;
        for (int lane = 0; lane < LANES; lane++) pending_previous[lane] = table_entry[lane][pending_symbol];
        table_writes++;
      end
    end

    // an access still in flight when the reset reaches the bus side gets no response
    if (bus_since_fall == 3) begin
      abandon_pending();
      bus_in_flight = 1'b0;
      register_epoch++;
    end
  end

  // register bus
  int register_busy = 0;

  task automatic bus_access(input logic write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic done);
    int epoch;
    int waited = 0;
    done = 1'b0;
    rdata = '0;
    register_busy++;
    #0.01;
    bus_valid = 1'b1;
    bus_write = write;
    bus_addr = 12'(address);
    bus_wdata = data;
    do @(posedge bus_clk); while (!bus_ready);
    epoch = register_epoch;
    #0.01;
    bus_valid = 1'b0;
    do begin
      @(posedge bus_clk);
      waited++;
    end while (!bus_resp_valid && epoch == register_epoch && waited < 64);
    if (bus_resp_valid) begin
      rdata = bus_rdata;
      done = 1'b1;
    end else if (epoch == register_epoch) begin
      fail($sformatf("no response to the access of address %h", address));
    end
    register_busy--;
  endtask

  task automatic register_write(int address, logic [31:0] data);
    logic [31:0] old_value = model_read(address);
    logic [31:0] rdata;
    logic        done;
    bus_access(1'b1, address, data, rdata, done);
    if (!done) begin
      fail($sformatf("write of address %h abandoned", address));
    end else begin
      if (rdata !== old_value)
        fail($sformatf("write of address %h answers %h, expected the value before %h", address, rdata, old_value));
      if (address == CONTROL && data[0]) clear_totals();
    end
  endtask

  task automatic register_check(int address, logic busy = 1'b0);
    logic [31:0] rdata;
    logic        done;
    bus_access(1'b0, address, 0, rdata, done);
    if (!done) fail($sformatf("read of address %h abandoned", address));
    else if (rdata !== model_read(address, busy))
      fail($sformatf("address %h reads %h, expected %h", address, rdata, model_read(address, busy)));
  endtask

  task automatic check_totals();
    register_check(SYMBOL_COUNT);
    register_check(WORD_COUNT);
    register_check(UNCODED_COUNT);
  endtask

  task automatic check_histogram();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) register_check(HISTOGRAM + symbol);
  endtask

  // status polling
  logic polling = 1'b0;

  task automatic poll_status();
    logic [31:0] rdata;
    logic        done;
    while (polling) begin
      bus_access(1'b0, STATUS, 0, rdata, done);
      if (done && (rdata & ~32'd1) !== STATUS_CONSTANTS) fail($sformatf("status reads %h in traffic", rdata));
      repeat ($urandom_range(3)) @(posedge bus_clk);
    end
  endtask

  // canonical code tables
  int weight [LANES][SYMBOLS];
  int cumulative [LANES][SYMBOLS];
  logic [31:0] planned [LANES][SYMBOLS];

  function automatic void huffman_lengths(int lane, output int lengths [SYMBOLS]);
    longint node_weight [2 * SYMBOLS];
    int     parent [2 * SYMBOLS];
    logic   live [2 * SYMBOLS];
    int     nodes = SYMBOLS, leaves = 0, last_leaf = 0;

    for (int node = 0; node < 2 * SYMBOLS; node++) begin
      node_weight[node] = node < SYMBOLS ? longint'(weight[lane][node]) : 0;
      live[node] = node < SYMBOLS && weight[lane][node] > 0;
      parent[node] = -1;
    end
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      lengths[symbol] = 0;
      if (live[symbol]) begin
        leaves++;
        last_leaf = symbol;
      end
    end
    if (leaves == 1) lengths[last_leaf] = 1;
    if (leaves < 2) return;

    repeat (leaves - 1) begin
      int first = -1, second = -1;
      for (int node = 0; node < nodes; node++) begin
        if (!live[node]) continue;
        if (first < 0 || node_weight[node] < node_weight[first]) begin
          second = first;
          first = node;
        end else if (second < 0 || node_weight[node] < node_weight[second]) begin
          second = node;
        end
      end
      node_weight[nodes] = node_weight[first] + node_weight[second];
      live[nodes] = 1'b1;
      live[first] = 1'b0;
      live[second] = 1'b0;
      parent[first] = nodes;
      parent[second] = nodes;
      nodes++;
    end

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (weight[lane][symbol] == 0) continue;
      for (int node = symbol; parent[node] >= 0; node = parent[node]) lengths[symbol]++;
    end
  endfunction

  function automatic void plan_lane(int lane, logic junk);
    int lengths [SYMBOLS];
    int longest, code = 0, previous = 0;

    forever begin
      huffman_lengths(lane, lengths);
      longest = 0;
      foreach (lengths[symbol]) if (lengths[symbol] > longest) longest = lengths[symbol];
      if (longest <= CODE_BITS) break;
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        if (weight[lane][symbol] > 0) weight[lane][symbol] = weight[lane][symbol] / 2 + 1;
    end

    for (int length = 1; length <= CODE_BITS; length++) begin
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        if (lengths[symbol] != length) continue;
        code = code << (length - previous);
        previous = length;
        planned[lane][symbol] = {3'b000, 5'(length), 24'(code)};
        if (junk) planned[lane][symbol][23:0] |= 24'($urandom) << length;
        code++;
      end
    end

    // symbols without a code
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (lengths[symbol] != 0) continue;
      planned[lane][symbol] = {3'b000, 5'($urandom_range(9) == 0 ? $urandom_range(31, 25) : 0), 24'($urandom)};
      if (!junk) planned[lane][symbol][23:0] = '0;
    end

    cumulative[lane][0] = weight[lane][0];
    for (int symbol = 1; symbol < SYMBOLS; symbol++)
      cumulative[lane][symbol] = cumulative[lane][symbol - 1] + weight[lane][symbol];
  endfunction

  function automatic void skewed_weights(int lane, int used, real exponent);
    int order [SYMBOLS];
    foreach (order[rank]) order[rank] = rank;
    for (int rank = SYMBOLS - 1; rank > 0; rank--) begin
      int other = $urandom_range(rank);
      int held = order[rank];
      order[rank] = order[other];
      order[other] = held;
    end
    foreach (order[rank]) weight[lane][order[rank]] = rank < used ? int'(60000.0 / $pow(rank + 1.0, exponent)) + 1 : 0;
  endfunction

  // code lengths 1 to 24
  function automatic void staircase_weights(int lane);
    int order [SYMBOLS];
    int lengths [SYMBOLS];
    int code = 0, previous = 0;
    foreach (order[rank]) order[rank] = rank;
    for (int rank = SYMBOLS - 1; rank > 0; rank--) begin
      int other = $urandom_range(rank);
      int held = order[rank];
      order[rank] = order[other];
      order[other] = held;
    end
    foreach (lengths[symbol]) lengths[symbol] = 0;
    for (int rank = 0; rank <= CODE_BITS; rank++) lengths[order[rank]] = rank < CODE_BITS ? rank + 1 : CODE_BITS;
    for (int length = 1; length <= CODE_BITS; length++) begin
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        if (lengths[symbol] != length) continue;
        code = code << (length - previous);
        previous = length;
        planned[lane][symbol] = {3'b000, 5'(length), 24'(code)};
        code++;
      end
    end
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      weight[lane][symbol] = lengths[symbol] != 0 ? 1 : 0;
      if (lengths[symbol] == 0) planned[lane][symbol] = '0;
    end
    cumulative[lane][0] = weight[lane][0];
    for (int symbol = 1; symbol < SYMBOLS; symbol++)
      cumulative[lane][symbol] = cumulative[lane][symbol - 1] + weight[lane][symbol];
  endfunction

  // table reload
  task automatic load_tables(logic every = 1'b0);
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      logic change0 = every || planned[0][symbol] != table_entry[0][symbol];
      logic change1 = every || planned[1][symbol] != table_entry[1][symbol];
      if (planned[0][symbol] == planned[1][symbol] && (change0 || change1)) begin
        register_write(TABLE_BOTH + symbol, planned[0][symbol]);
      end else begin
        if (change0) register_write(TABLE0 + symbol, planned[0][symbol]);
        if (change1) register_write(TABLE1 + symbol, planned[1][symbol]);
      end
    end
    wait (!pending_active);
  endtask

  // input traffic
  int   single_percent = 15, rare_percent = 2, focus_percent = 0;
  int   focus_symbol = -1, excluded_symbol = -1;

  function automatic int draw(int lane);
    int symbol;
    if (focus_symbol >= 0 && $urandom_range(99) < focus_percent) return focus_symbol;
    do begin
      if ($urandom_range(99) < rare_percent || cumulative[lane][SYMBOLS - 1] == 0) begin
        symbol = $urandom_range(SYMBOLS - 1);
      end else begin
        int pick = $urandom_range(cumulative[lane][SYMBOLS - 1] - 1);
        int low = 0, high = SYMBOLS - 1;
        while (low < high) begin
          int middle = (low + high) / 2;
          if (cumulative[lane][middle] > pick) high = middle;
          else low = middle + 1;
        end
        symbol = low;
      end
    end while (symbol == excluded_symbol);
    return symbol;
  endfunction

  task automatic offer_beat(logic [15:0] symbols, logic count, logic last);
    in_valid = 1'b1;
    in_symbols = symbols;
    in_count = count;
    in_last = last;
    do @(posedge proc_clk); while (!in_ready);
    #0.01;
    in_valid = 1'b0;
  endtask

  task automatic send_message(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      logic [15:0] symbols;
      logic        count = $urandom_range(99) < single_percent;
      symbols[7:0] = 8'(draw(0));
      symbols[15:8] = count ? 8'($urandom) : 8'(draw(1));
      offer_beat(symbols, count, beat == beats - 1);
    end
    messages_sent++;
  endtask

  task automatic start_traffic();
    @(posedge proc_clk);
    #0.01;
  endtask

  task automatic drain();
    int waited = 0;
    while ((expected.size() != 0 || register_busy != 0 || pending_active) && waited < 20000) begin
      @(posedge proc_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%0d expected words never came out", expected.size()));
      expected.delete();
    end
    repeat (12) @(posedge proc_clk);
  endtask

  // resets alone
  task automatic reset_proc(int cycles = 5);
    @(posedge proc_clk);
    #(proc_period_ns * 0.3) proc_rst_n = 1'b0;
    repeat (cycles) @(posedge proc_clk);
    #(proc_period_ns * 0.3) proc_rst_n = 1'b1;
  endtask

  task automatic reset_bus(int cycles = 5);
    @(posedge bus_clk);
    #(bus_period_ns * 0.3) bus_rst_n = 1'b0;
    repeat (cycles) @(posedge bus_clk);
    #(bus_period_ns * 0.3) bus_rst_n = 1'b1;
  endtask

  // table writes on steady output
  int hot [6];

  task automatic steady_writes(int count);
    force_ready = 1'b1;
    repeat (STEADY + 4) @(posedge proc_clk);
    for (int write = 0; write < count; write++) begin
      int          symbol = hot[$urandom_range(5)];
      int          kind = $urandom_range(2);
      logic [31:0] entry = {3'b000, 5'($urandom_range(9) == 0 ? 0 : $urandom_range(CODE_BITS, 1)), 24'($urandom)};
      focus_symbol = symbol;
      register_write(kind == 0 ? TABLE_BOTH + symbol : kind == 1 ? TABLE0 + symbol : TABLE1 + symbol, entry);
    end
    wait (!pending_active);
    repeat (4) @(posedge proc_clk);
    focus_symbol = -1;
    force_ready = 1'b0;
  endtask

  logic writes_done = 1'b0;

  // under output stalls the write cycle is unknown, so the traffic avoids the symbol
  task automatic stalled_write();
    int          symbol = hot[$urandom_range(5)];
    int          kind = $urandom_range(2);
    logic [31:0] entry = {3'b000, 5'($urandom_range(CODE_BITS, 1)), 24'($urandom)};
    excluded_symbol = symbol;
    while (in_valid && uses_entry(in_symbols, in_count, symbol, 2'b11)) @(posedge proc_clk);
    repeat (2) @(posedge proc_clk);
    register_write(kind == 0 ? TABLE_BOTH + symbol : kind == 1 ? TABLE0 + symbol : TABLE1 + symbol, entry);
    wait (!pending_active);
    repeat (4) @(posedge proc_clk);
    excluded_symbol = -1;
  endtask

  task automatic probe_beat(int symbol);
    start_traffic();
    offer_beat({8'(symbol), 8'(symbol)}, 1'b0, 1'b1);
    drain();
    if (unsettled_active) fail("probe beat left the abandoned write unsettled");
  endtask

  // one address of every kind
  int register_sample [12] = '{CONTROL, STATUS, SYMBOL_COUNT, WORD_COUNT, UNCODED_COUNT, 12'h005, 12'h0ff,
                               TABLE_BOTH, TABLE1 + 255, HISTOGRAM, HISTOGRAM + 255, 12'hfff};

  // word boundaries and uncoded beats
  task automatic boundary_messages();
    for (int lane = 0; lane < LANES; lane++) begin
      planned[lane] = table_entry[lane];
      planned[lane][0] = {3'b000, 5'd16, 24'hffa5c3};
      planned[lane][1] = {3'b000, 5'd0, 24'h123456};
      planned[lane][2] = {3'b000, 5'd24, 24'h8000f1};
      planned[lane][3] = {3'b000, 5'd8, 24'h0000e7};
      planned[lane][4] = {3'b000, 5'd31, 24'hffffff};
    end
    planned[1][5] = {3'b000, 5'd1, 24'h000001};
    planned[0][5] = {3'b000, 5'd0, 24'h000000};
    load_tables();

    start_traffic();
    offer_beat(16'h0000, 1'b0, 1'b0);
    offer_beat(16'h0000, 1'b0, 1'b1);
    offer_beat(16'h0000, 1'b0, 1'b0);
    offer_beat(16'h0000, 1'b0, 1'b0);
    offer_beat(16'h0101, 1'b0, 1'b1);
    offer_beat(16'h0104, 1'b0, 1'b0);
    offer_beat(16'h0401, 1'b1, 1'b1);
    offer_beat(16'h0202, 1'b0, 1'b0);
    offer_beat(16'h0203, 1'b0, 1'b0);
    offer_beat(16'h0302, 1'b0, 1'b1);
    offer_beat(16'h0203, 1'b1, 1'b1);
    offer_beat(16'h0505, 1'b0, 1'b1);
    for (int beat = 0; beat < 16; beat++) offer_beat(16'h0202, 1'b0, 1'b0);
    offer_beat(16'h0101, 1'b0, 1'b1);
    in_valid = 1'b0;
    messages_sent += 7;
    drain();
  endtask

  function automatic int first_coded(int lane);
    for (int symbol = 0; symbol < SYMBOLS; symbol++)
      if (entry_length(table_entry[lane][symbol]) != 0) return symbol;
    return 0;
  endfunction

  string test = "workload", reset_name;

  initial begin
    void'($value$plusargs("test=%s", test));
    #(bus_period_ns * 4.3);
    proc_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    repeat (4) @(posedge bus_clk);
    foreach (table_entry[lane, symbol]) table_entry[lane][symbol] = '0;
    foreach (register_sample[index]) register_check(register_sample[index]);

    if (test == "workload") begin
      // skewed statistics and reloads
      for (int set = 0; set < 3; set++) begin
        skewed_weights(0, set == 0 ? 256 : $urandom_range(240, 24), 0.8 + 0.3 * set);
        plan_lane(0, set == 1);
        if (set == 1) begin
          skewed_weights(1, $urandom_range(200, 60), 1.3);
          plan_lane(1, 1'b0);
        end else begin
          weight[1] = weight[0];
          cumulative[1] = cumulative[0];
          planned[1] = planned[0];
        end
        load_tables(set == 0);
        for (int message = 0; message < 5; message++) begin
          single_percent = message == 1 ? 0 : message == 2 ? 50 : 15;
          force_ready = set == 2 && message == 1;
          start_traffic();
          send_message($urandom_range(900, 300));
          if (message == 3) send_message($urandom_range(40, 1));
          drain();
        end
        force_ready = 1'b0;
        check_totals();
        for (int symbol = 0; symbol < 8; symbol++) register_check(HISTOGRAM + $urandom_range(SYMBOLS - 1));
      end

      staircase_weights(0);
      weight[1] = weight[0];
      cumulative[1] = cumulative[0];
      planned[1] = planned[0];
      load_tables();
      single_percent = 10;
      start_traffic();
      send_message(200);
      drain();

      boundary_messages();
      check_totals();
      check_histogram();
      register_write(CONTROL, 32'h1);
      check_totals();
      for (int symbol = 0; symbol < 6; symbol++) register_check(HISTOGRAM + symbol);
      register_check(CONTROL);
      register_check(STATUS);

    end else if (test == "table_load") begin
      // hot symbols rewritten in traffic
      skewed_weights(0, 200, 1.0);
      plan_lane(0, 1'b1);
      skewed_weights(1, 200, 1.1);
      plan_lane(1, 1'b1);
      load_tables(1'b1);
      foreach (hot[index]) hot[index] = draw(index % 2);
      focus_percent = 70;
      fork
        begin
          start_traffic();
          while (!writes_done) send_message($urandom_range(120, 20));
        end
        begin
          repeat (40) @(posedge proc_clk);
          for (int round = 0; round < 16; round++) begin
            steady_writes(round % 3 + 1);
            repeat ($urandom_range(80, 20)) @(posedge proc_clk);
            if (round % 2 == 1) stalled_write();
          end
          writes_done = 1'b1;
        end
      join
      drain();
      if (write_cycles_steady < 20) fail($sformatf("only %0d write cycles seen on steady output", write_cycles_steady));
      check_totals();
      foreach (hot[index]) register_check(HISTOGRAM + hot[index]);
      register_check(STATUS);

    end else if (test == "proc_reset" || test == "bus_reset") begin
      // reset in the second message
      skewed_weights(0, 180, 1.0);
      plan_lane(0, 1'b0);
      weight[1] = weight[0];
      cumulative[1] = cumulative[0];
      planned[1] = planned[0];
      load_tables(1'b1);
      fork
        begin
          start_traffic();
          for (int message = 0; message < 3; message++) send_message(200);
        end
        begin
          polling = 1'b1;
          poll_status();
        end
        begin
          wait (beats_taken > 260);
          repeat (60) begin
            if (out_valid && !out_ready && bus_in_flight) break;
            @(posedge proc_clk);
          end
          if (test == "proc_reset") reset_proc();
          else reset_bus();
          repeat (20) @(posedge bus_clk);
          polling = 1'b0;
        end
      join
      drain();
      check_totals();
      for (int symbol = 0; symbol < SYMBOLS; symbol += 17) register_check(HISTOGRAM + symbol);
      register_check(CONTROL);

      // cut table writes
      reset_name = test == "proc_reset" ? "processing" : "bus";
      start_traffic();
      send_message(120);
      drain();
      // The write is taken at the second bus edge below and the reset reaches the bus side delay + 1
      // edges later, so for the first two delays the raw reset falls before the write is taken.
      for (int delay = 0; delay < 6; delay++) begin
        automatic int symbol = draw(0);
        excluded_symbol = symbol;
        fork
          begin
            start_traffic();
            send_message(100);
          end
          begin
            repeat (20) @(posedge proc_clk);
            fork
              // The processing reset keeps to its own clock's phase, because a bus phase can fall on a
              // processing edge and race the synchronizer. It falls one processing edge later, so the
              // third delay makes the access in the last edge before the reset and hides its write cycle.
              begin
                repeat (delay) @(posedge bus_clk);
                if (test == "proc_reset") begin
                  @(posedge bus_clk);
                  @(posedge proc_clk);
                  reset_proc();
                end else begin
                  reset_bus();
                end
              end
              begin
                logic [31:0] rdata;
                logic        done;
                repeat (2) @(posedge bus_clk);
                bus_access(1'b1, TABLE_BOTH + symbol, {3'b000, 5'(delay + 3), 24'h5a5a5a}, rdata, done);
                if (done) writes_answered++;
              end
            join
          end
        join
        drain();
        excluded_symbol = -1;
        probe_beat(symbol);
      end
      $display("writes cut by a %s reset: %0d answered first, %0d landed, %0d did not", reset_name,
               writes_answered, probes_new, probes_old);
      check_totals();

    end else if (test == "proc_reset_access" || test == "bus_reset_access") begin
      // offers held through the reset
      skewed_weights(0, 120, 1.2);
      plan_lane(0, 1'b0);
      skewed_weights(1, 120, 1.2);
      plan_lane(1, 1'b0);
      load_tables(1'b1);
      foreach (hot[index]) hot[index] = draw(index % 2);
      focus_percent = 60;
      force_ready = 1'b1;
      fork
        begin
          start_traffic();
          for (int message = 0; message < 4; message++) send_message(150);
        end
        begin
          wait (beats_taken > 200);
          wait (in_valid);
          if (test == "proc_reset_access") reset_proc();
          else reset_bus();
        end
        begin
          automatic int symbol = hot[1];
          focus_symbol = symbol;
          // offered once the reset has reached the bus side, because the port still takes an access in
          // the two edges before
          if (test == "proc_reset_access") @(negedge proc_rst_n);
          else @(negedge bus_rst_n);
          wait (bus_since_fall >= 3);
          #0.001;
          register_write(TABLE1 + symbol, {3'b000, 5'd11, 24'h0007b5});
        end
      join
      drain();

      // offers in the first cycle after release
      fork
        begin
          if (test == "proc_reset_access") reset_proc();
          else reset_bus();
        end
        begin
          if (test == "proc_reset_access") @(posedge proc_rst_n);
          else @(posedge bus_rst_n);
          #0.01;
          send_message(150);
        end
        begin
          automatic int symbol = hot[2];
          focus_symbol = symbol;
          // a processing reset this short is released before it reaches the bus side
          if (test == "proc_reset_access") @(posedge proc_rst_n);
          else @(posedge bus_rst_n);
          wait (bus_since_fall >= 3);
          register_write(TABLE_BOTH + symbol, {3'b000, 5'd5, 24'h000013});
          register_check(CONTROL);
        end
      join
      focus_symbol = -1;
      drain();
      check_totals();
      foreach (hot[index]) register_check(HISTOGRAM + hot[index]);
      force_ready = 1'b0;
      start_traffic();
      send_message(200);
      drain();
      check_totals();

    end else if (test == "counters") begin
      // totals and register kinds
      skewed_weights(0, 90, 1.0);
      plan_lane(0, 1'b1);
      skewed_weights(1, 150, 0.8);
      plan_lane(1, 1'b1);
      load_tables(1'b1);
      rare_percent = 10;
      for (int message = 0; message < 3; message++) begin
        start_traffic();
        send_message($urandom_range(200, 80));
        drain();
        check_totals();
      end
      check_histogram();

      foreach (register_sample[index])
        if (register_sample[index] != CONTROL) register_write(register_sample[index], 32'hffff_fffe);
      register_write(12'h4ff, 32'h0000_ffff);
      register_write(12'h500, 32'hffff_ffff);
      foreach (register_sample[index]) register_check(register_sample[index]);
      register_check(12'h500);
      register_check(TABLE0 + 7);
      register_write(CONTROL, 32'h0);
      check_totals();

      register_write(CONTROL, 32'h1);
      register_check(CONTROL);
      check_totals();
      check_histogram();

      // busy flag
      start_traffic();
      offer_beat({8'(draw(1)), 8'(first_coded(0))}, 1'b1, 1'b0);
      repeat (30) @(posedge proc_clk);
      register_check(STATUS, 1'b1);
      start_traffic();
      offer_beat({8'(draw(1)), 8'(draw(0))}, 1'b0, 1'b1);
      drain();
      register_check(STATUS, 1'b0);

      // histogram saturation
      planned[0] = table_entry[0];
      planned[1] = table_entry[1];
      planned[0][9] = {3'b000, 5'd1, 24'h1};
      planned[1][9] = {3'b000, 5'd2, 24'h2};
      load_tables();
      register_write(CONTROL, 32'h1);
      force_ready = 1'b1;
      start_traffic();
      for (int beat = 0; beat < COUNT_MAX / 2 - 1; beat++) offer_beat(16'h0909, 1'b0, 1'b0);
      offer_beat(16'h0909, 1'b1, 1'b1);
      drain();
      register_check(HISTOGRAM + 9);
      start_traffic();
      offer_beat(16'h0a09, 1'b0, 1'b0);
      offer_beat(16'h0909, 1'b0, 1'b1);
      drain();
      register_check(HISTOGRAM + 9);
      register_check(HISTOGRAM + 10);
      start_traffic();
      for (int beat = 0; beat < 3; beat++) offer_beat(16'h0909, 1'b0, beat == 2);
      drain();
      register_check(HISTOGRAM + 9);
      check_totals();
      messages_sent += 3;
      force_ready = 1'b0;

    end else begin
      fail($sformatf("unknown test %s", test));
    end

    if (words_checked == 0) fail("no output checked");
    $display("FIGURE cycles %0d", int'($time / proc_period_ns));
    $display("checked %0d words of %0d messages, %0d beats, %0d table writes (%0d on steady output)",
             words_checked, messages_sent, beats_taken, table_writes, write_cycles_steady);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(400000.0);
    $display("watchdog: no end after 400 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
