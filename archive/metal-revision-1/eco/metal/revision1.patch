Metal revision 1 of the tau block. A run of consecutive stray words adds one to the framing
error count, and ID bits [15:8] give the metal revision, so the ID reads 0x7A01_0103. The
model and the benches follow, with directed tests of stray runs and of the ID register.

--- a/rtl/tower_rx.sv
+++ b/rtl/tower_rx.sv
@@ -58,6 +58,7 @@
   logic [7:0] cycle_q;
   logic       running_q;
   logic       error_q;
+  logic       stray_q;
   logic       start;
   logic       stray;
   logic       live;
@@ -79,14 +80,16 @@
       cycle_q <= 8'd0;
       running_q <= 1'b0;
       error_q <= 1'b0;
+      stray_q <= 1'b0;
       event_start <= 1'b0;
       framing_error <= 1'b0;
     end else begin
       cycle_q <= cycle_next;
       running_q <= continuing;
       error_q <= running_q && (error_q || fault);
+      stray_q <= stray;
       event_start <= start;
-      framing_error <= (fault && !error_q) || stray;
+      framing_error <= (fault && !error_q) || (stray && !stray_q);
     end
   end
 
--- a/rtl/tau_config.sv
+++ b/rtl/tau_config.sv
@@ -30,7 +30,7 @@
   input  logic [LANES-1:0][31:0] lut_half_word
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h7A01, 8'h00, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h7A01, 8'h01, 8'(LANES)};
 
   // REQUEST
 
--- a/model/tau_model_pkg.sv
+++ b/model/tau_model_pkg.sv
@@ -302,4 +302,34 @@
     endfunction
   endclass
 
