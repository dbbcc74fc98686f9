// Four-phase register port on the register clock.
module reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_pin_n,
  input  logic        test_mode,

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

  // CORE RESET

  // The core takes its reset two or three clk cycles after rst_n falls, and the done synchroniser
  // can still hold a done from before it for two reg_clk edges. rst_n clears these flops at once,
  // and they release at the third reg_clk edge after it rises, when the core has left its reset and
  // the synchroniser holds only samples taken after the core took it. Until then no access is
  // acknowledged. These flops have an asynchronous reset, so they stay off the scan chains.
  logic [2:0] core_up_q;
  logic       core_up;

  always_ff @(posedge reg_clk or negedge core_rst_pin_n) begin
    if (!core_rst_pin_n) begin
      core_up_q <= 3'b000;
    end else begin
      core_up_q <= {core_up_q[1:0], 1'b1};
    end
  end

  // Test mode takes the pin directly
  assign core_up = test_mode ? core_rst_pin_n : core_up_q[2];

  // HANDSHAKE

  // After reset the port waits until a request in flight has shown up as busy
  logic [3:0]  settle_q;
  logic        core_seen_up_q;
  logic        reg_req_q;
  logic        req_level_q;
  logic        ack_q;
  logic [31:0] data_q;
  logic [31:0] shown_q;
  logic        take;
  logic        seen;

  // A done that is seen ends the request level and loads the read data. It raises reg_ack only
  // when the core has not been reset since, and otherwise the request is taken again once the core
  // is idle. core_up reaches ack_q alone, so a reset that falls at an edge cannot split the port.
  // A request dropped that way is taken again only after core_up has been seen for an edge: until
  // then busy and done may still show the reset while the core repeats the request it held.
  assign take = settle_q[3] & core_seen_up_q & reg_req_q & ~req_level_q & ~ack_q & ~busy_sync & ~done_sync;
  assign seen = req_level_q & done_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      settle_q <= 4'd0;
      core_seen_up_q <= 1'b0;
      reg_req_q <= 1'b0;
      req_level_q <= 1'b0;
      ack_q <= 1'b0;
      data_q <= 32'd0;
      shown_q <= 32'd0;
    end else begin
      settle_q <= {settle_q[2:0], 1'b1};
      core_seen_up_q <= core_up;
      reg_req_q <= reg_req;
      if (take) begin
        req_level_q <= 1'b1;
      end else if (seen) begin
        req_level_q <= 1'b0;
      end
      if (seen & core_up) begin
        ack_q <= 1'b1;
      end else if (!reg_req_q) begin
        ack_q <= 1'b0;
      end
      if (seen) begin
        data_q <= core_read_data;
      end
      // reg_rdata keeps the acknowledged data once reg_ack falls, whatever data_q takes later
      if (ack_q) begin
        shown_q <= data_q;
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
  assign reg_rdata = ack_q ? data_q : shown_q;

endmodule
