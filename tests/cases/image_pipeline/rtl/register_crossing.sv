module register_crossing #(
  parameter int ADDR_BITS = 4,
  parameter int DATA_BITS = 16
) (
  input  logic                 reg_clk,
  input  logic                 reg_side_rst_n,
  input  logic                 reg_valid,
  output logic                 reg_ready,
  input  logic                 reg_write,
  input  logic [ADDR_BITS-1:0] reg_addr,
  input  logic [DATA_BITS-1:0] reg_wdata,
  output logic                 reg_resp_valid,
  output logic [DATA_BITS-1:0] reg_rdata,

  input  logic                 proc_clk,
  input  logic                 proc_side_rst_n,
  output logic                 access,
  output logic                 access_write,
  output logic [ADDR_BITS-1:0] access_addr,
  output logic [DATA_BITS-1:0] access_wdata,
  input  logic [DATA_BITS-1:0] access_rdata
);

  // register bus side
  logic                 alive, busy, request_toggle, acknowledge_synced;
  logic                 held_write;
  logic [ADDR_BITS-1:0] held_addr;
  logic [DATA_BITS-1:0] held_wdata;
  logic [DATA_BITS-1:0] returned_rdata;

  assign reg_ready = alive && !busy;

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      alive <= 1'b0;
      busy <= 1'b0;
      request_toggle <= 1'b0;
      reg_resp_valid <= 1'b0;
    end else begin
      alive <= 1'b1;
      reg_resp_valid <= 1'b0;
      if (reg_valid && reg_ready) begin
        busy <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (busy && acknowledge_synced == request_toggle) begin
        busy <= 1'b0;
        reg_resp_valid <= 1'b1;
      end
    end
  end

  // the bus is held from the request toggle until its acknowledge returns
  always_ff @(posedge reg_clk) begin
    if (reg_valid && reg_ready) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (busy && acknowledge_synced == request_toggle) reg_rdata <= returned_rdata;
  end

  synchronizer u_acknowledge_sync (
    .clk(reg_clk), .rst_n(reg_side_rst_n), .async_in(acknowledge_toggle), .sync_out(acknowledge_synced)
  );

  // processing side
  logic request_synced, acknowledge_toggle;

  assign access = request_synced != acknowledge_toggle;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge proc_clk or negedge proc_side_rst_n) begin
    if (!proc_side_rst_n) acknowledge_toggle <= 1'b0;
    else if (access) acknowledge_toggle <= request_synced;
  end

  always_ff @(posedge proc_clk) begin
    if (access) returned_rdata <= access_rdata;
  end

  synchronizer u_request_sync (
    .clk(proc_clk), .rst_n(proc_side_rst_n), .async_in(request_toggle), .sync_out(request_synced)
  );

endmodule
