// Packs the seeds of one window into the lanes, lowest eta index first.
module compactor
  import tau_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [27:0]       seed,
  input  logic [12:0]       single_et [28],
  input  logic [13:0]       merged_et [28],
  input  logic [27:0]       merged,
  input  logic [14:0]       iso [28],
  input  logic [2:0]        em [28],
  input  logic              window_valid,
  input  logic              window_half,
  input  logic [6:0]        window_phi,
  input  logic              window_last,
  input  logic              window_error,
  output logic [LANES-1:0]  lane_valid,
  output candidate_t        lane_cand [LANES],
  output logic              win_valid,
  output logic              win_last,
  output logic              win_error,
  output logic [3:0]        overflow_add,
  output logic              busy
);

  // SEEDS BELOW EACH POSITION
  // Thermometer counts clipped at LANES, summed by a Kogge-Stone prefix.
  typedef logic [LANES:1] count_t;

  function automatic count_t add_counts(count_t low, count_t high);
    logic [LANES:0] a;
    logic [LANES:0] b;
    count_t         sum;
    a = {low, 1'b1};
    b = {high, 1'b1};
    sum = '0;
    for (int k = 1; k <= LANES; k++) begin
      for (int i = 0; i <= k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-i]);
      end
    end
    return sum;
  endfunction

  count_t prefix [0:5][28];
  count_t below [28];

  always_comb begin
    for (int e = 0; e < 28; e++) begin
      prefix[0][e] = count_t'(seed[e]);
    end
    for (int level = 0; level < 5; level++) begin
      for (int e = 0; e < 28; e++) begin
        if (e >= (1 << level)) begin
          prefix[level+1][e] = add_counts(prefix[level][e], prefix[level][e - (1 << level)]);
        end else begin
          prefix[level+1][e] = prefix[level][e];
        end
      end
    end
    below[0] = '0;
    for (int e = 1; e < 28; e++) begin
      below[e] = prefix[5][e-1];
    end
  end

  // LANE SELECTION
  typedef struct packed {
    logic [12:0] single_et;
    logic [13:0] merged_et;
    logic        merged;
    logic [14:0] iso;
    logic [4:0]  eta;
    logic [2:0]  em;
  } offer_t;

  logic [LANES:0] at_least [28];
  offer_t         pick [LANES];
  logic [LANES-1:0] filled;
  logic [4:0]     seed_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pick[k] = '0;
      filled[k] = 1'b0;
    end
    for (int e = 0; e < 28; e++) begin
      at_least[e] = {below[e], 1'b1};
      for (int k = 0; k < LANES; k++) begin
        if (seed[e] && at_least[e][k] && !at_least[e][k+1]) begin
          pick[k].single_et = pick[k].single_et | single_et[e];
          pick[k].merged_et = pick[k].merged_et | merged_et[e];
          pick[k].merged = pick[k].merged | merged[e];
          pick[k].iso = pick[k].iso | iso[e];
          pick[k].eta = pick[k].eta | 5'(e);
          pick[k].em = pick[k].em | em[e];
          filled[k] = 1'b1;
        end
      end
    end
    seed_count = '0;
    for (int e = 0; e < 28; e++) begin
      seed_count = seed_count + 5'(seed[e]);
    end
  end

  // STAGE 1
  offer_t           pick_q [LANES];
  logic [LANES-1:0] filled_q;
  logic [4:0]       seed_count_q;
  logic             valid_q;
  logic             last_q;
  logic             error_q;
  logic             half_q;
  logic [6:0]       phi_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
      seed_count_q <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      filled_q <= filled;
      seed_count_q <= seed_count;
      valid_q <= window_valid;
      last_q <= window_last;
      error_q <= window_error;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= pick;
    half_q <= window_half;
    phi_q <= window_phi;
  end

  // STAGE 2
  logic overflow;

  assign overflow = seed_count_q > 5'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      win_valid <= 1'b0;
      win_last <= 1'b0;
      win_error <= 1'b0;
      overflow_add <= '0;
    end else begin
      lane_valid <= filled_q;
      win_valid <= valid_q;
      win_last <= last_q;
      win_error <= error_q;
      overflow_add <= overflow ? 4'(seed_count_q - 5'(LANES)) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_cand[k].single_et <= pick_q[k].single_et;
      lane_cand[k].merged_et <= pick_q[k].merged_et;
      lane_cand[k].merged <= pick_q[k].merged;
      lane_cand[k].iso <= pick_q[k].iso;
      lane_cand[k].half <= half_q;
      lane_cand[k].eta <= pick_q[k].eta;
      lane_cand[k].phi <= phi_q;
      lane_cand[k].em <= pick_q[k].em;
      lane_cand[k].overflow <= overflow;
    end
  end

  assign busy = valid_q || win_valid;

endmodule
