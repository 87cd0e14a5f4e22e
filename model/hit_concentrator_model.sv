// Hit concentrator reference model

package hit_concentrator_model;

  localparam int LINKS = 8;
  localparam int COUNTERS = 10;
  localparam int MAX_CHANNELS = 128;

  localparam int COUNT_STORED = 0;
  localparam int COUNT_PARITY = 1;
  localparam int COUNT_CHANNEL = 2;
  localparam int COUNT_MASKED = 3;
  localparam int COUNT_EARLY = 4;
  localparam int COUNT_LATE = 5;
  localparam int COUNT_DUPLICATE = 6;
  localparam int COUNT_OVERFLOW = 7;
  localparam int COUNT_BUDGET = 8;
  localparam int COUNT_CLOSED = 9;

  // Exp-side latencies in exp_clk cycles, with the margin kept around each
  localparam int EXP_RELEASE_CYCLES = 2;
  localparam int PHASE_MARGIN = 1;
  localparam int CORE_SEEN_RELEASE_CYCLES = 3;
  localparam int CORE_SEEN_MARGIN = 4;
  localparam int FLUSH_CYCLES = 10;

  // A hit sampled this many cycles before a write's address phase sees the old value
  localparam int HIT_OLD_BEFORE = 2;

  // The close of a window falls this many exp_clk cycles after tick 0 of the window two later
  localparam int CLOSE_EARLIEST = 12;
  localparam int CLOSE_LATEST = 14;
  localparam int BUDGET_UPDATE_CYCLES = 100;

  // A counter read or clear this close behind a hit's sample may or may not see it
  localparam int COUNT_SETTLE_CYCLES = 16;
  localparam int RECENT_COUNTS = 64;

  localparam logic [31:0] ID_VALUE = 32'h484D4301;

  // CRC-32 over one word, least significant byte first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      value = value ^ {24'd0, word[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (value[0])
          value = (value >> 1) ^ 32'hEDB88320;
        else
          value = value >> 1;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_frame(input logic [31:0] words[$], input int count);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int index = 0; index < count; index++)
      value = crc32_word(value, words[index]);
    return ~value;
  endfunction

  function automatic logic [31:0] hit_word(input int link, input int channel, input logic [15:0] corrected);
    return {6'd0, link[2:0], channel[6:0], corrected};
  endfunction

  // Address decode
  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_CONFIG,
    REG_SLOTS,
    REG_CLASS,
    REG_OFFSET,
    REG_MASK,
    REG_T0,
    REG_COUNT
  } register_kind_e;

  typedef struct {
    register_kind_e kind;
    int link;
    int index;
  } register_address_t;

  function automatic register_address_t decode_address(input logic [11:0] address, input int channels);
    register_address_t result;
    int mask_words;
    int t0_words;
    int byte_address;
    result.kind = REG_NONE;
    result.link = 0;
    result.index = 0;
    mask_words = (channels + 31) / 32;
    t0_words = channels / 4;
    byte_address = int'(address);
    if (address[1:0] != 2'b00)
      return result;
    if (address == 12'h000)
      result.kind = REG_ID;
    else if (address == 12'h004)
      result.kind = REG_CONFIG;
    else if (address == 12'h008)
      result.kind = REG_SLOTS;
    else if (address == 12'h00C)
      result.kind = REG_CLASS;
    else if (address >= 12'h020 && address < 12'h040) begin
      result.kind = REG_OFFSET;
      result.link = (byte_address - 'h020) / 4;
    end else if (address >= 12'h040 && address < 12'h0C0) begin
      result.link = (byte_address - 'h040) / 16;
      result.index = ((byte_address - 'h040) % 16) / 4;
      if (result.index < mask_words)
        result.kind = REG_MASK;
    end else if (address >= 12'h400 && address < 12'h800) begin
      result.link = (byte_address - 'h400) / 128;
      result.index = ((byte_address - 'h400) % 128) / 4;
      if (result.index < t0_words)
        result.kind = REG_T0;
    end else if (address >= 12'h800 && address < 12'hA00) begin
      result.link = (byte_address - 'h800) / 64;
      result.index = ((byte_address - 'h800) % 64) / 4;
      if (result.index < COUNTERS)
        result.kind = REG_COUNT;
    end
    return result;
  endfunction

  // Register file contents
  class register_state;
    int channels;
    logic [5:0] slots;
    logic [15:0] class_map;
    logic [15:0] offset[LINKS];
    logic [7:0] t0[LINKS][MAX_CHANNELS];
    bit mask[LINKS][MAX_CHANNELS];

    function new(input int channels_value = 64);
      channels = channels_value;
      reset();
    endfunction

    function void reset();
      slots = 6'd60;
      class_map = 16'd0;
      for (int link = 0; link < LINKS; link++) begin
        offset[link] = 16'd0;
        for (int channel = 0; channel < MAX_CHANNELS; channel++) begin
          t0[link][channel] = 8'd0;
          mask[link][channel] = 1'b0;
        end
      end
    endfunction

    function int link_class(input int link);
      return int'(class_map[2*link +: 2]);
    endfunction

    // Apply an accepted write; counters are not held here
    function void write(input logic [11:0] address, input logic [31:0] data);
      register_address_t target;
      target = decode_address(address, channels);
      case (target.kind)
        REG_SLOTS: slots = data[5:0];
        REG_CLASS: class_map = data[15:0];
        REG_OFFSET: offset[target.link] = data[15:0];
        REG_MASK:
          for (int bit_index = 0; bit_index < 32; bit_index++)
            if (32 * target.index + bit_index < channels)
              mask[target.link][32 * target.index + bit_index] = data[bit_index];
        REG_T0:
          for (int byte_index = 0; byte_index < 4; byte_index++)
            t0[target.link][4 * target.index + byte_index] = data[8*byte_index +: 8];
        default: ;
      endcase
    endfunction

    // Read value of a register other than a counter
    function logic [31:0] read(input logic [11:0] address);
      register_address_t target;
      logic [31:0] value;
      target = decode_address(address, channels);
      value = 32'd0;
      case (target.kind)
        REG_ID: value = ID_VALUE;
        REG_CONFIG: value = {16'd0, 8'd8, channels[7:0]};
        REG_SLOTS: value = {26'd0, slots};
        REG_CLASS: value = {16'd0, class_map};
        REG_OFFSET: value = {16'd0, offset[target.link]};
        REG_MASK:
          for (int bit_index = 0; bit_index < 32; bit_index++)
            if (32 * target.index + bit_index < channels)
              value[bit_index] = mask[target.link][32 * target.index + bit_index];
        REG_T0:
          for (int byte_index = 0; byte_index < 4; byte_index++)
            value[8*byte_index +: 8] = t0[target.link][4 * target.index + byte_index];
        default: ;
      endcase
      return value;
    endfunction
  endclass

  // Register file change seen from the pins
  typedef enum int {
    EVENT_WRITE,
    EVENT_RESET,
    EVENT_CLEAR
  } register_event_e;

  class register_event;
    register_event_e kind;
    logic [11:0] address;
    logic [31:0] data;
    int first_cycle;
    int last_cycle;
  endclass

  typedef struct {
    int link;
    int channel;
    logic [15:0] corrected;
    int slot;
    int cycle;
    bit optional;
  } stored_hit_t;

  // One window as opened by the window timer
  class window_record;
    int index;
    int number;
    int quarter;
    bit blank;
    bit first;
    bit prev_ok;
    bit phantom;
    bit lost;
    bit closed;
    bit optional_frame;
    int open_cycle;
    int era;
    window_record previous;
    bit seen[LINKS][MAX_CHANNELS];
    bit channel_optional[LINKS][MAX_CHANNELS];
    bit bin_optional[LINKS][32];
    int occupancy[LINKS][32];
    bit overflow[LINKS];
    stored_hit_t hits[LINKS][$];
    int optional_count[LINKS];
  endclass

  // One expected frame
  class frame_record;
    int era;
    int trigger_cycle;
    int window_index;
    int number;
    bit first;
    bit blank;
    int slots;
    bit optional;
    stored_hit_t hits[$];
    int required_hits;
    logic [7:0] overflow_flags;
    logic [7:0] budget_flags;
    int stored_required;

    function string describe();
      string text;
      text = $sformatf("window %0d (index %0d, first %0d, blank %0d, era %0d, closed at exp cycle %0d): %0d hits",
                       number, window_index, first, blank, era, trigger_cycle, hits.size());
      return text;
    endfunction

    // Check a received frame, optional hits may be missing
    function bit check(input logic [31:0] words[$], input int sequence_number, output string reason);
      int count;
      int expected_index;
      int received_index;
      int optional_present;
      logic [31:0] header;
      logic [31:0] trailer;
      logic [31:0] crc;
      count = words.size();
      reason = "";
      if (count < 3) begin
        reason = $sformatf("frame of %0d words", count);
        return 0;
      end
      header = words[0];
      trailer = words[count - 2];
      crc = words[count - 1];
      if (crc32_frame(words, count - 1) != crc) begin
        reason = $sformatf("CRC word %08h, computed %08h", crc, crc32_frame(words, count - 1));
        return 0;
      end
      if (header[31:26] != number[5:0] || header[25] != first || header[24] != blank) begin
        reason = $sformatf("header %08h: window %0d first %0d blank %0d, expected window %0d first %0d blank %0d",
                           header, header[31:26], header[25], header[24], number, first, blank);
        return 0;
      end
      if (header[23:16] != sequence_number[7:0]) begin
        reason = $sformatf("header %08h: quarter %0d, expected %0d", header, header[23:16], sequence_number[7:0]);
        return 0;
      end
      if (header[15:8] != 8'd0 || int'(header[7:0]) != count - 3) begin
        reason = $sformatf("header %08h: hit count field %0d, words %0d", header, header[7:0], count - 3);
        return 0;
      end

      // Match hit words in order
      expected_index = 0;
      received_index = 1;
      optional_present = 0;
      while (received_index < count - 2) begin
        logic [31:0] expected_word;
        while (expected_index < hits.size()) begin
          expected_word = hit_word(hits[expected_index].link, hits[expected_index].channel,
                                   hits[expected_index].corrected);
          if (expected_word == words[received_index] || !hits[expected_index].optional)
            break;
          expected_index++;
        end
        if (expected_index >= hits.size()) begin
          reason = $sformatf("hit word %0d is %08h, none expected", received_index - 1, words[received_index]);
          return 0;
        end
        expected_word = hit_word(hits[expected_index].link, hits[expected_index].channel,
                                 hits[expected_index].corrected);
        if (expected_word != words[received_index]) begin
          reason = $sformatf("hit word %0d is %08h, expected %08h", received_index - 1, words[received_index],
                             expected_word);
          return 0;
        end
        if (hits[expected_index].optional)
          optional_present++;
        expected_index++;
        received_index++;
      end
      while (expected_index < hits.size()) begin
        if (!hits[expected_index].optional) begin
          reason = $sformatf("frame ends after %0d hits, expected %08h next", count - 3,
                             hit_word(hits[expected_index].link, hits[expected_index].channel,
                                      hits[expected_index].corrected));
          return 0;
        end
        expected_index++;
      end

      // Check trailer
      if (trailer[31:24] != overflow_flags || trailer[23:16] != budget_flags || trailer[15:10] != 6'd0 ||
          int'(trailer[9:0]) != stored_required + optional_present) begin
        reason = $sformatf("trailer %08h, expected overflow %02h budget %02h stored %0d", trailer, overflow_flags,
                           budget_flags, stored_required + optional_present);
        return 0;
      end
      return 1;
    endfunction
  endclass

  // Hit seen at the pins, waiting for the pipeline stage of the model
  class pending_hit;
    int cycle;
    int link;
    logic [23:0] data;
    window_record window;
    bit maybe_lost;
    bit lost;
  endclass

  typedef enum int {
    ITEM_CORE_RESET,
    ITEM_CLOSE,
    ITEM_HIT,
    ITEM_CLEAR
  } item_kind_e;

  class model_item;
    item_kind_e kind;
    int key;
    pending_hit hit;
    window_record window;
    register_event clear;
  endclass

  typedef struct {
    int counter;
    window_record target;
    logic [15:0] corrected;
  } outcome_t;

  class concentrator_model;
    int channels;
    int errors;
    int ambiguities;
    int verbose;

    // Counter expectations per link, as a range
    int count_low[LINKS][COUNTERS];
    int count_high[LINKS][COUNTERS];
    int last_count_cycle[LINKS];
    int recent_cycle[LINKS][COUNTERS][RECENT_COUNTS];
    int recent_next[LINKS][COUNTERS];
    int counting_cycle;
    int last_budget_cycle[LINKS];

    // Window timer on the exp side
    int tick;
    int number;
    int quarter;
    int blank_left;
    bit resync_pending;
    bit exp_reset;
    int exp_assert_cycle;
    int exp_release_cycle;
    bit timer_started;
    bit phase_uncertain;
    bit core_pin_low;
    int core_assert_cycle;
    int core_release_cycle;
    int last_cycle;
    int window_count;
    int era;
    window_record current;
    window_record at_core[$];
    int accepted_syncs;
    int ignored_syncs;
    bit await_sync;

    // Work for the pipeline and budget stages
    model_item items[$];
    pending_hit recent_hits[$];
    int processed_cycle;

    // Register history
    register_state committed;
    register_event history[$];

    frame_record expected[$];

    function new(input int channels_value = 64);
      channels = channels_value;
      committed = new(channels_value);
      errors = 0;
      ambiguities = 0;
      verbose = 0;
      for (int link = 0; link < LINKS; link++) begin
        last_count_cycle[link] = -1000000;
        last_budget_cycle[link] = -1000000;
        for (int counter = 0; counter < COUNTERS; counter++) begin
          count_low[link][counter] = 0;
          count_high[link][counter] = 0;
          recent_next[link][counter] = 0;
          for (int index = 0; index < RECENT_COUNTS; index++)
            recent_cycle[link][counter][index] = -1000000;
        end
      end
      tick = 0;
      number = 0;
      quarter = 0;
      blank_left = 0;
      resync_pending = 1;
      exp_reset = 1;
      exp_assert_cycle = 0;
      exp_release_cycle = 0;
      timer_started = 0;
      phase_uncertain = 1;
      core_pin_low = 1;
      core_assert_cycle = 0;
      core_release_cycle = 0;
      last_cycle = 0;
      window_count = 0;
      era = 0;
      current = null;
      accepted_syncs = 0;
      ignored_syncs = 0;
      await_sync = 0;
      processed_cycle = -1;
    endfunction

    function void set_channels(input int channels_value);
      channels = channels_value;
      committed.channels = channels_value;
    endfunction

    function void fail(input string text);
      errors++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    // Report stimulus whose outcome the specification leaves open as a bench fault
    function void ambiguous(input string text);
      ambiguities++;
      errors++;
      $display("BENCH FAIL stimulus whose outcome the specification leaves open: %s", text);
    endfunction

    function bit core_seen(input int cycle);
      if (core_pin_low)
        return cycle > core_assert_cycle + 1;
      return cycle < core_release_cycle + CORE_SEEN_RELEASE_CYCLES;
    endfunction

    function bit core_release_uncertain(input int cycle);
      return !core_pin_low && cycle >= core_release_cycle - 1 &&
             cycle <= core_release_cycle + CORE_SEEN_RELEASE_CYCLES + CORE_SEEN_MARGIN;
    endfunction

    // Insert a work item in cycle order
    function void add_item(input model_item item);
      int position;
      position = items.size();
      while (position > 0 && (items[position - 1].key > item.key ||
                              (items[position - 1].key == item.key && items[position - 1].kind > item.kind)))
        position--;
      items.insert(position, item);
    endfunction

    function void schedule_close(input window_record window, input int cycle);
      model_item item;
      item = new;
      item.kind = ITEM_CLOSE;
      item.key = cycle;
      item.window = window;
      add_item(item);
    endfunction

    // Open a window at the exp side and hand it to the core
    function void open_window(input int cycle, input bit by_sync, input bit after_reset);
      window_record window;
      bit resync;
      window = new;
      if (after_reset) begin
        number = 0;
        quarter = 0;
        resync = 1;
      end else begin
        number = by_sync ? 0 : (number + 1) % 64;
        quarter = (quarter + 1) % 4;
        resync = by_sync || resync_pending;
      end
      window.index = window_count++;
      window.number = number;
      window.quarter = quarter;
      window.open_cycle = cycle;
      window.era = era;
      window.previous = after_reset ? null : current;
      tick = 0;

      // A window that opens as the core reset is released may or may not reach the core
      if (await_sync && !by_sync)
        ambiguous($sformatf("window %0d opens at exp cycle %0d with no time_sync after an undetermined core reset release",
                            number, cycle));
      await_sync = 0;
      if (core_release_uncertain(cycle)) begin
        window.optional_frame = 1;
        await_sync = 1;
      end else if (core_seen(cycle)) begin
        window.phantom = 1;
        window.blank = 1;
        resync_pending = 1;
        blank_left = 3;
        current = window;
        return;
      end
      if (resync) begin
        window.blank = 1;
        window.first = 1;
        blank_left = 3;
        resync_pending = 0;
      end else if (blank_left > 0) begin
        window.blank = 1;
        blank_left--;
      end
      window.prev_ok = 0;
      if (!resync && current != null)
        window.prev_ok = !current.blank && !current.phantom;
      if (resync) begin
        foreach (at_core[index])
          schedule_close(at_core[index], cycle);
        at_core.delete();
      end else if (at_core.size() == 2) begin
        schedule_close(at_core[0], cycle);
        at_core.pop_front();
      end
      at_core.push_back(window);
      current = window;
      if (verbose > 1)
        $display("model: exp cycle %0d opens window %0d (index %0d) blank %0d first %0d prev_ok %0d", cycle, number,
                 window.index, window.blank, window.first, window.prev_ok);
    endfunction

    function void add_hit(input int cycle, input int link, input logic [23:0] data, input bit maybe_lost,
                          input bit lost);
      pending_hit hit;
      model_item item;
      hit = new;
      hit.cycle = cycle;
      hit.link = link;
      hit.data = data;
      hit.window = current;
      hit.maybe_lost = maybe_lost;
      hit.lost = lost;
      item = new;
      item.kind = ITEM_HIT;
      item.key = cycle;
      item.hit = hit;
      add_item(item);
      recent_hits.push_back(hit);
      while (recent_hits.size() > 0 && recent_hits[0].cycle < cycle - 64)
        void'(recent_hits.pop_front());
    endfunction

    // Pins sampled at one exp_clk cycle
    function void sample_pins(input int cycle, input bit exp_pin, input bit core_pin, input bit sync,
                           input bit valid[LINKS], input logic [23:0] data[LINKS]);
      bit timer_running;
      bit hits_lost;
      bit hits_maybe_lost;
      last_cycle = cycle;

      // Follow the core reset pin
      if (!core_pin && !core_pin_low) begin
        model_item item;
        core_pin_low = 1;
        core_assert_cycle = cycle;
        era++;
        foreach (at_core[index])
          at_core[index].lost = 1;
        at_core.delete();
        item = new;
        item.kind = ITEM_CORE_RESET;
        item.key = cycle;
        add_item(item);
        reset_registers(cycle);

        // The rest of the current window is blank and the next open is a resync
        if (current != null) begin
          window_record rest;
          rest = new;
          rest.index = -1;
          rest.number = current.number;
          rest.quarter = current.quarter;
          rest.blank = 1;
          rest.phantom = 1;
          rest.era = era;
          current = rest;
        end
        resync_pending = 1;
        blank_left = 3;
        if (verbose > 0)
          $display("model: core reset at exp cycle %0d", cycle);
      end else if (core_pin && core_pin_low) begin
        core_pin_low = 0;
        core_release_cycle = cycle;
      end

      // Follow the exp reset pin
      if (!exp_pin) begin
        if (!exp_reset) begin
          exp_reset = 1;
          exp_assert_cycle = cycle;
          foreach (recent_hits[index])
            if (recent_hits[index].cycle >= cycle - FLUSH_CYCLES)
              recent_hits[index].maybe_lost = 1;
          if (timer_started && (tick < 4 || tick >= 29))
            ambiguous($sformatf("exp reset at exp cycle %0d next to a window open", cycle));
          if (verbose > 0)
            $display("model: exp reset at exp cycle %0d", cycle);
        end
        timer_started = 0;
      end else if (exp_reset) begin
        exp_reset = 0;
        exp_release_cycle = cycle;
      end

      // Step the window timer
      timer_running = !exp_reset && cycle >= exp_release_cycle + EXP_RELEASE_CYCLES;
      if (timer_running && !timer_started) begin
        timer_started = 1;
        phase_uncertain = 1;
        open_window(cycle, 0, 1);
      end else if (timer_running) begin
        int next_tick;
        bit accepted;
        next_tick = (tick + 1) % 32;
        accepted = sync && (next_tick == 0 || next_tick >= 12);
        if (sync && phase_uncertain) begin
          if ((next_tick >= 12 - PHASE_MARGIN && next_tick <= 12 + PHASE_MARGIN) ||
              next_tick <= PHASE_MARGIN || next_tick >= 32 - PHASE_MARGIN)
            ambiguous($sformatf("time_sync at exp cycle %0d, tick %0d known only to +-%0d", cycle, next_tick,
                                PHASE_MARGIN));
        end
        if (sync && !accepted)
          ignored_syncs++;
        if (accepted) begin
          accepted_syncs++;
          phase_uncertain = 0;
          open_window(cycle, 1, 0);
        end else if (next_tick == 0)
          open_window(cycle, 0, 0);
        else
          tick = next_tick;
      end

      // Tag the hits
      hits_lost = exp_reset || !timer_running || core_pin_low || core_seen(cycle);
      hits_maybe_lost = (!exp_reset && cycle < exp_release_cycle + EXP_RELEASE_CYCLES + PHASE_MARGIN) ||
                        core_release_uncertain(cycle);
      for (int link = 0; link < LINKS; link++) begin
        if (!valid[link])
          continue;
        if (timer_running && phase_uncertain && !hits_lost && (tick <= PHASE_MARGIN || tick >= 32 - PHASE_MARGIN)) begin
          bit other_blank;
          if (tick > PHASE_MARGIN)
            other_blank = resync_pending || blank_left > 0;
          else if (current.previous == null)
            other_blank = 1;
          else
            other_blank = current.previous.blank;
          if (!(current.blank && other_blank))
            ambiguous($sformatf("hit on link %0d at exp cycle %0d, tick %0d known only to +-%0d", link, cycle, tick,
                                PHASE_MARGIN));
        end
        if (hits_lost && !hits_maybe_lost)
          continue;
        if (hits_lost || current == null)
          add_hit(cycle, link, data[link], 1, 1);
        else
          add_hit(cycle, link, data[link], hits_maybe_lost, 0);
      end
    endfunction

    // Register history from the AHB master
    function void reset_registers(input int cycle);
      register_event change;
      change = new;
      change.kind = EVENT_RESET;
      change.first_cycle = cycle;
      change.last_cycle = cycle;
      history.push_back(change);
    endfunction

    function void register_write(input logic [11:0] address, input logic [31:0] data, input int start_cycle,
                                 input int done_cycle);
      register_event change;
      register_address_t target;
      target = decode_address(address, channels);
      change = new;
      change.address = address;
      change.data = data;
      change.first_cycle = start_cycle;
      change.last_cycle = done_cycle;
      if (target.kind == REG_COUNT) begin
        model_item item;
        change.kind = EVENT_CLEAR;
        item = new;
        item.kind = ITEM_CLEAR;
        item.key = done_cycle;
        item.clear = change;
        add_item(item);
      end else begin
        change.kind = EVENT_WRITE;
        history.push_back(change);
      end
    endfunction

    // Values for one hit, taking writes that surely executed, and writes that may have
    function void hit_registers(input int link, input int channel, input int cycle, input bit possible,
                                output logic [15:0] offset, output logic [7:0] t0, output bit mask);
      register_state state;
      offset = committed.offset[link];
      t0 = committed.t0[link][channel];
      mask = committed.mask[link][channel];
      foreach (history[index]) begin
        register_event change;
        register_address_t target;
        bit taken;
        change = history[index];
        taken = possible ? change.first_cycle < cycle + HIT_OLD_BEFORE : change.last_cycle < cycle;
        if (!taken)
          continue;
        if (change.kind == EVENT_RESET) begin
          offset = 16'd0;
          t0 = 8'd0;
          mask = 1'b0;
          continue;
        end
        target = decode_address(change.address, channels);
        if (target.link != link)
          continue;
        if (target.kind == REG_OFFSET)
          offset = change.data[15:0];
        else if (target.kind == REG_T0 && target.index == channel / 4)
          t0 = change.data[8*(channel % 4) +: 8];
        else if (target.kind == REG_MASK && target.index == channel / 32)
          mask = change.data[channel % 32];
      end
    endfunction

    function void close_registers(input int cycle, input bit possible, output logic [5:0] slots,
                                  output logic [15:0] class_map);
      slots = committed.slots;
      class_map = committed.class_map;
      foreach (history[index]) begin
        register_event change;
        register_address_t target;
        bit taken;
        change = history[index];
        taken = possible ? change.first_cycle <= cycle + CLOSE_LATEST : change.last_cycle < cycle + CLOSE_EARLIEST;
        if (!taken)
          continue;
        if (change.kind == EVENT_RESET) begin
          if (change.first_cycle <= cycle) begin
            slots = 6'd60;
            class_map = 16'd0;
          end
          continue;
        end
        target = decode_address(change.address, channels);
        if (target.kind == REG_SLOTS)
          slots = change.data[5:0];
        else if (target.kind == REG_CLASS)
          class_map = change.data[15:0];
      end
    endfunction

    // Fold history that no pending item can still see
    function void commit_history(input int cycle);
      while (history.size() > 0 && history[0].last_cycle < cycle - 200) begin
        if (history[0].kind == EVENT_RESET)
          committed.reset();
        else
          committed.write(history[0].address, history[0].data);
        void'(history.pop_front());
      end
    endfunction

    function void count(input int link, input int counter, input bit maybe, input int amount = 1);
      if (counter != COUNT_BUDGET) begin
        recent_cycle[link][counter][recent_next[link][counter]] = counting_cycle;
        recent_next[link][counter] = (recent_next[link][counter] + 1) % RECENT_COUNTS;
      end
      count_high[link][counter] = count_high[link][counter] + amount;
      if (count_high[link][counter] > 65535)
        count_high[link][counter] = 65535;
      if (!maybe) begin
        count_low[link][counter] = count_low[link][counter] + amount;
        if (count_low[link][counter] > 65535)
          count_low[link][counter] = 65535;
      end
    endfunction

    // Check order of the hit pipeline, without side effects
    function outcome_t classify(input pending_hit hit, input logic [15:0] offset, input logic [7:0] t0,
                                input bit mask);
      outcome_t result;
      int channel;
      int corrected_window;
      int distance;
      window_record window;
      channel = int'(hit.data[22:16]);
      window = hit.window;
      result.target = null;
      result.corrected = hit.data[15:0] - offset - {8'd0, t0};
      corrected_window = int'(result.corrected[15:10]);
      if (^hit.data != 1'b0)
        result.counter = COUNT_PARITY;
      else if (channel >= channels)
        result.counter = COUNT_CHANNEL;
      else if (mask)
        result.counter = COUNT_MASKED;
      else if (window.blank)
        result.counter = COUNT_CLOSED;
      else if (corrected_window == window.number) begin
        result.counter = COUNT_STORED;
        result.target = window;
      end else if (corrected_window == (window.number + 63) % 64) begin
        if (window.prev_ok) begin
          result.counter = COUNT_STORED;
          result.target = window.previous;
        end else
          result.counter = COUNT_CLOSED;
      end else begin
        distance = (corrected_window - window.number + 64) % 64;
        result.counter = distance <= 31 ? COUNT_EARLY : COUNT_LATE;
      end
      return result;
    endfunction

    function void process_hit(input pending_hit hit);
      int link;
      int channel;
      int bin;
      logic [15:0] offset_old;
      logic [15:0] offset_new;
      logic [7:0] t0_old;
      logic [7:0] t0_new;
      bit mask_old;
      bit mask_new;
      outcome_t result;
      outcome_t other;
      window_record target;
      stored_hit_t entry;
      link = hit.link;
      channel = int'(hit.data[22:16]);
      counting_cycle = hit.cycle;

      // Hits lost at a reset, counted as closed at most
      if (hit.lost) begin
        count(link, COUNT_CLOSED, 1);
        return;
      end

      hit_registers(link, channel, hit.cycle, 0, offset_old, t0_old, mask_old);
      hit_registers(link, channel, hit.cycle, 1, offset_new, t0_new, mask_new);
      result = classify(hit, offset_old, t0_old, mask_old);
      other = classify(hit, offset_new, t0_new, mask_new);
      if (result.counter != other.counter || result.target != other.target ||
          (result.target != null && result.corrected != other.corrected))
        ambiguous($sformatf("hit %06h on link %0d at exp cycle %0d meets a register write", hit.data, link, hit.cycle));
      last_count_cycle[link] = hit.cycle;

      if (result.counter != COUNT_STORED) begin
        count(link, result.counter, hit.maybe_lost);
        return;
      end

      // Earliest-hit filter and bin occupancy
      target = result.target;
      bin = int'(result.corrected[9:5]);
      if (target.lost) begin
        count(link, COUNT_STORED, 1);
        return;
      end
      if (target.closed) begin
        fail($sformatf("hit %06h on link %0d at exp cycle %0d reaches window %0d after its close", hit.data, link,
                       hit.cycle, target.number));
        count(link, COUNT_CLOSED, hit.maybe_lost);
        return;
      end
      if (target.channel_optional[link][channel] || target.bin_optional[link][bin])
        ambiguous($sformatf("hit %06h on link %0d at exp cycle %0d shares a channel or bin with a hit that a reset may lose",
                            hit.data, link, hit.cycle));
      if (hit.maybe_lost) begin
        target.channel_optional[link][channel] = 1;
        target.bin_optional[link][bin] = 1;
      end
      if (target.seen[link][channel]) begin
        count(link, COUNT_DUPLICATE, hit.maybe_lost);
        return;
      end
      target.seen[link][channel] = 1;
      if (target.occupancy[link][bin] == 2) begin
        count(link, COUNT_OVERFLOW, hit.maybe_lost);
        target.overflow[link] = 1;
        if (hit.maybe_lost)
          ambiguous($sformatf("overflow by hit %06h that a reset may lose", hit.data));
        return;
      end
      entry.link = link;
      entry.channel = channel;
      entry.corrected = result.corrected;
      entry.slot = target.occupancy[link][bin];
      entry.cycle = hit.cycle;
      entry.optional = hit.maybe_lost;
      target.occupancy[link][bin]++;
      target.hits[link].push_back(entry);
      if (hit.maybe_lost)
        target.optional_count[link]++;
      count(link, COUNT_STORED, hit.maybe_lost);
    endfunction

    function int merge_key(input stored_hit_t entry);
      return (int'(entry.corrected[9:0]) << 4) | (entry.link << 1) | entry.slot;
    endfunction

    // Window budget, readout and merge of one closed window
    function void close_window(input window_record window, input int cycle);
      frame_record frame;
      logic [5:0] slots_old;
      logic [5:0] slots_new;
      logic [15:0] class_old;
      logic [15:0] class_new;
      int stored[LINKS];
      int sent[LINKS];
      int mode[LINKS];
      int class_count[4];
      int remaining;
      int boundary_remaining;
      int boundary_class;
      int cut_bin;
      int optional_total;
      int stored_total;
      stored_hit_t candidates[$];

      window.closed = 1;
      window.previous = null;
      if (window.lost)
        return;
      close_registers(cycle, 0, slots_old, class_old);
      close_registers(cycle, 1, slots_new, class_new);
      if (!window.blank && (slots_old != slots_new || class_old != class_new))
        ambiguous($sformatf("SLOTS or CLASS write next to the close of window %0d at exp cycle %0d", window.number,
                            cycle));

      frame = new;
      frame.era = window.era;
      frame.trigger_cycle = cycle;
      frame.window_index = window.index;
      frame.number = window.number;
      frame.first = window.first;
      frame.blank = window.blank;
      frame.slots = int'(slots_old);
      frame.optional = window.optional_frame;
      frame.overflow_flags = 8'd0;
      frame.budget_flags = 8'd0;
      frame.stored_required = 0;
      frame.required_hits = 0;
      if (window.blank) begin
        expected.push_back(frame);
        return;
      end

      // Class counts and the boundary class
      optional_total = 0;
      stored_total = 0;
      for (int class_index = 0; class_index < 4; class_index++)
        class_count[class_index] = 0;
      for (int link = 0; link < LINKS; link++) begin
        stored[link] = window.hits[link].size();
        sent[link] = 0;
        optional_total += window.optional_count[link];
        stored_total += stored[link];
        frame.stored_required += stored[link] - window.optional_count[link];
        class_count[int'(class_old[2*link +: 2])] += stored[link];
        if (window.overflow[link])
          frame.overflow_flags[link] = 1'b1;
      end
      remaining = int'(slots_old);
      boundary_class = -1;
      boundary_remaining = 0;
      for (int class_index = 0; class_index < 4; class_index++) begin
        int class_mode;
        if (remaining == 0)
          class_mode = 0;
        else if (class_count[class_index] <= remaining) begin
          class_mode = 1;
          remaining -= class_count[class_index];
        end else begin
          class_mode = 2;
          boundary_class = class_index;
          boundary_remaining = remaining;
          remaining = 0;
        end
        for (int link = 0; link < LINKS; link++)
          if (int'(class_old[2*link +: 2]) == class_index)
            mode[link] = class_mode;
      end
      if (optional_total > 0 && (boundary_class >= 0 || stored_total > int'(slots_old)))
        ambiguous($sformatf("window %0d holds hits that a reset may lose and is cut by the budget", window.number));

      // Cut bin of the boundary class
      cut_bin = 31;
      if (boundary_class >= 0) begin
        int running;
        running = 0;
        cut_bin = -1;
        for (int bin = 0; bin < 32 && cut_bin < 0; bin++) begin
          for (int link = 0; link < LINKS; link++)
            if (mode[link] == 2)
              running += window.occupancy[link][bin];
          if (running >= boundary_remaining)
            cut_bin = bin;
        end
      end

      // Readout streams into the merge
      for (int link = 0; link < LINKS; link++) begin
        if (mode[link] == 0)
          continue;
        foreach (window.hits[link][index]) begin
          stored_hit_t entry;
          int position;
          entry = window.hits[link][index];
          if (mode[link] == 2 && int'(entry.corrected[9:5]) > cut_bin)
            continue;
          position = candidates.size();
          while (position > 0 && merge_key(candidates[position - 1]) > merge_key(entry))
            position--;
          candidates.insert(position, entry);
        end
      end
      begin
        int boundary_sent;
        boundary_sent = 0;
        foreach (candidates[index]) begin
          if (mode[candidates[index].link] == 2) begin
            if (boundary_sent >= boundary_remaining)
              continue;
            boundary_sent++;
          end
          frame.hits.push_back(candidates[index]);
          sent[candidates[index].link]++;
          if (!candidates[index].optional)
            frame.required_hits++;
        end
      end

      // Budget drops per link
      for (int link = 0; link < LINKS; link++) begin
        int dropped;
        dropped = stored[link] - sent[link];
        if (dropped > 0) begin
          frame.budget_flags[link] = 1'b1;
          count(link, COUNT_BUDGET, 0, dropped);
          last_budget_cycle[link] = cycle;
        end
      end
      expected.push_back(frame);
      if (verbose > 0)
        $display("model: %s, slots %0d, class map %04h, boundary class %0d cut bin %0d", frame.describe(),
                 slots_old, class_old, boundary_class, cut_bin);
    endfunction

    // Keep the increments that the clear may precede, since the access acts in one core cycle of its span
    function void apply_clear(input register_event change);
      register_address_t target;
      int after;
      target = decode_address(change.address, channels);
      if (target.index == COUNT_BUDGET && last_budget_cycle[target.link] + BUDGET_UPDATE_CYCLES >= change.first_cycle)
        ambiguous($sformatf("counter clear %03h next to a budget update", change.address));
      after = 0;
      for (int index = 0; index < RECENT_COUNTS; index++)
        if (recent_cycle[target.link][target.index][index] >= change.first_cycle - COUNT_SETTLE_CYCLES)
          after++;
      count_low[target.link][target.index] = 0;
      count_high[target.link][target.index] = after > 65535 ? 65535 : after;
      if (verbose > 0 && after > 0)
        $display("model: clear of counter %0d on link %0d meets %0d increments", target.index, target.link, after);
    endfunction

    function void apply_core_reset();
      for (int link = 0; link < LINKS; link++)
        for (int counter = 0; counter < COUNTERS; counter++) begin
          count_low[link][counter] = 0;
          count_high[link][counter] = 0;
        end
    endfunction

    // Run the pipeline and budget stages up to an exp cycle
    function void advance(input int cycle);
      while (items.size() > 0 && items[0].key <= cycle) begin
        model_item item;
        item = items.pop_front();
        case (item.kind)
          ITEM_CORE_RESET: apply_core_reset();
          ITEM_CLOSE: close_window(item.window, item.key);
          ITEM_HIT: process_hit(item.hit);
          ITEM_CLEAR: apply_clear(item.clear);
          default: ;
        endcase
      end
      processed_cycle = cycle;
      commit_history(cycle);
    endfunction

    // Expected counter range for a read at an exp cycle
    function void counter_range(input int link, input int counter, input int cycle, output int low, output int high);
      if (last_count_cycle[link] >= cycle - COUNT_SETTLE_CYCLES)
        ambiguous($sformatf("counter read on link %0d next to a hit", link));
      if (counter == COUNT_BUDGET && last_budget_cycle[link] + BUDGET_UPDATE_CYCLES >= cycle)
        ambiguous($sformatf("BUDGET counter read on link %0d next to a budget update", link));
      low = count_low[link][counter];
      high = count_high[link][counter];
    endfunction

    // Timer view for the stimulus: window and tick of the next cycle without a time_sync
    function int next_tick();
      return (tick + 1) % 32;
    endfunction

    function int next_number();
      return next_tick() == 0 ? (number + 1) % 64 : number;
    endfunction

    function bit next_blank();
      if (current == null)
        return 1;
      if (next_tick() == 0)
        return resync_pending || blank_left > 0;
      return current.blank;
    endfunction
  endclass

endpackage