+  // FRAMING ERROR COUNT AND ID
+
+  localparam int unsigned METAL_REVISION = 1;   // ID bits [15:8]
+
+  function automatic logic [31:0] id_value(int unsigned lanes);
+    return {16'h7a01, 8'(METAL_REVISION), 8'(lanes)};
+  endfunction
+
+  // A run of consecutive stray words adds one to the framing error count, at its first word.
+  // Every cycle that the core samples goes through sample(), so an idle cycle or an event word
+  // ends a run, and a core reset ends it through reset().
+  class stray_run_model;
+    bit previous_stray;
+
+    function new();
+      previous_stray = 0;
+    endfunction
+
+    function void reset();
+      previous_stray = 0;
+    endfunction
+
+    function int unsigned sample(bit stray);
+      int unsigned added;
+      added = (stray && !previous_stray) ? 1 : 0;
+      previous_stray = stray;
+      return added;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/tau_tb.sv
+++ b/tb/tau_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [15:0] ADDRESS_STAGING = 16'h0020;
   localparam logic [15:0] ADDRESS_LUT = 16'h1000;
   localparam logic [15:0] ADDRESS_READBACK = 16'h2000;
-  localparam logic [31:0] ID_VALUE = 32'h7a01_0003;
+  localparam logic [31:0] ID_VALUE = 32'h7a01_0103;
 
   // TIMING
   localparam int FIRST_OUTPUT_CYCLE = 170;
@@ -143,6 +143,8 @@
   counter_model     overflow_counter = new("overflow count");
   counter_model     framing_counter = new("framing error count");
   counter_read_t    counter_reads [$];
+  stray_run_model   strays = new();
+  int unsigned      framing_added = 0;    // increments since the last core reset, clears aside
 
   tau_event_model model = new();
 
@@ -295,12 +297,18 @@
     event_counter.reset(edge_count);
     overflow_counter.reset(edge_count);
     framing_counter.reset(edge_count);
+    strays.reset();
+    framing_added = 0;
     seed_register = 10;
     merge_register = 20;
     void'(thresholds.push(10, 20, edge_count, edge_count));
   endfunction
 
   function automatic void sample_tower_bus();
+    if (strays.sample(!in_flight && tower_valid === 1'b1 && tower_first !== 1'b1) > 0) begin
+      framing_counter.add(edge_count, edge_count + 20, 1, 1);
+      framing_added++;
+    end
     if (in_flight) begin
       event_cycle = int'(edge_count - event_start);
       if (event_cycle <= 143) begin
@@ -315,11 +323,8 @@
       end
       if (event_cycle == 155)
         finish_event();
-    end else if (tower_valid === 1'b1) begin
-      if (tower_first === 1'b1)
-        start_event();
-      else
-        framing_counter.add(edge_count, edge_count + 20, 1, 1);
+    end else if (tower_valid === 1'b1 && tower_first === 1'b1) begin
+      start_event();
     end
   endfunction
 
@@ -339,6 +344,7 @@
       return;
     event_error = 1;
     framing_counter.add(edge_count, event_start + 185, 1, 1);
+    framing_added++;
   endfunction
 
   // Every threshold and LUT state that the event may have seen gives one expected pair.
@@ -1043,7 +1049,7 @@
     reg_rst_n = 1'b1;
     repeat (3) @(posedge reg_clk);
     read_register(ADDRESS_ID, value);
-    if (value[31:8] == ID_VALUE[31:8] && value[7:0] >= 3 && value[7:0] <= 6)
+    if (value[31:16] == ID_VALUE[31:16] && value[7:0] >= 3 && value[7:0] <= 6)
       lanes = value[7:0];
   endtask
 
@@ -1803,6 +1809,339 @@
     end
   endtask
 
+  // STRAY RUNS
+
+  typedef struct {
+    logic [31:0] framing;
+    logic [31:0] events;
+    int unsigned model_framing;
+    int unsigned model_events;
+  } count_mark_t;
+
+  function automatic void push_strays(int count);
+    for (int index = 0; index < count; index++)
+      push_cycle(1'b1, 1'b0, noise_word());
+  endfunction
+
+  // Both counts of the core and of the model, once the bus is idle
+  task automatic mark_counts(output count_mark_t mark);
+    wait_idle();
+    read_register(ADDRESS_FRAMING, mark.framing);
+    read_register(ADDRESS_EVENTS, mark.events);
+    mark.model_framing = framing_added;
+    mark.model_events = events_accepted;
+  endtask
+
+  // The model must give the hand-worked rise of both counts before the core is held to it.
+  task automatic expect_counts(inout count_mark_t mark, input int unsigned errors, input int unsigned events,
+                               input string what);
+    count_mark_t now;
+    mark_counts(now);
+    if (now.model_framing - mark.model_framing != errors || now.model_events - mark.model_events != events)
+      fail($sformatf("%s: model counts %0d framing errors and %0d events for %s, expected %0d and %0d", test_name,
+                     now.model_framing - mark.model_framing, now.model_events - mark.model_events, what, errors,
+                     events));
+    if (now.framing - mark.framing !== 32'(errors) || now.events - mark.events !== 32'(events))
+      fail($sformatf("%s: %s gave %0d framing errors and %0d events, expected %0d and %0d", test_name, what,
+                     now.framing - mark.framing, now.events - mark.events, errors, events));
+    mark = now;
+  endtask
+
+  task automatic test_stray_runs();
+    count_mark_t mark;
+    mark_counts(mark);
+
+    push_idle(20);
+    push_strays(1);
+    push_idle(100);
+    push_strays(2);
+    push_idle(100);
+    push_strays(2500);
+    expect_counts(mark, 3, 0, "runs of one, two and 2500 strays");
+
+    // Split by exactly one cycle without a word
+    push_strays(1);
+    push_idle(1);
+    push_strays(1);
+    expect_counts(mark, 2, 0, "two strays with one idle cycle between them");
+    for (int run = 0; run < 5; run++) begin
+      push_strays(3);
+      push_idle(1);
+    end
+    expect_counts(mark, 5, 0, "five runs of three strays with one idle cycle after each");
+    push_strays(4);
+    push_cycle(1'b0, 1'b1, noise_word());
+    push_strays(4);
+    expect_counts(mark, 2, 0, "two runs split by tower_first without tower_valid");
+  endtask
+
+  // Event cycles count from event A's tower_first at cycle 0
+  task automatic test_stray_events();
+    tower_event  quiet;
+    tower_event  flat;
+    count_mark_t mark;
+    quiet = new();
+    quiet.pack();
+    flat = flat_event(200);
+    mark_counts(mark);
+
+    // Strays after cycle 155 of a good event
+    push_words(quiet, 0, 143, 1);
+    push_idle(12);
+    push_strays(1);
+    expect_counts(mark, 1, 1, "a stray in cycle 156");
+    push_words(quiet, 0, 143, 1);
+    push_idle(12);
+    push_strays(5);
+    expect_counts(mark, 1, 1, "strays in cycles 156 to 160");
+    push_words(quiet, 0, 143, 1);
+    push_idle(13);
+    push_strays(244);
+    expect_counts(mark, 1, 1, "strays in cycles 157 to 400");
+    push_event(quiet, 156);
+    push_event(quiet, 156);
+    expect_counts(mark, 0, 2, "the next event in cycle 156");
+
+    // An error of the event and a run from its cycle 156 count apart
+    push_words(flat, 0, 143, 1);
+    push_strays(57);
+    expect_counts(mark, 2, 1, "words without tower_first in cycles 144 to 200");
+    push_words(flat, 0, 142, 1);
+    push_idle(13);
+    push_strays(145);
+    expect_counts(mark, 2, 1, "a gap in cycle 143 and strays in cycles 156 to 300");
+    push_words(flat, 0, 143, 1);
+    push_idle(6);
+    push_strays(1);
+    push_idle(5);
+    push_strays(5);
+    expect_counts(mark, 2, 1, "a word without tower_first in cycle 150 and strays in cycles 156 to 160");
+    push_words(flat, 0, 143, 1);
+    push_idle(11);
+    push_strays(2);
+    expect_counts(mark, 2, 1, "words without tower_first in cycles 155 and 156");
+
+    // Runs ended by an accepted tower_first
+    push_strays(10);
+    push_event(quiet, 156);
+    expect_counts(mark, 1, 1, "ten strays and an event");
+    push_strays(10);
+    push_words(quiet, 0, 143, 1);
+    push_idle(12);
+    push_strays(5);
+    expect_counts(mark, 2, 1, "ten strays, an event and strays in its cycles 156 to 160");
+    push_strays(10);
+    push_words(quiet, 0, 143, 1);
+    push_strays(17);
+    expect_counts(mark, 3, 1, "ten strays, an event and words without tower_first in its cycles 144 to 160");
+    push_words(quiet, 0, 143, 1);
+    push_idle(12);
+    push_strays(1);
+    push_event(quiet, 156);
+    expect_counts(mark, 1, 2, "a stray in cycle 156 and the next event in cycle 157");
+  endtask
+
+  // Cycles still count from event A after a rejected tower_first
+  task automatic test_stray_rejected();
+    tower_event  quiet;
+    tower_event  other;
+    count_mark_t mark;
+    quiet = new();
+    quiet.pack();
+    other = flat_event(120);
+    mark_counts(mark);
+
+    push_words(quiet, 0, 143, 1);
+    push_idle(11);
+    push_words(other, 0, 143, 1);
+    expect_counts(mark, 2, 1, "the next event a cycle early, in cycles 155 to 298");
+    push_words(quiet, 0, 99, 1);
+    push_words(other, 0, 143, 1);
+    expect_counts(mark, 2, 1, "the next event in cycles 100 to 243");
+    push_words(quiet, 0, 143, 1);
+    push_idle(6);
+    push_cycle(1'b1, 1'b1, other.words[0]);
+    push_idle(5);
+    push_strays(12);
+    push_event(other, 156);
+    expect_counts(mark, 2, 2, "tower_first in cycle 150, strays in cycles 156 to 167 and an event in cycle 168");
+    push_words(quiet, 0, 143, 1);
+    push_idle(12);
+    push_event(other, 156);
+    expect_counts(mark, 0, 2, "the next event in cycles 156 to 299");
+  endtask
+
+  // Offsets count clk edges from the first one after rst_n falls (0), so edge n after the
+  // release is at low_edges + n - 1. A word is pushed for every edge from 100 edges before
+  // the fall to 300 after the release, and starts is the offset of a tower_first (or -1000).
+  task automatic strays_across_reset(input int low_edges, input int first, input int last, input int starts,
+                                     input int unsigned errors, input string what);
+    longint      start;
+    longint      fall;
+    longint      reset_before;
+    count_mark_t mark;
+    wait_idle();
+    wait_clk_edge(edge_count + 1);
+    start = edge_count + 2;
+    fall = start + 100;
+    for (longint at = start; at <= fall + low_edges + 300; at++) begin
+      int offset;
+      offset = int'(at - fall);
+      if (offset == starts)
+        push_cycle(1'b1, 1'b1, noise_word());
+      else if (offset >= first && offset <= last)
+        push_cycle(1'b1, 1'b0, noise_word());
+      else
+        push_idle(1);
+    end
+
+    reset_before = core_reset_edge;
+    pulse_core_reset(fall - 1, 0.3, low_edges, 0.5);
+    while (core_reset_edge == reset_before)
+      @(posedge clk);
+    mark.framing = 0;
+    mark.events = 0;
+    mark.model_framing = framing_added;
+    mark.model_events = events_accepted;
+    expect_counts(mark, errors, 0, what);
+  endtask
+
+  task automatic test_stray_reset();
+    count_mark_t mark;
+
+    // rst_n low for 20 edges, so release edges 1 to 5 are offsets 20 to 24
+    strays_across_reset(20, -100, 124, -1000, 1, "strays from before rst_n falls to after release edge 5");
+    strays_across_reset(20, 20, 23, -1000, 0, "strays at release edges 1 to 4");
+    strays_across_reset(20, 23, 24, -1000, 1, "strays at release edges 4 and 5");
+    strays_across_reset(20, 0, 1, -1000, 0, "strays at the two edges after rst_n falls");
+    strays_across_reset(20, 23, 165, 22, 1, "tower_first at release edge 3 and words at edges 4 to 146");
+
+    // A pulse between two edges, and one of reg_rst_n
+    strays_across_reset(0, -50, 60, -1000, 1, "strays across an rst_n pulse between two edges");
+    mark_counts(mark);
+    push_strays(600);
+    pulse_port_reset(reg_edge_count + 20, 2.0, 3.0);
+    expect_counts(mark, 1, 0, "600 strays across a reg_rst_n pulse");
+  endtask
+
+  // The take edge of a clear raised at a falling reg_clk edge is known, as for a timed commit.
+  // The run's first stray adds one landing edges after the edge that clears the count.
+  task automatic timed_clear(input int landing, output logic [31:0] value);
+    longint      request_edge;
+    longint      take_edge;
+    longint      first;
+    longint      done_edge;
+    logic [31:0] read_data;
+    bit          acknowledged;
+    real         phase;
+    wait_idle();
+
+    // The request level then rises well away from a clk edge
+    do begin
+      @(negedge reg_clk);
+      phase = ($realtime + 1.5 * REG_PERIOD_NS - last_edge_time) / period_ns;
+      phase = phase - $floor(phase);
+    end while (phase < 0.1 || phase > 0.9);
+    reg_addr <= ADDRESS_FRAMING;
+    reg_write <= 1'b1;
+    reg_wdata <= 32'h0;
+    reg_req <= 1'b1;
+    request_edge = edge_count;
+    take_edge = clk_edge_after(1.5 * REG_PERIOD_NS) + 3;
+
+    // The count clears at the edge after the take, and a stray sampled at edge n adds one at n + 2
+    first = take_edge + 1 + landing - 2;
+    push_idle(int'(first - edge_count) - 2);
+    push_strays(300);
+    complete_request("write 0012", read_data, acknowledged, done_edge);
+    writes_done++;
+    if (!acknowledged)
+      fail($sformatf("%s: write 0012 not acknowledged", test_name));
+    note_write_done(ADDRESS_FRAMING, 32'h0, -1, request_edge, done_edge);
+    wait_idle();
+    read_register(ADDRESS_FRAMING, value);
+  endtask
+
+  // A clear leaves the run going, so the words after it add nothing
+  task automatic test_stray_clear();
+    logic [31:0] value;
+    wait_idle();
+
+    push_strays(1600);
+    wait_clocks(200);
+    write_register(ADDRESS_FRAMING, 32'hffff_ffff);
+    read_register(ADDRESS_FRAMING, value);
+    if (value !== 32'd0)
+      fail($sformatf("%s: framing error count %0d inside a run cleared after it began, expected 0", test_name, value));
+    wait_idle();
+    read_register(ADDRESS_FRAMING, value);
+    if (value !== 32'd0)
+      fail($sformatf("%s: framing error count %0d after a run cleared inside it, expected 0", test_name, value));
+
+    push_strays(1600);
+    push_idle(1);
+    push_strays(1);
+    wait_clocks(200);
+    write_register(ADDRESS_FRAMING, 32'h0);
+    wait_idle();
+    read_register(ADDRESS_FRAMING, value);
+    if (value !== 32'd1)
+      fail($sformatf("%s: framing error count %0d after a cleared run, one idle cycle and a stray, expected 1",
+                     test_name, value));
+
+    write_register(ADDRESS_FRAMING, 32'h0);
+    push_strays(200);
+    wait_idle();
+    read_register(ADDRESS_FRAMING, value);
+    if (value !== 32'd1)
+      fail($sformatf("%s: framing error count %0d after a clear and a run, expected 1", test_name, value));
+
+    // The clear and the run's one increment in the same cycle, and a cycle apart
+    for (int landing = -2; landing <= 1; landing++) begin
+      timed_clear(landing, value);
+      if (value !== 32'(landing >= 0))
+        fail($sformatf("%s: framing error count %0d after a run whose increment lands %0d edges after the clear, %s %0d",
+                       test_name, value, landing, "expected", landing >= 0));
+    end
+  endtask
+
+  task automatic test_id_register();
+    tower_event  quiet;
+    logic [31:0] value;
+    quiet = new();
+    quiet.pack();
+
+    if (id_value(lanes) !== ID_VALUE)
+      fail($sformatf("%s: model gives ID %08h, expected %08h", test_name, id_value(lanes), ID_VALUE));
+    read_register(ADDRESS_ID, value);
+    if (value[15:8] !== 8'(METAL_REVISION))
+      fail($sformatf("%s: ID bits [15:8] read %02h, metal revision %02h", test_name, value[15:8], METAL_REVISION));
+
+    // During an event and during a stray run
+    push_event(quiet, 156);
+    wait_event_cycle(events_accepted + 1, 20);
+    check_register(ADDRESS_ID);
+    wait_idle();
+    push_strays(400);
+    wait_clocks(50);
+    check_register(ADDRESS_ID);
+    wait_idle();
+
+    // After writes, next to an unmapped address, and after a core reset
+    write_register(ADDRESS_ID, 32'h0000_0000);
+    check_register(ADDRESS_ID);
+    write_register(ADDRESS_ID, 32'hffff_ffff);
+    check_register(ADDRESS_ID);
+    check_register(16'h0003);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_clocks(12);
+    @(negedge clk);
+    rst_n = 1'b1;
+    check_register(ADDRESS_ID);
+    check_counters();
+  endtask
+
   function automatic string early_rows(tower_event item, int unsigned seed_threshold, int unsigned merge_threshold);
     tau_candidate_t candidates [$];
     int unsigned overflow_count;
@@ -3246,6 +3585,12 @@
       "reset_write": test_reset_write();
       "random": test_random();
       "sweep": test_sweep();
+      "stray_runs": test_stray_runs();
+      "stray_events": test_stray_events();
+      "stray_rejected": test_stray_rejected();
+      "stray_reset": test_stray_reset();
+      "stray_clear": test_stray_clear();
+      "id_register": test_id_register();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -12,7 +12,7 @@
   localparam int  READ_AT = 150;         // clk edges after the core release
   localparam int  RUN_AFTER = 400;       // clk edges after the core release
   localparam int  ACK_TIMEOUT = 40;      // reg_clk edges
-  localparam logic [31:0] ID_VALUE = 32'h7a01_0003;
+  localparam logic [31:0] ID_VALUE = 32'h7a01_0103;
 
   // PORTS
   // Every input but the clocks starts unknown.
