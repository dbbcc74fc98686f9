// Reset synchroniser, asserted at once and released on the second edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic settled;

  // These flops have an asynchronous reset, so they stay off the scan chains
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The assertion above is asynchronous, so it passes two more flops before the control flops.
  // They then take both edges of the reset on a clock edge.
  sync_2ff u_sync_assert (
    .clk (clk),
    .d   (stage2_q),
    .q   (settled)
  );

  // Test mode takes the pin directly
  assign rst_n_out = test_mode ? rst_n_in : settled;

endmodule
