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

  // Resets. The bus side owns the toggles' reset: its reset, which the processing reset also drives,
  // clears the request toggle one cycle after it rises. The processing side never clears the acknowledge
  // toggle. While it sees the bus side's reset it copies the request toggle into it without making an
  // access, so a toggle cleared by a reset is never taken for a new request. The request toggle crosses
  // through three stages and the bus side's reset through two, so the processing side sees the reset
  // before the cleared toggle. The bus side takes a request only when both toggles agree.

  // register bus side
  logic                 busy, request_toggle, acknowledge_synced;
  logic                 held_write;
  logic [ADDR_BITS-1:0] held_addr;
  logic [DATA_BITS-1:0] held_wdata;
  logic [DATA_BITS-1:0] returned_rdata;

  assign reg_ready = reg_side_rst_n && !busy && acknowledge_synced == request_toggle;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
      reg_resp_valid <= 1'b0;
    end else begin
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

  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk(reg_clk), .async_in(acknowledge_toggle), .sync_out(acknowledge_synced)
  );

  // processing side
  logic request_synced, acknowledge_toggle, bus_running_seen;
  logic proc_reset_before, bus_reset_witnessed, frozen;

  synchronizer #(.STAGES(3)) u_request_sync (
    .clk(proc_clk), .async_in(request_toggle), .sync_out(request_synced)
  );
  synchronizer #(.STAGES(2)) u_bus_reset_sync (
    .clk(proc_clk), .async_in(reg_side_rst_n), .sync_out(bus_running_seen)
  );

  // the processing reset also resets the bus side; from the start of a processing reset until that
  // reset has been seen here, a request is neither taken nor copied
  always_ff @(posedge proc_clk) begin
    proc_reset_before <= !proc_side_rst_n;
    if (!proc_side_rst_n && !proc_reset_before) bus_reset_witnessed <= !bus_running_seen;
    else if (!bus_running_seen) bus_reset_witnessed <= 1'b1;
  end

  assign frozen = !proc_side_rst_n || !bus_reset_witnessed || !bus_running_seen;
  assign access = !frozen && request_synced != acknowledge_toggle;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge proc_clk) begin
    if (access || !bus_running_seen) acknowledge_toggle <= request_synced;
  end

  always_ff @(posedge proc_clk) begin
    if (access) returned_rdata <= access_rdata;
  end

endmodule
