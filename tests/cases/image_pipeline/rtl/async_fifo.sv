module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_flush,
  output logic             read_valid,
  input  logic             read_take,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  // pointers are kept in Gray code alone, so synthesis cannot merge a pointer bit with a binary count
  function automatic logic [ADDR_BITS:0] binary_of(logic [ADDR_BITS:0] gray);
    for (int position = ADDR_BITS; position >= 0; position--)
      binary_of[position] = position == ADDR_BITS ? gray[position] : binary_of[position + 1] ^ gray[position];
  endfunction

  // Resets. Each side clears its own pointer and holds a flag up while it does: the write side's flag is
  // its reset, the read side's is read_flag. A side clears its pointer one cycle after its flag rises and
  // keeps it still until one cycle after the flag falls. Pointers cross through three stages and flags
  // through two, so the other side sees the flag before the cleared pointer and ignores the pointer until
  // it is cleared: the write side takes no beat and the read side sends none.

  // write side
  logic [ADDR_BITS:0] write_binary, write_gray, read_gray_synced;
  logic [ADDR_BITS:0] write_binary_next, write_gray_next;
  logic               full, read_flag_seen;

  assign write_binary = binary_of(write_gray);
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1],
                               read_gray_synced[ADDR_BITS-2:0]};
  assign write_ready = write_rst_n && !read_flag_seen && !full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) write_gray <= '0;
    else if (write_valid && write_ready) write_gray <= write_gray_next;
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) storage[write_binary[ADDR_BITS-1:0]] <= write_data;
  end

  synchronizer #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_read_pointer_sync (
    .clk(write_clk), .async_in(read_gray), .sync_out(read_gray_synced)
  );
  synchronizer #(.STAGES(2)) u_read_flag_sync (
    .clk(write_clk), .async_in(read_flag), .sync_out(read_flag_seen)
  );

  // read side: it flushes in its own reset and while it sees the write side's reset
  logic [ADDR_BITS:0] read_binary, read_gray, write_gray_synced;
  logic [ADDR_BITS:0] read_binary_next;
  logic               write_running_seen, read_block, read_flag;

  assign read_block = !read_rst_n || !write_running_seen;
  assign read_flush = read_block || read_flag;
  assign read_binary = binary_of(read_gray);
  assign read_binary_next = read_binary + 1'b1;
  assign read_valid = !read_flush && read_gray != write_gray_synced;
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) read_flag <= read_block;

  always_ff @(posedge read_clk) begin
    if (read_flag) read_gray <= '0;
    else if (read_take && read_valid) read_gray <= read_binary_next ^ (read_binary_next >> 1);
  end

  synchronizer #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_write_pointer_sync (
    .clk(read_clk), .async_in(write_gray), .sync_out(write_gray_synced)
  );
  synchronizer #(.STAGES(2)) u_write_reset_sync (
    .clk(read_clk), .async_in(write_rst_n), .sync_out(write_running_seen)
  );

endmodule
