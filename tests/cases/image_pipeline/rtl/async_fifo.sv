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

  // write side
  logic [ADDR_BITS:0] write_binary, write_gray, read_gray_synced;
  logic [ADDR_BITS:0] write_binary_next, write_gray_next;
  logic               write_alive, full;

  assign write_binary = binary_of(write_gray);
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1],
                               read_gray_synced[ADDR_BITS-2:0]};
  assign write_ready = write_alive && !full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_alive <= 1'b0;
      write_gray <= '0;
    end else begin
      write_alive <= 1'b1;
      if (write_valid && write_ready) write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) storage[write_binary[ADDR_BITS-1:0]] <= write_data;
  end

  synchronizer #(.WIDTH(ADDR_BITS + 1)) u_read_pointer_sync (
    .clk(write_clk), .rst_n(write_rst_n), .async_in(read_gray), .sync_out(read_gray_synced)
  );

  // read side
  logic [ADDR_BITS:0] read_binary, read_gray, write_gray_synced;
  logic [ADDR_BITS:0] read_binary_next;

  assign read_binary = binary_of(read_gray);
  assign read_binary_next = read_binary + 1'b1;
  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_binary[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) read_gray <= '0;
    else if (read_take && read_valid) read_gray <= read_binary_next ^ (read_binary_next >> 1);
  end

  synchronizer #(.WIDTH(ADDR_BITS + 1)) u_write_pointer_sync (
    .clk(read_clk), .rst_n(read_rst_n), .async_in(write_gray), .sync_out(write_gray_synced)
  );

endmodule
