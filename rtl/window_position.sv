// Seed, merge and isolation of the window at one eta position.
module window_position (
  input  logic            clk,
  input  logic            rst_n,

  // STAGE 1: ROWS C AND C-2
  input  logic            half_1,
  input  logic [12:0]     level_inner,     // 3x3 sums two towers out in row c
  input  logic [12:0]     level_outer,
  input  logic [12:0]     below_same,      // 3x3 sums in row c-2
  input  logic [12:0]     below_inner,
  input  logic [12:0]     below_outer,
  input  logic [2:0][8:0] lower_row,       // row c-1, inner to outer
  input  logic [10:0]     column_inner,    // rows c-1 to c+1 beside the seed
  input  logic [10:0]     column_outer,

  // STAGE 2: ROW C+2 AND THE 7x7 SUM
  input  logic            half_2,
  input  logic [12:0]     above_same,      // 3x3 sums in row c+2
  input  logic [12:0]     above_inner,
  input  logic [12:0]     above_outer,
  input  logic [2:0][8:0] upper_row,       // row c+1, inner to outer
  input  logic [13:0]     sums_inner,      // running sums of eta e-3 to e-1
  input  logic [13:0]     sums_middle,     // running sums of eta e to e+2
  input  logic [11:0]     sum_outer,       // running sum of eta e+3

  // STAGE 3: SEED AND MERGE
  input  logic            half_3,
  input  logic            valid_3,
  input  logic [12:0]     level_same,      // 3x3 sum around the seed
  input  logic [2:0][2:0][8:0] neighbours, // rows c-1 to c+1, inner to outer
  input  logic [2:0]      fraction,
  input  logic [8:0]      seed_threshold,
  input  logic [12:0]     merge_threshold,

  output logic            seed,
  output logic [12:0]     single_et,
  output logic [13:0]     merged_et,
  output logic            merged,
  output logic [14:0]     iso,
  output logic [2:0]      em
);

  // STAGE 1: BEST OF ORDERS 1, 2-3 AND 6-7
  // Inner is the side of index e-1 and outer that of e+1. Left wins ties and
  // is the lower global eta, which is outer in half 0 and inner in half 1.
  logic        take_level_inner;
  logic        take_below_inner;
  logic [12:0] level_pair;
  logic [12:0] below_pair;
  logic        same_over_level;
  logic        same_over_below;
  logic        level_over_below;
  logic        win_same;
  logic        win_level;
  logic [10:0] lower_sum;

  assign take_level_inner = half_1 ? level_inner >= level_outer : level_inner > level_outer;
  assign take_below_inner = half_1 ? below_inner >= below_outer : below_inner > below_outer;
  assign level_pair = take_level_inner ? level_inner : level_outer;
  assign below_pair = take_below_inner ? below_inner : below_outer;

  assign same_over_level = below_same >= level_pair;
  assign same_over_below = below_same >= below_pair;
  assign level_over_below = level_pair >= below_pair;
  assign win_same = same_over_level && same_over_below;
  assign win_level = !same_over_level && level_over_below;

  assign lower_sum = 11'(lower_row[0]) + 11'(lower_row[1]) + 11'(lower_row[2]);

  logic [12:0] early_value_q;
  logic [10:0] early_shared_q;
  logic        early_low_q;    // order below 4, wins ties against orders 4 and 5

  always_ff @(posedge clk) begin
    if (win_same) begin
      early_value_q <= below_same;
      early_shared_q <= lower_sum;
    end else if (win_level) begin
      early_value_q <= level_pair;
      early_shared_q <= take_level_inner ? column_inner : column_outer;
    end else begin
      early_value_q <= below_pair;
      early_shared_q <= 11'(take_below_inner ? lower_row[0] : lower_row[2]);
    end
    early_low_q <= win_same || win_level;
  end

  // STAGE 2: SECONDARY OVER ALL EIGHT
  logic        take_above_inner;
  logic [12:0] above_pair;
  logic        same_over_pair;
  logic        same_over_early;
  logic        pair_over_early;
  logic [10:0] upper_sum;

  assign take_above_inner = half_2 ? above_inner >= above_outer : above_inner > above_outer;
  assign above_pair = take_above_inner ? above_inner : above_outer;

  assign same_over_pair = above_same >= above_pair;
  assign same_over_early = above_same >= early_value_q;
  assign pair_over_early = early_low_q ? above_pair > early_value_q : above_pair >= early_value_q;

  assign upper_sum = 11'(upper_row[0]) + 11'(upper_row[1]) + 11'(upper_row[2]);

  logic [12:0] secondary_q;
  logic [10:0] shared_q;
  logic [14:0] isolation_q;

  always_ff @(posedge clk) begin
    if (same_over_pair && same_over_early) begin
      secondary_q <= above_same;
      shared_q <= upper_sum;
    end else if (!same_over_pair && pair_over_early) begin
      secondary_q <= above_pair;
      shared_q <= 11'(take_above_inner ? upper_row[0] : upper_row[2]);
    end else begin
      secondary_q <= early_value_q;
      shared_q <= early_shared_q;
    end
    isolation_q <= 15'(sums_inner) + 15'(sums_middle) + 15'(sum_outer);
  end

  // STAGE 3: MERGE AND ISOLATION
  logic        is_merged;
  logic [14:0] iso_single;
  logic [14:0] iso_merged;

  assign is_merged = secondary_q >= merge_threshold;
  assign iso_single = isolation_q - 15'(level_same);
  assign iso_merged = isolation_q + 15'(shared_q) - 15'(level_same) - 15'(secondary_q);

  always_ff @(posedge clk) begin
    single_et <= level_same;
    merged_et <= 14'(level_same) + 14'(secondary_q) - 14'(shared_q);
    merged <= is_merged;
    iso <= is_merged ? iso_merged : iso_single;
    em <= fraction;
  end

  // STAGE 3: SEED
  // Row c+1 wins ties against the centre and row c-1 loses them.
  logic [8:0] centre;
  logic       over_upper;
  logic       over_lower;
  logic       over_sides;

  assign centre = neighbours[1][1];
  assign over_upper = centre > neighbours[2][0] && centre > neighbours[2][1] && centre > neighbours[2][2];
  assign over_lower = centre >= neighbours[0][0] && centre >= neighbours[0][1] && centre >= neighbours[0][2];
  assign over_sides = half_3 ? centre > neighbours[1][0] && centre >= neighbours[1][2]
                             : centre > neighbours[1][2] && centre >= neighbours[1][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= 1'b0;
    end else begin
      seed <= valid_3 && centre >= seed_threshold && over_upper && over_lower && over_sides;
    end
  end

endmodule
