// Sample stimulus for the event processor bench
package event_processor_stimulus_pkg;

  import event_processor_model_pkg::LANES;

  // apex placement
  localparam int PLACE_NONE = 0;
  localparam int PLACE_WORKLOAD = 1;
  localparam int PLACE_GAPS = 2;
  localparam int PLACE_PATTERN = 3;
  localparam int PLACE_SPACING = 4;
  localparam int PLACE_DENSE = 5;
  localparam int PLACE_BANK = 6;

  // xorshift64, so that every simulator gives the same stream
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction
  endclass

  // One placement setting, applied from a given sample on
  class placement;
    int kind = PLACE_NONE;
    longint origin;
    int gap_min = 2;
    int gap_max = 14;
    int offsets[$];
    int period = 64;
    int spacing_numerator = 64;
    int spacing_denominator = 7;
    int dense_parity;
    int bank_target;
    longint bin_origin;
    int width_log2;
    int height_min = 800;
    int height_max = 1900;
    bit symmetric;
    int length = 0;
  endclass

  class sample_source;
    bench_random random;
    placement place;
    longint word;
    longint planned;
    longint last_apex;
    longint pattern_step;
    int apex_height[longint];
    int hg_override[longint];
    int lg_override[longint];
    int background = 0;
    int noise = 8;
    int clip_per_mille = 0;

    function new(longint unsigned seed);
      random = new(seed);
      place = new();
      reset();
    endfunction

    function void reset();
      word = 0;
      planned = 0;
      last_apex = -8;
      pattern_step = 0;
      apex_height.delete();
      hg_override.delete();
      lg_override.delete();
    endfunction

    // Switch placement from the next unplanned sample
    function void set_placement(placement next_place);
      place = next_place;
      pattern_step = 0;
      if (place.origin < planned)
        place.origin = planned;
    endfunction

    function int height();
      return random.range(place.height_min, place.height_max);
    endfunction

    function void add_apex(longint n);
      if (n < planned || n <= last_apex + 1)
        return;
      apex_height[n] = height();
      last_apex = n;
    endfunction

    function int bank_of(longint bin);
      return int'((bin & 7) ^ ((bin >> 3) & 7) ^ ((bin >> 6) & 7) ^ ((bin >> 9) & 7));
    endfunction

    // Choose apex positions up to sample limit
    function void plan(longint limit);
      longint n;
      int first;
      int second;
      while (planned < limit) begin
        if (place.length > 0 && planned >= place.origin + place.length)
          place.kind = PLACE_NONE;
        case (place.kind)
          PLACE_WORKLOAD: begin
            if (planned % LANES != 0) begin
              planned++;
              continue;
            end
            first = random.range(1, LANES - 1);
            do
              second = random.range(1, LANES - 1);
            while (second >= first - 1 && second <= first + 1);
            add_apex(planned + (first < second ? first : second));
            add_apex(planned + (first < second ? second : first));
            planned += LANES;
          end
          PLACE_GAPS: begin
            if (planned < place.origin) begin
              planned++;
              continue;
            end
            n = last_apex + random.range(place.gap_min, place.gap_max);
            if (n < planned)
              n = planned + random.range(0, place.gap_max);
            add_apex(n);
            planned = n + 1;
          end
          PLACE_PATTERN: begin
            n = place.origin + (pattern_step / place.offsets.size()) * place.period + place.offsets[pattern_step % place.offsets.size()];
            pattern_step++;
            add_apex(n);
            planned = n + 1;
          end
          PLACE_SPACING: begin
            n = place.origin + (pattern_step * place.spacing_numerator) / place.spacing_denominator;
            pattern_step++;
            add_apex(n);
            planned = n + 1;
          end
          PLACE_DENSE: begin
            n = planned;
            if (n >= place.origin && n % 2 == place.dense_parity)
              add_apex(n);
            planned = n + 1;
          end
          PLACE_BANK: begin
            n = planned;
            if (n >= place.origin && bank_of((n - place.bin_origin) >> place.width_log2) == place.bank_target && ((n - place.bin_origin) % (1 << place.width_log2)) == 0)
              add_apex(n);
            planned = n + 1;
          end
          default:
            planned = limit;
        endcase
      end
    endfunction

    function bit is_apex(longint n);
      return apex_height.exists(n);
    endfunction

    function int shoulder(longint n);
      int limit;
      int low;
      limit = 1 << 30;
      if (is_apex(n - 1) && apex_height[n - 1] < limit)
        limit = apex_height[n - 1];
      if (is_apex(n + 1) && apex_height[n + 1] < limit)
        limit = apex_height[n + 1];
      if (place.symmetric)
        return limit / 2;
      low = limit > 0 ? limit / 8 : background;
      if (low > limit - 1)
        low = limit - 1;
      return random.range(low, limit - 1);
    endfunction

    // Next word for the block, and advance
    function void next_word(output int hg[LANES], output int lg[LANES]);
      longint n;
      int value;
      plan(word * LANES + 2 * LANES);
      for (int k = 0; k < LANES; k++) begin
        n = word * LANES + k;
        if (is_apex(n))
          value = apex_height[n];
        else if (is_apex(n - 1) || is_apex(n + 1))
          value = shoulder(n);
        else
          value = background + random.range(-noise, noise);
        if (value > 2046)
          value = 2046;
        if (value < -2047)
          value = -2047;
        hg[k] = value;
        lg[k] = random.range(-2048, 2047);
        if (clip_per_mille > 0 && random.range(0, 999) < clip_per_mille)
          hg[k] = random.range(0, 1) ? 2047 : -2048;
        if (hg_override.exists(n)) begin
          hg[k] = hg_override[n];
          hg_override.delete(n);
        end
        if (lg_override.exists(n)) begin
          lg[k] = lg_override[n];
          lg_override.delete(n);
        end
        if (apex_height.exists(n - 64))
          apex_height.delete(n - 64);
      end
      word++;
    endfunction

  endclass

endpackage
