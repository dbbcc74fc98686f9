// Four-phase register port on the register clock.
module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  // CORE STATUS

  logic busy_sync;
  logic done_sync;

  sync_2ff u_sync_busy (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  sync_2ff u_sync_done (
    .clk (reg_clk),
    .d   (core_done),
    .q   (done_sync)
  );

  // HANDSHAKE

  // After reset the port waits until a request in flight has shown up as busy
  logic [3:0]  settle_q;
  logic        reg_req_q;
  logic        req_level_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        take;
  logic        complete;

  assign take = settle_q[3] & reg_req_q & ~req_level_q & ~ack_q & ~busy_sync & ~done_sync;
  assign complete = req_level_q & done_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      settle_q <= 4'd0;
      reg_req_q <= 1'b0;
      req_level_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      settle_q <= {settle_q[2:0], 1'b1};
      reg_req_q <= reg_req;
      if (take) begin
        req_level_q <= 1'b1;
      end else if (complete) begin
        req_level_q <= 1'b0;
      end
      if (complete) begin
        ack_q <= 1'b1;
        rdata_q <= core_read_data;
      end else if (!reg_req_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  // HELD FIELDS

  logic        held_write_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;

  always_ff @(posedge reg_clk) begin
    if (take) begin
      held_write_q <= reg_write;
      held_addr_q <= reg_addr;
      held_wdata_q <= reg_wdata;
    end
  end

  assign request_level = req_level_q;
  assign held_write = held_write_q;
  assign held_addr = held_addr_q;
  assign held_wdata = held_wdata_q;
  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
