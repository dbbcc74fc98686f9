// Keeps the eight highest calibrated taus of an event and sends them in two words.
module tau_sorter #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [LANES-1:0][31:0] lane_word,
  input  logic                  win_last,
  input  logic                  win_error,

  output logic [127:0]          tau_data,
  output logic                  tau_valid,
  output logic                  tau_first,
  output logic                  tau_error
);

  localparam int TAUS = 8;
  localparam int TOKEN_DELAY = 7;   // compactor output to the final list

  // STAGE A: ORDER THE NEW TAUS

  // Keys put a valid tau above an empty slot, whatever its ET
  logic [LANES-1:0][31:0] new_word;
  logic [LANES-1:0][12:0] new_key;
  logic [LANES-1:0]       lane_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_valid[k] = lane_word[k][0];
    assign new_word[k] = lane_word[k] & {32{lane_word[k][0]}};
    assign new_key[k] = {new_word[k][0], new_word[k][31:20]};
  end

  // ahead[a][b]: lane b goes before lane a, ties to the lower lane
  logic [LANES-1:0][LANES-1:0] ahead;

  for (genvar a = 0; a < LANES; a++) begin : g_rank_row
    for (genvar b = 0; b < LANES; b++) begin : g_rank_col
      if (b < a) begin : g_lower
        assign ahead[a][b] = new_key[b] >= new_key[a];
      end else if (b > a) begin : g_higher
        assign ahead[a][b] = new_key[b] > new_key[a];
      end else begin : g_self
        assign ahead[a][b] = 1'b0;
      end
    end
  end

  logic [LANES-1:0][2:0]  rank;
  logic [LANES-1:0][31:0] ordered;

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      rank[a] = 3'd0;
      for (int b = 0; b < LANES; b++) begin
        rank[a] = rank[a] + {2'd0, ahead[a][b]};
      end
    end
  end

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      ordered[r] = '0;
      for (int a = 0; a < LANES; a++) begin
        ordered[r] = ordered[r] | (new_word[a] & {32{rank[a] == r[2:0]}});
      end
    end
  end

  logic                   clk_new;
  logic                   new_present;
  logic [LANES-1:0][31:0] new_sorted;

  clock_gate u_gate_new (
    .clk         (clk),
    .enable      (|lane_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_new)
  );

  always_ff @(posedge clk_new) begin
    new_sorted <= ordered;
  end

  // STAGE B: MERGE INTO THE KEPT LIST

  logic                  list_empty;
  logic [TAUS-1:0][31:0] kept;
  logic [TAUS-1:0][31:0] kept_in;

  assign kept_in = list_empty ? '0 : kept;

  logic [TAUS-1:0][12:0]  kept_key;
  logic [LANES-1:0][12:0] sorted_key;

  for (genvar j = 0; j < TAUS; j++) begin : g_kept_key
    assign kept_key[j] = {kept_in[j][0], kept_in[j][31:20]};
  end

  for (genvar k = 0; k < LANES; k++) begin : g_sorted_key
    assign sorted_key[k] = {new_sorted[k][0], new_sorted[k][31:20]};
  end

  // beaten[j][k]: new tau k outranks kept tau j, ties to the kept one
  logic [TAUS-1:0][LANES-1:0] beaten;

  for (genvar j = 0; j < TAUS; j++) begin : g_beat_row
    for (genvar k = 0; k < LANES; k++) begin : g_beat_col
      assign beaten[j][k] = sorted_key[k] > kept_key[j];
    end
  end

  // Kept tau j moves down by the number of new taus above it, new tau k by
  // the number of kept taus above it. Both lists are sorted, so each count is
  // a thermometer code and a slot takes exactly one source.
  logic [TAUS-1:0][31:0] merged;

  for (genvar i = 0; i < TAUS; i++) begin : g_slot
    logic [TAUS-1:0][31:0]  from_kept;
    logic [LANES-1:0][31:0] from_new;

    for (genvar j = 0; j < TAUS; j++) begin : g_kept
      if (j > i || i - j > LANES) begin : g_out_of_reach
        assign from_kept[j] = '0;
      end else if (i == j) begin : g_no_shift
        assign from_kept[j] = kept_in[j] & {32{~beaten[j][0]}};
      end else if (i - j == LANES) begin : g_full_shift
        assign from_kept[j] = kept_in[j] & {32{beaten[j][LANES-1]}};
      end else begin : g_shift
        assign from_kept[j] = kept_in[j] & {32{beaten[j][i-j-1] & ~beaten[j][i-j]}};
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_new
      if (k > i) begin : g_out_of_reach
        assign from_new[k] = '0;
      end else if (i == k) begin : g_no_shift
        assign from_new[k] = new_sorted[k] & {32{beaten[0][k]}};
      end else begin : g_shift
        assign from_new[k] = new_sorted[k] & {32{~beaten[i-k-1][k] & beaten[i-k][k]}};
      end
    end

    always_comb begin
      merged[i] = '0;
      for (int j = 0; j < TAUS; j++) begin
        merged[i] = merged[i] | from_kept[j];
      end
      for (int k = 0; k < LANES; k++) begin
        merged[i] = merged[i] | from_new[k];
      end
    end
  end

  logic clk_kept;

  clock_gate u_gate_kept (
    .clk         (clk),
    .enable      (new_present),
    .test_enable (test_enable),
    .gated_clk   (clk_kept)
  );

  always_ff @(posedge clk_kept) begin
    kept <= merged;
  end

  // EVENT TOKENS

  logic [TOKEN_DELAY-1:0] last_delay;
  logic [TOKEN_DELAY-1:0] error_delay;
  logic                   close;
  logic                   close_error;

  assign close = last_delay[TOKEN_DELAY-1];
  assign close_error = error_delay[TOKEN_DELAY-1];

  // OUTPUT

  logic         tau_valid_q;
  logic         tau_first_q;
  logic         tau_error_q;
  logic         blank;
  logic [127:0] data_next;
  logic [127:0] tau_data_q;
  logic         clk_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay <= '0;
      error_delay <= '0;
      new_present <= 1'b0;
      list_empty <= 1'b1;
      tau_valid_q <= 1'b0;
      tau_first_q <= 1'b0;
      tau_error_q <= 1'b0;
    end else begin
      last_delay <= {last_delay[TOKEN_DELAY-2:0], win_last};
      error_delay <= {error_delay[TOKEN_DELAY-2:0], win_error};
      new_present <= |lane_valid;
      list_empty <= tau_first_q | (list_empty & ~new_present);
      tau_valid_q <= close | tau_first_q;
      tau_first_q <= close;
      tau_error_q <= close ? close_error : tau_first_q & tau_error_q;
    end
  end

  // An error event or one without taus sends zero words
  assign blank = close ? close_error | list_empty : tau_error_q | list_empty;

  always_comb begin
    if (blank | ~rst_n) begin
      data_next = '0;
    end else if (close) begin
      data_next = {kept[3], kept[2], kept[1], kept[0]};
    end else if (tau_first_q) begin
      data_next = {kept[7], kept[6], kept[5], kept[4]};
    end else begin
      data_next = '0;
    end
  end

  // The bank loads the two words, the zero after them, and zero in reset
  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (close | tau_valid_q | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    tau_data_q <= data_next;
  end

  assign tau_data = tau_data_q;
  assign tau_valid = tau_valid_q;
  assign tau_first = tau_first_q;
  assign tau_error = tau_error_q;

endmodule
