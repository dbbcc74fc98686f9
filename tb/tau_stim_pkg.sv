package tau_stim_pkg;

  import tau_model_pkg::*;

  // PSEUDO-RANDOM SOURCE

  // Stimulus uses its own xorshift generator, so a run draws the same events whatever
  // the simulator does with $urandom.
  class bench_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // EVENT CONTENT

  class tower_event;
    int unsigned et [2][ROWS][ETAS];
    int unsigned em [2][ROWS][ETAS];
    row_word_t   words [WORDS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int half = 0; half < 2; half++)
        for (int row = 0; row < ROWS; row++)
          for (int eta = 0; eta < ETAS; eta++) begin
            et[half][row][eta] = 0;
            em[half][row][eta] = 0;
          end
      foreach (words[index])
        words[index] = '0;
    endfunction

    function void set(int half, int row, int eta, int unsigned value, int unsigned fraction = 0);
      et[half][wrap_row(row)][eta] = value;
      em[half][wrap_row(row)][eta] = fraction;
    endfunction

    function int unsigned get(int half, int row, int eta);
      if (eta < 0 || eta >= ETAS)
        return 0;
      return et[half][wrap_row(row)][eta];
    endfunction

    // Sets a tower only where the grid is still empty
    function void fill(int half, int row, int eta, int unsigned value, int unsigned fraction = 0);
      if (eta >= 0 && eta < ETAS && get(half, row, eta) == 0)
        set(half, row, eta, value, fraction);
    endfunction

    function void add_noise(bench_random random, int unsigned percent, int unsigned max_et);
      for (int half = 0; half < 2; half++)
        for (int row = 0; row < ROWS; row++)
          for (int eta = 0; eta < ETAS; eta++)
            if (et[half][row][eta] == 0 && random.chance(percent)) begin
              int unsigned value;
              value = random.range(1, max_et);
              set(half, row, eta, value, random.below(8));
            end
    endfunction

    // A seed of the given peak with lower neighbours and a fainter outer ring
    function void add_cluster(bench_random random, int half, int row, int eta, int unsigned peak);
      set(half, row, eta, peak, random.below(8));
      for (int dr = -2; dr <= 2; dr++)
        for (int de = -2; de <= 2; de++) begin
          int unsigned limit;
          if (dr == 0 && de == 0)
            continue;
          limit = (dr >= -1 && dr <= 1 && de >= -1 && de <= 1) ? peak * 3 / 5 : peak / 4;
          if (limit > 0 && random.chance(70)) begin
            int unsigned value;
            value = random.range(0, limit);
            fill(half, row + dr, eta + de, value, random.below(8));
          end
        end
    endfunction

    // Eta -1 to -3 of one half are indices 0 to 2 of the other, so a shape can cross eta zero.
    function void set_global(int half, int row, int eta, int unsigned value);
      if (eta < 0)
        set(1 - half, row, -1 - eta, value);
      else if (eta < ETAS)
        set(half, row, eta, value);
    endfunction

    // A 7 x 7 block of 511 at the seed and five less for every ring out, so that the seed is
    // its only local maximum
    function void add_block(int half, int row, int eta);
      for (int dr = -3; dr <= 3; dr++)
        for (int de = -3; de <= 3; de++) begin
          int ring;
          ring = (dr < 0) ? -dr : dr;
          if (de > ring || -de > ring)
            ring = (de < 0) ? -de : de;
          set_global(half, row + dr, eta + de, 511 - 5 * ring);
        end
    endfunction

    // Arguments are drawn one at a time, because simulators order a call's arguments differently.
    function void add_random_cluster(bench_random random, int row_low, int row_high, int peak_low, int peak_high);
      int half;
      int row;
      int eta;
      int peak;
      half = random.below(2);
      row = random.range(row_low, row_high);
      eta = random.below(ETAS);
      peak = random.range(peak_low, peak_high);
      add_cluster(random, half, row, eta, peak);
    endfunction

    // Slots 0 to 3 carry the other half's eta indices 3 to 0 of the same row.
    function void pack();
      for (int row = 0; row < ROWS; row++)
        for (int half = 0; half < 2; half++) begin
          row_word_t word;
          word = '0;
          for (int eta = 0; eta < ETAS; eta++)
            word[12 * (eta + 4) +: 12] = {em[half][row][eta][2:0], et[half][row][eta][8:0]};
          for (int index = 0; index < 4; index++)
            word[12 * (3 - index) +: 12] = {em[1 - half][row][index][2:0], et[1 - half][row][index][8:0]};
          words[2 * row + half] = word;
        end
    endfunction

    // Overwrites one slot of the packed words, for copies that disagree with the other half
    function void set_slot(int half, int row, int slot, int unsigned value, int unsigned fraction = 0);
      words[2 * wrap_row(row) + half][12 * slot +: 12] = {fraction[2:0], value[8:0]};
    endfunction
  endclass

  // LUT CONTENTS

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  // One half of an entry: mostly moderate gains and offsets, with a share of extremes
  // that saturate, clamp or make the isolation test one-sided.
  function automatic logic [31:0] lut_half(int unsigned address, int unsigned version, int unsigned part);
    int unsigned hash;
    logic [11:0] gain;
    logic [9:0] offset;
    logic [9:0] threshold;

    hash = mix({version[7:0], part[7:0], address[15:0]} ^ 32'h5bd1_e995);
    case (hash[3:0])
      4'd0: gain = 12'hfff;
      4'd1: gain = 12'h000;
      default: gain = 12'd160 + 12'(hash[12:4] % 300);
    endcase
    case (hash[16:13])
      4'd0: offset = 10'h200;
      4'd1: offset = 10'h1ff;
      default: offset = 10'(int'(hash[22:17] % 41) - 20);
    endcase
    case (hash[26:23])
      4'd0: threshold = 10'd0;
      4'd1: threshold = 10'h3ff;
      default: threshold = 10'd16 + 10'(hash[31:27] * 7);
    endcase
    return {threshold, offset, gain};
  endfunction

  function automatic lut_entry_t lut_value(int unsigned address, int unsigned version);
    return {lut_half(address, version, 1), lut_half(address, version, 0)};
  endfunction

endpackage
