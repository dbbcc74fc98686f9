// Tower bus input register, event framing and row counter.
module tower_rx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tower_valid,
  input  logic             tower_first,
  input  logic [383:0]     row_word,       // bus word, or the replayed one
  output logic [383:0]     word,
  output logic [31:1][8:0] energy,         // ET of slots 1 to 31
  output logic [31:4][2:0] fraction,       // EM fraction of slots 4 to 31
  output logic [7:0]       event_cycle,
  output logic             in_event,
  output logic             row_load,
  output logic             row_keep,
  output logic             window_valid,
  output logic             window_half,
  output logic [6:0]       window_phi,
  output logic             window_first,
  output logic             window_last,
  output logic             window_error,
  output logic             event_start,
  output logic             framing_error,
  output logic             busy
);

  // PORT REGISTERS
  logic [383:0] tower_data_q;
  logic         tower_valid_q;
  logic         tower_first_q;

  always_ff @(posedge clk) begin
    tower_data_q <= row_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tower_valid_q <= 1'b0;
      tower_first_q <= 1'b0;
    end else begin
      tower_valid_q <= tower_valid;
      tower_first_q <= tower_first;
    end
  end

  assign word = tower_data_q;

  for (genvar j = 1; j < 32; j++) begin : slot_energy
    assign energy[j] = tower_data_q[12*j +: 9];
  end

  for (genvar j = 4; j < 32; j++) begin : slot_fraction
    assign fraction[j] = tower_data_q[12*j + 9 +: 3];
  end

  // FRAMING
  // cycle_q is the event cycle of the word in the input register, and 0
  // whenever no event runs, so an accepted first word sits at cycle 0.
  logic [7:0] cycle_q;
  logic       running_q;
  logic       error_q;
  logic       stray_q;
  logic       start;
  logic       stray;
  logic       live;
  logic       fault;
  logic       last;
  logic       continuing;
  logic [7:0] cycle_next;

  assign start = tower_valid_q && tower_first_q && !running_q;
  assign stray = tower_valid_q && !tower_first_q && !running_q;
  assign live = cycle_q < 8'd144;
  assign fault = running_q && (tower_valid_q ? (tower_first_q || !live) : live);
  assign last = cycle_q == 8'd155;
  assign continuing = (start || running_q) && !last;
  assign cycle_next = continuing ? cycle_q + 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= 8'd0;
      running_q <= 1'b0;
      error_q <= 1'b0;
      stray_q <= 1'b0;
      event_start <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      cycle_q <= cycle_next;
      running_q <= continuing;
      error_q <= running_q && (error_q || fault);
      stray_q <= stray;
      event_start <= start;
      framing_error <= (fault && !error_q) || (stray && !stray_q);
    end
  end

  assign event_cycle = cycle_q;
  assign in_event = start || running_q;

  // RUNNING SUM CONTROL
  // Decoded a cycle ahead because they fan out to every column sum.
  logic row_load_q;
  logic row_keep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_load_q <= 1'b1;
      row_keep_q <= 1'b1;
    end else begin
      row_load_q <= cycle_next < 8'd2;
      row_keep_q <= cycle_next < 8'd14;
    end
  end

  assign row_load = row_load_q;
  assign row_keep = row_keep_q;

  // WINDOW TOKEN
  logic [6:0] row_number;

  assign row_number = cycle_q[7:1];
  assign window_valid = cycle_q >= 8'd12;
  assign window_half = cycle_q[0];
  assign window_phi = row_number >= 7'd75 ? row_number - 7'd75 : row_number - 7'd3;
  assign window_first = cycle_q == 8'd12;
  assign window_last = last;
  assign window_error = last && (error_q || fault);
  assign busy = window_valid;

endmodule
