// Event processor reference model
package event_processor_model_pkg;

  localparam int LANES = 16;
  localparam int BANKS = 8;
  localparam int BINS = 8192;
  localparam int STATUS_WORDS = 7;
  localparam int HISTORY = 4096;
  localparam longint MAX_INDEX = (64'd1 << 20) - 1;
  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;
  localparam int ID_VALUE = 32'h4550_0001;
  localparam int PEAK_HEAD = 16;
  localparam int PEAK_CAPACITY = 1024;

  // counter numbers, shared by the registers and the status packet
  localparam int COUNT_OVERFLOW = 0;
  localparam int COUNT_DROPPED = 8;
  localparam int COUNT_PEAK_DROPS = 9;
  localparam int COUNT_SKIPPED = 10;
  localparam int COUNT_OUT_DROPS = 11;
  localparam int COUNTERS = 12;

  // extraction kinds
  localparam int EXT_PEAK = 0;
  localparam int EXT_SPECTRUM = 1;
  localparam int EXT_SKIPPED = 2;

  // accumulation states
  localparam int ACC_IDLE = 0;
  localparam int ACC_RUNNING = 1;
  localparam int ACC_ENDED = 2;

  // response status codes
  localparam int STATUS_DONE = 0;
  localparam int STATUS_UNKNOWN = 1;
  localparam int STATUS_OPCODE = 2;
  localparam int STATUS_RANGE = 3;
  localparam int STATUS_READ_ONLY = 4;
  localparam int STATUS_ABANDONED = 5;

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sat32(longint value);
    if (value > 64'sd2147483647)
      return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648)
      return 32'h8000_0000;
    return int'(value);
  endfunction

  function automatic longint unsigned count_add(longint unsigned count, longint unsigned amount);
    if (count + amount > COUNT_MAX)
      return COUNT_MAX;
    return count + amount;
  endfunction

  // Low-gain scaling, rounded to nearest with ties away from zero
  function automatic int scale_low_gain(int low, int gain);
    longint product;
    product = longint'(low) * longint'(gain);
    if (product >= 0)
      return int'((product + 128) >>> 8);
    return -int'((-product + 128) >>> 8);
  endfunction

  function automatic int fraction_of(int left, int centre, int right);
    longint numerator;
    longint denominator;
    numerator = 128 * (longint'(right) - longint'(left));
    denominator = 2 * longint'(centre) - longint'(left) - longint'(right);
    return int'(numerator / denominator);
  endfunction

  function automatic int bank_of(int bin);
    return (bin & 7) ^ ((bin >> 3) & 7) ^ ((bin >> 6) & 7) ^ ((bin >> 9) & 7);
  endfunction

  // settings registers
  typedef struct {
    bit spectrum;
    int width_log2;
    int extractions;
    int delay;
    int gain;
    int prewindow;
    int threshold;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    spectrum: 0,
    width_log2: 0,
    extractions: 1,
    delay: 0,
    gain: 256,
    prewindow: 6,
    threshold: 32767
  };

  class extraction;
    int number;
    longint first_word;
    int delay;
    int gain;
    int prewindow;
    int threshold;
    int baseline;
    int kind;
    int width_log2;
    bit last_of_accumulation;
    bit closed;
  endclass

  class bin_event;
    int bin;
    int area;
  endclass

  class spectrum_packet;
    int number;
    int extractions;
    int totals[BINS];
    longint unsigned status[STATUS_WORDS];
    bit captured;
  endclass

  class event_processor_model;

    // implementation figures, set by the bench
    int slots = 8;
    int queue_depth = 8;
    bit retire_before_insert = 1;
    int clear_words = 1040;

    // pending and active settings
    settings_t pending;
    settings_t active;
    bit settings_written;

    // counters
    longint unsigned register_count[COUNTERS];
    longint unsigned packet_count[COUNTERS];

    // sample stream since the last core reset
    longint words;
    int hg[HISTORY];
    int lg[HISTORY];
    int stitched[HISTORY];
    int corrected[HISTORY];
    extraction owner[HISTORY / LANES];
    extraction current;
    int extraction_number;

    // accumulation
    int acc_state;
    int acc_width_log2;
    int acc_target;
    int acc_count;
    int spectrum_number;
    longint end_word;
    bit end_pending;
    int end_backlog;
    int totals[BINS];
    bin_event queue[BANKS][$];

    // peak-list buffer head
    int peak_head;
    bit peak_head_exact = 1;
    bit peak_capacity_reached;
    longint unsigned peaks_refused[$];
    longint peaks_refused_word[$];

    // Buffer fill, for bursts into a held output. The bench sets the outlet
    // to the words that can have left the buffer: those past it towards the
    // host plus those the host has taken.
    bit peak_fill_exact;
    longint peak_accepted;
    longint peak_outlet;

    // outputs
    longint unsigned peaks[$];
    spectrum_packet packets[$];

    // figures
    longint apexes_found;
    longint apexes_coadded;
    longint samples_coadded;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      pending = RESET_SETTINGS;
      active = RESET_SETTINGS;
      settings_written = 0;
      foreach (register_count[k])
        register_count[k] = 0;
      foreach (packet_count[k])
        packet_count[k] = 0;
      words = 0;
      foreach (hg[k]) begin
        hg[k] = 0;
        lg[k] = 0;
        stitched[k] = 0;
        corrected[k] = 0;
      end
      foreach (owner[k])
        owner[k] = null;
      current = null;
      extraction_number = 0;
      acc_state = ACC_IDLE;
      acc_count = 0;
      acc_target = 1;
      acc_width_log2 = 0;
      spectrum_number = 0;
      end_pending = 0;
      foreach (totals[k])
        totals[k] = 0;
      foreach (queue[k])
        queue[k].delete();
      peak_head = 0;
      peaks.delete();
      peaks_refused.delete();
      peaks_refused_word.delete();
      peak_fill_exact = 0;
      peak_accepted = 0;
      peak_outlet = 0;
      packets.delete();
    endfunction

    // Copy the model and its extractions
    function event_processor_model copy();
      event_processor_model twin;
      extraction copies[extraction];
      twin = new this;
      foreach (owner[k])
        twin.owner[k] = copy_extraction(owner[k], copies);
      twin.current = copy_extraction(current, copies);
      foreach (packets[k])
        twin.packets[k] = new packets[k];
      return twin;
    endfunction

    function extraction copy_extraction(extraction item, ref extraction copies[extraction]);
      extraction twin;
      if (item == null)
        return null;
      if (!copies.exists(item)) begin
        twin = new item;
        copies[item] = twin;
      end
      return copies[item];
    endfunction

    function void commit();
      active = pending;
      settings_written = 0;
    endfunction

    function void count_event(int counter, longint unsigned amount);
      register_count[counter] = count_add(register_count[counter], amount);
      packet_count[counter] = count_add(packet_count[counter], amount);
    endfunction

    // Register access

    function bit clearing();
      return words < clear_words;
    endfunction

    function longint unsigned state_value();
      longint unsigned value;
      value = 0;
      value[0] = acc_state == ACC_RUNNING;
      value[1] = acc_state == ACC_ENDED;
      value[2] = clearing();
      value[3] = settings_written;
      if (acc_state != ACC_IDLE)
        value[31:16] = acc_count[15:0];
      return value;
    endfunction

    function longint unsigned register_value(int address);
      case (address)
        'h00: return ID_VALUE;
        'h01: return {pending.width_log2[2:0], 3'b000, pending.spectrum};
        'h02: return pending.extractions;
        'h03: return pending.delay;
        'h04: return pending.gain;
        'h05: return pending.prewindow;
        'h06: return pending.threshold[15:0];
        'h07: return state_value();
        default: begin
          if (address >= 'h10 && address <= 'h1B)
            return register_count[address - 'h10];
          return 0;
        end
      endcase
    endfunction

    function bit known_address(int address);
      return address <= 'h08 || (address >= 'h10 && address <= 'h1B);
    endfunction

    function void write(int address, longint unsigned value, output int status, output longint unsigned data);
      status = STATUS_DONE;
      if (!known_address(address))
        status = STATUS_UNKNOWN;
      else if (address == 'h00 || address == 'h07 || address >= 'h10)
        status = STATUS_READ_ONLY;
      else begin
        case (address)
          'h01: begin
            if (value[6:4] > 4)
              status = STATUS_RANGE;
            else begin
              pending.spectrum = value[0];
              pending.width_log2 = value[6:4];
            end
          end
          'h02: begin
            if (value[15:0] == 0)
              status = STATUS_RANGE;
            else
              pending.extractions = value[15:0];
          end
          'h03: pending.delay = value[4:0];
          'h04: pending.gain = value[11:0];
          'h05: begin
            if (value[3:0] < 6 || value[3:0] > 10)
              status = STATUS_RANGE;
            else
              pending.prewindow = value[3:0];
          end
          'h06: pending.threshold = int'(signed'(value[15:0]));
          'h08: begin
            if (value[0])
              commit();
          end
          default: ;
        endcase
        if (status == STATUS_DONE && address != 'h08)
          settings_written = 1;
      end
      data = (status == STATUS_UNKNOWN) ? 0 : register_value(address);
    endfunction

    function void read(int address, output int status, output longint unsigned data);
      status = known_address(address) ? STATUS_DONE : STATUS_UNKNOWN;
      data = register_value(address);
      if (address >= 'h10 && address <= 'h1B)
        register_count[address - 'h10] = 0;
    endfunction

    // Sample stream

    function int sample_index(longint n);
      return int'(n % HISTORY);
    endfunction

    function extraction owner_of(longint n);
      if (n < 0)
        return null;
      return owner[int'((n / LANES) % (HISTORY / LANES))];
    endfunction

    function int hg_at(longint n);
      if (n < 0)
        return 0;
      return hg[sample_index(n)];
    endfunction

    function int lg_at(longint n);
      if (n < 0)
        return 0;
      return lg[sample_index(n)];
    endfunction

    function int stitched_at(longint n);
      if (n < 0)
        return 0;
      return stitched[sample_index(n)];
    endfunction

    function int corrected_at(longint n);
      if (n < 0)
        return 0;
      return corrected[sample_index(n)];
    endfunction

    function void stitch_word(longint word);
      extraction settings;
      int use_delay;
      int use_gain;
      bit full_scale;
      longint n;
      settings = owner[int'(word % (HISTORY / LANES))];
      use_delay = settings == null ? 0 : settings.delay;
      use_gain = settings == null ? 256 : settings.gain;
      for (int k = 0; k < LANES; k++) begin
        n = word * LANES + k;
        full_scale = 0;
        for (longint m = n - 2; m <= n + 2; m++)
          if (m >= 0 && (hg_at(m) == 2047 || hg_at(m) == -2048))
            full_scale = 1;
        if (full_scale)
          stitched[sample_index(n)] = sat16(scale_low_gain(lg_at(n - use_delay), use_gain));
        else
          stitched[sample_index(n)] = hg_at(n);
      end
    endfunction

    function void correct_word(longint word);
      extraction settings;
      longint n;
      settings = owner[int'(word % (HISTORY / LANES))];
      for (int k = 0; k < LANES; k++) begin
        n = word * LANES + k;
        corrected[sample_index(n)] = sat16(longint'(stitched_at(n)) - (settings == null ? 0 : settings.baseline));
      end
    endfunction

    function int baseline_before(longint word, int log2_length);
      longint sum;
      longint length;
      length = longint'(1) << log2_length;
      sum = 0;
      for (longint n = word * LANES - length; n < word * LANES; n++)
        sum += stitched_at(n);
      return int'(sum / length);
    endfunction

    // Close the running accumulation and queue its spectrum
    function void finish_accumulation();
      spectrum_packet packet;
      bin_event item;
      end_backlog = 0;
      foreach (queue[b])
        if (queue[b].size() > end_backlog)
          end_backlog = queue[b].size();
      foreach (queue[b])
        while (queue[b].size() > 0) begin
          item = queue[b].pop_front();
          retire(item);
        end
      packet = new();
      packet.number = spectrum_number;
      packet.extractions = acc_target;
      foreach (totals[k]) begin
        packet.totals[k] = totals[k];
        totals[k] = 0;
      end
      packets.push_back(packet);
      spectrum_number++;
      acc_state = ACC_ENDED;
      end_pending = 0;
    endfunction

    function void close_extraction(extraction item, longint next_word);
      longint length;
      if (item == null || item.closed)
        return;
      item.closed = 1;
      if (item.kind != EXT_SPECTRUM)
        return;
      length = (next_word - item.first_word) * LANES;
      if (length > (longint'(BINS) << item.width_log2))
        length = longint'(BINS) << item.width_log2;
      samples_coadded += length;
    endfunction

    function void start_extraction(longint word);
      extraction item;
      item = new();
      item.number = extraction_number & 16'hFFFF;
      extraction_number++;
      item.first_word = word;
      item.delay = active.delay;
      item.gain = active.gain;
      item.prewindow = active.prewindow;
      item.threshold = active.threshold;
      item.baseline = baseline_before(word, active.prewindow);
      item.width_log2 = active.width_log2;
      close_extraction(current, word);

      // decide what the extraction feeds
      if (acc_state == ACC_RUNNING && acc_count >= acc_target) begin
        acc_state = ACC_ENDED;
        end_pending = 1;
        end_word = word;
      end
      if (acc_state == ACC_RUNNING)
        item.kind = EXT_SPECTRUM;
      else if (acc_state == ACC_ENDED)
        item.kind = EXT_SKIPPED;
      else if (!active.spectrum)
        item.kind = EXT_PEAK;
      else if (clearing())
        item.kind = EXT_SKIPPED;
      else begin
        acc_state = ACC_RUNNING;
        acc_target = active.extractions;
        acc_width_log2 = active.width_log2;
        acc_count = 0;
        item.kind = EXT_SPECTRUM;
      end
      if (item.kind == EXT_SPECTRUM) begin
        item.width_log2 = acc_width_log2;
        acc_count++;
        item.last_of_accumulation = acc_count >= acc_target;
      end
      if (item.kind == EXT_SKIPPED)
        count_event(COUNT_SKIPPED, 1);
      current = item;
    endfunction

    function void retire(bin_event item);
      totals[item.bin] = sat32(longint'(totals[item.bin]) + item.area);
      apexes_coadded++;
    endfunction

    function void retire_cycle();
      bin_event item;
      foreach (queue[b])
        if (queue[b].size() > 0) begin
          item = queue[b].pop_front();
          retire(item);
        end
    endfunction

    function void insert(bin_event item);
      int bank;
      bank = bank_of(item.bin);
      if (queue[bank].size() >= queue_depth)
        count_event(COUNT_OVERFLOW + bank, 1);
      else
        queue[bank].push_back(item);
    endfunction

    // Find the apexes of one word and pass them to the peak list or the banks
    function void detect_word(longint word);
      extraction item;
      longint n;
      longint index;
      longint position;
      int left;
      int centre;
      int right;
      int area;
      int fraction;
      int bin;
      int taken;
      bin_event event_item;
      bin_event inserts[$];
      longint unsigned arriving[$];
      if (end_pending && word == end_word)
        finish_accumulation();
      item = owner[int'(word % (HISTORY / LANES))];
      taken = 0;
      for (int k = 0; k < LANES; k++) begin
        n = word * LANES + k;
        left = corrected_at(n - 1);
        centre = corrected_at(n);
        right = corrected_at(n + 1);
        if (item == null)
          continue;
        if (!(centre > item.threshold && centre > left && centre > right))
          continue;
        index = n - item.first_word * LANES;
        if (item.kind == EXT_SKIPPED || index > MAX_INDEX)
          continue;
        apexes_found++;
        taken++;
        if (taken > slots) begin
          count_event(COUNT_DROPPED, 1);
          continue;
        end
        area = 0;
        for (longint m = n - 3; m <= n + 3; m++)
          area += corrected_at(m);
        fraction = fraction_of(left, centre, right);
        position = 256 * index + fraction;
        if (item.kind == EXT_PEAK) begin
          if (position < 0)
            position = 0;
          arriving.push_back({position[27:0], area[19:0], item.number[15:0]});
        end
        else if (position >= 0 && (position >> (8 + item.width_log2)) < BINS && acc_state != ACC_IDLE) begin
          bin = int'(position >> (8 + item.width_log2));
          event_item = new();
          event_item.bin = bin;
          event_item.area = area;
          inserts.push_back(event_item);
        end
      end

      head_word(arriving, word);

      // one retire a bank, and this word's inserts in slot order
      if (retire_before_insert)
        retire_cycle();
      foreach (inserts[k])
        insert(inserts[k]);
      if (!retire_before_insert)
        retire_cycle();

      // End the running extraction by its sample count. An extraction that
      // ended an earlier accumulation this way still owns the two words
      // before the next marker, and one that was closed already belongs to
      // an earlier accumulation.
      if (item != null && item == current && item.kind == EXT_SPECTRUM && item.last_of_accumulation && acc_state == ACC_RUNNING) begin
        if (!item.closed && (word + 1 - item.first_word) * LANES > (longint'(BINS) << item.width_log2) + 3) begin
          close_extraction(item, item.first_word + ((longint'(BINS) << item.width_log2) / LANES) + 1);
          finish_accumulation();
        end
      end
    endfunction

    // Pass one word's peaks to the buffer head
    function void head_word(longint unsigned arriving[$], longint word);
      int leaving;
      int room;
      int accepted;
      leaving = peak_head < 2 ? peak_head : 2;
      room = PEAK_HEAD - peak_head + leaving;
      if (peak_fill_exact && PEAK_CAPACITY - buffer_fill() < room)
        room = int'(PEAK_CAPACITY - buffer_fill());
      accepted = 0;
      foreach (arriving[k]) begin
        if (k < room) begin
          if (peak_head_exact && !peak_fill_exact && peaks.size() >= PEAK_CAPACITY)
            peak_capacity_reached = 1;
          peaks.push_back(arriving[k]);
          accepted++;
        end
        else if (peak_head_exact) begin
          count_event(COUNT_PEAK_DROPS, 1);
          peaks_refused.push_back(arriving[k]);
          peaks_refused_word.push_back(word);
        end
        else
          peaks.push_back(arriving[k]);
      end
      peak_head = peak_head + accepted - leaving;
      peak_accepted += accepted;
    endfunction

    // Words in the peak-list buffer at the start of a cycle
    function longint buffer_fill();
      return peak_accepted > peak_outlet ? peak_accepted - peak_outlet : 0;
    endfunction

    // One word entering the block
    function void push_word(int hg_word[LANES], int lg_word[LANES], bit marker);
      longint n;
      for (int k = 0; k < LANES; k++) begin
        n = words * LANES + k;
        hg[sample_index(n)] = hg_word[k];
        lg[sample_index(n)] = lg_word[k];
      end
      if (words >= 1)
        stitch_word(words - 1);
      if (marker)
        start_extraction(words);
      owner[int'(words % (HISTORY / LANES))] = current;
      if (words >= 1)
        correct_word(words - 1);
      if (words >= 2)
        detect_word(words - 2);
      words++;
    endfunction

    // Bench notifications

    function void capture_status(spectrum_packet packet);
      if (packet.captured)
        return;
      packet.status[0] = {packet.number[31:0], packet.extractions[15:0], 16'h0000};
      for (int k = 0; k < 4; k++)
        packet.status[1 + k] = {packet_count[2 * k + 1][31:0], packet_count[2 * k][31:0]};
      packet.status[5] = {packet_count[COUNT_PEAK_DROPS][31:0], packet_count[COUNT_DROPPED][31:0]};
      packet.status[6] = {packet_count[COUNT_OUT_DROPS][31:0], packet_count[COUNT_SKIPPED][31:0]};
      foreach (packet_count[k])
        packet_count[k] = 0;
      packet.captured = 1;
    endfunction

    function void readout_done();
      if (acc_state == ACC_ENDED && !end_pending)
        acc_state = ACC_IDLE;
    endfunction

    // Take back the drops of words that were taken after all
    function void peaks_taken_late(int amount);
      register_count[COUNT_PEAK_DROPS] -= amount;
      packet_count[COUNT_PEAK_DROPS] -= amount;
    endfunction

    function void peaks_dropped(longint unsigned amount);
      count_event(COUNT_PEAK_DROPS, amount);
    endfunction

  endclass

endpackage
