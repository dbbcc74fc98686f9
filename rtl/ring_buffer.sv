// Ring of rows 0 to 5 of both halves, with the replay multiplexer.
module ring_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] tower_data,
  input  logic [383:0] word,           // input register
  input  logic [7:0]   event_cycle,
  input  logic         in_event,
  output logic [383:0] row_word
);

  // MACRO CONTROL
  // The word of cycle t is written at address t from the input register.
  // Replayed cycle 144 + k is read at address k two cycles ahead, so the
  // read address is the low nibble less 14 (142 modulo 16).
  logic       write;
  logic       read;
  logic [6:0] address;

  assign write = in_event && event_cycle < 8'd12;
  assign read = event_cycle >= 8'd142 && event_cycle < 8'd154;
  assign address = {3'b000, read ? event_cycle[3:0] - 4'd14 : event_cycle[3:0]};

  // MACROS
  logic [383:0] replay_word;

  for (genvar k = 0; k < 6; k++) begin : slice
    sram_ring u_ram (
      .clk        (clk),
      .enable     (write || read),
      .write      (write),
      .address    (address),
      .write_data (word[64*k +: 64]),
      .read_data  (replay_word[64*k +: 64])
    );
  end

  // REPLAY MULTIPLEXER
  // Read data is not held by the macro, so it is taken in the cycle after the read.
  logic replay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q <= 1'b0;
    end else begin
      replay_q <= read;
    end
  end

  assign row_word = replay_q ? replay_word : tower_data;

endmodule
