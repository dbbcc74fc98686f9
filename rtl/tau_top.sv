// Tau finder and calibrator, one flat block.
module tau_top
  import tau_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [383:0] tower_data,
  input  logic         tower_valid,
  input  logic         tower_first,

  output logic [127:0] tau_data,
  output logic         tau_valid,
  output logic         tau_first,
  output logic         tau_error,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // RESETS

  logic core_rst_n;
  logic reg_rst_n_sync;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // INPUT REGISTER AND RING

  logic [383:0]     row_word;
  logic [383:0]     word;
  logic [31:1][8:0] energy;
  logic [31:4][2:0] fraction;
  logic [7:0]       event_cycle;
  logic             in_event;
  logic             row_load;
  logic             row_keep;
  logic             window_valid;
  logic             window_half;
  logic [6:0]       window_phi;
  logic             window_first;
  logic             window_last;
  logic             window_error;
  logic             event_start;
  logic             framing_error;
  logic             rx_busy;

  tower_rx u_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tower_valid   (tower_valid),
    .tower_first   (tower_first),
    .row_word      (row_word),
    .word          (word),
    .energy        (energy),
    .fraction      (fraction),
    .event_cycle   (event_cycle),
    .in_event      (in_event),
    .row_load      (row_load),
    .row_keep      (row_keep),
    .window_valid  (window_valid),
    .window_half   (window_half),
    .window_phi    (window_phi),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_error  (window_error),
    .event_start   (event_start),
    .framing_error (framing_error),
    .busy          (rx_busy)
  );

  ring_buffer u_ring (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tower_data  (tower_data),
    .word        (word),
    .event_cycle (event_cycle),
    .in_event    (in_event),
    .row_word    (row_word)
  );

  // WINDOW ENGINE

  logic [8:0]  seed_threshold;
  logic [12:0] merge_threshold;
  logic [27:0] seed;
  logic [12:0] single_et [28];
  logic [13:0] merged_et [28];
  logic [27:0] merged;
  logic [14:0] iso [28];
  logic [2:0]  em [28];
  logic        result_valid;
  logic        result_half;
  logic [6:0]  result_phi;
  logic        result_last;
  logic        result_error;
  logic        engine_busy;

  window_engine u_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .energy          (energy),
    .fraction        (fraction),
    .row_load        (row_load),
    .row_keep        (row_keep),
    .window_valid    (window_valid),
    .window_half     (window_half),
    .window_phi      (window_phi),
    .window_first    (window_first),
    .window_last     (window_last),
    .window_error    (window_error),
    .seed_threshold  (seed_threshold),
    .merge_threshold (merge_threshold),
    .seed            (seed),
    .single_et       (single_et),
    .merged_et       (merged_et),
    .merged          (merged),
    .iso             (iso),
    .em              (em),
    .result_valid    (result_valid),
    .result_half     (result_half),
    .result_phi      (result_phi),
    .result_last     (result_last),
    .result_error    (result_error),
    .busy            (engine_busy)
  );

  // COMPACTOR

  logic [LANES-1:0] lane_valid;
  candidate_t       lane_cand [LANES];
  logic             win_last;
  logic             win_error;
  logic [3:0]       overflow_add;
  logic             compactor_busy;

  compactor #(
    .LANES (LANES)
  ) u_compactor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .seed         (seed),
    .single_et    (single_et),
    .merged_et    (merged_et),
    .merged       (merged),
    .iso          (iso),
    .em           (em),
    .window_valid (result_valid),
    .window_half  (result_half),
    .window_phi   (result_phi),
    .window_last  (result_last),
    .window_error (result_error),
    .lane_valid   (lane_valid),
    .lane_cand    (lane_cand),
    .win_valid    (),
    .win_last     (win_last),
    .win_error    (win_error),
    .overflow_add (overflow_add),
    .busy         (compactor_busy)
  );

  // REGISTER PORT AND CONFIGURATION

  logic        request_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_read_data;

  reg_port u_port (
    .reg_clk        (reg_clk),
    .rst_n          (reg_rst_n_sync),
    .core_rst_pin_n (rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .core_busy      (core_busy),
    .core_done      (core_done),
    .core_read_data (core_read_data)
  );

  logic                   front_busy;
  logic                   lut_commit;
  logic [LANES-1:0]       lut_read_request;
  logic [7:0]             lut_entry;
  logic                   lut_high_half;
  logic [63:0]            lut_wdata;
  logic [LANES-1:0]       lut_read_taken;
  logic [LANES-1:0][31:0] lut_half_word;

  assign front_busy = rx_busy | engine_busy | compactor_busy;

  tau_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_level    (request_level),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .core_read_data   (core_read_data),
    .event_start      (event_start),
    .framing_error    (framing_error),
    .overflow_add     (overflow_add),
    .front_busy       (front_busy),
    .seed_threshold   (seed_threshold),
    .merge_threshold  (merge_threshold),
    .lut_commit       (lut_commit),
    .lut_read_request (lut_read_request),
    .lut_entry        (lut_entry),
    .lut_high_half    (lut_high_half),
    .lut_wdata        (lut_wdata),
    .lut_read_taken   (lut_read_taken),
    .lut_half_word    (lut_half_word)
  );

  // CALIBRATION LANES

  logic [LANES-1:0][31:0] tau_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    calib_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_enable      (scan_en),
      .cand_valid       (lane_valid[l]),
      .cand             (lane_cand[l]),
      .lut_commit       (lut_commit),
      .lut_read_request (lut_read_request[l]),
      .lut_entry        (lut_entry),
      .lut_high_half    (lut_high_half),
      .lut_wdata        (lut_wdata),
      .lut_read_taken   (lut_read_taken[l]),
      .lut_half_word    (lut_half_word[l]),
      .tau_word         (tau_word[l])
    );
  end

  // SORTER AND OUTPUT

  tau_sorter #(
    .LANES (LANES)
  ) u_sorter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .lane_word   (tau_word),
    .win_last    (win_last),
    .win_error   (win_error),
    .tau_data    (tau_data),
    .tau_valid   (tau_valid),
    .tau_first   (tau_first),
    .tau_error   (tau_error)
  );

  // Chains are stitched in layout
  assign scan_out = 12'd0;

endmodule
