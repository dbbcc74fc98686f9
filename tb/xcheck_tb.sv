`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HIGH = 0.447;      // ns, 893 ps period
  localparam real CLK_LOW = 0.446;
  localparam real REG_HALF = 5.0;        // ns, 100 MHz register clock
  localparam real REG_PHASE = 3.3;       // ns, first reg_clk edge, away from clk edges
  localparam real UNKNOWN_RUN = 10.2;    // ns of clocks with every input unknown
  localparam real RESET_HOLD = 100.0;    // ns of both resets with clocks running
  localparam int  JUDGED_AFTER = 3;      // control flops take the reset at edge 3 of its assertion
  localparam int  READ_AT = 150;         // clk edges after the core release
  localparam int  RUN_AFTER = 400;       // clk edges after the core release
  localparam int  ACK_TIMEOUT = 40;      // reg_clk edges
  localparam logic [31:0] ID_VALUE = 32'h7a01_0203;

  // PORTS
  // Every input but the clocks starts unknown.
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic [383:0] tower_data;
  logic         tower_valid;
  logic         tower_first;
  wire  [127:0] tau_data;
  wire          tau_valid;
  wire          tau_first;
  wire          tau_error;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  tau_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .tower_data  (tower_data),
    .tower_valid (tower_valid),
    .tower_first (tower_first),
    .tau_data    (tau_data),
    .tau_valid   (tau_valid),
    .tau_first   (tau_first),
    .tau_error   (tau_error),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // CLOCKS
  bit running = 1;

  initial begin
    #0.5;
    while (running) begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  initial begin
    #REG_PHASE;
    while (running) begin
      reg_clk = 1'b1;
      #REG_HALF;
      reg_clk = 1'b0;
      #REG_HALF;
    end
  end

  // EDGE COUNTS
  // Edge 1 of each clock is its first rising edge with its reset asserted.
  int clk_edges = 0;
  int reg_edges = 0;
  int core_release_edge = -1;
  int reg_release_edge = -1;

  always @(posedge clk) if (rst_n === 1'b0 || clk_edges > 0) clk_edges++;
  always @(posedge reg_clk) if (reg_rst_n === 1'b0 || reg_edges > 0) reg_edges++;

  // JUDGEMENT
  // Outputs are sampled 10 ps before each rising edge of their clock, so each sample holds what the
  // previous edge launched and is booked to that edge.
  int unknown_count [string];
  int first_unknown [string];
  int last_unknown [string];
  int samples_taken [string];

  function automatic void judge(string name, logic [127:0] value, int edge_number);
    samples_taken[name]++;
    if ($isunknown(value)) begin
      unknown_count[name]++;
      if (!first_unknown.exists(name)) first_unknown[name] = edge_number;
      last_unknown[name] = edge_number;
    end
  endfunction

  always @(negedge clk) begin
    #(CLK_LOW - 0.010);
    if (clk_edges >= JUDGED_AFTER) begin
      judge("tau_valid", tau_valid, clk_edges);
      judge("tau_first", tau_first, clk_edges);
      judge("tau_error", tau_error, clk_edges);
      judge("scan_out", scan_out, clk_edges);
      judge("tau_data", tau_data, clk_edges);
    end
  end

  always @(negedge reg_clk) begin
    #(REG_HALF - 0.010);
    if (reg_edges >= JUDGED_AFTER) begin
      judge("reg_ack", reg_ack, reg_edges);
      judge("reg_rdata", reg_rdata, reg_edges);
    end
  end

  // STIMULUS
  logic [31:0] read_value = 'x;
  bit          read_done = 0;

  task automatic read_register(logic [15:0] address);
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    for (int wait_edges = 0; wait_edges < ACK_TIMEOUT && reg_ack !== 1'b1; wait_edges++) @(negedge reg_clk);
    if (reg_ack !== 1'b1) return;
    read_value = reg_rdata;
    reg_req = 1'b0;
    for (int wait_edges = 0; wait_edges < ACK_TIMEOUT && reg_ack !== 1'b0; wait_edges++) @(negedge reg_clk);
    read_done = reg_ack === 1'b0;
  endtask

  initial begin
    #(UNKNOWN_RUN - 0.1);
    $display("before reset: tau_valid %b, tau_first %b, tau_error %b, reg_ack %b, scan_out %b",
      tau_valid, tau_first, tau_error, reg_ack, scan_out);
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tower_data = '0;
    tower_valid = 1'b0;
    tower_first = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    #(RESET_HOLD);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = clk_edges;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_edge = reg_edges;

    wait (clk_edges >= core_release_edge + READ_AT);
    read_register(16'h0000);
    wait (clk_edges >= core_release_edge + RUN_AFTER);
    @(negedge clk);
    #(CLK_LOW);
    running = 0;
    report();
    $finish;
  end

  // SUMMARY
  task automatic report();
    int failed = 0;
    string controls [] = '{"tau_valid", "tau_first", "tau_error", "reg_ack", "scan_out"};
    string data [] = '{"tau_data", "reg_rdata"};
    $display("core reset released after clk edge %0d, register reset after reg_clk edge %0d",
      core_release_edge, reg_release_edge);
    $display("judged after every edge from clk edge %0d to %0d and reg_clk edge %0d to %0d",
      JUDGED_AFTER, clk_edges, JUDGED_AFTER, reg_edges);
    $display("    output     kind  samples  unknown  first x  last x");
    foreach (controls[index]) failed += line(controls[index], "control");
    foreach (data[index]) void'(line(data[index], "data"));
    if (!read_done) begin
      $display("register read of 0x0000 not completed within %0d reg_clk edges", ACK_TIMEOUT);
      failed++;
    end else begin
      $display("register read of 0x0000 returned %h, expected %h", read_value, ID_VALUE);
      if (read_value !== ID_VALUE) failed++;
    end
    if (failed) begin
      $error("%0d checks fail after reset", failed);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
  endtask

  function automatic int line(string name, string kind);
    int unknown = unknown_count.exists(name) ? unknown_count[name] : 0;
    int samples = samples_taken.exists(name) ? samples_taken[name] : 0;
    $display("%10s  %7s  %7d  %7d  %7s  %6s", name, kind, samples, unknown,
      unknown ? $sformatf("%0d", first_unknown[name]) : "-", unknown ? $sformatf("%0d", last_unknown[name]) : "-");
    return unknown > 0 || samples == 0;
  endfunction

endmodule
