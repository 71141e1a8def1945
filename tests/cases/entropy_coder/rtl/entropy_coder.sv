module entropy_coder
  import entropy_coder_config::*;
#(
  parameter int LANES_P = LANES,
  parameter int WORD_BITS_P = WORD_BITS,
  parameter int COUNT_BITS_P = COUNT_BITS,
  parameter int TOTAL_BITS_P = TOTAL_BITS,
  parameter int FIFO_DEPTH_P = FIFO_DEPTH,
  localparam int BEAT_BITS = LANES_P * SYMBOL_BITS,
  localparam int OUT_BITS_WIDTH = $clog2(WORD_BITS_P + 1)
) (
  input  logic                      proc_clk,
  input  logic                      proc_rst_n,
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [BEAT_BITS-1:0]      in_symbols,
  input  logic                      in_count,
  input  logic                      in_last,
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [WORD_BITS_P-1:0]    out_data,
  output logic [OUT_BITS_WIDTH-1:0] out_bits,
  output logic                      out_last,

  input  logic                      bus_clk,
  input  logic                      bus_rst_n,
  input  logic                      bus_valid,
  output logic                      bus_ready,
  input  logic                      bus_write,
  input  logic [11:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic                      bus_resp_valid,
  output logic [31:0]               bus_rdata
);

  localparam int CHUNK_BITS = LANES_P * CODE_BITS;
  localparam int CHUNK_LENGTH_BITS = $clog2(CHUNK_BITS + 1);
  localparam int ENTRY_BITS = WORD_BITS_P + OUT_BITS_WIDTH + 1;
  localparam int USED_BITS = $clog2(FIFO_DEPTH_P + 1);
  localparam int LANE_COUNT_BITS = $clog2(LANES_P + 1);
  localparam int TABLE_BITS = 32;

  // a beat fills at most one word, and its flush can add a second
  localparam int WORDS_PER_BEAT = 2;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH_P + 3 * WORDS_PER_BEAT + 1);

  // resets: each domain's reset reaches its logic only at a clock edge (reset_synchronizer). The bus
  // side is also cleared by the processing reset, and its own reset reaches the processing side through
  // the register crossing's flag
  logic proc_core_rst_n, bus_side_rst_n;

  reset_synchronizer u_proc_reset (
    .clk(proc_clk), .async_rst_n(proc_rst_n), .rst_n(proc_core_rst_n)
  );
  reset_synchronizer u_bus_side_reset (
    .clk(bus_clk), .async_rst_n(bus_rst_n && proc_rst_n), .rst_n(bus_side_rst_n)
  );

  // register crossing
  logic        register_access, register_write;
  logic [11:0] register_addr;
  logic [31:0] register_wdata, register_rdata;

  register_crossing #(.ADDR_BITS(12), .DATA_BITS(32)) u_register_crossing (
    .reg_clk(bus_clk), .reg_side_rst_n(bus_side_rst_n),
    .reg_valid(bus_valid), .reg_ready(bus_ready), .reg_write(bus_write),
    .reg_addr(bus_addr), .reg_wdata(bus_wdata),
    .reg_resp_valid(bus_resp_valid), .reg_rdata(bus_rdata),
    .proc_clk(proc_clk), .proc_side_rst_n(proc_core_rst_n),
    .access(register_access), .access_write(register_write), .access_addr(register_addr),
    .access_wdata(register_wdata), .access_rdata(register_rdata)
  );

  logic [3:0]         register_page;
  logic [LANES_P-1:0] register_tables;

  assign register_page = register_addr[11:8];

  for (genvar lane = 0; lane < LANES_P; lane++) begin : gen_table_select
    assign register_tables[lane] = register_page == 4'h1 || register_page == 4'(2 + lane);
  end

  // writes are applied in the cycle after the access, so the bus side feeds only these registers
  logic                   write_pending, clear_counts;
  logic [LANES_P-1:0]     write_tables;
  logic [SYMBOL_BITS-1:0] write_symbol;
  logic [TABLE_BITS-1:0]  write_entry;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) begin
      write_pending <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      write_pending <= register_access && register_write && register_tables != '0;
      clear_counts <= register_access && register_write && register_addr == 12'h000 && register_wdata[0];
    end
  end

  always_ff @(posedge proc_clk) begin
    if (register_access) begin
      write_tables <= register_tables;
      write_symbol <= register_addr[SYMBOL_BITS-1:0];
      write_entry <= register_wdata;
    end
  end

  // input: a beat is taken only with room for every word still to come, and never in a table write
  logic                   alive, take;
  logic [LANES_P-1:0]     take_lanes;
  logic [CREDIT_BITS-1:0] reserved;
  logic [USED_BITS-1:0]   used;
  logic                   l_valid, m_valid;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) alive <= 1'b0;
    else alive <= 1'b1;
  end

  always_comb begin
    reserved = CREDIT_BITS'(used) + CREDIT_BITS'(WORDS_PER_BEAT);
    if (l_valid) reserved = reserved + CREDIT_BITS'(WORDS_PER_BEAT);
    if (m_valid) reserved = reserved + CREDIT_BITS'(WORDS_PER_BEAT);
  end

  assign in_ready = proc_core_rst_n && alive && !write_pending && reserved <= CREDIT_BITS'(FIFO_DEPTH_P);
  assign take = in_valid && in_ready;

  for (genvar lane = 0; lane < LANES_P; lane++) begin : gen_take
    assign take_lanes[lane] = take && (lane == 0 || !in_count);
  end

  // code tables, one macro port for each lane
  logic [TABLE_BITS-1:0] table_words [LANES_P];

  for (genvar lane = 0; lane < LANES_P; lane++) begin : gen_table
    logic write_here;

    assign write_here = write_pending && write_tables[lane];

    fakeram7_256x32 u_table (
      .clk(proc_clk), .ce_in(take_lanes[lane] || write_here), .we_in(write_here),
      .addr_in(write_pending ? write_symbol : in_symbols[lane*SYMBOL_BITS +: SYMBOL_BITS]),
      .wd_in(write_entry), .rd_out(table_words[lane])
    );
  end

  // stage l: table words arrive, the codes are merged
  logic [BEAT_BITS-1:0] l_symbols;
  logic                 l_count, l_last;
  logic [LANES_P-1:0]   l_lanes;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) l_valid <= 1'b0;
    else l_valid <= take;
  end

  always_ff @(posedge proc_clk) begin
    if (take) begin
      l_symbols <= in_symbols;
      l_count <= in_count;
      l_last <= in_last;
    end
  end

  logic [LENGTH_BITS-1:0] lane_length [LANES_P];
  logic [CODE_BITS-1:0]   lane_code [LANES_P];

  for (genvar lane = 0; lane < LANES_P; lane++) begin : gen_lane
    logic [LENGTH_BITS-1:0] stored_length;

    assign l_lanes[lane] = l_valid && (lane == 0 || !l_count);
    assign stored_length = table_words[lane][CODE_BITS +: LENGTH_BITS];

    // a length above CODE_BITS is no code, and the left shift drops code bits above the length
    assign lane_length[lane] = l_lanes[lane] && stored_length <= LENGTH_BITS'(CODE_BITS) ? stored_length : '0;
    assign lane_code[lane] = table_words[lane][CODE_BITS-1:0] << (LENGTH_BITS'(CODE_BITS) - lane_length[lane]);
  end

  logic [CHUNK_BITS-1:0]        chunk;
  logic [CHUNK_LENGTH_BITS-1:0] chunk_length;
  logic [LANE_COUNT_BITS-1:0]   symbols_seen, uncoded_seen;

  always_comb begin
    chunk = '0;
    chunk_length = '0;
    symbols_seen = '0;
    uncoded_seen = '0;
    for (int lane = 0; lane < LANES_P; lane++) begin
      chunk = chunk | ({lane_code[lane], (CHUNK_BITS - CODE_BITS)'(0)} >> chunk_length);
      chunk_length = chunk_length + CHUNK_LENGTH_BITS'(lane_length[lane]);
      if (l_lanes[lane]) symbols_seen = symbols_seen + LANE_COUNT_BITS'(1);
      if (l_lanes[lane] && lane_length[lane] == '0) uncoded_seen = uncoded_seen + LANE_COUNT_BITS'(1);
    end
  end

  // stage m: the packer takes the merged codes
  logic [CHUNK_BITS-1:0]        m_chunk;
  logic [CHUNK_LENGTH_BITS-1:0] m_length;
  logic                         m_last;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) m_valid <= 1'b0;
    else m_valid <= l_valid;
  end

  always_ff @(posedge proc_clk) begin
    if (l_valid) begin
      m_chunk <= chunk;
      m_length <= chunk_length;
      m_last <= l_last;
    end
  end

  logic                  first_valid, second_valid, packer_pending;
  logic [ENTRY_BITS-1:0] first_entry, second_entry;

  bit_packer #(.CHUNK_BITS(CHUNK_BITS), .WORD_BITS(WORD_BITS_P)) u_bit_packer (
    .clk(proc_clk), .rst_n(proc_core_rst_n),
    .valid(m_valid), .chunk(m_chunk), .length(m_length), .last(m_last),
    .first_valid(first_valid), .first_entry(first_entry),
    .second_valid(second_valid), .second_entry(second_entry),
    .pending(packer_pending)
  );

  word_fifo #(.WIDTH(ENTRY_BITS), .DEPTH(FIFO_DEPTH_P)) u_word_fifo (
    .clk(proc_clk), .rst_n(proc_core_rst_n),
    .first_valid(first_valid), .first_data(first_entry),
    .second_valid(second_valid), .second_data(second_entry),
    .read_valid(out_valid), .read_ready(out_ready), .read_data({out_last, out_bits, out_data}),
    .used(used)
  );

  // counts: a clear drops the beat then in stage l, and counts the word sent with it
  logic [TOTAL_BITS_P-1:0] symbol_count, word_count, uncoded_count;
  logic [COUNT_BITS_P-1:0] histogram_count;

  always_ff @(posedge proc_clk) begin
    if (!proc_core_rst_n) begin
      symbol_count <= '0;
      word_count <= '0;
      uncoded_count <= '0;
    end else begin
      symbol_count <= clear_counts ? '0 : symbol_count + TOTAL_BITS_P'(symbols_seen);
      uncoded_count <= clear_counts ? '0 : uncoded_count + TOTAL_BITS_P'(uncoded_seen);
      word_count <= (clear_counts ? '0 : word_count) + TOTAL_BITS_P'(out_valid && out_ready);
    end
  end

  symbol_histogram #(.LANES(LANES_P), .SYMBOL_BITS(SYMBOL_BITS), .COUNT_BITS(COUNT_BITS_P)) u_symbol_histogram (
    .clk(proc_clk), .rst_n(proc_core_rst_n), .clear(clear_counts),
    .lanes(l_lanes), .symbols(l_symbols),
    .read_symbol(register_addr[SYMBOL_BITS-1:0]), .read_count(histogram_count)
  );

  // register reads
  logic busy;

  assign busy = l_valid || m_valid || packer_pending || out_valid;

  always_comb begin
    register_rdata = '0;
    case (register_addr)
      12'h001: register_rdata = {8'h00, 8'(CODE_BITS), 8'(LANES_P), 7'h00, busy};
      12'h002: register_rdata = 32'(symbol_count);
      12'h003: register_rdata = 32'(word_count);
      12'h004: register_rdata = 32'(uncoded_count);
      default: if (register_page == 4'h4) register_rdata = 32'(histogram_count);
    endcase
  end

endmodule
