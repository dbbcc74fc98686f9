// Sliding 7x7 window over one phi row per cycle, both halves interleaved.
module window_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:1][8:0] energy,
  input  logic [31:4][2:0] fraction,
  input  logic             row_load,
  input  logic             row_keep,
  input  logic             window_valid,
  input  logic             window_half,
  input  logic [6:0]       window_phi,
  input  logic             window_first,
  input  logic             window_last,
  input  logic             window_error,
  input  logic [8:0]       seed_threshold,
  input  logic [12:0]      merge_threshold,
  output logic [27:0]      seed,
  output logic [12:0]      single_et [28],
  output logic [13:0]      merged_et [28],
  output logic [27:0]      merged,
  output logic [14:0]      iso [28],
  output logic [2:0]       em [28],
  output logic             result_valid,
  output logic             result_half,
  output logic [6:0]       result_phi,
  output logic             result_last,
  output logic             result_error,
  output logic             busy
);

  // WINDOW TOKEN
  logic [4:1] valid_q;
  logic [4:1] last_q;
  logic [4:1] error_q;
  logic [4:1] half_q;
  logic [6:0] phi_q [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
      error_q <= '0;
    end else begin
      valid_q <= {valid_q[3:1], window_valid};
      last_q <= {last_q[3:1], window_last};
      error_q <= {error_q[3:1], window_error};
    end
  end

  always_ff @(posedge clk) begin
    half_q <= {half_q[3:1], window_half};
    phi_q[1] <= window_phi;
    for (int i = 2; i <= 4; i++) begin
      phi_q[i] <= phi_q[i-1];
    end
  end

  assign result_valid = valid_q[4];
  assign result_half = half_q[4];
  assign result_phi = phi_q[4];
  assign result_last = last_q[4];
  assign result_error = error_q[4];
  assign busy = |valid_q;

  // THRESHOLD SHADOWS
  // Loaded as the first scoring window of an event enters, so the last
  // windows of the previous event have already left the engine.
  logic [8:0]  seed_limit_q;
  logic [12:0] merge_limit_q;

  always_ff @(posedge clk) begin
    if (window_first) begin
      seed_limit_q <= seed_threshold;
      merge_limit_q <= merge_threshold;
    end
  end

  // TOWER HISTORY
  // Halves alternate, so row s-m of the same half is 2m registers deep.
  // Slot 32 reads as zero (eta 28).
  logic [31:1][8:0] energy_q [1:14];
  logic [31:4][2:0] fraction_q [1:9];
  logic [32:1][8:0] tower [0:14];

  always_ff @(posedge clk) begin
    energy_q[1] <= energy;
    fraction_q[1] <= fraction;
    for (int k = 2; k <= 14; k++) begin
      energy_q[k] <= energy_q[k-1];
    end
    for (int k = 2; k <= 9; k++) begin
      fraction_q[k] <= fraction_q[k-1];
    end
  end

  assign tower[0] = {9'd0, energy};
  for (genvar k = 1; k <= 14; k++) begin : tap
    assign tower[k] = {9'd0, energy_q[k]};
  end

  // RUNNING SUMS
  // One sum a column and half over the last seven rows of that half. The
  // pair of registers alternates halves, so running_other_q holds this
  // half's previous row. Row 0 loads and rows 0 to 6 subtract nothing.
  logic [31:1][11:0] running_q;
  logic [31:1][11:0] running_other_q;

  always_ff @(posedge clk) begin
    for (int j = 1; j <= 31; j++) begin
      running_q[j] <= (row_load ? 12'd0 : running_other_q[j]) + 12'(energy[j])
                      - (row_keep ? 12'd0 : 12'(energy_q[14][j]));
    end
    running_other_q <= running_q;
  end

  // COLUMN SUMS OF THE NEWEST THREE ROWS
  logic [31:1][10:0] vertical_q;

  always_ff @(posedge clk) begin
    for (int j = 1; j <= 31; j++) begin
      vertical_q[j] <= 11'(tower[0][j]) + 11'(tower[2][j]) + 11'(tower[4][j]);
    end
  end

  // 3x3 SUMS
  // cluster_q[b] is centred on eta b-2 of the row before the newest. The
  // delay line hands the same sums on as rows c and c-2 of later windows.
  logic [33:1][10:0] vertical;
  logic [30:0][12:0] cluster_q;
  logic [30:0][12:0] cluster_delay_q [1:7];
  logic [31:0][12:0] cluster [0:7];

  assign vertical = {22'd0, vertical_q};

  always_ff @(posedge clk) begin
    for (int b = 0; b <= 30; b++) begin
      cluster_q[b] <= 13'(vertical[b+1]) + 13'(vertical[b+2]) + 13'(vertical[b+3]);
    end
    cluster_delay_q[1] <= cluster_q;
    for (int k = 2; k <= 7; k++) begin
      cluster_delay_q[k] <= cluster_delay_q[k-1];
    end
  end

  assign cluster[0] = {13'd0, cluster_q};
  for (genvar k = 1; k <= 7; k++) begin : cluster_tap
    assign cluster[k] = {13'd0, cluster_delay_q[k]};
  end

  // 7x7 PARTIAL SUMS
  logic [33:1][11:0] running;
  logic [34:7][11:0] running_other;
  logic [31:1][13:0] triple_q;

  assign running = {24'd0, running_q};
  assign running_other = {36'd0, running_other_q[31:7]};

  always_ff @(posedge clk) begin
    for (int j = 1; j <= 31; j++) begin
      triple_q[j] <= 14'(running[j]) + 14'(running[j+1]) + 14'(running[j+2]);
    end
  end

  // MIDDLE COLUMNS OF THE SEED NEIGHBOURHOOD
  logic [32:3][10:0] column;

  for (genvar j = 3; j <= 32; j++) begin : middle
    assign column[j] = 11'(tower[5][j]) + 11'(tower[7][j]) + 11'(tower[9][j]);
  end

  // POSITIONS
  // Position e is slot e+4 and cluster index e+2. One stage later every
  // row of a window sits one register deeper.
  for (genvar e = 0; e < 28; e++) begin : position
    logic [2:0][2:0][8:0] neighbours;

    for (genvar r = 0; r < 3; r++) begin : row
      for (genvar i = 0; i < 3; i++) begin : side
        assign neighbours[r][i] = tower[11 - 2*r][e + 3 + i];
      end
    end

    window_position u_position (
      .clk             (clk),
      .rst_n           (rst_n),
      .half_1          (half_q[1]),
      .level_inner     (cluster[3][e]),
      .level_outer     (cluster[3][e + 4]),
      .below_same      (cluster[7][e + 2]),
      .below_inner     (cluster[7][e]),
      .below_outer     (cluster[7][e + 4]),
      .lower_row       (tower[9][e + 5 -: 3]),
      .column_inner    (column[e + 3]),
      .column_outer    (column[e + 5]),
      .half_2          (half_q[2]),
      .above_same      (cluster[0][e + 2]),
      .above_inner     (cluster[0][e]),
      .above_outer     (cluster[0][e + 4]),
      .upper_row       (tower[6][e + 5 -: 3]),
      .sums_inner      (triple_q[e + 1]),
      .sums_middle     (triple_q[e + 4]),
      .sum_outer       (running_other[e + 7]),
      .half_3          (half_q[3]),
      .valid_3         (valid_q[3]),
      .level_same      (cluster[5][e + 2]),
      .neighbours      (neighbours),
      .fraction        (fraction_q[9][e + 4]),
      .seed_threshold  (seed_limit_q),
      .merge_threshold (merge_limit_q),
      .seed            (seed[e]),
      .single_et       (single_et[e]),
      .merged_et       (merged_et[e]),
      .merged          (merged[e]),
      .iso             (iso[e]),
      .em              (em[e])
    );
  end

endmodule
