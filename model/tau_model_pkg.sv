package tau_model_pkg;

  localparam int ROWS = 72;
  localparam int ETAS = 28;
  localparam int WORDS = 144;
  localparam int TAUS = 8;
  localparam int LUT_ENTRIES = 256;

  // Eta indices -3 to 31 are kept, so every window reach stays inside the grid
  localparam int ETA_LOW = -3;
  localparam int ETA_SPAN = 35;

  typedef logic [383:0] row_word_t;
  typedef logic [63:0] lut_entry_t;

  typedef struct {
    int unsigned window;      // 2 * (s - 6) + half
    int unsigned lane;
    int unsigned half;
    int unsigned eta;
    int unsigned phi;
    int unsigned em;
    int unsigned single_et;
    int unsigned merged_et;
    int unsigned secondary;   // order of the chosen secondary
    bit          merged;
    int unsigned isolation;
    bit          overflow;
    int unsigned raw;
    int unsigned lut_address;
    int unsigned calibrated;
    bit          isolated;
  } tau_candidate_t;

  typedef struct {
    logic [127:0] first_word;
    logic [127:0] second_word;
    int unsigned  overflow_count;
  } event_result_t;

  function automatic int unsigned wrap_row(int row);
    return (row % ROWS + ROWS) % ROWS;
  endfunction

  // Left is the lower global eta: outward in half 0, inward in half 1.
  function automatic int left_step(int half);
    return (half == 0) ? 1 : -1;
  endfunction

  function automatic int unsigned energy_bin(int unsigned raw);
    if (raw < 16) return 0;
    if (raw < 32) return 1;
    if (raw < 64) return 2;
    if (raw < 128) return 3;
    if (raw < 256) return 4;
    if (raw < 512) return 5;
    if (raw < 1024) return 6;
    return 7;
  endfunction

  // Secondary centres as (phi steps, steps toward lower global eta), in tie order
  function automatic void secondary_offset(input int order, output int phi_step, output int left_steps);
    case (order)
      0: begin phi_step =  2; left_steps =  0; end
      1: begin phi_step = -2; left_steps =  0; end
      2: begin phi_step =  0; left_steps =  2; end
      3: begin phi_step =  0; left_steps = -2; end
      4: begin phi_step =  2; left_steps =  2; end
      5: begin phi_step =  2; left_steps = -2; end
      6: begin phi_step = -2; left_steps =  2; end
      default: begin phi_step = -2; left_steps = -2; end
    endcase
  endfunction

  function automatic bit in_box(int row, int eta, int centre_row, int centre_eta);
    return (row - centre_row <= 1) && (centre_row - row <= 1) && (eta - centre_eta <= 1) && (centre_eta - eta <= 1);
  endfunction

  // EVENT MODEL

  class tau_event_model;
    int unsigned et [2][ROWS][ETA_SPAN];
    int unsigned em [2][ROWS][ETA_SPAN];

    // Slots 0 to 3 are the copies from across eta zero, so eta index -k reads slot 4 - k.
    function void unpack(input row_word_t words [WORDS]);
      for (int half = 0; half < 2; half++)
        for (int row = 0; row < ROWS; row++)
          for (int eta = ETA_LOW; eta < ETA_LOW + ETA_SPAN; eta++) begin
            int slot;
            slot = eta + 4;
            if (eta >= ETAS) begin
              et[half][row][eta - ETA_LOW] = 0;
              em[half][row][eta - ETA_LOW] = 0;
            end else begin
              et[half][row][eta - ETA_LOW] = words[2 * row + half][12 * slot +: 9];
              em[half][row][eta - ETA_LOW] = words[2 * row + half][12 * slot + 9 +: 3];
            end
          end
    endfunction

    function int unsigned tower(int half, int row, int eta);
      if (eta < ETA_LOW || eta >= ETA_LOW + ETA_SPAN)
        $fatal(1, "model: eta index %0d outside the window reach", eta);
      return et[half][wrap_row(row)][eta - ETA_LOW];
    endfunction

    // SEED

    function bit is_seed(int half, int centre, int eta, int unsigned seed_threshold);
      int unsigned value;
      int left;
      value = tower(half, centre, eta);
      left = left_step(half);
      if (value < seed_threshold)
        return 0;
      for (int step = -1; step <= 1; step++) begin
        if (!(value > tower(half, centre + 1, eta + step)))
          return 0;
        if (!(value >= tower(half, centre - 1, eta + step)))
          return 0;
      end
      if (!(value > tower(half, centre, eta + left)))
        return 0;
      if (!(value >= tower(half, centre, eta - left)))
        return 0;
      return 1;
    endfunction

    // CLUSTER, MERGE AND ISOLATION

    function int unsigned box_sum(int half, int row, int eta);
      int unsigned sum;
      sum = 0;
      for (int dr = -1; dr <= 1; dr++)
        for (int de = -1; de <= 1; de++)
          sum += tower(half, row + dr, eta + de);
      return sum;
    endfunction

    // The union of the seed's 3 x 3 and the secondary's 3 x 3, each tower once
    function int unsigned union_sum(int half, int centre, int eta, int phi_step, int eta_step);
      int unsigned sum;
      sum = 0;
      for (int dr = -3; dr <= 3; dr++)
        for (int de = -3; de <= 3; de++)
          if (in_box(dr, de, 0, 0) || in_box(dr, de, phi_step, eta_step))
            sum += tower(half, centre + dr, eta + de);
      return sum;
    endfunction

    function int unsigned square_sum(int half, int centre, int eta);
      int unsigned sum;
      sum = 0;
      for (int dr = -3; dr <= 3; dr++)
        for (int de = -3; de <= 3; de++)
          sum += tower(half, centre + dr, eta + de);
      return sum;
    endfunction

    function tau_candidate_t build_candidate(int half, int centre, int eta, int unsigned merge_threshold);
      tau_candidate_t candidate;
      int unsigned best_sum;
      int best_order;
      int phi_step;
      int left_steps;

      candidate = '{default: 0};
      candidate.half = half;
      candidate.eta = eta;
      candidate.phi = wrap_row(centre);
      candidate.em = em[half][wrap_row(centre)][eta - ETA_LOW];
      candidate.single_et = box_sum(half, centre, eta);

      best_sum = 0;
      best_order = 0;
      for (int order = 0; order < 8; order++) begin
        int unsigned sum;
        secondary_offset(order, phi_step, left_steps);
        sum = box_sum(half, centre + phi_step, eta + left_steps * left_step(half));
        if (order == 0 || sum > best_sum) begin
          best_sum = sum;
          best_order = order;
        end
      end
      secondary_offset(best_order, phi_step, left_steps);
      candidate.secondary = best_order;
      candidate.merged_et = union_sum(half, centre, eta, phi_step, left_steps * left_step(half));
      candidate.merged = (best_sum >= merge_threshold);

      candidate.raw = candidate.merged ? candidate.merged_et : candidate.single_et;
      candidate.isolation = square_sum(half, centre, eta) - candidate.raw;
      candidate.lut_address = 8 * candidate.eta + energy_bin(candidate.raw);
      return candidate;
    endfunction

    // WINDOWS AND COMPACTION

    function void find_candidates(input row_word_t words [WORDS],
                                  input int unsigned seed_threshold,
                                  input int unsigned merge_threshold,
                                  input int unsigned lanes,
                                  output tau_candidate_t candidates [$],
                                  output int unsigned overflow_count);
      unpack(words);
      candidates.delete();
      overflow_count = 0;

      for (int newest = 6; newest <= 77; newest++) begin
        for (int half = 0; half < 2; half++) begin
          int centre;
          int seeds [$];
          centre = newest - 3;
          for (int eta = 0; eta < ETAS; eta++)
            if (is_seed(half, centre, eta, seed_threshold))
              seeds.push_back(eta);
          if (seeds.size() > lanes)
            overflow_count += seeds.size() - lanes;
          for (int lane = 0; lane < seeds.size() && lane < lanes; lane++) begin
            tau_candidate_t candidate;
            candidate = build_candidate(half, centre, seeds[lane], merge_threshold);
            candidate.window = 2 * (newest - 6) + half;
            candidate.lane = lane;
            candidate.overflow = (seeds.size() > lanes);
            candidates.push_back(candidate);
          end
        end
      end
    endfunction

    // CALIBRATION

    function void calibrate(ref tau_candidate_t candidate, input lut_entry_t entry);
      logic [31:0] fields;
      longint gain;
      longint offset;
      longint threshold;
      longint value;

      fields = candidate.merged ? entry[63:32] : entry[31:0];
      gain = fields[11:0];
      offset = longint'($signed(fields[21:12]));
      threshold = fields[31:22];

      value = ((longint'(candidate.raw) * gain) >>> 8) + offset;
      if (value < 0)
        value = 0;
      if (value > 4095)
        value = 4095;
      candidate.calibrated = int'(value);
      candidate.isolated = (longint'(candidate.isolation) * 256 <= threshold * longint'(candidate.raw));
    endfunction

    // SORTER AND OUTPUT

    function logic [31:0] tau_word(tau_candidate_t candidate);
      logic [31:0] word;
      word = '0;
      word[31:20] = 12'(candidate.calibrated);
      word[19:13] = 7'(candidate.phi);
      word[12:8] = 5'(candidate.eta);
      word[7] = candidate.half[0];
      word[6] = candidate.isolated;
      word[5] = candidate.merged;
      word[4:2] = 3'(candidate.em);
      word[1] = candidate.overflow;
      word[0] = 1'b1;
      return word;
    endfunction

    // Candidates arrive in window and lane order, so a stable sort keeps ties with the earlier one.
    function event_result_t run_event(input row_word_t words [WORDS],
                                      input int unsigned seed_threshold,
                                      input int unsigned merge_threshold,
                                      input int unsigned lanes,
                                      input lut_entry_t lut [LUT_ENTRIES],
                                      output tau_candidate_t candidates [$]);
      event_result_t result;
      tau_candidate_t ranked [$];

      find_candidates(words, seed_threshold, merge_threshold, lanes, candidates, result.overflow_count);
      foreach (candidates[index])
        calibrate(candidates[index], lut[candidates[index].lut_address]);

      foreach (candidates[index]) begin
        int position;
        position = ranked.size();
        while (position > 0 && ranked[position - 1].calibrated < candidates[index].calibrated)
          position--;
        ranked.insert(position, candidates[index]);
      end

      result.first_word = '0;
      result.second_word = '0;
      for (int rank = 0; rank < TAUS && rank < ranked.size(); rank++) begin
        if (rank < 4)
          result.first_word[32 * rank +: 32] = tau_word(ranked[rank]);
        else
          result.second_word[32 * (rank - 4) +: 32] = tau_word(ranked[rank]);
      end
      return result;
    endfunction
  endclass

  // FRAMING ERROR COUNT AND ID

  localparam int unsigned REVISION = 2;   // ID bits [15:8]

  function automatic logic [31:0] id_value(int unsigned lanes);
    return {16'h7a01, 8'(REVISION), 8'(lanes)};
  endfunction

  // A run of consecutive stray words adds one to the framing error count, at its first word.
  // Every cycle that the core samples goes through sample(), so an idle cycle or an event word
  // ends a run, and a core reset ends it through reset().
  class stray_run_model;
    bit previous_stray;

    function new();
      previous_stray = 0;
    endfunction

    function void reset();
      previous_stray = 0;
    endfunction

    function int unsigned sample(bit stray);
      int unsigned added;
      added = (stray && !previous_stray) ? 1 : 0;
      previous_stray = stray;
      return added;
    endfunction
  endclass

endpackage
