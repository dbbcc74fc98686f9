`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 12;
  localparam real PERIOD = 10.0;         // ns, shift clock on clk and reg_clk
  localparam int  WALK_SPACING = 17;     // cycles between the walking ones of neighbouring chains
  localparam int  REPORT_LIMIT = 5;      // mismatches printed for each chain

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic [383:0] tower_data = '0;
  logic         tower_valid = 1'b0;
  logic         tower_first = 1'b0;
  wire  [127:0] tau_data;
  wire          tau_valid;
  wire          tau_first;
  wire          tau_error;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;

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

  // CHAIN TABLE
  // One line for each chain: index, flops, 1 if the chain inverts, lockup latches.
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;
  bit table_read [CHAINS];

  task automatic read_chains(string path);
    int    file;
    string line;
    int    chain;
    int    flops;
    int    inverts;
    int    latches;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %d", chain, flops, inverts, latches) != 4 || chain < 0 || chain >= CHAINS)
        $fatal(1, "unreadable chain table line: %s", line);
      length[chain] = flops;
      inverting[chain] = inverts[0];
      table_read[chain] = 1;
    end
    $fclose(file);
    foreach (table_read[chain])
      if (!table_read[chain] || length[chain] < 1) $fatal(1, "chain %0d missing from %s", chain, path);
  endtask

  // PATTERN
  // Three sections, each longer than the longest chain: alternating bits, a walking one, and a
  // pseudo-random stream. Every chain has its own phase, walking-one cycle and seed, so that two
  // crossed chains cannot pass.
  int section;
  int cycles;
  bit stimulus [CHAINS][];

  function automatic void build_pattern();
    logic [31:0] state;
    section = longest + 8;
    cycles = 3 * section + longest + 2;
    foreach (stimulus[chain]) begin
      state = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      stimulus[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < section) begin
          stimulus[chain][cycle] = (cycle + chain) % 2;
        end else if (cycle < 2 * section) begin
          stimulus[chain][cycle] = cycle == section + WALK_SPACING * chain;
        end else if (cycle < 3 * section) begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
          stimulus[chain][cycle] = state[0];
        end else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
    end
  endfunction

  // RESULTS
  int mismatches [CHAINS];
  int known_early [CHAINS];
  int checked [CHAINS];
  int walk_arrival [CHAINS];

  function automatic void compare(int chain, int cycle, logic seen);
    logic expected;
    if (cycle < length[chain]) begin
      // The chain still holds its unknown start state here, so a known bit came by a shorter path.
      if (!$isunknown(seen)) begin
        known_early[chain]++;
        if (known_early[chain] <= REPORT_LIMIT)
          $display("chain %0d: scan_out known (%b) at cycle %0d, before its %0d flops are filled",
            chain, seen, cycle, length[chain]);
      end
      return;
    end
    expected = stimulus[chain][cycle - length[chain]] ^ inverting[chain];
    checked[chain]++;
    if (cycle >= section + length[chain] && cycle < 2 * section + length[chain]
        && seen === ~inverting[chain] && walk_arrival[chain] < 0)
      walk_arrival[chain] = cycle;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT)
        $display("chain %0d: scan_out %b at cycle %0d, expected %b", chain, seen, cycle, expected);
    end
  endfunction

  // SHIFT
  // Bits go in while clk is low, and scan_out is sampled before the next rising edge. A bit that
  // enters in cycle n is therefore seen in cycle n plus the chain length.
  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest) longest = length[chain];
    build_pattern();
    foreach (walk_arrival[chain]) walk_arrival[chain] = -1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (stimulus[chain]) scan_in[chain] = stimulus[chain][cycle];
      #(PERIOD / 2);
      foreach (stimulus[chain]) compare(chain, cycle, scan_out[chain]);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    report();
    $finish;
  end

  // SUMMARY
  function automatic void report();
    int failed = 0;
    $display("chain  flops       polarity  checked  mismatches  known early  walking one");
    foreach (length[chain]) begin
      int sent = section + WALK_SPACING * chain;
      int delay = walk_arrival[chain] < 0 ? -1 : walk_arrival[chain] - sent;
      bit good = mismatches[chain] == 0 && known_early[chain] == 0 && delay == length[chain]
        && checked[chain] == cycles - length[chain];
      $display("%5d  %5d  %13s  %7d  %10d  %11d  %4d cycles  %s", chain, length[chain],
        inverting[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain],
        known_early[chain], delay, good ? "ok" : "FAIL");
      if (!good) failed++;
    end
    $display("%0d shift cycles, %0d of %0d chains pass", cycles, CHAINS - failed, CHAINS);
    if (failed) begin
      $error("%0d scan chains fail the shift", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
  endfunction

endmodule
