// Configuration registers, status counters and LUT access on the core clock.
module tau_config #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   request_level,
  input  logic                   held_write,
  input  logic [15:0]            held_addr,
  input  logic [31:0]            held_wdata,
  output logic                   core_busy,
  output logic                   core_done,
  output logic [31:0]            core_read_data,

  input  logic                   event_start,
  input  logic                   framing_error,
  input  logic [3:0]             overflow_add,
  input  logic                   front_busy,

  output logic [8:0]             seed_threshold,
  output logic [12:0]            merge_threshold,

  output logic                   lut_commit,
  output logic [LANES-1:0]       lut_read_request,
  output logic [7:0]             lut_entry,
  output logic                   lut_high_half,
  output logic [63:0]            lut_wdata,
  input  logic [LANES-1:0]       lut_read_taken,
  input  logic [LANES-1:0][31:0] lut_half_word
);

  localparam logic [31:0] ID_VALUE = {16'h7A01, 8'h02, 8'(LANES)};  // revision 2

  // REQUEST

  logic request_sync;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // Copied once the request is seen, the port holds them until done
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COMMIT_WAIT,
    READ_WAIT,
    DONE,
    RELEASE
  } state_t;

  state_t state;
  logic   take;

  assign take = (state == IDLE) & request_sync;

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= held_write;
      cmd_addr <= held_addr;
      cmd_wdata <= held_wdata;
    end
  end

  // DECODE

  logic [2:0] readback_lane;
  logic       lut_region;
  logic       readback;
  logic       commit;
  logic       staging_write;
  logic       overflow_clear;
  logic       framing_clear;

  assign readback_lane = cmd_addr[11:9];
  assign lut_region = cmd_addr[15:9] == 7'h08;
  assign commit = cmd_write & lut_region & cmd_addr[0];
  assign readback = ~cmd_write & (cmd_addr[15:12] == 4'h2) & (readback_lane < 3'(LANES));
  assign staging_write = (cmd_addr == 16'h0020) | (lut_region & ~cmd_addr[0]);

  // REGISTERS

  logic [31:0] staging;
  logic [31:0] event_count;
  logic [31:0] overflow_count;
  logic [31:0] framing_count;
  logic        register_write;

  assign register_write = (state == DECODE) & cmd_write;
  assign overflow_clear = register_write & (cmd_addr == 16'h0011);
  assign framing_clear = register_write & (cmd_addr == 16'h0012);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_threshold <= 9'd10;
      merge_threshold <= 13'd20;
    end else if (register_write) begin
      if (cmd_addr == 16'h0001) begin
        seed_threshold <= cmd_wdata[8:0];
      end
      if (cmd_addr == 16'h0002) begin
        merge_threshold <= cmd_wdata[12:0];
      end
    end
  end

  // The staging word is kept through a core reset, like the LUT. A commit whose done was lost to
  // the reset is performed again after it, and must write the same low half.
  always_ff @(posedge clk) begin
    if (register_write & staging_write) begin
      staging <= cmd_wdata;
    end
  end

  // A clear and an increment in one cycle leave the increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= 32'd0;
      overflow_count <= 32'd0;
      framing_count <= 32'd0;
    end else begin
      event_count <= event_count + {31'd0, event_start};
      overflow_count <= (overflow_clear ? 32'd0 : overflow_count) + {28'd0, overflow_add};
      framing_count <= (framing_clear ? 32'd0 : framing_count) + {31'd0, framing_error};
    end
  end

  logic [31:0] register_value;

  always_comb begin
    case (cmd_addr)
      16'h0000: register_value = ID_VALUE;
      16'h0001: register_value = {23'd0, seed_threshold};
      16'h0002: register_value = {19'd0, merge_threshold};
      16'h0010: register_value = event_count;
      16'h0011: register_value = overflow_count;
      16'h0012: register_value = framing_count;
      16'h0020: register_value = staging;
      default:  register_value = 32'd0;
    endcase
  end

  logic [31:0] readback_word;

  always_comb begin
    readback_word = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      readback_word = readback_word | (lut_half_word[l] & {32{readback_lane == 3'(l)}});
    end
  end

  // ACCESS SEQUENCE

  // A commit needs no scoring window between the input register and the
  // compactor outputs, so it reaches every lane before the next candidate
  logic             lanes_quiet;
  logic [2:0]       readback_delay;
  logic             commit_q;
  logic [LANES-1:0] read_request_q;
  logic             busy_q;
  logic             done_q;
  logic [31:0]      read_data_q;

  assign lanes_quiet = ~front_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      commit_q <= 1'b0;
      read_request_q <= '0;
      readback_delay <= 3'd0;
    end else begin
      commit_q <= 1'b0;
      readback_delay <= {readback_delay[1:0], |lut_read_taken};
      case (state)
        IDLE: begin
          if (request_sync) begin
            busy_q <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (commit) begin
            state <= COMMIT_WAIT;
          end else if (readback) begin
            read_request_q <= LANES'(1) << readback_lane;
            state <= READ_WAIT;
          end else begin
            done_q <= 1'b1;
            state <= DONE;
          end
        end
        COMMIT_WAIT: begin
          if (lanes_quiet) begin
            commit_q <= 1'b1;
            done_q <= 1'b1;
            state <= DONE;
          end
        end
        READ_WAIT: begin
          read_request_q <= read_request_q & ~lut_read_taken;
          if (readback_delay[2]) begin
            done_q <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            done_q <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin  // RELEASE
          busy_q <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data is held while done is up
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_data_q <= cmd_write ? 32'd0 : register_value;
    end else if (readback_delay[2]) begin
      read_data_q <= readback_word;
    end
  end

  assign core_busy = busy_q;
  assign core_done = done_q;
  assign core_read_data = read_data_q;

  assign lut_commit = commit_q;
  assign lut_read_request = read_request_q;
  assign lut_entry = cmd_addr[8:1];
  assign lut_high_half = cmd_addr[0];
  assign lut_wdata = {cmd_wdata, staging};

endmodule
