`timescale 1ns/1ps

module tau_tb;

  import tau_model_pkg::*;
  import tau_stim_pkg::*;
  import tau_check_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SEED = 16'h0001;
  localparam logic [15:0] ADDRESS_MERGE = 16'h0002;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h0010;
  localparam logic [15:0] ADDRESS_OVERFLOWS = 16'h0011;
  localparam logic [15:0] ADDRESS_FRAMING = 16'h0012;
  localparam logic [15:0] ADDRESS_STAGING = 16'h0020;
  localparam logic [15:0] ADDRESS_LUT = 16'h1000;
  localparam logic [15:0] ADDRESS_READBACK = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h7a01_0203;

  // TIMING
  localparam int FIRST_OUTPUT_CYCLE = 170;
  localparam int LAST_OPEN_CYCLE = 13;     // the event's first scoring window enters the engine
  localparam int LAST_LANE_CYCLE = 162;    // the event's last scoring window reaches the lanes
  localparam real REG_PERIOD_NS = 10.0;
  localparam int REGISTER_TIMEOUT = 40;    // reg_clk edges with the core out of reset
  localparam int ACK_RELEASE_EDGES = 2;    // reg_clk edges from reg_req sampled low to reg_ack low
  localparam longint SETTLE = 250;         // clk edges after which an event's counts are final

  // Reset timing, in edges of the domain clock
  localparam int CORE_RESET_EDGE = 3;      // edge after rst_n falls at which the core takes the reset
  localparam int FIRST_TOWER_EDGE = 5;     // first edge after the release that accepts tower_first
  localparam int PORT_RESET_EDGE = 3;      // reg_clk edge after reg_rst_n falls at which the port takes it
  localparam int FIRST_REQUEST_EDGE = 8;   // first reg_clk edge after the release that samples reg_req
  localparam int FIRST_ACK_EDGE = 4;       // first reg_clk edge after rst_n rises at which reg_ack may rise

  typedef enum {
    KIND_ID, KIND_SEED, KIND_MERGE, KIND_EVENTS, KIND_OVERFLOWS, KIND_FRAMING, KIND_STAGING,
    KIND_LUT_LOW, KIND_LUT_COMMIT, KIND_READBACK, KIND_UNMAPPED
  } register_kind_t;

  typedef struct packed {
    logic         valid;
    logic         first;
    logic [383:0] data;
  } bus_cycle_t;

  typedef struct {
    register_kind_t kind;
    logic [31:0]    value;
    longint         request;
    longint         done;
    longint         cleared_request;   // the last clear before the read
    longint         cleared_done;
  } counter_read_t;

  class expected_output;
    int unsigned  number;
    longint       start;
    bit           error;
    logic [127:0] first_options [$];
    logic [127:0] second_options [$];
    logic [127:0] matching_seconds [$];
  endclass

  // SETTINGS
  string       test_name = "workload";
  string       run_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.893;
  real         watchdog_us = 200.0;
  int unsigned failure_limit = 25;
  int unsigned lanes = 4;

  // CLOCKS, RESETS AND PORTS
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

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

  // RESULT

  // Counts of rising clk edges. An input sampled at edge n is in cycle n, and an output
  // sampled at edge n was on the port in cycle n.
  longint      edge_count = 0;
  realtime     last_edge_time = 0.0;
  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%0.3f ns, clk edge %0d] %s", $realtime, edge_count, message);
    // The stop must fail the run's exit status too, as the end of a failing run does
    if (failures >= failure_limit) begin
      $error("%s: stopped after %0d failures", test_name, failures);
      $display("BENCH FAIL %s stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // REFERENCE STATE

  threshold_history thresholds = new();
  lut_history       luts = new();
  counter_model     event_counter = new("event count");
  counter_model     overflow_counter = new("overflow count");
  counter_model     framing_counter = new("framing error count");
  counter_read_t    counter_reads [$];
  stray_run_model   strays = new();
  int unsigned      framing_added = 0;    // increments since the last core reset, clears aside

  tau_event_model model = new();

  int unsigned seed_register = 10;
  int unsigned merge_register = 20;
  logic [31:0] staging_register = '0;
  bit          staging_known = 0;         // kept by rst_n, unknown until written
  lut_entry_t  lut_register [LUT_ENTRIES];
  bit          lut_register_known [LUT_ENTRIES];

  initial begin
    foreach (lut_register_known[entry])
      lut_register_known[entry] = 0;
  end

  // TOWER BUS DRIVER

  bus_cycle_t  drive_queue [$];
  bit          idle_noise = 1;
  bench_random idle_random = new(32'h9e37_79b9);

  always @(posedge clk) begin
    bus_cycle_t item;
    if (drive_queue.size() > 0) begin
      item = drive_queue.pop_front();
      if (item.valid && item.first && first_tower_ns < 0.0)
        first_tower_ns = $realtime;
      tower_valid <= item.valid;
      tower_first <= item.first;
      tower_data <= item.data;
    end else begin
      tower_valid <= 1'b0;
      tower_first <= 1'b0;
      if (idle_noise)
        for (int part = 0; part < 12; part++)
          tower_data[32 * part +: 32] <= idle_random.next();
      else
        tower_data <= '0;
    end
  end

  function automatic void push_cycle(logic valid, logic first, logic [383:0] data);
    bus_cycle_t item;
    item.valid = valid;
    item.first = first;
    item.data = data;
    drive_queue.push_back(item);
  endfunction

  function automatic logic [383:0] noise_word();
    logic [383:0] word;
    for (int part = 0; part < 12; part++)
      word[32 * part +: 32] = idle_random.next();
    return word;
  endfunction

  function automatic void push_idle(int cycles);
    for (int index = 0; index < cycles; index++)
      push_cycle(1'b0, 1'b0, idle_noise ? noise_word() : '0);
  endfunction

  // An event is 144 words from tower_first on, then idle up to the next start
  function automatic void push_event(tower_event item, int spacing);
    for (int index = 0; index < WORDS; index++)
      push_cycle(1'b1, index == 0, item.words[index]);
    push_idle(spacing - WORDS);
  endfunction

  // TOWER BUS MONITOR

  int unsigned rst_high_edges = 0;
  int unsigned core_take_countdown = 0;
  bit          core_in_reset = 0;
  longint      core_reset_edge = 0;
  realtime     core_reset_time = 0.0;   // the clk edge at which the core took the latest reset
  realtime     rst_fall_time = -1.0;
  realtime     rst_rise_time = -1.0;
  longint      core_release_edge = 0;
  bit          output_checks_on = 0;

  bit          in_flight = 0;
  longint      event_start = 0;
  int          event_cycle = 0;
  bit          event_error = 0;
  int unsigned events_accepted = 0;
  row_word_t   event_words [WORDS];

  int unsigned events_checked = 0;
  int unsigned error_events_checked = 0;
  int unsigned taus_checked = 0;
  int unsigned reads_checked = 0;
  int unsigned writes_done = 0;
  int unsigned most_options = 0;

  expected_output pending_outputs [$];
  longint         last_word_edges [$];
  longint         first_word_edges [$];
  realtime        first_tower_ns = -1.0;    // the first tower_first word put on the bus since it was cleared
  realtime        last_tau_ns = -1.0;       // the clk edge that sampled the latest second tau word

  // A pulse that no clock edge samples still reaches the core, so the fall is caught here. The
  // edges that see rst_n high then count again from the first one after the fall.
  always @(negedge rst_n) begin
    rst_high_edges = 0;
    rst_fall_time = $realtime;
    if (core_take_countdown == 0)
      core_take_countdown = CORE_RESET_EDGE;
  end

  always @(posedge rst_n)
    rst_rise_time = $realtime;

  // Edges before the take run as normal, so the take edge still checks the outputs left by
  // the edge before it. Its own inputs are lost to the reset.
  always @(posedge clk) begin
    bit take;
    edge_count++;
    last_edge_time = $realtime;
    take = 0;

    if (rst_n !== 1'b1)
      rst_high_edges = 0;
    else
      rst_high_edges++;
    if (core_take_countdown > 0) begin
      core_take_countdown--;
      take = (core_take_countdown == 0);
    end

    if (output_checks_on)
      check_outputs();
    if (take) begin
      core_reset();
      core_in_reset = 1;
      if (rst_high_edges > 0)
        core_release_edge = edge_count - rst_high_edges + 1;
    end else if (core_in_reset) begin
      if (rst_high_edges == 1)
        core_release_edge = edge_count;
      if (rst_high_edges >= FIRST_TOWER_EDGE) begin
        core_in_reset = 0;
        sample_tower_bus();
      end
    end else begin
      sample_tower_bus();
    end
    settle_counter_reads(0);
  end

  function automatic void core_reset();
    settle_counter_reads(1);
    core_reset_edge = edge_count;
    core_reset_time = $realtime;
    in_flight = 0;
    pending_outputs.delete();
    last_word_edges.delete();
    first_word_edges.delete();
    event_counter.reset(edge_count);
    overflow_counter.reset(edge_count);
    framing_counter.reset(edge_count);
    strays.reset();
    framing_added = 0;
    seed_register = 10;
    merge_register = 20;
    void'(thresholds.push(10, 20, edge_count, edge_count));
  endfunction

  function automatic void sample_tower_bus();
    if (strays.sample(!in_flight && tower_valid === 1'b1 && tower_first !== 1'b1) > 0) begin
      framing_counter.add(edge_count, edge_count + 20, 1, 1);
      framing_added++;
    end
    if (in_flight) begin
      event_cycle = int'(edge_count - event_start);
      if (event_cycle <= 143) begin
        if (tower_valid !== 1'b1)
          framing_error();
        else if (tower_first === 1'b1)
          framing_error();
        else
          event_words[event_cycle] = tower_data;
      end else if (tower_valid === 1'b1) begin
        framing_error();
      end
      if (event_cycle == 155)
        finish_event();
    end else if (tower_valid === 1'b1 && tower_first === 1'b1) begin
      start_event();
    end
  endfunction

  function automatic void start_event();
    in_flight = 1;
    event_start = edge_count;
    event_cycle = 0;
    event_error = 0;
    events_accepted++;
    event_words[0] = tower_data;
    event_counter.add(edge_count, edge_count + 20, 1, 1);
    last_word_edges.push_back(edge_count + 143);
  endfunction

  function automatic void framing_error();
    if (event_error)
      return;
    event_error = 1;
    framing_counter.add(edge_count, event_start + 185, 1, 1);
    framing_added++;
  endfunction

  // Every threshold and LUT state that the event may have seen gives one expected pair.
  function automatic void finish_event();
    expected_output item;
    int threshold_low;
    int threshold_high;
    int lut_low;
    int lut_high;
    int unsigned fewest_overflows;
    int unsigned most_overflows;

    in_flight = 0;
    item = new();
    item.number = events_accepted;
    item.start = event_start;
    item.error = event_error;

    // The words that an error event leaves in the engine are not defined, so neither is its
    // share of the overflow count.
    if (event_error) begin
      overflow_counter.add(event_start, event_start + SETTLE, 0, (ETAS - lanes) * WORDS);
      item.first_options.push_back('0);
      item.second_options.push_back('0);
      pending_outputs.push_back(item);
      return;
    end

    thresholds.prefix_range(event_start, event_start + LAST_OPEN_CYCLE, threshold_low, threshold_high);
    luts.prefix_range(event_start, event_start + LAST_OPEN_CYCLE, lut_low, lut_high);
    if (threshold_low == 0)
      threshold_low = 1;
    fewest_overflows = '1;
    most_overflows = 0;

    for (int threshold_count = threshold_low; threshold_count <= threshold_high; threshold_count++) begin
      threshold_record_t setting;
      setting = thresholds.records[threshold_count - 1];
      for (int lut_count = lut_low; lut_count <= lut_high; lut_count++) begin
        lut_entry_t     contents [LUT_ENTRIES];
        bit             known [LUT_ENTRIES];
        tau_candidate_t candidates [$];
        event_result_t  result;
        bit             duplicate;

        luts.contents_after(lut_count, contents, known);
        result = model.run_event(event_words, setting.seed, setting.merge, lanes, contents, candidates);
        foreach (candidates[index])
          if (!known[candidates[index].lut_address])
            fail($sformatf("%s: event %0d uses LUT entry %0d, which the bench never loaded",
                           test_name, item.number, candidates[index].lut_address));
        if (result.overflow_count < fewest_overflows)
          fewest_overflows = result.overflow_count;
        if (result.overflow_count > most_overflows)
          most_overflows = result.overflow_count;

        duplicate = 0;
        foreach (item.first_options[index])
          if (item.first_options[index] === result.first_word && item.second_options[index] === result.second_word)
            duplicate = 1;
        if (!duplicate) begin
          item.first_options.push_back(result.first_word);
          item.second_options.push_back(result.second_word);
        end
      end
    end
    overflow_counter.add(event_start + 12, event_start + SETTLE, fewest_overflows, most_overflows);
    pending_outputs.push_back(item);
  endfunction

  // OUTPUT CHECKER

  function automatic string describe_taus(logic [127:0] word);
    string text;
    text = "";
    for (int slot = 0; slot < 4; slot++)
      text = {text, $sformatf(" %08h", word[32 * slot +: 32])};
    return text;
  endfunction

  function automatic void check_outputs();
    expected_output item;

    if (tau_valid === 1'b1 && tau_first === 1'b1)
      first_word_edges.push_back(edge_count);

    if (pending_outputs.size() > 0 && pending_outputs[0].start + FIRST_OUTPUT_CYCLE == edge_count) begin
      item = pending_outputs[0];
      if (tau_valid !== 1'b1 || tau_first !== 1'b1 || tau_error !== item.error)
        fail($sformatf("%s: event %0d first word: valid %b first %b error %b, expected 1 1 %b",
                       test_name, item.number, tau_valid, tau_first, tau_error, item.error));
      item.matching_seconds.delete();
      foreach (item.first_options[index])
        if (item.first_options[index] === tau_data)
          item.matching_seconds.push_back(item.second_options[index]);
      if (item.matching_seconds.size() == 0) begin
        fail($sformatf("%s: event %0d first word\n  got     %s\n  expected%s (%0d settings allowed)",
                       test_name, item.number, describe_taus(tau_data), describe_taus(item.first_options[0]),
                       item.first_options.size()));
        item.matching_seconds = item.second_options;
      end
    end else if (pending_outputs.size() > 0 && pending_outputs[0].start + FIRST_OUTPUT_CYCLE + 1 == edge_count) begin
      bit matched;
      item = pending_outputs.pop_front();
      last_tau_ns = $realtime;
      if (tau_valid !== 1'b1 || tau_first !== 1'b0 || tau_error !== item.error)
        fail($sformatf("%s: event %0d second word: valid %b first %b error %b, expected 1 0 %b",
                       test_name, item.number, tau_valid, tau_first, tau_error, item.error));
      matched = 0;
      foreach (item.matching_seconds[index])
        if (item.matching_seconds[index] === tau_data)
          matched = 1;
      if (!matched)
        fail($sformatf("%s: event %0d second word\n  got     %s\n  expected%s",
                       test_name, item.number, describe_taus(tau_data), describe_taus(item.matching_seconds[0])));
      events_checked++;
      if (item.error)
        error_events_checked++;
      for (int slot = 0; slot < 4; slot++)
        taus_checked += tau_data[32 * slot] + item.first_options[0][32 * slot];
      if (item.first_options.size() > most_options)
        most_options = item.first_options.size();
    end else if (tau_valid !== 1'b0 || tau_first !== 1'b0 || tau_error !== 1'b0 || tau_data !== '0) begin
      fail($sformatf("%s: no output due, but valid %b first %b error %b data%s",
                     test_name, tau_valid, tau_first, tau_error, describe_taus(tau_data)));
    end
  endfunction

  // COUNTER READS

  // A counter read is judged once every event that was running at the read has settled.
  function automatic void settle_counter_reads(bit all);
    while (counter_reads.size() > 0 && (all || counter_reads[0].done + SETTLE < edge_count)) begin
      counter_read_t item;
      counter_model  counter;
      longint        low;
      longint        high;
      item = counter_reads.pop_front();
      case (item.kind)
        KIND_EVENTS: counter = event_counter;
        KIND_OVERFLOWS: counter = overflow_counter;
        default: counter = framing_counter;
      endcase
      counter.bounds(item.request, item.done, item.cleared_request, item.cleared_done, low, high);
      if (longint'(item.value) < low || longint'(item.value) > high)
        fail($sformatf("%s: %s read %0d between edges %0d and %0d, expected %0d to %0d", test_name, counter.name,
                       item.value, item.request, item.done, low, high));
    end
  endfunction

  // REGISTER PORT CHECKER

  int unsigned port_high_edges = 0;
  int unsigned port_take_countdown = 0;
  bit          port_taking = 0;
  bit          port_in_reset = 0;
  bit          port_reset_seen = 0;
  int unsigned request_low_edges = 0;
  bit          register_checks_on = 0;
  logic        previous_ack = 1'b0;
  logic        previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;

  longint      reg_edge_count = 0;
  realtime     last_reg_edge_time = 0.0;
  int unsigned ack_rises = 0;
  longint      ack_rise_edge = 0;         // last clk edge at or before the latest rise of reg_ack
  realtime     ack_rise_time = 0.0;

  always @(negedge reg_rst_n) begin
    port_high_edges = 0;
    if (port_take_countdown == 0)
      port_take_countdown = PORT_RESET_EDGE;
  end

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_edge = edge_count;
    ack_rise_time = $realtime;
    if (register_checks_on && core_in_reset)
      fail($sformatf("%s: reg_ack rose while the core is in reset, taken at clk edge %0d", test_name,
                     core_reset_edge));

    // A fall of rst_n at the very edge may decide that edge's acknowledge either way
    if (register_checks_on && rst_fall_time >= 0.0 && rst_fall_time < $realtime) begin
      if (rst_n !== 1'b1)
        fail($sformatf("%s: reg_ack rose %0.3f ns after rst_n fell, with rst_n still low", test_name,
                       $realtime - rst_fall_time));
      else if ($realtime - rst_rise_time < (FIRST_ACK_EDGE - 1) * REG_PERIOD_NS - 0.001)
        fail($sformatf("%s: reg_ack rose at reg_clk edge %0d after rst_n rose (%0.3f ns), before edge %0d", test_name,
                       int'($ceil(($realtime - rst_rise_time) / REG_PERIOD_NS)), $realtime - rst_rise_time,
                       FIRST_ACK_EDGE));
    end
  end

  // The port runs as normal up to the edge at which it takes the reset, and its outputs are
  // cleared from the next edge until the release.
  always @(posedge reg_clk) begin
    bit take;
    take = 0;
    reg_edge_count++;
    last_reg_edge_time = $realtime;
    if (reg_rst_n !== 1'b1)
      port_high_edges = 0;
    else
      port_high_edges++;
    port_taking = (port_take_countdown > 0);
    if (port_take_countdown > 0) begin
      port_take_countdown--;
      take = (port_take_countdown == 0);
    end

    if (port_in_reset) begin
      if (register_checks_on && (reg_ack !== 1'b0 || reg_rdata !== '0))
        fail($sformatf("%s: port in reset with reg_ack %b reg_rdata %08h", test_name, reg_ack, reg_rdata));
      if (port_high_edges > 0)
        port_in_reset = 0;
    end else if (register_checks_on && port_reset_seen) begin
      check_port();
    end
    if (take) begin
      port_in_reset = 1;
      port_reset_seen = 1;
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  function automatic void check_port();
    bit ack_rose;
    ack_rose = (reg_ack === 1'b1 && previous_ack === 1'b0);
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail($sformatf("%s: reg_ack is %b", test_name, reg_ack));
    if (ack_rose && previous_req !== 1'b1)
      fail($sformatf("%s: reg_ack rose without a request", test_name));
    if (ack_rose && !port_taking && port_high_edges <= FIRST_REQUEST_EDGE + 1)
      fail($sformatf("%s: reg_ack at edge %0d after reg_rst_n, before the port may take a request",
                     test_name, port_high_edges));
    if (reg_rdata !== previous_rdata && !ack_rose)
      fail($sformatf("%s: reg_rdata changed from %08h to %08h without a rising reg_ack",
                     test_name, previous_rdata, reg_rdata));
    if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req !== 1'b0)
      fail($sformatf("%s: reg_ack fell while reg_req was high", test_name));
    if (reg_ack === 1'b1 && previous_req === 1'b0)
      request_low_edges++;
    else
      request_low_edges = 0;
    if (request_low_edges > ACK_RELEASE_EDGES)
      fail($sformatf("%s: reg_ack still high %0d edges after reg_req fell", test_name, request_low_edges));
  endfunction

  // REGISTER MASTER

  function automatic register_kind_t register_kind(logic [15:0] address);
    case (address)
      ADDRESS_ID: return KIND_ID;
      ADDRESS_SEED: return KIND_SEED;
      ADDRESS_MERGE: return KIND_MERGE;
      ADDRESS_EVENTS: return KIND_EVENTS;
      ADDRESS_OVERFLOWS: return KIND_OVERFLOWS;
      ADDRESS_FRAMING: return KIND_FRAMING;
      ADDRESS_STAGING: return KIND_STAGING;
      default: ;
    endcase
    if (address >= ADDRESS_LUT && address < ADDRESS_LUT + 16'h0200)
      return address[0] ? KIND_LUT_COMMIT : KIND_LUT_LOW;
    if (address >= ADDRESS_READBACK && int'((address - ADDRESS_READBACK) >> 9) < lanes)
      return KIND_READBACK;
    return KIND_UNMAPPED;
  endfunction

  task automatic raise_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output longint request_edge);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= write ? data : 32'h0;
    reg_req <= 1'b1;
    request_edge = edge_count;
  endtask

  // Read data is taken on the edge that first sees reg_ack high.
  task automatic wait_acknowledge(input string what, output logic [31:0] read_data, output bit acknowledged,
                                  output longint done_edge);
    int waited;
    read_data = 'x;
    acknowledged = 0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        acknowledged = 1;
        break;
      end
      if (rst_n === 1'b1)
        waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("%s: %s: no reg_ack within %0d reg_clk cycles", test_name, what, REGISTER_TIMEOUT));
        break;
      end
    end
    done_edge = edge_count;
  endtask

  task automatic release_request(input bit acknowledged);
    int waited;
    reg_req <= 1'b0;
    if (acknowledged) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack === 1'b1 && reg_rst_n === 1'b1 && waited <= ACK_RELEASE_EDGES + 1);
    end
  endtask

  task automatic complete_request(input string what, output logic [31:0] read_data, output bit acknowledged,
                                  output longint done_edge);
    wait_acknowledge(what, read_data, acknowledged, done_edge);
    release_request(acknowledged);
  endtask

  function automatic logic [31:0] staged_word();
    if (!staging_known)
      fail($sformatf("%s: LUT commit before the staging word was written", test_name));
    return staging_register;
  endfunction

  // History records go in when reg_req rises, so events that start while the access is
  // in flight see it as possible.
  function automatic int note_write_request(logic [15:0] address, logic [31:0] data, longint request_edge);
    case (register_kind(address))
      KIND_SEED: return thresholds.push(data[8:0], merge_register, request_edge, NEVER);
      KIND_MERGE: return thresholds.push(seed_register, data[12:0], request_edge, NEVER);
      KIND_LUT_COMMIT: return luts.push(address[8:1], {data, staged_word()}, request_edge, NEVER);
      default: return -1;
    endcase
  endfunction

  function automatic void note_write_done(logic [15:0] address, logic [31:0] data, int record,
                                          longint request_edge, longint done_edge);
    register_kind_t kind;
    bit repeated;
    kind = register_kind(address);

    // An access cut by a core reset is performed again after the release
    repeated = (core_reset_edge > request_edge);
    if (repeated) begin
      request_edge = core_release_edge;
      if (record >= 0 && kind == KIND_LUT_COMMIT)
        luts.acknowledge(record, core_reset_edge);
      else if (record >= 0)
        thresholds.acknowledge(record, core_reset_edge);
    end

    case (kind)
      KIND_SEED: seed_register = data[8:0];
      KIND_MERGE: merge_register = data[12:0];
      KIND_STAGING, KIND_LUT_LOW: begin
        staging_register = data;
        staging_known = 1;
      end
      KIND_LUT_COMMIT: begin
        lut_register[address[8:1]] = {data, staged_word()};
        lut_register_known[address[8:1]] = 1;
      end
      KIND_OVERFLOWS: overflow_counter.clear(request_edge, done_edge);
      KIND_FRAMING: framing_counter.clear(request_edge, done_edge);
      default: ;
    endcase

    if (record < 0)
      return;
    if (repeated && kind == KIND_LUT_COMMIT)
      void'(luts.push(address[8:1], {data, staged_word()}, request_edge, done_edge));
    else if (repeated)
      void'(thresholds.push(seed_register, merge_register, request_edge, done_edge));
    else if (kind == KIND_LUT_COMMIT)
      luts.acknowledge(record, done_edge);
    else
      thresholds.acknowledge(record, done_edge);
  endfunction

  // A LUT access may wait one event frame on top of the handshake, taken as twelve reg_clk cycles.
  function automatic void check_lut_wait(string what, longint request_edge, longint done_edge, bit acknowledged);
    longint limit;
    limit = 168 + longint'(12.0 * 10.0 / period_ns);
    if (acknowledged && core_reset_edge < request_edge && done_edge - request_edge > limit)
      fail($sformatf("%s: LUT %s took %0d clk cycles, more than %0d", test_name, what, done_edge - request_edge, limit));
  endfunction

  // The last clk edge at or before the given time from now
  function automatic longint clk_edge_after(real delay_ns);
    longint reach_ps;
    longint period_ps;
    reach_ps = longint'(($realtime + delay_ns - last_edge_time) * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    return edge_count + reach_ps / period_ps;
  endfunction

  // Raises a commit and starts an event so that the core takes the commit in the given cycle
  // (17 at most). The request is raised at a falling reg_clk edge, so the idle port samples it
  // at the next rising edge and raises its request level at the one after, and the core takes
  // it on the third clk edge after that, behind its synchroniser. The record is dated at the
  // take and not at reg_req. The commit cannot be written before the edge after the take,
  // which leaves one edge for crossing jitter.
  task automatic raise_timed_commit(input int unsigned entry, input logic [31:0] data, input tower_event item,
                                    input int take_cycle, output longint request_edge, output longint start,
                                    output int record);
    longint take_edge;
    wait_idle();
    @(negedge reg_clk);
    reg_addr <= ADDRESS_LUT + 16'(2 * entry + 1);
    reg_write <= 1'b1;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_edge = edge_count;
    take_edge = clk_edge_after(1.5 * REG_PERIOD_NS) + 3;
    start = take_edge - take_cycle;
    if (start < edge_count + 2)
      fail($sformatf("%s: no time to start an event for a commit taken in cycle %0d", test_name, take_cycle));
    push_idle(int'(start - edge_count) - 2);
    push_event(item, 156);
    record = luts.push(entry, {data, staged_word()}, take_edge, NEVER);
  endtask

  task automatic timed_commit(input int unsigned entry, input logic [31:0] data, input tower_event item,
                              input int take_cycle);
    logic [15:0] address;
    longint      request_edge;
    longint      start;
    longint      done_edge;
    logic [31:0] read_data;
    bit          acknowledged;
    int          record;
    address = ADDRESS_LUT + 16'(2 * entry + 1);
    raise_timed_commit(entry, data, item, take_cycle, request_edge, start, record);
    complete_request($sformatf("write %04h", address), read_data, acknowledged, done_edge);
    writes_done++;
    check_lut_wait("commit", request_edge, done_edge, acknowledged);
    if (!acknowledged)
      fail($sformatf("%s: write %04h not acknowledged", test_name, address));
    else if (done_edge <= start + LAST_LANE_CYCLE)
      fail($sformatf("%s: commit taken in cycle %0d of the event at edge %0d acknowledged at edge %0d, %s",
                     test_name, take_cycle, start, done_edge, "before the event's last LUT read"));
    note_write_done(address, data, record, request_edge, done_edge);
  endtask

  // A write that reg_rst_n cuts short is taken to complete in the core without reg_ack.
  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                output bit acknowledged, output longint done_edge);
    longint      request_edge;
    logic [31:0] read_data;
    int          record;
    raise_request(1'b1, address, data, request_edge);
    record = note_write_request(address, data, request_edge);
    complete_request($sformatf("write %04h", address), read_data, acknowledged, done_edge);
    writes_done++;
    if (register_kind(address) == KIND_LUT_COMMIT)
      check_lut_wait("commit", request_edge, done_edge, acknowledged);
    if (acknowledged && read_data !== 32'h0)
      fail($sformatf("%s: write %04h returned reg_rdata %08h", test_name, address, read_data));
    note_write_done(address, data, record, request_edge, acknowledged ? done_edge : done_edge + SETTLE);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit     acknowledged;
    longint done_edge;
    register_write(address, data, acknowledged, done_edge);
    if (!acknowledged)
      fail($sformatf("%s: write %04h not acknowledged", test_name, address));
  endtask

  function automatic void check_read(logic [15:0] address, logic [31:0] value, longint request_edge, longint done_edge);
    register_kind_t kind;
    logic [31:0] expected;
    bit known;
    kind = register_kind(address);
    known = 1;
    case (kind)
      KIND_ID: expected = ID_VALUE;
      KIND_SEED: expected = seed_register;
      KIND_MERGE: expected = merge_register;
      KIND_STAGING: begin
        // Only the acknowledge is checked before the first write
        if (!staging_known)
          return;
        expected = staging_register;
      end
      KIND_READBACK: begin
        int unsigned entry;
        entry = (address - ADDRESS_READBACK) & 16'h01ff;
        known = lut_register_known[entry >> 1];
        expected = entry[0] ? lut_register[entry >> 1][63:32] : lut_register[entry >> 1][31:0];
      end
      KIND_EVENTS, KIND_OVERFLOWS, KIND_FRAMING: begin
        counter_read_t item;
        counter_model  counter;
        counter = (kind == KIND_EVENTS) ? event_counter : (kind == KIND_OVERFLOWS) ? overflow_counter : framing_counter;
        item.cleared_request = counter.clear_request;
        item.cleared_done = counter.clear_done;
        item.kind = kind;
        item.value = value;
        item.request = (core_reset_edge > request_edge) ? core_release_edge : request_edge;
        item.done = done_edge;
        counter_reads.push_back(item);
        reads_checked++;
        return;
      end
      KIND_UNMAPPED: expected = 32'h0;
      default: known = 0;
    endcase
    reads_checked++;
    if (!known)
      fail($sformatf("%s: read %04h has no expected value in this bench", test_name, address));
    else if (value !== expected)
      fail($sformatf("%s: read %04h returned %08h, expected %08h", test_name, address, value, expected));
  endfunction

  task automatic fetch_register(input logic [15:0] address, output logic [31:0] value, output bit acknowledged,
                                output longint request_edge, output longint done_edge);
    raise_request(1'b0, address, 32'h0, request_edge);
    complete_request($sformatf("read %04h", address), value, acknowledged, done_edge);
    if (register_kind(address) == KIND_READBACK)
      check_lut_wait("readback", request_edge, done_edge, acknowledged);
    if (!acknowledged)
      fail($sformatf("%s: read %04h not acknowledged", test_name, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    longint request_edge;
    longint done_edge;
    bit     acknowledged;
    fetch_register(address, value, acknowledged, request_edge, done_edge);
    if (acknowledged)
      check_read(address, value, request_edge, done_edge);
  endtask

  task automatic check_register(input logic [15:0] address);
    logic [31:0] value;
    read_register(address, value);
  endtask

  task automatic check_counters();
    check_register(ADDRESS_EVENTS);
    check_register(ADDRESS_OVERFLOWS);
    check_register(ADDRESS_FRAMING);
  endtask

  // LUT LOADING

  bit lut_used [LUT_ENTRIES];

  initial begin
    foreach (lut_used[entry])
      lut_used[entry] = 0;
  end

  function automatic void plan_lut(tower_event item, int unsigned seed_threshold, int unsigned merge_threshold);
    tau_candidate_t candidates [$];
    int unsigned overflow_count;
    model.find_candidates(item.words, seed_threshold, merge_threshold, lanes, candidates, overflow_count);
    foreach (candidates[index])
      lut_used[candidates[index].lut_address] = 1;
  endfunction

  // The staging word goes through the alias on odd entries, to cover both addresses.
  task automatic load_entry(input int unsigned entry, input lut_entry_t value);
    if (!staging_known || staging_register !== value[31:0])
      write_register(entry[0] ? ADDRESS_LUT + 16'(2 * entry) : ADDRESS_STAGING, value[31:0]);
    write_register(ADDRESS_LUT + 16'(2 * entry + 1), value[63:32]);
  endtask

  task automatic load_lut(input int unsigned version);
    for (int entry = 0; entry < LUT_ENTRIES; entry++)
      if (lut_used[entry] && !(lut_register_known[entry] && lut_register[entry] === lut_value(entry, version)))
        load_entry(entry, lut_value(entry, version));
  endtask

  // TEST HELPERS

  task automatic wait_clocks(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (drive_queue.size() > 0 || in_flight || pending_outputs.size() > 0)
      @(posedge clk);
    wait_clocks(20);
  endtask

  // Returns once the monitor has seen event number (counted from power-up) reach the cycle
  task automatic wait_event_cycle(int unsigned number, int cycle);
    while (!(events_accepted > number || (events_accepted == number && edge_count - event_start >= cycle)))
      @(posedge clk);
  endtask

  // Return just after the bench has counted the given rising edge
  task automatic wait_clk_edge(longint number);
    if (edge_count >= number)
      fail($sformatf("%s: clk edge %0d has already passed (now %0d)", test_name, number, edge_count));
    while (edge_count < number) begin
      @(posedge clk);
      #0.001;
    end
  endtask

  task automatic wait_reg_edge(longint number);
    if (reg_edge_count >= number)
      fail($sformatf("%s: reg_clk edge %0d has already passed (now %0d)", test_name, number, reg_edge_count));
    while (reg_edge_count < number) begin
      @(posedge reg_clk);
      #0.001;
    end
  endtask

  // rst_n falls delay_ns after the given edge and rises rise_ns after the edge low_edges later.
  // With low_edges 0 the pulse lies wholly between two rising edges, so no edge samples it low.
  task automatic pulse_core_reset(longint after_edge, real delay_ns, int low_edges, real rise_ns);
    if (delay_ns < 0.01 || rise_ns > period_ns - 0.01 || (low_edges == 0 && rise_ns <= delay_ns))
      fail($sformatf("%s: an rst_n pulse from %0.3f ns to %0.3f ns after %0d edges does not fit", test_name,
                     delay_ns, rise_ns, low_edges));
    wait_clk_edge(after_edge);
    #(last_edge_time + delay_ns - $realtime);
    rst_n = 1'b0;
    if (low_edges > 0)
      wait_clk_edge(after_edge + low_edges);
    #(last_edge_time + rise_ns - $realtime);
    rst_n = 1'b1;
    if (edge_count != after_edge + low_edges)
      fail($sformatf("%s: the rst_n pulse after clk edge %0d spans %0d edges, not %0d", test_name, after_edge,
                     edge_count - after_edge, low_edges));
  endtask

  // Pulses that lie wholly between two rising edges of reg_clk
  task automatic pulse_port_reset(longint after_edge, real delay_ns, real width_ns);
    if (delay_ns < 0.01 || delay_ns + width_ns > REG_PERIOD_NS - 0.01)
      fail($sformatf("%s: a reg_rst_n pulse from %0.3f to %0.3f ns does not fit in a reg_clk period", test_name,
                     delay_ns, delay_ns + width_ns));
    if (reg_edge_count < after_edge)
      wait_reg_edge(after_edge);
    if (last_reg_edge_time + delay_ns <= $realtime) begin
      fail($sformatf("%s: the reg_rst_n pulse after reg_clk edge %0d would start in the past", test_name, after_edge));
      return;
    end
    #(last_reg_edge_time + delay_ns - $realtime);
    reg_rst_n = 1'b0;
    #(width_ns);
    reg_rst_n = 1'b1;
    if (reg_edge_count != after_edge)
      fail($sformatf("%s: the reg_rst_n pulse after reg_clk edge %0d spans an edge", test_name, after_edge));
  endtask

  function automatic bit model_candidate(tower_event item, int unsigned seed_threshold, int unsigned merge_threshold,
                                         int half, int row, int eta, output tau_candidate_t found);
    tau_candidate_t candidates [$];
    int unsigned overflow_count;
    model.find_candidates(item.words, seed_threshold, merge_threshold, lanes, candidates, overflow_count);
    foreach (candidates[index])
      if (candidates[index].half == half && candidates[index].phi == wrap_row(row) && candidates[index].eta == eta) begin
        found = candidates[index];
        return 1;
      end
    found = '{default: 0};
    return 0;
  endfunction

  // Hand-worked expectations that the model must meet before its output is trusted
  function automatic void expect_seed(tower_event item, int half, int row, int eta, bit present, string what);
    tau_candidate_t found;
    if (model_candidate(item, seed_register, merge_register, half, row, eta, found) != present)
      fail($sformatf("%s: model %s a seed at half %0d row %0d eta %0d (%s)", test_name,
                     present ? "misses" : "finds", half, row, eta, what));
  endfunction

  function automatic void expect_candidate(tower_event item, int half, int row, int eta, int unsigned secondary,
                                           int unsigned single_et, int unsigned merged_et, bit merged, string what);
    tau_candidate_t found;
    if (!model_candidate(item, seed_register, merge_register, half, row, eta, found))
      fail($sformatf("%s: model misses the seed of %s", test_name, what));
    else if (found.secondary != secondary || found.single_et != single_et || found.merged_et != merged_et ||
             found.merged != merged)
      fail($sformatf("%s: model gives %s secondary %0d single %0d merged %0d (flag %0d), expected %0d %0d %0d (%0d)",
                     test_name, what, found.secondary, found.single_et, found.merged_et, found.merged,
                     secondary, single_et, merged_et, merged));
  endfunction

  function automatic void expect_isolation(tower_event item, int half, int row, int eta, int unsigned isolation,
                                           string what);
    tau_candidate_t found;
    if (!model_candidate(item, seed_register, merge_register, half, row, eta, found))
      fail($sformatf("%s: model misses the seed of %s", test_name, what));
    else if (found.isolation != isolation)
      fail($sformatf("%s: model gives %s isolation %0d, expected %0d", test_name, what, found.isolation, isolation));
  endfunction

  // POWER-UP

  // Both resets fall before the first clock edge, so their synchronisers see an asserting edge.
  task automatic power_up();
    logic [31:0] value;
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clocks(4);
    output_checks_on = 1;
    register_checks_on = 1;
    wait_clocks(16);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    read_register(ADDRESS_ID, value);
    if (value[31:16] == ID_VALUE[31:16] && value[7:0] >= 3 && value[7:0] <= 6)
      lanes = value[7:0];
  endtask

  // TESTS

  task automatic test_workload();
    tower_event  events [$];
    bench_random random;
    random = new(seed);
    idle_noise = 0;

    for (int number = 0; number < 12; number++) begin
      tower_event item;
      int taus;
      item = new();
      taus = random.range(3, 6);
      for (int tau = 0; tau < taus; tau++) begin
        int half, row, eta;
        half = random.below(2);
        row = random.below(ROWS);
        eta = random.below(ETAS);
        item.add_cluster(random, half, row, eta, random.range(24, 320));
        if (random.chance(30)) begin
          int step;
          step = random.chance(50) ? 2 : 0;
          item.add_cluster(random, half, row + 2, eta + step, random.range(12, 90));
        end
      end
      item.add_noise(random, 25, 7);
      item.add_noise(random, 2, 24);
      item.pack();
      plan_lut(item, seed_register, merge_register);
      events.push_back(item);
    end
    load_lut(0);

    first_tower_ns = -1.0;
    foreach (events[index])
      push_event(events[index], 156);
    wait_idle();
    check_counters();
    wait_clocks(SETTLE);

    // The power window: from the edge that puts the first event's first tower word on the bus to
    // the edge that samples the last event's last tau word. It must hold the twelve events at 156.
    begin
      real cycles;
      cycles = (last_tau_ns - first_tower_ns) / period_ns;
      if (first_tower_ns < 0.0 || last_tau_ns <= first_tower_ns)
        fail($sformatf("%s: no stream window (first tower word %0.3f ns, last tau word %0.3f ns)",
                       test_name, first_tower_ns, last_tau_ns));
      else if (cycles < real'(12 * 156))
        fail($sformatf("%s: the stream window holds %0.1f cycles, fewer than twelve events at 156",
                       test_name, cycles));
      $display("FIGURE stream_from_ns %0.3f", first_tower_ns);
      $display("FIGURE stream_to_ns %0.3f", last_tau_ns);
    end

    begin
      real mean;
      int  worst;
      worst = 0;
      foreach (last_word_edges[index])
        if (index < first_word_edges.size() && first_word_edges[index] - last_word_edges[index] > worst)
          worst = int'(first_word_edges[index] - last_word_edges[index]);
      if (first_word_edges.size() != events.size()) begin
        fail($sformatf("%s: %0d first output words for %0d events", test_name, first_word_edges.size(), events.size()));
        mean = 0.0;
      end else begin
        mean = real'(first_word_edges[$] - first_word_edges[0]) / real'(first_word_edges.size() - 1);
      end
      if (mean == $floor(mean))
        $display("FIGURE event_cycles %0d", int'(mean));
      else
        $display("FIGURE event_cycles %.2f", mean);
      $display("FIGURE latency_cycles %0d", worst);
    end
  endtask

  // Ties in the seed finder, secondaries and sorter
  task automatic test_ties();
    tower_event  first_event;
    tower_event  second_event;
    tower_event  third_event;
    first_event = new();
    second_event = new();
    third_event = new();

    // Equal towers at eta 0 of both halves
    first_event.set(0, 10, 0, 60, 3);
    first_event.set(1, 10, 0, 60, 5);
    first_event.set(0, 50, 0, 75);
    first_event.set(1, 50, 0, 75);
    first_event.set(0, 51, 1, 20);
    first_event.set(1, 49, 1, 20);

    for (int half = 0; half < 2; half++) begin
      int left;
      left = (half == 0) ? 1 : -1;
      // Vertical pair
      first_event.set(half, 20, 10, 50);
      first_event.set(half, 21, 10, 50);
      // Horizontal pair
      first_event.set(half, 30, 14, 45);
      first_event.set(half, 30, 14 + left, 45);
      // Diagonal pairs
      first_event.set(half, 40, 6, 55);
      first_event.set(half, 41, 7, 55);
      first_event.set(half, 40, 20, 55);
      first_event.set(half, 41, 19, 55);
      // Equal right and lower neighbours
      first_event.set(half, 60, 18, 70);
      first_event.set(half, 60, 18 - left, 70);
      first_event.set(half, 59, 17, 70);
      first_event.set(half, 59, 18, 70);
      first_event.set(half, 59, 19, 70);
    end
    first_event.pack();

    expect_seed(first_event, 0, 10, 0, 1, "eta zero, half 0");
    expect_seed(first_event, 1, 10, 0, 0, "eta zero, half 1");
    expect_seed(first_event, 0, 50, 0, 1, "eta zero with upper neighbours, half 0");
    expect_seed(first_event, 1, 50, 0, 0, "eta zero with upper neighbours, half 1");
    for (int half = 0; half < 2; half++) begin
      int left;
      left = (half == 0) ? 1 : -1;
      expect_seed(first_event, half, 21, 10, 1, "upper of a vertical pair");
      expect_seed(first_event, half, 20, 10, 0, "lower of a vertical pair");
      expect_seed(first_event, half, 30, 14 + left, 1, "left of a horizontal pair");
      expect_seed(first_event, half, 30, 14, 0, "right of a horizontal pair");
      expect_seed(first_event, half, 41, 7, 1, "upper of a diagonal pair");
      expect_seed(first_event, half, 40, 6, 0, "lower of a diagonal pair");
      expect_seed(first_event, half, 41, 19, 1, "upper of an anti-diagonal pair");
      expect_seed(first_event, half, 40, 20, 0, "lower of an anti-diagonal pair");
      expect_seed(first_event, half, 60, 18, 1, "centre with equal right and lower neighbours");
    end

    // Equal secondaries above and below, left and right
    for (int half = 0; half < 2; half++) begin
      int left;
      left = (half == 0) ? 1 : -1;
      second_event.set(half, 20, 12, 100);
      for (int step = -1; step <= 1; step++) begin
        second_event.set(half, 21, 12 + step, 30);
        second_event.set(half, 19, 12 + step, 10);
      end
      second_event.set(half, 22, 12, 40);
      second_event.set(half, 18, 12, 40);
      second_event.set(half, 17, 12, 60);

      second_event.set(half, 45, 12, 100);
      second_event.set(half, 44, 12 + left, 10);
      second_event.set(half, 45, 12 + left, 20);
      second_event.set(half, 46, 12 + left, 10);
      for (int row = 44; row <= 46; row++)
        second_event.set(half, row, 12 - left, 5);
      second_event.set(half, 45, 12 + 2 * left, 40);
      second_event.set(half, 45, 12 - 2 * left, 40);
      second_event.set(half, 45, 12 - 3 * left, 25);
    end
    second_event.pack();
    for (int half = 0; half < 2; half++) begin
      expect_candidate(second_event, half, 20, 12, 0, 220, 260, 1, "equal secondaries above and below");
      expect_candidate(second_event, half, 45, 12, 2, 155, 195, 1, "equal secondaries left and right");
    end

    // Twelve equal taus for eight places
    for (int index = 0; index < 6; index++) begin
      int row;
      row = (index == 0) ? 1 : 12 * index;
      third_event.set(0, row, 9, 80);
      third_event.set(1, row, 9, 80);
      third_event.set(0, row, 16, 40);
      third_event.set(0, row, 24, 40);
    end
    third_event.pack();

    plan_lut(first_event, seed_register, merge_register);
    plan_lut(second_event, seed_register, merge_register);
    plan_lut(third_event, seed_register, merge_register);
    load_lut(7);
    load_entry(8 * 9 + energy_bin(80), {32'h0, 10'd100, 10'd0, 12'd256});
    load_entry(8 * 16 + energy_bin(40), 64'h0);
    load_entry(8 * 24 + energy_bin(40), 64'h0);

    // Tie at the eighth place
    begin
      tau_candidate_t candidates [$];
      event_result_t  result;
      lut_entry_t     contents [LUT_ENTRIES];
      bit             known [LUT_ENTRIES];
      int             equal;
      int             shown;
      luts.contents_after(luts.records.size(), contents, known);
      result = model.run_event(third_event.words, seed_register, merge_register, lanes, contents, candidates);
      equal = 0;
      shown = 0;
      foreach (candidates[index])
        if (candidates[index].calibrated == result.second_word[127:116])
          equal++;
      for (int slot = 0; slot < 4; slot++) begin
        shown += (result.first_word[32 * slot + 20 +: 12] == result.second_word[127:116]);
        shown += (result.second_word[32 * slot + 20 +: 12] == result.second_word[127:116]);
      end
      if (equal <= shown || result.second_word[96] !== 1'b1)
        fail($sformatf("%s: no tie at the eighth place (%0d candidates at its ET, %0d shown)", test_name, equal, shown));
    end

    push_event(first_event, 156);
    push_event(second_event, 160);
    push_event(third_event, 168);
    push_event(first_event, 156);
    wait_idle();
    check_counters();
  endtask

  // Eta edges, phi wrap and replayed rows
  task automatic test_edges();
    tower_event  edge_event;
    tower_event  copy_event;
    tower_event  wrap_event;
    tower_event  next_event;
    tower_event  replay_event;
    bench_random random;
    random = new(seed);
    edge_event = new();
    next_event = new();
    replay_event = new();

    // Half 0 at eta 0 over slots 1 to 3
    edge_event.set(0, 8, 0, 90);
    edge_event.set(0, 8, 1, 20);
    edge_event.set(1, 8, 0, 40);
    edge_event.set(1, 8, 1, 35);
    edge_event.set(1, 8, 2, 30);
    edge_event.set(1, 8, 3, 25);
    edge_event.set(1, 7, 1, 50);
    edge_event.set(1, 9, 2, 45);
    // Half 1 at eta 0 over half 0
    edge_event.set(1, 20, 0, 100);
    edge_event.set(0, 20, 0, 60);
    edge_event.set(0, 21, 1, 40);
    // Merge across eta zero
    edge_event.set(1, 12, 1, 120);
    edge_event.set(1, 11, 1, 10);
    edge_event.set(1, 13, 1, 10);
    for (int row = 11; row <= 13; row++) begin
      edge_event.set(0, row, 0, 60);
      edge_event.set(0, row, 1, 50);
    end
    // Eta 1 and 2 in both halves
    edge_event.set(0, 30, 1, 80);
    edge_event.set(1, 30, 2, 85);
    edge_event.set(1, 31, 0, 33);
    edge_event.set(0, 29, 0, 44);
    edge_event.set(0, 40, 2, 70);
    edge_event.set(1, 40, 1, 75);
    edge_event.set(1, 42, 0, 66);
    // Outer edge
    for (int half = 0; half < 2; half++) begin
      edge_event.set(half, 50, 27, 95);
      edge_event.set(half, 50, 26, 40);
      edge_event.set(half, 51, 25, 50);
      edge_event.set(half, 56, 26, 88);
      edge_event.set(half, 57, 27, 30);
      edge_event.set(half, 55, 24, 62);
      edge_event.set(half, 62, 25, 77);
      edge_event.set(half, 62, 27, 60);
      edge_event.set(half, 64, 26, 41);
    end
    edge_event.pack();
    expect_seed(edge_event, 0, 8, 0, 1, "half 0 eta 0 over slot 3");
    expect_seed(edge_event, 1, 8, 0, 0, "half 1 eta 0 under half 0");
    expect_seed(edge_event, 1, 20, 0, 1, "half 1 eta 0 over half 0");
    expect_seed(edge_event, 0, 20, 0, 0, "half 0 eta 0 under half 1");
    expect_seed(edge_event, 0, 50, 27, 1, "outer edge, half 0");
    expect_seed(edge_event, 1, 50, 27, 1, "outer edge, half 1");
    expect_candidate(edge_event, 1, 12, 1, 2, 140, 470, 1, "merge across eta zero");

    // The design must read the copies in the word itself and never slot 0.
    copy_event = new();
    copy_event.et = edge_event.et;
    copy_event.em = edge_event.em;
    copy_event.pack();
    for (int row = 0; row < ROWS; row++)
      for (int half = 0; half < 2; half++)
        copy_event.set_slot(half, row, 0, 511, 7);
    copy_event.set_slot(1, 20, 3, 150);
    copy_event.set_slot(0, 8, 3, 95);
    copy_event.set_slot(1, 12, 2, 0);
    copy_event.set_slot(1, 12, 1, 90);
    copy_event.set_slot(0, 30, 2, 140);
    copy_event.set_slot(1, 31, 3, 60);
    expect_seed(edge_event, 1, 31, 0, 1, "half 1 eta 0 alone");
    expect_seed(copy_event, 1, 31, 0, 0, "half 1 eta 0 under its own copy");
    expect_seed(copy_event, 1, 20, 0, 0, "half 1 eta 0 under its own copy");
    expect_seed(copy_event, 0, 8, 0, 0, "half 0 eta 0 under its own copy");

    // Phi wrap
    wrap_event = new();
    for (int half = 0; half < 2; half++) begin
      wrap_event.set(half, 71, 10, 120);
      wrap_event.set(half, 0, 10, 100);
      wrap_event.set(half, 1, 10, 90);
      wrap_event.set(half, 70, 9, 60);
      wrap_event.set(half, 0, 20, 110);
      wrap_event.set(half, 71, 20, 110);
      wrap_event.set(half, 2, 21, 45);
      wrap_event.set(half, 69, 19, 38);
      wrap_event.set(half, 1, 4, 80);
      wrap_event.set(half, 2, 15, 70);
      wrap_event.set(half, 69, 24, 60);
      wrap_event.set(half, 70, 3, 50);
      wrap_event.set(half, 68, 3, 35);
    end
    wrap_event.add_noise(random, 30, 9);
    wrap_event.pack();
    expect_seed(wrap_event, 0, 0, 20, 1, "row 0 over an equal row 71");
    expect_seed(wrap_event, 0, 71, 20, 0, "row 71 under an equal row 0");
    expect_seed(wrap_event, 1, 71, 10, 1, "row 71 with row 0 above");

    // Different rows 0 to 5 in the next event
    for (int row = 0; row < 6; row++) begin
      next_event.add_cluster(random, 0, row, 4 * row + 2, 150 + 10 * row);
      next_event.add_cluster(random, 1, row, 25 - 4 * row, 140 + 10 * row);
    end
    next_event.add_noise(random, 20, 12);
    next_event.pack();

    // Seeds in every row 0 to 5 of both halves
    for (int row = 0; row < 6; row++)
      for (int index = 0; index < 3; index++) begin
        replay_event.add_cluster(random, 0, row, 3 + 9 * index + row % 3, random.range(40, 200));
        replay_event.add_cluster(random, 1, row, 2 + 9 * index + (row + 1) % 3, random.range(40, 200));
      end
    replay_event.add_cluster(random, 0, 66, 12, 90);
    replay_event.add_cluster(random, 1, 67, 7, 95);
    replay_event.pack();

    plan_lut(edge_event, seed_register, merge_register);
    plan_lut(copy_event, seed_register, merge_register);
    plan_lut(wrap_event, seed_register, merge_register);
    plan_lut(next_event, seed_register, merge_register);
    plan_lut(replay_event, seed_register, merge_register);
    load_lut(3);

    push_event(edge_event, 156);
    push_event(copy_event, 156);
    push_event(wrap_event, 156);
    push_event(next_event, 156);
    push_event(replay_event, 156);
    push_event(wrap_event, 156);
    push_event(replay_event, 156);
    push_event(next_event, 170);
    wait_idle();
    check_counters();
  endtask

  // Saturated merges and calibration limits
  task automatic test_merge();
    tower_event  merge_event;
    tower_event  bright_event;
    tower_event  candidate_events [$];
    bench_random random;
    int          hits [string];
    random = new(seed);
    merge_event = new();

    // Diagonal merge of 17 towers to 8683
    merge_event.set(0, 20, 10, 511);
    for (int eta = 9; eta <= 11; eta++) begin
      merge_event.set(0, 21, eta, 510);
      merge_event.set(0, 19, eta, 511);
    end
    merge_event.set(0, 20, 11, 510);
    merge_event.set(0, 20, 9, 511);
    for (int row = 17; row <= 18; row++)
      for (int eta = 7; eta <= 9; eta++)
        merge_event.set(0, row, eta, 511);
    merge_event.set(0, 19, 7, 511);
    merge_event.set(0, 19, 8, 511);

    // Straight merge in half 1 to 7661
    merge_event.set(1, 50, 15, 511);
    for (int eta = 14; eta <= 16; eta++) begin
      merge_event.set(1, 51, eta, 510);
      for (int row = 47; row <= 49; row++)
        merge_event.set(1, row, eta, 511);
    end
    merge_event.set(1, 50, 14, 510);
    merge_event.set(1, 50, 16, 511);

    // A seed in a 7 x 7 block of 510
    for (int row = 37; row <= 43; row++)
      for (int eta = 17; eta <= 23; eta++)
        merge_event.set(0, row, eta, 510);
    merge_event.set(0, 40, 20, 511);

    // Lone seeds of 256 for isolation at equality
    for (int index = 0; index < 2; index++) begin
      int row;
      int eta;
      row = (index == 0) ? 60 : 10;
      eta = (index == 0) ? 6 : 12;
      merge_event.set(1, row, eta, 256);
      for (int dr = -3; dr <= 3; dr += 3)
        for (int de = -3; de <= 3; de += 3)
          if (dr != 0 || de != 0)
            merge_event.set(1, row + dr, eta + de, 12);
    end

    // Faint seeds for the clamped entries
    merge_event.set(0, 30, 3, 40);
    merge_event.set(1, 33, 24, 22);
    merge_event.pack();

    expect_candidate(merge_event, 0, 20, 10, 7, 4595, 8683, 1, "diagonal merge of saturated towers");
    expect_candidate(merge_event, 1, 50, 15, 1, 4595, 7661, 1, "straight merge of saturated towers");
    expect_candidate(merge_event, 0, 40, 20, 0, 4591, 7651, 1, "seed in a block of 510");
    expect_isolation(merge_event, 0, 40, 20, 17340, "seed in a block of 510");
    expect_isolation(merge_event, 1, 60, 6, 96, "lone seed of 256");
    expect_candidate(merge_event, 1, 60, 6, 0, 256, 268, 0, "lone seed of 256");
    candidate_events.push_back(merge_event);

    // Bright clusters, many above 1024 once merged
    for (int number = 0; number < 3; number++) begin
      bright_event = new();
      for (int tau = 0; tau < 10; tau++) begin
        int half, row, eta, step;
        half = random.below(2);
        row = random.below(ROWS);
        eta = random.below(ETAS);
        bright_event.add_cluster(random, half, row, eta, random.range(300, 511));
        step = random.chance(50) ? 2 : -2;
        bright_event.add_cluster(random, half, row - 2, eta + step, random.range(200, 450));
      end
      bright_event.add_noise(random, 40, 30);
      bright_event.pack();
      candidate_events.push_back(bright_event);
    end

    foreach (candidate_events[index])
      plan_lut(candidate_events[index], seed_register, merge_register);
    load_lut(4);

    // Saturation, clamping and isolation at equality
    load_entry(8 * 10 + 7, {10'd64, 10'h1ff, 12'hfff, 32'h0000_0000});
    load_entry(8 * 15 + 7, {10'd64, 10'h200, 12'h080, 32'h0000_0000});
    load_entry(8 * 6 + 5, {32'h0000_0000, 10'd96, 10'd0, 12'd256});
    load_entry(8 * 12 + 5, {32'h0000_0000, 10'd95, 10'd0, 12'd256});
    load_entry(8 * 3 + energy_bin(40), {32'h0000_0000, 10'd50, 10'h200, 12'd256});
    load_entry(8 * 24 + energy_bin(22), {32'h0000_0000, 10'd50, 10'h3f0, 12'd300});

    // Calibration cases reached
    foreach (candidate_events[number]) begin
      tau_candidate_t candidates [$];
      event_result_t  result;
      lut_entry_t     contents [LUT_ENTRIES];
      bit             known [LUT_ENTRIES];
      luts.contents_after(luts.records.size(), contents, known);
      result = model.run_event(candidate_events[number].words, seed_register, merge_register, lanes, contents, candidates);
      foreach (candidates[index]) begin
        if (candidates[index].raw >= 1024)
          hits["bin 7"] = 1;
        if (candidates[index].calibrated == 4095)
          hits["saturated ET"] = 1;
        if (candidates[index].calibrated == 0)
          hits["clamped ET"] = 1;
        if (candidates[index].merged_et >= 8192)
          hits["merged ET above 13 bits"] = 1;
        if (candidates[index].isolated && longint'(candidates[index].isolation) * 256 ==
            longint'(contents[candidates[index].lut_address][31:22]) * candidates[index].raw && !candidates[index].merged)
          hits["isolation at equality"] = 1;
        if (candidates[index].isolation > 16384)
          hits["isolation above 14 bits"] = 1;
      end
    end
    if (hits.size() != 6)
      fail($sformatf("%s: the events reach only %0d of the 6 calibration cases", test_name, hits.size()));

    foreach (candidate_events[index])
      push_event(candidate_events[index], 156);
    push_event(merge_event, 160);
    wait_idle();
    check_counters();

    // Blocks of high towers at every eta, in which neighbouring column sums of the 7 x 7 add
    // to 4096 or more. Each threshold sits 2048 below the seed's isolation sum, so a sum that
    // is 4096 out flips the isolated bit.
    begin
      tower_event  block_events [$];
      int unsigned block_entries [$];
      lut_entry_t  block_values [$];
      for (int number = 0; number < 4; number++) begin
        tower_event item;
        item = new();
        for (int index = 0; index < 7; index++)
          item.add_block(index % 2, 5 + 10 * index, 4 * index + number);
        item.pack();
        block_events.push_back(item);
      end

      foreach (block_events[number]) begin
        tau_candidate_t candidates [$];
        int unsigned    overflow_count;
        model.find_candidates(block_events[number].words, seed_register, merge_register, lanes, candidates,
                              overflow_count);
        if (candidates.size() != 7)
          fail($sformatf("%s: block event %0d has %0d seeds, expected 7", test_name, number, candidates.size()));
        foreach (candidates[index]) begin
          tau_candidate_t found;
          int             eta;
          int unsigned    threshold;
          int unsigned    inner;
          int unsigned    middle;
          found = candidates[index];
          eta = int'(found.eta);
          inner = 0;
          middle = 0;
          for (int row = int'(found.phi) - 3; row <= int'(found.phi) + 3; row++) begin
            inner += model.tower(found.half, row, eta - 3) + model.tower(found.half, row, eta - 2);
            middle += model.tower(found.half, row, eta) + model.tower(found.half, row, eta + 1);
          end
          threshold = (found.isolation > 2048) ? (found.isolation - 2048) * 256 / found.raw : 0;
          if (inner < 4096 || (eta < ETAS - 1 && middle < 4096) || found.raw < 1024 || threshold == 0 ||
              threshold > 1023)
            fail($sformatf("%s: block at half %0d eta %0d has column pairs %0d and %0d, raw %0d, isolation %0d",
                           test_name, found.half, eta, inner, middle, found.raw, found.isolation));
          block_entries.push_back(found.lut_address);
          block_values.push_back({10'(threshold), 10'd0, 12'd128, 32'h0});
        end
      end
      foreach (block_entries[index])
        load_entry(block_entries[index], block_values[index]);

      foreach (block_events[index])
        push_event(block_events[index], 156);
      wait_idle();
      check_counters();
    end
  endtask

  // Seed overflow and its count
  task automatic test_overflow();
    tower_event  row_event;
    tower_event  dense_events [$];
    tau_candidate_t candidates [$];
    int unsigned overflow_count;
    int unsigned expected_overflows;
    bench_random random;
    random = new(seed);
    row_event = new();

    for (int eta = 0; eta < ETAS; eta += 2)
      row_event.set(0, 10, eta, 30 + 9 * eta);
    for (int index = 0; index < lanes; index++)
      row_event.set(1, 10, 3 + 6 * index, 50 + 20 * index);
    for (int index = 0; index <= lanes; index++)
      row_event.set(1, 30, 1 + 5 * index, 90 - 10 * index);
    for (int index = 0; index < 6; index++)
      row_event.set(0, 0, 2 + 4 * index, 60 + 25 * index);
    for (int index = 0; index < 8; index++)
      row_event.set(0, 69, 1 + 3 * index, 45 + 15 * index);
    row_event.pack();
    model.find_candidates(row_event.words, seed_register, merge_register, lanes, candidates, overflow_count);
    expected_overflows = (14 - lanes) + 1 + (6 - lanes) + (8 - lanes);
    if (overflow_count != expected_overflows)
      fail($sformatf("%s: model counts %0d dropped seeds, expected %0d", test_name, overflow_count, expected_overflows));
    expect_seed(row_event, 1, 10, 3 + 6 * (lanes - 1), 1, "last seed of a full row");
    expect_seed(row_event, 0, 10, 2 * lanes, 0, "first dropped seed");

    for (int number = 0; number < 6; number++) begin
      tower_event item;
      item = new();
      item.add_noise(random, 45 + 5 * number, 60);
      item.pack();
      dense_events.push_back(item);
    end

    plan_lut(row_event, seed_register, merge_register);
    foreach (dense_events[index])
      plan_lut(dense_events[index], seed_register, merge_register);
    load_lut(5);

    first_tower_ns = -1.0;
    push_event(row_event, 156);
    foreach (dense_events[index])
      push_event(dense_events[index], 156);
    push_event(row_event, 156);

    wait_event_cycle(events_accepted + 3, 80);
    write_register(ADDRESS_OVERFLOWS, 32'hffff_ffff);
    check_register(ADDRESS_OVERFLOWS);
    wait_idle();
    check_counters();
    write_register(ADDRESS_OVERFLOWS, 32'h0);
    check_register(ADDRESS_OVERFLOWS);

    // This run's own event window, named as the workload's, so that a power study can run on it:
    // from the first row event's first tower word to the last row event's last tau word.
    begin
      real cycles;
      cycles = (last_tau_ns - first_tower_ns) / period_ns;
      if (first_tower_ns < 0.0 || last_tau_ns <= first_tower_ns)
        fail($sformatf("%s: no stream window (first tower word %0.3f ns, last tau word %0.3f ns)",
                       test_name, first_tower_ns, last_tau_ns));
      else if (cycles < real'((2 + dense_events.size()) * 156))
        fail($sformatf("%s: the stream window holds %0.1f cycles, fewer than %0d events at 156",
                       test_name, cycles, 2 + dense_events.size()));
      $display("FIGURE stream_from_ns %0.3f", first_tower_ns);
      $display("FIGURE stream_to_ns %0.3f", last_tau_ns);
    end
  endtask

  // Framing errors and stray words
  function automatic tower_event flat_event(int unsigned value);
    tower_event item;
    item = new();
    for (int half = 0; half < 2; half++)
      for (int row = 0; row < ROWS; row++)
        for (int eta = 0; eta < ETAS; eta++)
          item.set(half, row, eta, value, 2);
    item.pack();
    return item;
  endfunction

  function automatic void push_words(tower_event item, int first_index, int last_index, bit first_flag);
    for (int index = first_index; index <= last_index; index++)
      push_cycle(1'b1, first_flag && index == first_index, item.words[index]);
  endfunction

  function automatic tower_event near_edge_event(bench_random random);
    tower_event item;
    item = new();
    for (int tau = 0; tau < 5; tau++)
      item.add_random_cluster(random, 0, 7, 40, 300);
    item.add_random_cluster(random, 66, 71, 40, 300);
    item.add_noise(random, 35, 9);
    item.pack();
    return item;
  endfunction

  task automatic test_framing();
    tower_event  flat;
    tower_event  other;
    tower_event  good [$];
    bench_random random;
    random = new(seed);
    flat = flat_event(200);
    other = flat_event(120);
    for (int index = 0; index < 8; index++) begin
      good.push_back(near_edge_event(random));
      plan_lut(good[index], seed_register, merge_register);
    end
    load_lut(6);

    push_event(good[0], 156);

    // Gap in cycle 77, then a good event
    push_words(flat, 0, 76, 1);
    push_idle(1);
    push_words(flat, 78, 143, 0);
    push_idle(12);
    push_event(good[1], 156);
    wait_idle();
    check_register(ADDRESS_FRAMING);

    // A tower_first in cycle 100 of an event, whose later words are strays
    push_words(flat, 0, 99, 1);
    push_event(other, 164);
    push_event(good[2], 156);
    wait_idle();
    check_register(ADDRESS_FRAMING);

    // A 145th word, then gaps in cycles 1 and 143
    push_words(flat, 0, 143, 1);
    push_words(other, 0, 0, 0);
    push_idle(11);
    push_event(good[3], 156);
    push_words(flat, 0, 0, 1);
    push_idle(1);
    push_words(flat, 2, 143, 0);
    push_idle(12);
    push_words(other, 0, 142, 1);
    push_idle(13);
    push_event(good[4], 156);
    wait_idle();
    check_register(ADDRESS_FRAMING);

    // A tower_first in cycle 155 is lost, and one in cycle 156 starts an event
    push_words(flat, 0, 143, 1);
    push_idle(11);
    push_words(other, 0, 0, 1);
    push_event(good[5], 156);
    // Words without tower_first in cycles 150 to 155
    push_words(flat, 0, 143, 1);
    push_idle(6);
    push_words(other, 10, 15, 0);
    push_event(good[6], 156);
    wait_idle();
    check_register(ADDRESS_FRAMING);

    // Strays and tower_first without tower_valid
    push_idle(20);
    push_words(other, 30, 34, 0);
    push_cycle(1'b0, 1'b1, other.words[0]);
    push_idle(3);
    push_cycle(1'b0, 1'b1, other.words[1]);
    push_idle(20);
    push_words(flat, 0, 59, 1);
    push_cycle(1'b0, 1'b1, flat.words[60]);
    push_words(flat, 61, 143, 0);
    push_idle(12);
    push_event(good[7], 156);
    wait_idle();
    check_counters();

    // Clear against a stray word in every cycle
    for (int index = 0; index < 400; index++)
      push_cycle(1'b1, 1'b0, other.words[index % WORDS]);
    wait_clocks(120);
    write_register(ADDRESS_FRAMING, 32'h1234_5678);
    wait_idle();
    check_register(ADDRESS_FRAMING);
    push_event(good[0], 156);
    wait_idle();
    check_counters();
    write_register(ADDRESS_FRAMING, 32'h0);
    check_register(ADDRESS_FRAMING);

    // A tower_first in cycle 150 voids the event, and the next one in cycle 168 starts an
    // event because cycles count from the last accepted tower_first
    begin
      logic [31:0] events_before;
      logic [31:0] events_after;
      logic [31:0] errors_before;
      logic [31:0] errors_after;
      int unsigned checked_before;
      int unsigned voided_before;
      read_register(ADDRESS_EVENTS, events_before);
      read_register(ADDRESS_FRAMING, errors_before);
      checked_before = events_checked;
      voided_before = error_events_checked;
      push_event(good[1], 150);
      push_cycle(1'b1, 1'b1, good[2].words[0]);
      push_idle(17);
      push_event(good[2], 156);
      wait_idle();
      read_register(ADDRESS_EVENTS, events_after);
      read_register(ADDRESS_FRAMING, errors_after);
      if (events_after - events_before != 2 || errors_after - errors_before != 1)
        fail($sformatf("%s: stray tower_first in cycle 150 gave %0d events and %0d framing errors, expected 2 and 1",
                       test_name, events_after - events_before, errors_after - errors_before));
      if (events_checked - checked_before != 2 || error_events_checked - voided_before != 1)
        fail($sformatf("%s: stray tower_first in cycle 150 gave %0d output pairs, %0d with tau_error, expected 2 and 1",
                       test_name, events_checked - checked_before, error_events_checked - voided_before));
    end
  endtask

  // STRAY RUNS

  typedef struct {
    logic [31:0] framing;
    logic [31:0] events;
    int unsigned model_framing;
    int unsigned model_events;
  } count_mark_t;

  function automatic void push_strays(int count);
    for (int index = 0; index < count; index++)
      push_cycle(1'b1, 1'b0, noise_word());
  endfunction

  // Both counts of the core and of the model, once the bus is idle
  task automatic mark_counts(output count_mark_t mark);
    wait_idle();
    read_register(ADDRESS_FRAMING, mark.framing);
    read_register(ADDRESS_EVENTS, mark.events);
    mark.model_framing = framing_added;
    mark.model_events = events_accepted;
  endtask

  // The model must give the hand-worked rise of both counts before the core is held to it.
  task automatic expect_counts(inout count_mark_t mark, input int unsigned errors, input int unsigned events,
                               input string what);
    count_mark_t now;
    mark_counts(now);
    if (now.model_framing - mark.model_framing != errors || now.model_events - mark.model_events != events)
      fail($sformatf("%s: model counts %0d framing errors and %0d events for %s, expected %0d and %0d", test_name,
                     now.model_framing - mark.model_framing, now.model_events - mark.model_events, what, errors,
                     events));
    if (now.framing - mark.framing !== 32'(errors) || now.events - mark.events !== 32'(events))
      fail($sformatf("%s: %s gave %0d framing errors and %0d events, expected %0d and %0d", test_name, what,
                     now.framing - mark.framing, now.events - mark.events, errors, events));
    mark = now;
  endtask

  task automatic test_stray_runs();
    count_mark_t mark;
    mark_counts(mark);

    push_idle(20);
    push_strays(1);
    push_idle(100);
    push_strays(2);
    push_idle(100);
    push_strays(2500);
    expect_counts(mark, 3, 0, "runs of one, two and 2500 strays");

    // Split by exactly one cycle without a word
    push_strays(1);
    push_idle(1);
    push_strays(1);
    expect_counts(mark, 2, 0, "two strays with one idle cycle between them");
    for (int run = 0; run < 5; run++) begin
      push_strays(3);
      push_idle(1);
    end
    expect_counts(mark, 5, 0, "five runs of three strays with one idle cycle after each");
    push_strays(4);
    push_cycle(1'b0, 1'b1, noise_word());
    push_strays(4);
    expect_counts(mark, 2, 0, "two runs split by tower_first without tower_valid");
  endtask

  // Event cycles count from event A's tower_first at cycle 0
  task automatic test_stray_events();
    tower_event  quiet;
    tower_event  flat;
    count_mark_t mark;
    quiet = new();
    quiet.pack();
    flat = flat_event(200);
    mark_counts(mark);

    // Strays after cycle 155 of a good event
    push_words(quiet, 0, 143, 1);
    push_idle(12);
    push_strays(1);
    expect_counts(mark, 1, 1, "a stray in cycle 156");
    push_words(quiet, 0, 143, 1);
    push_idle(12);
    push_strays(5);
    expect_counts(mark, 1, 1, "strays in cycles 156 to 160");
    push_words(quiet, 0, 143, 1);
    push_idle(13);
    push_strays(244);
    expect_counts(mark, 1, 1, "strays in cycles 157 to 400");
    push_event(quiet, 156);
    push_event(quiet, 156);
    expect_counts(mark, 0, 2, "the next event in cycle 156");

    // An error of the event and a run from its cycle 156 count apart
    push_words(flat, 0, 143, 1);
    push_strays(57);
    expect_counts(mark, 2, 1, "words without tower_first in cycles 144 to 200");
    push_words(flat, 0, 142, 1);
    push_idle(13);
    push_strays(145);
    expect_counts(mark, 2, 1, "a gap in cycle 143 and strays in cycles 156 to 300");
    push_words(flat, 0, 143, 1);
    push_idle(6);
    push_strays(1);
    push_idle(5);
    push_strays(5);
    expect_counts(mark, 2, 1, "a word without tower_first in cycle 150 and strays in cycles 156 to 160");
    push_words(flat, 0, 143, 1);
    push_idle(11);
    push_strays(2);
    expect_counts(mark, 2, 1, "words without tower_first in cycles 155 and 156");

    // Runs ended by an accepted tower_first
    push_strays(10);
    push_event(quiet, 156);
    expect_counts(mark, 1, 1, "ten strays and an event");
    push_strays(10);
    push_words(quiet, 0, 143, 1);
    push_idle(12);
    push_strays(5);
    expect_counts(mark, 2, 1, "ten strays, an event and strays in its cycles 156 to 160");
    push_strays(10);
    push_words(quiet, 0, 143, 1);
    push_strays(17);
    expect_counts(mark, 3, 1, "ten strays, an event and words without tower_first in its cycles 144 to 160");
    push_words(quiet, 0, 143, 1);
    push_idle(12);
    push_strays(1);
    push_event(quiet, 156);
    expect_counts(mark, 1, 2, "a stray in cycle 156 and the next event in cycle 157");
  endtask

  // Cycles still count from event A after a rejected tower_first
  task automatic test_stray_rejected();
    tower_event  quiet;
    tower_event  other;
    count_mark_t mark;
    quiet = new();
    quiet.pack();
    other = flat_event(120);
    mark_counts(mark);

    push_words(quiet, 0, 143, 1);
    push_idle(11);
    push_words(other, 0, 143, 1);
    expect_counts(mark, 2, 1, "the next event a cycle early, in cycles 155 to 298");
    push_words(quiet, 0, 99, 1);
    push_words(other, 0, 143, 1);
    expect_counts(mark, 2, 1, "the next event in cycles 100 to 243");
    push_words(quiet, 0, 143, 1);
    push_idle(6);
    push_cycle(1'b1, 1'b1, other.words[0]);
    push_idle(5);
    push_strays(12);
    push_event(other, 156);
    expect_counts(mark, 2, 2, "tower_first in cycle 150, strays in cycles 156 to 167 and an event in cycle 168");
    push_words(quiet, 0, 143, 1);
    push_idle(12);
    push_event(other, 156);
    expect_counts(mark, 0, 2, "the next event in cycles 156 to 299");
  endtask

  // Offsets count clk edges from the first one after rst_n falls (0), so edge n after the
  // release is at low_edges + n - 1. A word is pushed for every edge from 100 edges before
  // the fall to 300 after the release, and starts is the offset of a tower_first (or -1000).
  task automatic strays_across_reset(input int low_edges, input int first, input int last, input int starts,
                                     input int unsigned errors, input string what);
    longint      start;
    longint      fall;
    longint      reset_before;
    count_mark_t mark;
    wait_idle();
    wait_clk_edge(edge_count + 1);
    start = edge_count + 2;
    fall = start + 100;
    for (longint at = start; at <= fall + low_edges + 300; at++) begin
      int offset;
      offset = int'(at - fall);
      if (offset == starts)
        push_cycle(1'b1, 1'b1, noise_word());
      else if (offset >= first && offset <= last)
        push_cycle(1'b1, 1'b0, noise_word());
      else
        push_idle(1);
    end

    reset_before = core_reset_edge;
    pulse_core_reset(fall - 1, 0.3, low_edges, 0.5);
    while (core_reset_edge == reset_before)
      @(posedge clk);
    mark.framing = 0;
    mark.events = 0;
    mark.model_framing = framing_added;
    mark.model_events = events_accepted;
    expect_counts(mark, errors, 0, what);
  endtask

  task automatic test_stray_reset();
    count_mark_t mark;

    // rst_n low for 20 edges, so release edges 1 to 5 are offsets 20 to 24
    strays_across_reset(20, -100, 124, -1000, 1, "strays from before rst_n falls to after release edge 5");
    strays_across_reset(20, 20, 23, -1000, 0, "strays at release edges 1 to 4");
    strays_across_reset(20, 23, 24, -1000, 1, "strays at release edges 4 and 5");
    strays_across_reset(20, 0, 1, -1000, 0, "strays at the two edges after rst_n falls");
    strays_across_reset(20, 23, 165, 22, 1, "tower_first at release edge 3 and words at edges 4 to 146");

    // A pulse between two edges, and one of reg_rst_n
    strays_across_reset(0, -50, 60, -1000, 1, "strays across an rst_n pulse between two edges");
    mark_counts(mark);
    push_strays(600);
    pulse_port_reset(reg_edge_count + 20, 2.0, 3.0);
    expect_counts(mark, 1, 0, "600 strays across a reg_rst_n pulse");
  endtask

  // The take edge of a clear raised at a falling reg_clk edge is known, as for a timed commit.
  // The run's first stray adds one landing edges after the edge that clears the count.
  task automatic timed_clear(input int landing, output logic [31:0] value);
    longint      request_edge;
    longint      take_edge;
    longint      first;
    longint      done_edge;
    logic [31:0] read_data;
    bit          acknowledged;
    real         phase;
    wait_idle();

    // The request level then rises well away from a clk edge
    do begin
      @(negedge reg_clk);
      phase = ($realtime + 1.5 * REG_PERIOD_NS - last_edge_time) / period_ns;
      phase = phase - $floor(phase);
    end while (phase < 0.1 || phase > 0.9);
    reg_addr <= ADDRESS_FRAMING;
    reg_write <= 1'b1;
    reg_wdata <= 32'h0;
    reg_req <= 1'b1;
    request_edge = edge_count;
    take_edge = clk_edge_after(1.5 * REG_PERIOD_NS) + 3;

    // The count clears at the edge after the take, and a stray sampled at edge n adds one at n + 2
    first = take_edge + 1 + landing - 2;
    push_idle(int'(first - edge_count) - 2);
    push_strays(300);
    complete_request("write 0012", read_data, acknowledged, done_edge);
    writes_done++;
    if (!acknowledged)
      fail($sformatf("%s: write 0012 not acknowledged", test_name));
    note_write_done(ADDRESS_FRAMING, 32'h0, -1, request_edge, done_edge);
    wait_idle();
    read_register(ADDRESS_FRAMING, value);
  endtask

  // A clear leaves the run going, so the words after it add nothing
  task automatic test_stray_clear();
    logic [31:0] value;
    wait_idle();

    push_strays(1600);
    wait_clocks(200);
    write_register(ADDRESS_FRAMING, 32'hffff_ffff);
    read_register(ADDRESS_FRAMING, value);
    if (value !== 32'd0)
      fail($sformatf("%s: framing error count %0d inside a run cleared after it began, expected 0", test_name, value));
    wait_idle();
    read_register(ADDRESS_FRAMING, value);
    if (value !== 32'd0)
      fail($sformatf("%s: framing error count %0d after a run cleared inside it, expected 0", test_name, value));

    push_strays(1600);
    push_idle(1);
    push_strays(1);
    wait_clocks(200);
    write_register(ADDRESS_FRAMING, 32'h0);
    wait_idle();
    read_register(ADDRESS_FRAMING, value);
    if (value !== 32'd1)
      fail($sformatf("%s: framing error count %0d after a cleared run, one idle cycle and a stray, expected 1",
                     test_name, value));

    write_register(ADDRESS_FRAMING, 32'h0);
    push_strays(200);
    wait_idle();
    read_register(ADDRESS_FRAMING, value);
    if (value !== 32'd1)
      fail($sformatf("%s: framing error count %0d after a clear and a run, expected 1", test_name, value));

    // The clear and the run's one increment in the same cycle, and a cycle apart
    for (int landing = -2; landing <= 1; landing++) begin
      timed_clear(landing, value);
      if (value !== 32'(landing >= 0))
        fail($sformatf("%s: framing error count %0d after a run whose increment lands %0d edges after the clear, %s %0d",
                       test_name, value, landing, "expected", landing >= 0));
    end
  endtask

  task automatic test_id_register();
    tower_event  quiet;
    logic [31:0] value;
    quiet = new();
    quiet.pack();

    if (id_value(lanes) !== ID_VALUE)
      fail($sformatf("%s: model gives ID %08h, expected %08h", test_name, id_value(lanes), ID_VALUE));
    read_register(ADDRESS_ID, value);
    if (value[15:8] !== 8'(REVISION))
      fail($sformatf("%s: ID bits [15:8] read %02h, revision %02h", test_name, value[15:8], REVISION));

    // During an event and during a stray run
    push_event(quiet, 156);
    wait_event_cycle(events_accepted + 1, 20);
    check_register(ADDRESS_ID);
    wait_idle();
    push_strays(400);
    wait_clocks(50);
    check_register(ADDRESS_ID);
    wait_idle();

    // After writes, next to an unmapped address, and after a core reset
    write_register(ADDRESS_ID, 32'h0000_0000);
    check_register(ADDRESS_ID);
    write_register(ADDRESS_ID, 32'hffff_ffff);
    check_register(ADDRESS_ID);
    check_register(16'h0003);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clocks(12);
    @(negedge clk);
    rst_n = 1'b1;
    check_register(ADDRESS_ID);
    check_counters();
  endtask

  function automatic string early_rows(tower_event item, int unsigned seed_threshold, int unsigned merge_threshold);
    tau_candidate_t candidates [$];
    int unsigned overflow_count;
    string text;
    text = "";
    model.find_candidates(item.words, seed_threshold, merge_threshold, lanes, candidates, overflow_count);
    foreach (candidates[index])
      if (candidates[index].phi <= 2)
        text = {text, $sformatf(" %0d/%0d/%0d/%0d", candidates[index].half, candidates[index].phi,
                                candidates[index].eta, candidates[index].merged)};
    return text;
  endfunction

  // Register map and threshold writes between events
  task automatic test_config();
    logic [15:0] unmapped [$];
    tower_event  events [$];
    int unsigned settings [$][2];
    bench_random random;
    logic [31:0] value;
    random = new(seed);

    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    check_register(ADDRESS_STAGING);
    check_counters();

    write_register(ADDRESS_ID, 32'hffff_ffff);
    write_register(ADDRESS_EVENTS, 32'hffff_ffff);
    check_register(ADDRESS_ID);
    check_register(ADDRESS_EVENTS);

    write_register(ADDRESS_SEED, 32'hffff_ffff);
    write_register(ADDRESS_MERGE, 32'hffff_ffff);
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    write_register(ADDRESS_SEED, 32'hffff_fe00);
    write_register(ADDRESS_MERGE, 32'hffff_e000);
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    write_register(ADDRESS_SEED, 32'h0000_0155);
    write_register(ADDRESS_MERGE, 32'h0000_0aaa);
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);

    write_register(ADDRESS_STAGING, 32'ha5a5_5a5a);
    check_register(ADDRESS_STAGING);
    write_register(ADDRESS_LUT + 16'd74, 32'h1234_5678);
    check_register(ADDRESS_STAGING);

    unmapped = '{16'h0003, 16'h000f, 16'h0013, 16'h001f, 16'h0021, 16'h0fff, 16'h1200, 16'h1fff,
                 ADDRESS_READBACK + 16'(lanes * 16'h0200), ADDRESS_READBACK + 16'(lanes * 16'h0200) + 16'h01ff,
                 16'h8000, 16'hffff};
    foreach (unmapped[index])
      check_register(unmapped[index]);
    foreach (unmapped[index])
      write_register(unmapped[index], 32'hffff_ffff);
    write_register(ADDRESS_READBACK, 32'hffff_ffff);
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    check_register(ADDRESS_STAGING);
    check_register(ADDRESS_ID);
    check_counters();

    // Seeds and secondaries in rows 0 to 2 fall between every pair of neighbouring settings.
    settings = '{'{10, 20}, '{10, 45}, '{24, 45}, '{24, 30}, '{10, 30}, '{10, 60}, '{16, 60}, '{16, 20}, '{10, 20}};
    for (int number = 0; number < settings.size(); number++) begin
      tower_event item;
      int shift;
      item = new();
      shift = number % 3;
      item.set(0, 0, 3 + shift, 12);
      item.set(1, 1, 20 + shift, 20);
      item.set(0, 2, 14 - shift, 100);
      item.set(0, 4, 14 - shift, 25);
      item.set(1, 0, 8 + shift, 100);
      item.set(1, 70, 8 + shift, 35);
      item.set(0, 1, 22 - shift, 100);
      item.set(0, 1, 24 - shift, 50);
      for (int tau = 0; tau < 5; tau++) begin
        int half;
        int row;
        int eta;
        int step;
        half = random.below(2);
        row = random.range(8, 64);
        eta = random.below(ETAS);
        step = random.chance(50) ? 2 : -2;
        item.add_cluster(random, half, row, eta, random.range(12, 40));
        item.add_cluster(random, half, row + step, eta, random.range(8, 30));
      end
      item.add_noise(random, 20, 8);
      item.pack();
      foreach (settings[index])
        plan_lut(item, settings[index][0], settings[index][1]);
      events.push_back(item);
    end

    // Rows 0 to 2 change with every setting
    begin
      int changed;
      changed = 0;
      for (int number = 0; number + 1 < settings.size(); number++)
        if (early_rows(events[number], settings[number][0], settings[number][1]) !=
            early_rows(events[number], settings[number + 1][0], settings[number + 1][1]))
          changed++;
      if (changed < settings.size() - 1)
        fail($sformatf("%s: only %0d events change in rows 0 to 2 with the next setting", test_name, changed));
    end
    write_register(ADDRESS_SEED, settings[0][0]);
    write_register(ADDRESS_MERGE, settings[0][1]);
    load_lut(8);

    begin
      int unsigned base;
      base = events_accepted;
      foreach (events[index])
        push_event(events[index], 156);
      for (int number = 1; number < settings.size(); number++) begin
        longint start;
        bit     acknowledged;
        longint done_edge;
        wait_event_cycle(base + number, 20);
        start = event_start;
        if (settings[number][0] != seed_register)
          register_write(ADDRESS_SEED, settings[number][0], acknowledged, done_edge);
        else
          register_write(ADDRESS_MERGE, settings[number][1], acknowledged, done_edge);
        if (!acknowledged || done_edge >= start + 156)
          fail($sformatf("%s: threshold write %0d finished at edge %0d, after the next event started at %0d",
                         test_name, number, done_edge, start + 156));
      end
      read_register(ADDRESS_SEED, value);
    end
    wait_idle();
    check_counters();
  endtask

  // A moderate gain and offset in the single-tau half, different for every version
  function automatic lut_entry_t hot_value(int unsigned entry, int unsigned version);
    lut_entry_t value;
    value = lut_value(entry, version);
    value[11:0] = 12'd200 + 12'(version * 29 % 300);
    value[21:12] = 10'(version % 16);
    return value;
  endfunction

  // LUT commits and readback while events run
  task automatic test_lut();
    tower_event  hot_events [$];
    tower_event  late_events [$];
    tower_event  events [$];
    int unsigned entries [$];
    int unsigned hot_entry;
    int          hot_eta;
    bench_random random;
    random = new(seed);
    hot_eta = random.range(12, 20);
    hot_entry = 8 * hot_eta + energy_bin(300);

    // Eight taus of one entry, spread over the event and over every lane. The lower seeds
    // that move them into the upper lanes use entries of zero.
    for (int number = 0; number < 8; number++) begin
      tower_event item;
      item = new();
      for (int index = 0; index < TAUS; index++) begin
        int row;
        row = (9 * index + number) % ROWS;
        item.set(0, row, hot_eta, 300, index % 8);
        for (int other = 0; other < index % lanes; other++)
          item.set(0, row, 2 + 3 * other, 12);
      end
      item.pack();
      plan_lut(item, seed_register, merge_register);
      hot_events.push_back(item);
    end
    for (int number = 0; number < 4; number++) begin
      tower_event item;
      item = new();
      for (int index = 0; index < TAUS; index++)
        item.set(index % 2, 48 + 3 * index, hot_eta, 300, index % 8);
      item.pack();
      late_events.push_back(item);
    end
    for (int number = 0; number < 8; number++) begin
      tower_event item;
      item = new();
      for (int tau = 0; tau < 6; tau++)
        item.add_random_cluster(random, 0, ROWS - 1, 20, 400);
      item.add_noise(random, 20, 8);
      item.pack();
      plan_lut(item, seed_register, merge_register);
      events.push_back(item);
    end
    foreach (lut_used[entry])
      if (lut_used[entry])
        entries.push_back(entry);
    load_lut(1);
    load_entry(hot_entry, hot_value(hot_entry, 1));
    for (int other = 0; other < lanes - 1; other++)
      load_entry(8 * (2 + 3 * other) + energy_bin(12), 64'h0);

    // Shared entry in every output slot
    foreach (hot_events[number]) begin
      tau_candidate_t candidates [$];
      event_result_t  result;
      lut_entry_t     contents [LUT_ENTRIES];
      bit             known [LUT_ENTRIES];
      luts.contents_after(luts.records.size(), contents, known);
      result = model.run_event(hot_events[number].words, seed_register, merge_register, lanes, contents, candidates);
      for (int slot = 0; slot < 4; slot++)
        if (result.first_word[32 * slot + 8 +: 5] != hot_eta || result.second_word[32 * slot + 8 +: 5] != hot_eta)
          fail($sformatf("%s: output slot %0d of a shared-entry event is not the shared entry", test_name, slot));
    end

    for (int index = 0; index < 4; index++)
      for (int lane = 0; lane < lanes; lane++) begin
        check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entries[index]));
        check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entries[index] + 1));
      end
    check_register(ADDRESS_READBACK + 16'(lanes * 16'h0200) + 16'(2 * entries[0]));

    // The shared entry is rewritten in every frame, so an event that sees part of a commit
    // cannot match.
    foreach (hot_events[index])
      push_event(hot_events[index], 156);
    for (int version = 20; drive_queue.size() > 2 * 156; version++) begin
      load_entry(hot_entry, hot_value(hot_entry, version));
      if (version == 22)
        check_register(ADDRESS_READBACK + 16'((lanes - 1) * 16'h0200) + 16'(2 * hot_entry + 1));
    end
    wait_idle();

    // A commit requested after cycle 13 must wait for the next gap, even when the event has
    // no taus in the lanes yet.
    begin
      int unsigned base;
      base = events_accepted;
      for (int index = 0; index < 4; index++)
        push_event(late_events[index], 156);
      for (int index = 0; index < 3; index++) begin
        lut_entry_t value;
        value = hot_value(hot_entry, 40 + index);
        write_register(ADDRESS_STAGING, value[31:0]);
        wait_event_cycle(base + 1 + index, 20);
        load_entry(hot_entry, value);
      end
      wait_idle();
    end

    // A commit that the core takes after the first scoring window has entered the engine and
    // before it reaches the compactor, at three reg_clk phases
    for (int index = 0; index < 3; index++) begin
      lut_entry_t value;
      value = hot_value(hot_entry, 50 + index);
      write_register(ADDRESS_STAGING, value[31:0]);
      timed_commit(hot_entry, value[63:32], late_events[index], LAST_OPEN_CYCLE + 1);
    end
    wait_idle();

    // Full reload in mid-traffic
    foreach (events[index])
      push_event(events[index], 156);
    foreach (entries[index]) begin
      if (drive_queue.size() < 2 * 156)
        break;
      load_entry(entries[index], lut_value(entries[index], 2));
    end
    wait_idle();
    load_lut(2);
    foreach (entries[index])
      for (int lane = 0; lane < lanes; lane++)
        if (index % lanes == lane)
          check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entries[index] + index % 2));
    for (int index = 0; index < 3; index++)
      push_event(events[index], 156);
    push_event(hot_events[0], 156);
    wait_idle();
    check_counters();
  endtask

  task automatic check_lut_contents();
    for (int entry = 0; entry < LUT_ENTRIES; entry++)
      if (lut_register_known[entry])
        for (int lane = 0; lane < lanes; lane++) begin
          check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entry));
          check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entry + 1));
        end
  endtask

  // Commits cut by rst_n between the write and reg_ack. The pulse starts at a different delay
  // after reg_req for each entry, so some fall between the commit and the acknowledge and some
  // lose the core's done, which makes the core write the entry again after the release.
  task automatic cut_commits();
    int unsigned entries [$];
    lut_entry_t  values [$];

    for (int sweep = 0; sweep < 12; sweep++) begin
      int unsigned entry;
      lut_entry_t  value;
      logic [15:0] address;
      longint      request_edge;
      longint      done_edge;
      logic [31:0] read_data;
      bit          acknowledged;
      int          record;

      entry = 232 + sweep;
      value = {32'hb000_0000 | 32'(sweep * 32'h0101_0101), 32'ha000_0000 | 32'(sweep * 32'h0011_0011)};
      address = ADDRESS_LUT + 16'(2 * entry + 1);
      write_register(sweep[0] ? ADDRESS_LUT + 16'(2 * entry) : ADDRESS_STAGING, value[31:0]);
      entries.push_back(entry);
      values.push_back(value);

      raise_request(1'b1, address, value[63:32], request_edge);
      record = note_write_request(address, value[63:32], request_edge);
      fork
        complete_request($sformatf("write %04h", address), read_data, acknowledged, done_edge);
        begin
          wait_clocks(12 + 3 * sweep);
          #0.3;
          rst_n = 1'b0;
          wait_clocks(12);
          #0.3;
          rst_n = 1'b1;
        end
      join
      writes_done++;
      if (!acknowledged)
        fail($sformatf("%s: write %04h cut by rst_n not acknowledged", test_name, address));
      else if (read_data !== 32'h0)
        fail($sformatf("%s: write %04h returned reg_rdata %08h", test_name, address, read_data));
      note_write_done(address, value[63:32], record, request_edge, done_edge);

      wait_clocks(40);
    end

    // Both halves in every lane
    foreach (entries[index]) begin
      string wrong;
      wrong = "";
      if (lut_register[entries[index]] !== values[index])
        fail($sformatf("%s: the bench holds %016h for entry %0d, written as %016h", test_name,
                       lut_register[entries[index]], entries[index], values[index]));
      for (int lane = 0; lane < lanes; lane++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] value;
          bit          acknowledged;
          longint      request_edge;
          longint      done_edge;
          fetch_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entries[index] + half), value,
                         acknowledged, request_edge, done_edge);
          reads_checked++;
          if (acknowledged && value !== values[index][32 * half +: 32])
            wrong = {wrong, $sformatf(" lane %0d half %0d %08h", lane, half, value)};
        end
      if (wrong != "")
        fail($sformatf("%s: entry %0d committed as %016h across rst_n reads back%s", test_name, entries[index],
                       values[index], wrong));
    end
  endtask

  // Core reset alone
  task automatic test_reset_core();
    tower_event  events [$];
    bench_random random;
    logic [31:0] value;
    random = new(seed);

    for (int number = 0; number < 6; number++)
      events.push_back(near_edge_event(random));
    foreach (events[index])
      plan_lut(events[index], seed_register, merge_register);
    load_lut(9);
    write_register(ADDRESS_SEED, 14);
    write_register(ADDRESS_STAGING, 32'h0bad_cafe);

    // During a commit that waits for the lanes
    begin
      int unsigned base;
      bit     acknowledged;
      longint done_edge;
      base = events_accepted;
      for (int index = 0; index < 4; index++)
        push_event(events[index], 156);
      wait_event_cycle(base + 3, 30);
      fork
        register_write(ADDRESS_LUT + 16'd401, 32'h5eed_0001, acknowledged, done_edge);
        begin
          wait_clocks(30);
          @(negedge clk);
          rst_n = 1'b0;
          wait_clocks(20);
          drive_queue.delete();
          wait_clocks(20);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (!acknowledged || done_edge <= core_release_edge)
        fail($sformatf("%s: the commit cut by rst_n was acknowledged at edge %0d, release at %0d",
                       test_name, done_edge, core_release_edge));
    end
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    check_register(ADDRESS_STAGING);
    check_counters();
    for (int lane = 0; lane < lanes; lane++) begin
      check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'd400);
      check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'd401);
    end
    load_lut(9);

    // Reset falling inside a clk cycle while a commit waits for the lanes
    write_register(ADDRESS_STAGING, 32'h0c0f_fee0);
    begin
      int unsigned base;
      bit     acknowledged;
      longint done_edge;
      base = events_accepted;
      for (int index = 0; index < 4; index++)
        push_event(events[index], 156);
      wait_event_cycle(base + 2, 30);
      fork
        register_write(ADDRESS_LUT + 16'd453, 32'h5eed_0002, acknowledged, done_edge);
        begin
          wait_clocks(60);
          @(posedge clk);
          #0.3;
          rst_n = 1'b0;
          wait_clocks(20);
          drive_queue.delete();
          wait_clocks(20);
          @(posedge clk);
          #0.3;
          rst_n = 1'b1;
        end
      join
      if (!acknowledged || done_edge <= core_release_edge)
        fail($sformatf("%s: the commit cut by rst_n inside a cycle was acknowledged at edge %0d, release at %0d",
                       test_name, done_edge, core_release_edge));
    end
    check_lut_contents();
    push_event(events[4], 156);
    push_event(events[5], 156);
    wait_idle();
    check_counters();

    // Access in the first cycle after release
    @(negedge clk);
    rst_n = 1'b0;
    wait_clocks(12);
    @(negedge clk);
    rst_n = 1'b1;
    write_register(ADDRESS_MERGE, 33);
    check_register(ADDRESS_MERGE);
    check_register(ADDRESS_SEED);

    // Lone tower_first words at every edge before the first accepted one, then an event. A
    // word pushed one cycle before the release is on the bus for edge 1.
    @(negedge clk);
    rst_n = 1'b0;
    wait_clocks(12);
    @(negedge clk);
    push_words(events[3], 0, 0, 1);
    @(negedge clk);
    rst_n = 1'b1;
    for (int index = 2; index < FIRST_TOWER_EDGE; index++)
      push_words(events[4], 0, 0, 1);
    push_event(events[4], 156);
    wait_idle();
    check_counters();

    // With reg_ack high
    begin
      longint      request_edge;
      longint      done_edge;
      int          record;
      logic [31:0] read_data;
      bit          acknowledged;
      raise_request(1'b1, ADDRESS_SEED, 32'd77, request_edge);
      record = note_write_request(ADDRESS_SEED, 32'd77, request_edge);
      wait_acknowledge("write 0001", read_data, acknowledged, done_edge);
      if (!acknowledged)
        fail($sformatf("%s: write 0001 not acknowledged", test_name));
      note_write_done(ADDRESS_SEED, 32'd77, record, request_edge, done_edge);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b1)
          fail($sformatf("%s: reg_ack fell during rst_n with reg_req high", test_name));
      end
      @(negedge clk);
      rst_n = 1'b1;
      repeat (3) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b1)
          fail($sformatf("%s: reg_ack fell after rst_n with reg_req high", test_name));
      end
      release_request(acknowledged);
      check_register(ADDRESS_SEED);
    end

    // With an output still due
    push_event(events[5], 156);
    wait_event_cycle(events_accepted + 1, 160);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clocks(30);

    // Request raised during the reset
    begin
      longint      request_edge;
      longint      done_edge;
      logic [31:0] read_data;
      bit          acknowledged;
      raise_request(1'b0, ADDRESS_MERGE, 32'h0, request_edge);
      repeat (6) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b0)
          fail($sformatf("%s: reg_ack during rst_n", test_name));
      end
      @(negedge clk);
      rst_n = 1'b1;
      complete_request("read 0002 raised during rst_n", read_data, acknowledged, done_edge);
      if (!acknowledged)
        fail($sformatf("%s: read raised during rst_n not acknowledged", test_name));
      else
        check_read(ADDRESS_MERGE, read_data, request_edge, done_edge);
    end
    push_event(events[0], 156);
    wait_idle();
    check_counters();

    // Commits cut between the write and reg_ack
    cut_commits();
    push_event(events[1], 156);
    wait_idle();
    check_counters();
  endtask

  // Register port reset alone
  task automatic test_reset_port();
    tower_event  events [$];
    bench_random random;
    int unsigned base;
    random = new(seed);

    for (int number = 0; number < 12; number++)
      events.push_back(near_edge_event(random));
    foreach (events[index])
      plan_lut(events[index], seed_register, 27);
    load_lut(10);
    write_register(ADDRESS_SEED, 12);
    write_register(ADDRESS_STAGING, 32'h0000_1111);

    base = events_accepted;
    foreach (events[index])
      push_event(events[index], 156);

    // During a commit that waits for the lanes
    wait_event_cycle(base + 2, 30);
    begin
      bit     acknowledged;
      longint done_edge;
      fork
        register_write(ADDRESS_LUT + 16'd301, 32'h2222_0001, acknowledged, done_edge);
        begin
          repeat (4) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (3) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      if (acknowledged)
        fail($sformatf("%s: the commit cut by reg_rst_n was acknowledged", test_name));
    end
    write_register(ADDRESS_LUT + 16'd300, 32'h0000_3333);
    write_register(ADDRESS_LUT + 16'd303, 32'h4444_0001);

    // With reg_req held high across it
    wait_event_cycle(base + 6, 40);
    begin
      longint      request_edge;
      longint      done_edge;
      int          record;
      logic [31:0] read_data;
      bit          acknowledged;
      raise_request(1'b1, ADDRESS_MERGE, 32'd27, request_edge);
      record = note_write_request(ADDRESS_MERGE, 32'd27, request_edge);
      repeat (2) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      complete_request("write 0002 held over reg_rst_n", read_data, acknowledged, done_edge);
      if (!acknowledged)
        fail($sformatf("%s: write held over reg_rst_n not acknowledged", test_name));
      note_write_done(ADDRESS_MERGE, 32'd27, record, request_edge, done_edge);
    end

    // A request after the release must wait until the core has finished the cut commit, and
    // must then read its own register. The core takes the commit in cycle 16 of an event, so
    // the commit waits for the whole event. The port is cut right after the take, so that it
    // is back and the read is raised well before the commit is done.
    begin
      longint      request_edge;
      longint      start;
      longint      done_edge;
      int          record;
      logic [31:0] read_data;
      bit          acknowledged;
      raise_timed_commit(152, 32'h5555_0001, events[0], 16, request_edge, start, record);
      fork
        complete_request("write 1131", read_data, acknowledged, done_edge);
        begin
          @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      writes_done++;
      if (acknowledged)
        fail($sformatf("%s: the commit cut by reg_rst_n was acknowledged", test_name));
      note_write_done(ADDRESS_LUT + 16'h0131, 32'h5555_0001, record, request_edge, done_edge + SETTLE);
      if (edge_count + longint'(8.0 * REG_PERIOD_NS / period_ns) >= start + LAST_LANE_CYCLE)
        fail($sformatf("%s: the read after reg_rst_n is raised at edge %0d, too late to meet the waiting commit",
                       test_name, edge_count));
      check_register(ADDRESS_ID);
    end
    wait_idle();

    // Commit held in the core with reg_req high across reg_rst_n, which the port must take
    // again after its reset wait and acknowledge
    write_register(ADDRESS_LUT + 16'd308, 32'h0000_6666);
    begin
      longint      request_edge;
      longint      start;
      longint      done_edge;
      int          record;
      logic [31:0] read_data;
      bit          acknowledged;
      bit          acknowledged_early;
      bit          port_released;
      int          waited;
      raise_timed_commit(154, 32'h7777_0001, events[1], 16, request_edge, start, record);
      acknowledged = 0;
      acknowledged_early = 0;
      port_released = 0;
      fork
        begin
          waited = 0;
          forever begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1 && reg_rst_n === 1'b1) begin
              read_data = reg_rdata;
              acknowledged = 1;
              acknowledged_early = !port_released;
              break;
            end
            if (port_released)
              waited++;
            if (waited > REGISTER_TIMEOUT) begin
              fail($sformatf("%s: commit held over reg_rst_n: no reg_ack within %0d reg_clk cycles",
                             test_name, REGISTER_TIMEOUT));
              break;
            end
          end
          done_edge = edge_count;
        end
        begin
          repeat (4) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (3) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
          port_released = 1;
        end
      join
      release_request(acknowledged);
      writes_done++;
      if (!acknowledged)
        fail($sformatf("%s: commit held over reg_rst_n not acknowledged", test_name));
      else if (acknowledged_early)
        fail($sformatf("%s: commit held over reg_rst_n acknowledged before the reset", test_name));
      else if (read_data !== 32'h0)
        fail($sformatf("%s: commit held over reg_rst_n returned reg_rdata %08h", test_name, read_data));
      else if (done_edge <= start + LAST_LANE_CYCLE)
        fail($sformatf("%s: commit held over reg_rst_n acknowledged at edge %0d, before the lanes of the event at %0d",
                       test_name, done_edge, start));
      note_write_done(ADDRESS_LUT + 16'h0135, 32'h7777_0001, record, request_edge, done_edge);
    end
    wait_idle();

    // Read held across reg_rst_n with the core idle. Its reg_ack must come as many edges after
    // edge FIRST_REQUEST_EDGE as that of a read raised in idle comes after its sampling edge.
    begin
      int          idle_edges;
      int          held_edges;
      logic [31:0] read_data;
      @(negedge reg_clk);
      reg_addr <= ADDRESS_ID;
      reg_write <= 1'b0;
      reg_wdata <= 32'h0;
      reg_req <= 1'b1;
      idle_edges = 0;
      do begin
        @(posedge reg_clk);
        idle_edges++;
      end while (reg_ack !== 1'b1 && idle_edges <= REGISTER_TIMEOUT);
      read_data = reg_rdata;
      release_request(1'b1);
      check_read(ADDRESS_ID, read_data, edge_count, edge_count);

      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_req <= 1'b1;
      repeat (4) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      held_edges = 0;
      do begin
        @(posedge reg_clk);
        held_edges++;
      end while (reg_ack !== 1'b1 && held_edges <= REGISTER_TIMEOUT);
      read_data = reg_rdata;
      release_request(1'b1);
      check_read(ADDRESS_ID, read_data, edge_count, edge_count);

      if (idle_edges > REGISTER_TIMEOUT || held_edges > REGISTER_TIMEOUT)
        fail($sformatf("%s: ID read not acknowledged, %0d edges in idle and %0d held across reg_rst_n", test_name,
                       idle_edges, held_edges));
      else if (held_edges < FIRST_REQUEST_EDGE + idle_edges - 2 || held_edges > FIRST_REQUEST_EDGE + idle_edges)
        fail($sformatf("%s: read held across reg_rst_n acknowledged at edge %0d after the release, expected %0d from a latency of %0d edges",
                       test_name, held_edges, FIRST_REQUEST_EDGE + idle_edges - 1, idle_edges - 1));
    end
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    check_register(ADDRESS_STAGING);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int address = 300; address < 306; address++)
        check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(address));
      check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'd308);
      check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'd309);
    end
    check_counters();
  endtask

  // rst_n pulses in mid-traffic. Event A is in flight when rst_n falls, and event B starts at
  // the first edge that may accept it.
  task automatic push_pulse_traffic(tower_event first_event, tower_event next_event, tower_event cut_event, int cycle,
                                    bit restart, int low_edges);
    int last;

    // A stray word, so that the framing error count is not zero before the pulse
    push_cycle(1'b1, 1'b0, noise_word());
    push_idle(3);

    // Edges 1 and 2 after the fall run as usual, on A or on a new event C
    last = (cycle + 1 < WORDS - 1) ? cycle + 1 : WORDS - 1;
    push_words(first_event, 0, last, 1);
    if (restart) begin
      push_idle(cycle - last - 1);
      push_words(cut_event, 0, 2, 1);
    end else begin
      push_idle(cycle + 1 - last);
      push_cycle(1'b1, 1'b0, noise_word());
    end

    // From edge 4 the core ignores lone tower_first words, up to the fourth edge that sees
    // rst_n high, and B comes at the fifth
    for (int index = 0; index <= low_edges; index++)
      push_words(cut_event, 0, 0, 1);
    push_event(next_event, 156);
  endtask

  // Most pulses are shorter than a clk period and lie between two edges. Two longer ones pin
  // the edge at which the core takes the reset against the same traffic.
  task automatic test_reset_pulse();
    tower_event  events [$];
    bench_random random;
    int          cycles [10] = '{30, 77, 143, 150, 160, 167, 168, 169, 168, 30};
    real         delays [10] = '{0.05, 0.30, 0.60, 0.40, 0.10, 0.20, 0.50, 0.02, 0.30, 0.60};
    int          lows [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 6, 3};
    real         rises [10] = '{0.15, 0.85, 0.80, 0.80, 0.80, 0.50, 0.80, 0.87, 0.30, 0.20};
    random = new(seed + 5);

    for (int number = 0; number < 11; number++)
      events.push_back(near_edge_event(random));
    foreach (events[index]) begin
      plan_lut(events[index], 14, 25);
      plan_lut(events[index], 10, 20);
    end
    load_lut(9);
    write_register(ADDRESS_STAGING, 32'h5a5a_0c0c);

    foreach (cycles[index]) begin
      int unsigned base;
      longint      start;
      bit          restart;
      int unsigned entry;
      restart = (cycles[index] >= 156 && cycles[index] < 166);
      write_register(ADDRESS_SEED, 14);
      write_register(ADDRESS_MERGE, 25);

      base = events_accepted;
      push_pulse_traffic(events[index], events[index + 1], events[(index + 2) % events.size()], cycles[index],
                         restart, lows[index]);
      while (events_accepted == base)
        @(posedge clk);
      start = event_start;
      pulse_core_reset(start + cycles[index] - 1, delays[index], lows[index], rises[index]);
      wait_idle();

      check_register(ADDRESS_SEED);
      check_register(ADDRESS_MERGE);
      check_register(ADDRESS_STAGING);
      check_counters();
      entry = 0;
      while (!lut_register_known[entry])
        entry++;
      check_register(ADDRESS_READBACK + 16'(index % lanes * 16'h0200) + 16'(2 * entry + index % 2));
      if (events_accepted != base + (restart ? 3 : 2))
        fail($sformatf("%s: %0d events seen around the pulse in cycle %0d", test_name, events_accepted - base,
                       cycles[index]));
    end
  endtask

  // Short reg_rst_n pulses across register accesses
  function automatic void expect_acknowledge(logic [15:0] address, bit write, logic [31:0] read_data,
                                             longint request_edge, longint done_edge);
    if (!write)
      check_read(address, read_data, request_edge, done_edge);
    else if (read_data !== 32'h0)
      fail($sformatf("%s: write %04h returned reg_rdata %08h", test_name, address, read_data));
  endfunction

  // The pulse comes after the given rising reg_clk edge, counted from the raise, and edges are
  // then numbered from the fall. The port runs as usual up to edge 2 and is idle from edge 3,
  // which the bench sees at edge 4. A held master keeps reg_req high until an acknowledge after
  // that, and a plain master lowers it on the first one. A request still high at edge
  // FIRST_REQUEST_EDGE is taken there, so its acknowledge comes as long after that edge as an
  // idle access after its sampling edge.
  task automatic port_pulse_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   input int pulse_edge, input real delay_ns, input real width_ns, input bit held,
                                   input int idle_edges);
    longint      request_edge;
    longint      raise_edge;
    longint      done_edge;
    int          record;
    logic [31:0] read_data;
    bit          acknowledged;
    bit          taken_again;
    bit          fell;
    int          since_fall;
    int          last_check;
    string       what;
    string       access;
    string       master;
    access = "read";
    master = "plain";
    if (write)
      access = "write";
    if (held)
      master = "held";
    what = $sformatf("%s %04h with reg_rst_n after reg_clk edge %0d (%s master)", access, address, pulse_edge, master);
    read_data = '0;
    acknowledged = 0;
    taken_again = 0;
    fell = 0;
    since_fall = 0;
    done_edge = 0;
    last_check = FIRST_REQUEST_EDGE + idle_edges + 2;

    // The port waits for the core's busy of the previous access to cross back before it takes
    // a request, so the access starts from an idle port.
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= write ? data : 32'h0;
    reg_req <= 1'b1;
    request_edge = edge_count;
    raise_edge = reg_edge_count;
    record = write ? note_write_request(address, data, request_edge) : -1;

    fork
      begin
        pulse_port_reset(raise_edge + pulse_edge, delay_ns, width_ns);
        fell = 1;
      end
      while (since_fall <= last_check + REGISTER_TIMEOUT) begin
        @(posedge reg_clk);
        if (fell)
          since_fall++;

        // Up to edge 3 the port runs as usual
        if (since_fall <= PORT_RESET_EDGE) begin
          if (reg_ack === 1'b1 && !held && !acknowledged) begin
            read_data = reg_rdata;
            acknowledged = 1;
            done_edge = edge_count;
            reg_req <= 1'b0;
            $display("%s: %s: reg_ack seen at edge %0d after the fall, before the port's reset", test_name, what,
                     since_fall);
          end
          continue;
        end

        // From edge 4 the port is idle until it acknowledges the request taken again
        if (taken_again) begin
          if (since_fall >= last_check)
            break;
        end else if (reg_ack === 1'b1 && acknowledged) begin
          fail($sformatf("%s: %s: reg_ack at edge %0d after the fall, with reg_req low since the first one",
                         test_name, what, since_fall));
          break;
        end else if (reg_ack === 1'b1) begin
          read_data = reg_rdata;
          acknowledged = 1;
          taken_again = 1;
          done_edge = edge_count;
          reg_req <= 1'b0;
          $display("%s: %s: reg_ack seen at edge %0d after the fall", test_name, what, since_fall);
          if (since_fall < FIRST_REQUEST_EDGE + idle_edges - 2 || since_fall > FIRST_REQUEST_EDGE + idle_edges)
            fail($sformatf("%s: %s: reg_ack seen at edge %0d after the fall, expected %0d to %0d", test_name, what,
                           since_fall, FIRST_REQUEST_EDGE + idle_edges - 2, FIRST_REQUEST_EDGE + idle_edges));
        end else if (reg_rdata !== 32'h0) begin
          fail($sformatf("%s: %s: the idle port shows reg_rdata %08h at edge %0d after the fall", test_name, what,
                         reg_rdata, since_fall));
          break;
        end else if (acknowledged && since_fall >= last_check) begin
          break;
        end
      end
    join
    if (!acknowledged)
      fail($sformatf("%s: %s: no reg_ack", test_name, what));
    release_request(acknowledged);

    if (acknowledged)
      expect_acknowledge(address, write, read_data, request_edge, done_edge);
    if (write) begin
      writes_done++;
      note_write_done(address, data, record, request_edge, acknowledged ? done_edge : edge_count + SETTLE);
    end
  endtask

  // Edges from a read's sampling edge to its acknowledge, with the port idle
  task automatic idle_read_edges(output int edges);
    logic [31:0] read_data;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_addr <= ADDRESS_ID;
    reg_write <= 1'b0;
    reg_wdata <= 32'h0;
    reg_req <= 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges <= REGISTER_TIMEOUT);
    read_data = reg_rdata;
    release_request(1'b1);
    check_read(ADDRESS_ID, read_data, edge_count, edge_count);
    if (edges > REGISTER_TIMEOUT)
      fail($sformatf("%s: ID read not acknowledged", test_name));
  endtask

  task automatic test_reset_port_pulse();
    tower_event  events [$];
    bench_random random;
    bit          traffic_done;
    int          idle_edges;
    logic [15:0] addresses [7] = '{ADDRESS_ID, ADDRESS_SEED, ADDRESS_MERGE, ADDRESS_EVENTS, ADDRESS_STAGING,
                                   ADDRESS_MERGE, ADDRESS_SEED};
    bit          writes [7] = '{0, 0, 1, 0, 0, 0, 1};
    real         delays [5] = '{5.5, 1.0, 3.0, 6.5, 0.2};
    real         widths [5] = '{4.0, 0.4, 6.5, 2.0, 9.5};
    random = new(seed + 6);

    for (int number = 0; number < 6; number++)
      events.push_back(near_edge_event(random));
    foreach (events[index])
      plan_lut(events[index], 12, 27);
    load_lut(10);
    write_register(ADDRESS_SEED, 12);
    write_register(ADDRESS_MERGE, 27);
    write_register(ADDRESS_STAGING, 32'h0000_1111);
    idle_read_edges(idle_edges);

    // Events run throughout. The pulse moves one reg_clk edge at a time from before the port
    // samples the request to after its acknowledge, and the plain master comes where the
    // acknowledge lands just before the port's reset.
    traffic_done = 0;
    fork
      begin
        int number;
        number = 0;
        while (!traffic_done) begin
          if (drive_queue.size() < 200) begin
            push_event(events[number % events.size()], 156 + number % 3);
            number++;
          end
          @(posedge clk);
        end
      end
      begin
        for (int pulse_edge = 0; pulse_edge <= idle_edges + 3; pulse_edge++) begin
          int kind;
          kind = pulse_edge % 7;
          port_pulse_access(writes[kind], addresses[kind], addresses[kind] == ADDRESS_SEED ? 32'd12 : 32'd27,
                            pulse_edge, (pulse_edge == 0) ? 5.5 : delays[pulse_edge % 5],
                            (pulse_edge == 0) ? 4.0 : widths[pulse_edge % 5], 1'b1, idle_edges);
        end
        for (int pulse_edge = idle_edges - 4; pulse_edge <= idle_edges; pulse_edge++)
          port_pulse_access(1'b0, ADDRESS_ID, 32'h0, pulse_edge, delays[pulse_edge % 5], widths[pulse_edge % 5],
                            1'b0, idle_edges);
        check_register(ADDRESS_SEED);
        check_register(ADDRESS_MERGE);
        check_counters();
        traffic_done = 1;
      end
    join
    wait_idle();
    check_counters();

    // Commit waiting for the lanes, with reg_req held high across a short pulse. The core
    // completes it without an acknowledge, and the port takes it again once the core is idle.
    write_register(ADDRESS_LUT + 16'd310, 32'h0000_8888);
    begin
      longint      request_edge;
      longint      start;
      longint      done_edge;
      longint      raise_edge;
      int          record;
      logic [31:0] read_data;
      bit          acknowledged;
      raise_timed_commit(155, 32'h9999_0001, events[2], 16, request_edge, start, record);
      raise_edge = reg_edge_count;
      fork
        wait_acknowledge("write 1137 held over a short reg_rst_n pulse", read_data, acknowledged, done_edge);
        pulse_port_reset(raise_edge + 4, 2.5, 0.8);
      join
      release_request(acknowledged);
      writes_done++;
      if (!acknowledged)
        fail($sformatf("%s: commit held over a short reg_rst_n pulse not acknowledged", test_name));
      else if (read_data !== 32'h0)
        fail($sformatf("%s: commit held over a short reg_rst_n pulse returned reg_rdata %08h", test_name, read_data));
      else if (done_edge <= start + LAST_LANE_CYCLE)
        fail($sformatf("%s: commit held over a short reg_rst_n pulse acknowledged at edge %0d, before the lanes of the event at %0d",
                       test_name, done_edge, start));
      note_write_done(ADDRESS_LUT + 16'd311, 32'h9999_0001, record, request_edge, done_edge);
    end
    wait_idle();
    for (int lane = 0; lane < lanes; lane++) begin
      check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'd310);
      check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'd311);
    end
    check_register(ADDRESS_SEED);
    check_register(ADDRESS_MERGE);
    check_counters();
  endtask

  // Threshold writes across rst_n. An acknowledge that rises before the core takes the reset
  // belongs to the write that the core performed before it, which the reset undoes. Any later one
  // must come after the release and belongs to the write performed again, which stands. The fall
  // is placed after a clk edge counted either from the edge at which the core writes the register
  // without a reset, or from the edge at or before the rise of reg_ack.
  localparam int RESET_WRITE_HOLD = 48;     // clk edges with rst_n low, longer than a done crossing

  int unsigned ack_edges_from_raise = 0;    // rising reg_clk edges from a write's raise to its reg_ack
  int unsigned landed [int];                // acknowledges before the take, by the edge they land at
  int unsigned writes_repeated = 0;

  task automatic write_across_reset(input logic [15:0] address, input logic [31:0] value, input bit from_ack,
                                    input int position);
    logic [31:0] defaults;
    logic [31:0] expected;
    logic [31:0] read_data;
    logic [31:0] readback;
    longint      request_edge;
    longint      write_edge;
    longint      ack_edge;
    longint      fall_after;
    longint      fall_edge;
    longint      done_edge;
    longint      rise_edge;
    longint      read_request;
    longint      read_done;
    realtime     raise_reg_edge;
    int          record;
    int unsigned rises;
    bit          acknowledged;
    bit          read_acknowledged;
    bit          before_take;
    int          landing;
    string       outcome;
    defaults = (address == ADDRESS_SEED) ? 32'd10 : 32'd20;
    read_data = '0;
    readback = '0;
    done_edge = 0;
    fall_edge = 0;
    acknowledged = 0;
    read_acknowledged = 0;

    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_addr <= address;
    reg_write <= 1'b1;
    reg_wdata <= value;
    reg_req <= 1'b1;
    request_edge = edge_count;
    raise_reg_edge = last_reg_edge_time;
    record = note_write_request(address, value, request_edge);
    rises = ack_rises;

    // The idle port raises its request level at the second rising reg_clk edge after the raise,
    // and the core writes the register at the fourth clk edge after that. This only places the
    // fall, and no check rests on it.
    write_edge = clk_edge_after(1.5 * REG_PERIOD_NS) + 4;
    ack_edge = clk_edge_after(raise_reg_edge + ack_edges_from_raise * REG_PERIOD_NS - $realtime);
    fall_after = from_ack ? ack_edge - position + 1 : write_edge - position;

    fork
      wait_acknowledge($sformatf("write %04h across rst_n", address), read_data, acknowledged, done_edge);
      begin
        wait_clk_edge(fall_after);
        #0.3;
        rst_n = 1'b0;
        fall_edge = edge_count;
        wait_clocks(RESET_WRITE_HOLD);
        #0.3;
        rst_n = 1'b1;
      end
    join
    release_request(acknowledged);
    while (core_in_reset)
      @(posedge clk);
    writes_done++;
    rise_edge = ack_rise_edge;

    if (!acknowledged) begin
      fail($sformatf("%s: write %04h of %0d across rst_n not acknowledged", test_name, address, value));
      return;
    end
    if (ack_rises != rises + 1)
      fail($sformatf("%s: write %04h of %0d across rst_n: reg_ack rose %0d times", test_name, address, value,
                     ack_rises - rises));
    if (read_data !== 32'h0)
      fail($sformatf("%s: write %04h returned reg_rdata %08h", test_name, address, read_data));

    // Edge n after the fall is the first clk edge at or after the rise of reg_ack
    landing = int'(rise_edge - fall_edge) + 1;
    before_take = (ack_rise_time < core_reset_time);
    outcome = "after the take";
    if (before_take) begin
      outcome = "before the take";
      if (landed.exists(landing))
        landed[landing]++;
      else
        landed[landing] = 1;
      thresholds.acknowledge(record, rise_edge);
      expected = defaults;
    end else begin
      writes_repeated++;
      if (rise_edge < core_release_edge + FIRST_TOWER_EDGE)
        fail($sformatf("%s: write %04h acknowledged at clk edge %0d, after the take at %0d and before the core may take it after the release at %0d",
                       test_name, address, rise_edge, core_reset_edge, core_release_edge));
      note_write_done(address, value, record, request_edge, done_edge);
      expected = value;
    end
    $display("%s: write %04h, rst_n falls after clk edge %0d (write edge %0d, reg_ack edge %0d), reg_ack lands at edge %0d, %s",
             test_name, address, fall_edge - request_edge, write_edge - request_edge, ack_edge - request_edge, landing,
             outcome);

    fetch_register(address, readback, read_acknowledged, read_request, read_done);
    reads_checked++;
    if (read_acknowledged && readback !== expected)
      fail($sformatf("%s: write %04h of %0d whose reg_ack lands at edge %0d after rst_n falls, %s, reads %0d, expected %0d",
                     test_name, address, value, landing, outcome, readback, expected));
    check_register(address == ADDRESS_SEED ? ADDRESS_MERGE : ADDRESS_SEED);
  endtask

  task automatic test_reset_write();
    // The acknowledge of a write without a reset, rise of the request to rise of reg_ack
    begin
      realtime     raise_reg_edge;
      logic [31:0] read_data;
      bit          acknowledged;
      longint      request_edge;
      longint      done_edge;
      int          record;
      repeat (2) @(posedge reg_clk);
      @(negedge reg_clk);
      raise_reg_edge = last_reg_edge_time;
      reg_addr <= ADDRESS_SEED;
      reg_write <= 1'b1;
      reg_wdata <= seed_register;
      reg_req <= 1'b1;
      request_edge = edge_count;
      record = note_write_request(ADDRESS_SEED, seed_register, request_edge);
      complete_request("write 0001", read_data, acknowledged, done_edge);
      writes_done++;
      if (!acknowledged)
        fail($sformatf("%s: write 0001 not acknowledged", test_name));
      note_write_done(ADDRESS_SEED, seed_register, record, request_edge, done_edge);
      ack_edges_from_raise = int'((ack_rise_time - raise_reg_edge) / REG_PERIOD_NS);
    end

    // Without the reset the core would write the register from seven edges after the fall to
    // seven edges before it, so at edges 1 and 2 among others
    for (int position = 7; position >= -7; position--)
      write_across_reset(position[0] ? ADDRESS_MERGE : ADDRESS_SEED, position[0] ? 32'(100 - position) : 32'(40 - position),
                         1'b0, position);

    // rst_n falls from six clk edges before the expected acknowledge to four edges after it
    for (int position = -3; position <= 7; position++)
      write_across_reset(position[0] ? ADDRESS_MERGE : ADDRESS_SEED, position[0] ? 32'(200 + position) : 32'(60 + position),
                         1'b1, position);

    // The sweep must reach an acknowledge that rises within about a clk cycle before the fall
    if (!landed.exists(0) && !landed.exists(1))
      fail($sformatf("%s: no acknowledge of a write landed at edge 0 or 1 after rst_n fell", test_name));
    if (writes_repeated == 0)
      fail($sformatf("%s: no write was performed again after the release", test_name));
  endtask

  // ACCESSES ACROSS RST_N

  // Every fall of rst_n from the raise of reg_req to past the acknowledge of an idle access, in
  // 1 ns steps. The raise comes at a fraction of a nanosecond after a falling reg_clk edge that
  // changes from step to step, and the phase of reg_clk against clk walks on its own.
  localparam int  ACCESS_SHORT_HOLD = 5;     // clk periods of the short rst_n pulse
  localparam real ACCESS_PAST_ACK_NS = 3.0;  // the sweep ends this long after an idle acknowledge
  localparam int  ACCESS_ENTRY = 254;        // LUT entry that the readbacks return
  localparam int  PHASE_BINS = 8;

  typedef enum {ACCESS_WRITE, ACCESS_READ, ACCESS_READBACK, ACCESS_COUNT} access_kind_t;

  int unsigned access_step = 0;

  // The access starts from an idle port, and rst_n falls fall_ns after reg_req rises (none for a
  // negative fall_ns) and stays low for hold clk periods. The fall is kept off the clk edges, so
  // that the edge at which the core takes the reset is known. An event given as follow starts at
  // the first edge that accepts tower_first after the release.
  task automatic cut_access(input bit write, input logic [15:0] address, input logic [31:0] data, input real fall_ns,
                            input int hold, output logic [31:0] read_data, output bit before_take,
                            output real round_trip_ns, output int phase_bin, input tower_event follow = null);
    realtime     raise_time;
    real         lead_ns;
    real         fall_phase;
    longint      request_edge;
    longint      done_edge;
    int unsigned rises;
    int          record;
    bit          acknowledged;
    string       access;
    string       what;
    access = "read";
    if (write)
      access = "write";
    what = $sformatf("%s %04h without a reset", access, address);
    if (fall_ns >= 0.0)
      what = $sformatf("%s %04h with rst_n falling %0.0f ns after reg_req for %0d clk periods", access, address, fall_ns,
                       hold);
    lead_ns = 0.05 + 0.07 * (access_step % 13);
    access_step++;

    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    #(lead_ns);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= write ? data : 32'h0;
    reg_req <= 1'b1;
    raise_time = $realtime;
    request_edge = edge_count;
    phase_bin = int'($floor((raise_time - last_edge_time) / period_ns * PHASE_BINS)) % PHASE_BINS;
    record = write ? note_write_request(address, data, request_edge) : -1;
    rises = ack_rises;

    // Fall time against the next clk edges
    fall_phase = (raise_time + fall_ns - last_edge_time) / period_ns;
    fall_phase = fall_phase - $floor(fall_phase);
    if (fall_phase < 0.03 || fall_phase > 0.97)
      fall_ns += 0.06;

    fork
      begin
        wait_acknowledge(what, read_data, acknowledged, done_edge);
        release_request(acknowledged);
      end
      if (fall_ns >= 0.0) begin
        #(fall_ns);
        rst_n = 1'b0;
        #(hold * period_ns);
        rst_n = 1'b1;
      end
      if (fall_ns >= 0.0 && follow != null) begin
        #(fall_ns);
        while (!(core_in_reset && rst_high_edges == FIRST_TOWER_EDGE - 2)) begin
          @(posedge clk);
          #0.001;
        end
        push_event(follow, 156);
      end
    join
    while (core_in_reset)
      @(posedge clk);
    repeat (2) @(posedge reg_clk);

    round_trip_ns = ack_rise_time - raise_time;
    before_take = (fall_ns < 0.0 || ack_rise_time < core_reset_time);
    if (!acknowledged)
      fail($sformatf("%s: %s: no reg_ack", test_name, what));
    else if (ack_rises != rises + 1)
      fail($sformatf("%s: %s: reg_ack rose %0d times", test_name, what, ack_rises - rises));
    if (write && acknowledged && read_data !== 32'h0)
      fail($sformatf("%s: %s returned reg_rdata %08h", test_name, what, read_data));

    // The reset undoes a write acknowledged before it, and the bench has cleared the register
    if (write && before_take && fall_ns >= 0.0)
      thresholds.acknowledge(record, ack_rise_edge);
    else if (write)
      note_write_done(address, data, record, request_edge, done_edge);
    if (write)
      writes_done++;
    else
      reads_checked++;
  endtask

  function automatic string acknowledge_outcome(bit before_take);
    if (before_take)
      return "acknowledged before the take";
    return "acknowledged after it";
  endfunction

  // A threshold reads back as written after an acknowledge that came after the take, and as the
  // default after one that came before it. A threshold or counter read gives the value from before
  // the take or from after the release, as its acknowledge falls. A readback gives the entry either
  // way.
  task automatic access_step_at(input access_kind_t kind, input real fall_ns, input int hold,
                                output bit before_take, output real round_trip_ns, output int phase_bin);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] defaults;
    logic [31:0] expected;
    logic [31:0] read_data;
    logic [31:0] readback;
    longint      request_edge;
    longint      done_edge;
    bit          acknowledged;
    int unsigned lane;
    int unsigned half;
    int unsigned held;
    string       outcome;
    address = access_step[0] ? ADDRESS_MERGE : ADDRESS_SEED;
    defaults = access_step[0] ? 32'd20 : 32'd10;
    value = access_step[0] ? 32'(1000 + access_step % 4000) : 32'(30 + access_step % 400);
    lane = access_step % lanes;
    half = (access_step / lanes) % 2;

    case (kind)
      ACCESS_WRITE: begin
        cut_access(1'b1, address, value, fall_ns, hold, read_data, before_take, round_trip_ns, phase_bin);
        outcome = acknowledge_outcome(before_take);
        expected = (before_take && fall_ns >= 0.0) ? defaults : value;
        fetch_register(address, readback, acknowledged, request_edge, done_edge);
        reads_checked++;
        if (acknowledged && readback !== expected)
          fail($sformatf("%s: write %04h of %0d with rst_n falling %0.0f ns after reg_req for %0d clk periods, %s, reads %0d, expected %0d",
                         test_name, address, value, fall_ns, hold, outcome, readback, expected));
      end
      ACCESS_READ: begin
        write_register(address, value);
        cut_access(1'b0, address, 32'h0, fall_ns, hold, read_data, before_take, round_trip_ns, phase_bin);
        outcome = acknowledge_outcome(before_take);
        expected = (before_take || fall_ns < 0.0) ? value : defaults;
        if (read_data !== expected)
          fail($sformatf("%s: read %04h holding %0d with rst_n falling %0.0f ns after reg_req for %0d clk periods, %s, returned %0d, expected %0d",
                         test_name, address, value, fall_ns, hold, outcome, read_data, expected));
      end
      ACCESS_COUNT: begin
        // One stray word, so that the count before the take is not the zero after it
        push_cycle(1'b1, 1'b0, noise_word());
        wait_clocks(4);
        held = framing_added;
        cut_access(1'b0, ADDRESS_FRAMING, 32'h0, fall_ns, hold, read_data, before_take, round_trip_ns, phase_bin);
        outcome = acknowledge_outcome(before_take);
        expected = (before_take || fall_ns < 0.0) ? held : 0;
        if (read_data !== expected)
          fail($sformatf("%s: framing count read holding %0d with rst_n falling %0.0f ns after reg_req for %0d clk periods, %s, returned %0d, expected %0d",
                         test_name, held, fall_ns, hold, outcome, read_data, expected));
      end
      default: begin
        address = ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * ACCESS_ENTRY + half);
        cut_access(1'b0, address, 32'h0, fall_ns, hold, read_data, before_take, round_trip_ns, phase_bin);
        outcome = acknowledge_outcome(before_take);
        expected = lut_register[ACCESS_ENTRY][32 * half +: 32];
        if (read_data !== expected)
          fail($sformatf("%s: readback %04h with rst_n falling %0.0f ns after reg_req for %0d clk periods, %s, returned %08h, expected %08h",
                         test_name, address, fall_ns, hold, outcome, read_data, expected));
      end
    endcase
  endtask

  task automatic test_reset_access();
    string names [4] = '{"threshold write", "threshold read", "LUT readback", "framing count read"};
    int    holds [2] = '{ACCESS_SHORT_HOLD, RESET_WRITE_HOLD};
    load_entry(ACCESS_ENTRY, 64'h5a17_c3e9_0f1e_2d3c);

    for (int kind = 0; kind < 4; kind++) begin
      real longest_ns;
      int  last_ns;
      int  step_ns;

      // Counter reads take every second fall, which keeps the run well inside its watchdog
      step_ns = (kind == ACCESS_COUNT) ? 2 : 1;

      // Idle round trips, raise of reg_req to rise of reg_ack
      longest_ns = 0.0;
      for (int trial = 0; trial < 4; trial++) begin
        bit  before_take;
        real round_trip_ns;
        int  phase_bin;
        access_step_at(access_kind_t'(kind), -1.0, 0, before_take, round_trip_ns, phase_bin);
        if (round_trip_ns > longest_ns)
          longest_ns = round_trip_ns;
      end
      last_ns = int'($ceil(longest_ns + ACCESS_PAST_ACK_NS));

      foreach (holds[index]) begin
        int unsigned before_count;
        int unsigned after_count;
        bit          phases [PHASE_BINS];
        int unsigned phase_count;
        before_count = 0;
        after_count = 0;
        foreach (phases[bin])
          phases[bin] = 0;
        for (int fall_ns = 0; fall_ns <= last_ns; fall_ns += step_ns) begin
          bit  before_take;
          real round_trip_ns;
          int  phase_bin;
          access_step_at(access_kind_t'(kind), real'(fall_ns), holds[index], before_take, round_trip_ns, phase_bin);
          if (before_take)
            before_count++;
          else
            after_count++;
          phases[phase_bin] = 1;
        end
        phase_count = 0;
        foreach (phases[bin])
          phase_count += phases[bin];
        $display("%s: %s, rst_n low %0d clk periods, falls 0 to %0d ns in %0d ns steps (idle reg_ack %0.1f ns): %0d before the take, %0d after, %0d of %0d clk phases",
                 test_name, names[kind], holds[index], last_ns, step_ns, longest_ns, before_count, after_count,
                 phase_count, PHASE_BINS);
        if (before_count == 0)
          fail($sformatf("%s: %s with rst_n low for %0d clk periods: the sweep has no acknowledge before the take",
                         test_name, names[kind], holds[index]));
        if (after_count == 0)
          fail($sformatf("%s: %s with rst_n low for %0d clk periods: the sweep has no acknowledge after the take",
                         test_name, names[kind], holds[index]));
      end
    end
  endtask

  // READBACK ACROSS RST_N WITH BUSY LANES

  // A readback cut by a short rst_n pulse, as in reset_access, while a dense event that starts at
  // the first edge after the release fills the lanes. A readback that the core performs again
  // after the release then waits for lane 0, which the compactor fills first, and reg_ack must
  // still come with the entry.
  localparam int  READBACK_DENSITY = 70;     // percent of towers with noise in the dense events
  localparam real READBACK_LAST_FALL_NS = 48.0;   // past the idle reg_ack, about 44 ns after reg_req

  task automatic test_reset_readback();
    tower_event  dense [$];
    bench_random random;
    int unsigned before_count;
    int unsigned after_count;
    random = new(seed + 21);
    for (int number = 0; number < 3; number++) begin
      tower_event item;
      item = new();
      item.add_noise(random, READBACK_DENSITY, 60);
      item.pack();
      plan_lut(item, 10, 20);
      dense.push_back(item);
    end
    load_lut(5);
    load_entry(ACCESS_ENTRY, 64'h5a17_c3e9_0f1e_2d3c);

    before_count = 0;
    after_count = 0;
    for (int step = 0; 0.5 * step <= READBACK_LAST_FALL_NS; step++) begin
      real         fall_ns;
      int unsigned half;
      logic [15:0] address;
      logic [31:0] read_data;
      logic [31:0] expected;
      bit          before_take;
      real         round_trip_ns;
      int          phase_bin;
      fall_ns = 0.5 * step;
      half = step % 2;
      address = ADDRESS_READBACK + 16'(2 * ACCESS_ENTRY + half);
      wait_idle();
      cut_access(1'b0, address, 32'h0, fall_ns, ACCESS_SHORT_HOLD, read_data, before_take, round_trip_ns, phase_bin,
                 dense[step % dense.size()]);
      expected = lut_register[ACCESS_ENTRY][32 * half +: 32];
      if (read_data !== expected)
        fail($sformatf("%s: readback %04h with rst_n falling %0.1f ns after reg_req for %0d clk periods and an event after the release, %s, returned %08h, expected %08h",
                       test_name, address, fall_ns, ACCESS_SHORT_HOLD, acknowledge_outcome(before_take), read_data,
                       expected));
      if (before_take)
        before_count++;
      else
        after_count++;
    end
    $display("%s: LUT readback, rst_n low %0d clk periods, falls 0 to %0.0f ns in 0.5 ns steps, dense event after the release: %0d before the take, %0d after",
             test_name, ACCESS_SHORT_HOLD, READBACK_LAST_FALL_NS, before_count, after_count);
    if (before_count == 0 || after_count == 0)
      fail($sformatf("%s: the sweep has %0d acknowledges before the take and %0d after it", test_name, before_count,
                     after_count));
  endtask

  // Random traffic and register accesses
  task automatic test_random();
    tower_event  events [$];
    int unsigned seeds [$];
    int unsigned merges [$];
    bench_random random;
    bit          traffic_done;
    random = new(seed);
    seeds.push_back(10);
    seeds.push_back(random.range(6, 20));
    seeds.push_back(random.range(20, 40));
    merges.push_back(20);
    merges.push_back(random.range(8, 40));
    merges.push_back(random.range(40, 120));

    for (int number = 0; number < 14; number++) begin
      tower_event item;
      int kind;
      kind = random.below(5);
      item = new();
      case (kind)
        0: begin
          for (int tau = 0; tau < random.range(2, 8); tau++)
            item.add_random_cluster(random, 0, ROWS - 1, 12, 300);
          item.add_noise(random, 25, 8);
        end
        1: begin
          int unsigned percent;
          percent = random.range(30, 70);
          item.add_noise(random, percent, random.range(20, 120));
        end
        2: begin
          for (int tau = 0; tau < 8; tau++)
            item.add_random_cluster(random, 0, ROWS - 1, 200, 511);
          item.add_noise(random, 50, 60);
        end
        default: begin
          for (int tau = 0; tau < 6; tau++)
            item.add_random_cluster(random, -3, 5, 15, 250);
          item.add_noise(random, 30, 12);
        end
      endcase
      item.pack();
      foreach (seeds[index])
        foreach (merges[other])
          plan_lut(item, seeds[index], merges[other]);
      events.push_back(item);
    end
    load_lut(11);

    traffic_done = 0;
    fork
      begin
        foreach (events[index]) begin
          int spacing;
          spacing = random.chance(50) ? 156 : random.range(157, 175);
          if (random.chance(10)) begin
            int gap;
            gap = random.range(1, 143);
            push_words(events[index], 0, gap - 1, 1);
            push_idle(1);
            if (gap < 143)
              push_words(events[index], gap + 1, 143, 0);
            push_idle(spacing - WORDS);
          end else if (spacing > 158 && random.chance(30)) begin
            push_words(events[index], 0, 143, 1);
            push_idle(13);
            push_words(events[index], 5, 5, 0);
            push_idle(spacing - WORDS - 14);
          end else begin
            push_event(events[index], spacing);
          end
        end
        wait_idle();
        traffic_done = 1;
      end
      while (!traffic_done) begin
        int action;
        wait_clocks(random.range(50, 400));
        action = random.below(8);
        case (action)
          0: write_register(ADDRESS_SEED, seeds[random.below(seeds.size())]);
          1: write_register(ADDRESS_MERGE, merges[random.below(merges.size())]);
          2: check_register(random.chance(50) ? ADDRESS_SEED : ADDRESS_MERGE);
          3: check_counters();
          4: begin
            logic [15:0] address;
            address = random.chance(50) ? ADDRESS_OVERFLOWS : ADDRESS_FRAMING;
            write_register(address, random.next());
          end
          5: begin
            int unsigned entry;
            entry = random.below(LUT_ENTRIES);
            while (!lut_used[entry])
              entry = (entry + 1) % LUT_ENTRIES;
            load_entry(entry, lut_value(entry, 12));
          end
          6: begin
            int unsigned entry;
            int unsigned lane;
            entry = random.below(LUT_ENTRIES);
            while (!lut_register_known[entry])
              entry = (entry + 1) % LUT_ENTRIES;
            lane = random.below(lanes);
            check_register(ADDRESS_READBACK + 16'(lane * 16'h0200) + 16'(2 * entry + random.below(2)));
          end
          default: check_register(random.chance(50) ? ADDRESS_ID : ADDRESS_STAGING);
        endcase
      end
    join
    check_counters();
  endtask

  // Calibrated ET follows raw ET without saturation, so every bit of the sums reaches the output.
  function automatic lut_entry_t sweep_value(int unsigned entry);
    int unsigned eta;
    int unsigned bin;
    eta = entry / 8;
    bin = entry % 8;
    return {10'(60 + 40 * bin), 10'(eta) - 10'd14, 12'd120, 10'(30 + 25 * bin + eta), 10'd14 - 10'(eta), 12'd224};
  endfunction

  // Every eta position with every secondary direction
  task automatic test_sweep();
    tower_event  events [$];
    bench_random random;
    random = new(seed);

    for (int number = 0; number < 28; number++) begin
      tower_event item;
      item = new();
      for (int tau = 0; tau < TAUS; tau++) begin
        int half, row, eta, order, rival, peak, delta;
        int values [3][3];
        half = tau % 2;
        row = 9 * tau + number % 5;
        eta = (number + 7 * tau) % ETAS;
        order = (number + tau) % 8;
        rival = (order + 1 + random.below(7)) % 8;
        peak = random.range(150, 511);
        delta = random.range(-16, 16);
        foreach (values[dr, de])
          values[dr][de] = random.range(peak / 4, peak / 2);

        // A rival secondary of nearly the same sum, for the comparisons between secondaries
        item.set(half, row, eta, peak);
        foreach (values[dr, de]) begin
          int phi_step;
          int left_steps;
          secondary_offset(order, phi_step, left_steps);
          item.fill(half, row + phi_step + dr - 1, eta + (left_steps + de - 1) * left_step(half), values[dr][de]);
          secondary_offset(rival, phi_step, left_steps);
          item.fill(half, row + phi_step + dr - 1, eta + (left_steps + de - 1) * left_step(half),
                    (dr == 1 && de == 1) ? values[dr][de] + delta : values[dr][de]);
        end
        item.add_cluster(random, half, row, eta, peak);
      end
      item.add_noise(random, 15, 6);
      item.pack();
      plan_lut(item, seed_register, merge_register);
      events.push_back(item);
    end
    for (int entry = 0; entry < LUT_ENTRIES; entry++)
      if (lut_used[entry])
        load_entry(entry, sweep_value(entry));

    foreach (events[index])
      push_event(events[index], 156);
    wait_idle();
    check_counters();
  endtask

  // A run may name several tests, separated by commas, which then follow one another
  task automatic run_test();
    string names [$];
    int    first;
    first = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    foreach (names[index]) begin
      test_name = names[index];
      run_one_test();
    end
    test_name = run_name;
  endtask

  task automatic run_one_test();
    case (test_name)
      "workload": test_workload();
      "ties": test_ties();
      "edges": test_edges();
      "merge": test_merge();
      "overflow": test_overflow();
      "framing": test_framing();
      "config": test_config();
      "lut": test_lut();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "reset_pulse": test_reset_pulse();
      "reset_port_pulse": test_reset_port_pulse();
      "reset_write": test_reset_write();
      "reset_access": test_reset_access();
      "reset_readback": test_reset_readback();
      "random": test_random();
      "sweep": test_sweep();
      "stray_runs": test_stray_runs();
      "stray_events": test_stray_events();
      "stray_rejected": test_stray_rejected();
      "stray_reset": test_stray_reset();
      "stray_clear": test_stray_clear();
      "id_register": test_id_register();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    run_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    fork
      run_core_clock();
      run_register_clock();
      run_watchdog();
      run_bench();
    join_none
  end

  task automatic run_core_clock();
    real high;
    real low;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  // The register clock starts at an odd phase, so its edges walk through every core phase
  task automatic run_register_clock();
    #3.142;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog at %0.1f us", test_name, watchdog_us);
    $finish;
  endtask

  task automatic run_bench();
    power_up();
    run_test();
    wait_idle();
    settle_counter_reads(1);
    if (drive_queue.size() > 0 || pending_outputs.size() > 0)
      fail($sformatf("%s: bench ended with work outstanding", test_name));
    $display("%s: %0d events checked (%0d with framing errors, at most %0d settings each), %0d taus, %0d register reads, %0d writes",
             test_name, events_checked, error_events_checked, most_options, taus_checked, reads_checked, writes_done);
    if (failures > 0) begin
      $error("%s: %0d checks failed", test_name, failures);
      $display("BENCH FAIL %s", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
