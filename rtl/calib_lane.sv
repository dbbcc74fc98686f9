// Calibration lane: LUT lookup, gain and offset, isolation test.
module calib_lane
  import tau_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cand_valid,
  input  candidate_t  cand,

  input  logic        lut_commit,
  input  logic        lut_read_request,
  input  logic [7:0]  lut_entry,
  input  logic        lut_high_half,
  input  logic [63:0] lut_wdata,
  output logic        lut_read_taken,
  output logic [31:0] lut_half_word,

  output logic [31:0] tau_word
);

  // STAGE 1: LUT ADDRESS

  logic [13:0] raw_et;
  logic [2:0]  energy_bin;
  logic        access;

  assign raw_et = cand.merged ? cand.merged_et : {1'b0, cand.single_et};

  always_comb begin
    if (raw_et[13:10] != 4'd0) begin
      energy_bin = 3'd7;
    end else if (raw_et[9]) begin
      energy_bin = 3'd6;
    end else if (raw_et[8]) begin
      energy_bin = 3'd5;
    end else if (raw_et[7]) begin
      energy_bin = 3'd4;
    end else if (raw_et[6]) begin
      energy_bin = 3'd3;
    end else if (raw_et[5]) begin
      energy_bin = 3'd2;
    end else if (raw_et[4]) begin
      energy_bin = 3'd1;
    end else begin
      energy_bin = 3'd0;
    end
  end

  // Calibration reads win, a readback takes a cycle with no candidate
  assign lut_read_taken = lut_read_request & ~cand_valid;
  assign access = cand_valid | lut_commit | lut_read_taken;

  logic        clk_stage1;
  logic        valid_s1;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [13:0] raw_s1;
  logic [14:0] iso_s1;
  logic [17:0] tag_s1;     // phi, eta, half, merged, em, overflow

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    addr_q <= cand_valid ? {cand.eta, energy_bin} : lut_entry;
    raw_s1 <= raw_et;
    iso_s1 <= cand.iso;
    tag_s1 <= {cand.phi, cand.eta, cand.half, cand.merged, cand.em, cand.overflow};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      valid_s1 <= cand_valid;
      ce_q <= access;
      we_q <= lut_commit;
    end
  end

  logic [63:0] lut_rdata;

  sram_lut u_lut (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (lut_wdata),
    .rdata (lut_rdata)
  );

  // STAGE 2: LUT READ

  logic        read_s1;
  logic        clk_stage2;
  logic        valid_s2;
  logic        read_s2;
  logic        high_half_s2;
  logic [13:0] raw_s2;
  logic [14:0] iso_s2;
  logic [17:0] tag_s2;

  assign read_s1 = ce_q & ~we_q;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (read_s1),
    .test_enable (test_enable),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    high_half_s2 <= valid_s1 ? tag_s1[4] : lut_high_half;
    raw_s2 <= raw_s1;
    iso_s2 <= iso_s1;
    tag_s2 <= tag_s1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      read_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      read_s2 <= read_s1;
    end
  end

  // STAGE 3: ENTRY HALF

  // Read data is not held by the macro, so it is taken in the cycle after the read
  logic        clk_stage3;
  logic        valid_s3;
  logic [31:0] half_word_s3;
  logic [13:0] raw_s3;
  logic [14:0] iso_s3;
  logic [17:0] tag_s3;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (read_s2),
    .test_enable (test_enable),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    half_word_s3 <= high_half_s2 ? lut_rdata[63:32] : lut_rdata[31:0];
    raw_s3 <= raw_s2;
    iso_s3 <= iso_s2;
    tag_s3 <= tag_s2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  assign lut_half_word = half_word_s3;

  // STAGE 4: PARTIAL PRODUCTS

  // Each product is split in two to keep the multiplier within one cycle
  logic [11:0] gain;
  logic [9:0]  offset;
  logic [9:0]  iso_threshold;

  assign gain = half_word_s3[11:0];
  assign offset = half_word_s3[21:12];
  assign iso_threshold = half_word_s3[31:22];

  logic        clk_stage4;
  logic        valid_s4;
  logic [19:0] gain_low_s4;
  logic [19:0] gain_high_s4;
  logic [18:0] threshold_low_s4;
  logic [18:0] threshold_high_s4;
  logic [9:0]  offset_s4;
  logic [14:0] iso_s4;
  logic [17:0] tag_s4;

  clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (test_enable),
    .gated_clk   (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    gain_low_s4 <= {6'd0, raw_s3} * {14'd0, gain[5:0]};
    gain_high_s4 <= {6'd0, raw_s3} * {14'd0, gain[11:6]};
    threshold_low_s4 <= {5'd0, raw_s3} * {14'd0, iso_threshold[4:0]};
    threshold_high_s4 <= {5'd0, raw_s3} * {14'd0, iso_threshold[9:5]};
    offset_s4 <= offset;
    iso_s4 <= iso_s3;
    tag_s4 <= tag_s3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
  end

  // STAGE 5: CALIBRATED WORD

  logic [17:0] gain_scaled;
  logic [19:0] calibrated_sum;
  logic [11:0] calibrated_et;
  logic [23:0] threshold_product;
  logic        isolated;

  assign gain_scaled = 18'(({gain_high_s4, 6'd0} + {6'd0, gain_low_s4}) >> 8);
  assign calibrated_sum = {2'd0, gain_scaled} + {{10{offset_s4[9]}}, offset_s4};

  always_comb begin
    if (calibrated_sum[19]) begin
      calibrated_et = 12'd0;
    end else if (calibrated_sum[18:12] != 7'd0) begin
      calibrated_et = 12'd4095;
    end else begin
      calibrated_et = calibrated_sum[11:0];
    end
  end

  assign threshold_product = {threshold_high_s4, 5'd0} + {5'd0, threshold_low_s4};
  assign isolated = {1'b0, iso_s4, 8'd0} <= threshold_product;

  logic        clk_stage5;
  logic        valid_s5;
  logic [30:0] fields_s5;

  clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (test_enable),
    .gated_clk   (clk_stage5)
  );

  always_ff @(posedge clk_stage5) begin
    fields_s5 <= {calibrated_et, tag_s4[17:5], isolated, tag_s4[4:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
    end
  end

  // Fields are stale while the valid bit is low
  assign tau_word = {fields_s5, valid_s5};

endmodule
