// Hit concentrator testbench

module hit_concentrator_tb;
  import hit_concentrator_model::*;

  localparam int LAG_CYCLES = 64;
  localparam int WINDOW_TICKS = 32;
  localparam int MAX_FAILURES = 20;

  // Shortest time sync spacing that the board keeps, in ticks
  localparam int SYNC_SPACING = 24;
  localparam int SUSTAINED_SYNCS = 20;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_RANDOM = 2;

  // Clocks
  real core_period = 11.904;
  real exp_period = 23.623;
  real fabric_period = 20.0;
  logic core_clk = 1'b0;
  logic exp_clk = 1'b0;
  logic fabric_clk = 1'b0;

  // Resets and test pins
  logic core_rst_n = 1'b0;
  logic exp_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // Hit links and time sync
  logic hit_valid[LINKS] = '{default: 1'b0};
  logic [23:0] hit_data[LINKS] = '{default: 24'd0};
  logic time_sync = 1'b0;

  // Frame output
  wire [31:0] out_data;
  wire out_valid;
  wire out_start;
  wire out_end;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  hit_concentrator dut (
    .core_clk(core_clk),
    .exp_clk(exp_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .exp_rst_n(exp_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .hit0_valid(hit_valid[0]),
    .hit1_valid(hit_valid[1]),
    .hit2_valid(hit_valid[2]),
    .hit3_valid(hit_valid[3]),
    .hit4_valid(hit_valid[4]),
    .hit5_valid(hit_valid[5]),
    .hit6_valid(hit_valid[6]),
    .hit7_valid(hit_valid[7]),
    .hit0_data(hit_data[0]),
    .hit1_data(hit_data[1]),
    .hit2_data(hit_data[2]),
    .hit3_data(hit_data[3]),
    .hit4_data(hit_data[4]),
    .hit5_data(hit_data[5]),
    .hit6_data(hit_data[6]),
    .hit7_data(hit_data[7]),
    .time_sync(time_sync),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_end(out_end),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  concentrator_model model = new(64);
  register_state shadow = new(64);
  string test_name = "workload";
  int seed = 1;
  int channels = 64;
  int failures = 0;
  int exp_cycle = 0;
  int era = 0;
  int era_start[$];
  bit running = 1'b0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL at %0t ns (exp cycle %0d): %s", $time, exp_cycle, text);
    if (failures >= MAX_FAILURES) begin
      $display("stopping after %0d failures", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clock generation
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      exp_clk = 1'b1;
      #(exp_period / 2.0);
      exp_clk = 1'b0;
      #(exp_period / 2.0);
    end
  end

  initial begin
    #0.7;
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  // Eras between core resets
  always @(negedge core_rst_n) begin
    if (running) begin
      era++;
      era_start.push_back(exp_cycle + 1);
      shadow.reset();
    end
  end

  // Hit link drivers

  typedef struct {
    int cycle;
    int link;
    logic [23:0] data;
  } planned_hit_t;

  planned_hit_t planned_hits[$];
  int planned_syncs[$];
  int traffic = TRAFFIC_NONE;
  int rate[LINKS] = '{default: 0};
  bit quiet[LINKS] = '{default: 1'b0};
  int previous_percent = 8;
  int early_percent = 2;
  int late_percent = 2;
  int parity_percent = 1;
  int channel_error_percent = 1;
  int channel_limit = 128;
  int bin_limit = 32;
  int hits_sent = 0;

  // Links that send one counted event every tick
  localparam int MASKED_CHANNEL = 31;
  int burst_left[LINKS] = '{default: 0};
  int burst_kind[LINKS] = '{default: 0};

  function automatic logic [23:0] make_hit(input int link, input int channel, input int window, input int bin,
                                           input int fine, input bit bad_parity = 1'b0);
    logic [15:0] corrected;
    logic [15:0] raw;
    logic [22:0] body;
    corrected = {window[5:0], bin[4:0], fine[4:0]};
    raw = corrected + shadow.offset[link] + {8'd0, shadow.t0[link][channel % MAX_CHANNELS]};
    body = {channel[6:0], raw};
    return {(^body) ^ bad_parity, body};
  endfunction

  // Window and tick of a future edge, with no time sync in between
  function automatic int future_window(input int cycle);
    int ticks;
    ticks = model.tick + (cycle - exp_cycle);
    return (model.number + ticks / WINDOW_TICKS) % 64;
  endfunction

  function automatic int future_tick(input int cycle);
    return (model.tick + (cycle - exp_cycle)) % WINDOW_TICKS;
  endfunction

  // Exp cycle of a tick in the window that is windows_ahead after the current one
  function automatic int tick_cycle(input int windows_ahead, input int tick);
    return exp_cycle - model.tick + WINDOW_TICKS * windows_ahead + tick;
  endfunction

  function automatic void plan_hit(input int cycle, input int link, input logic [23:0] data);
    planned_hit_t entry;
    if (cycle <= exp_cycle + (exp_clk ? 0 : 1))
      fail($sformatf("bench planned a hit for exp cycle %0d at cycle %0d", cycle, exp_cycle));
    entry.cycle = cycle;
    entry.link = link;
    entry.data = data;
    planned_hits.push_back(entry);
  endfunction

  function automatic void plan_sync(input int cycle);
    planned_syncs.push_back(cycle);
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Random hit for the next edge
  function automatic logic [23:0] random_hit(input int link, input int window);
    int choice;
    int channel;
    int target;
    choice = random_range(0, 99);
    if (random_range(0, 99) < channel_error_percent)
      channel = random_range(channels, 127);
    else
      channel = random_range(0, (channel_limit < channels ? channel_limit : channels) - 1);
    if (choice < previous_percent)
      target = window + 63;
    else if (choice < previous_percent + early_percent)
      target = window + random_range(1, 31);
    else if (choice < previous_percent + early_percent + late_percent)
      target = window + random_range(32, 62);
    else
      target = window;
    return make_hit(link, channel, target % 64, random_range(0, bin_limit - 1), random_range(0, 31),
                    random_range(0, 99) < parity_percent);
  endfunction

  // Hit that the pipeline drops with the given counter
  function automatic logic [23:0] counter_hit(input int link, input int kind, input int window);
    int channel;
    int target;
    channel = random_range(0, channels - 1);
    if (channel == MASKED_CHANNEL)
      channel = 0;
    target = window;
    case (kind)
      COUNT_CHANNEL: channel = random_range(channels, 127);
      COUNT_MASKED: channel = MASKED_CHANNEL;
      COUNT_EARLY: target = window + random_range(1, 31);
      COUNT_LATE: target = window + random_range(32, 62);
      default: ;
    endcase
    return make_hit(link, channel, target % 64, random_range(0, 31), random_range(0, 31), kind == COUNT_PARITY);
  endfunction

  always @(negedge exp_clk) begin
    int next;
    int window;
    int tick;
    bit sync;
    next = exp_cycle + 1;
    sync = 1'b0;
    foreach (planned_syncs[index])
      if (planned_syncs[index] == next)
        sync = 1'b1;
    while (planned_syncs.size() > 0 && planned_syncs[0] <= next)
      void'(planned_syncs.pop_front());
    tick = model.next_tick();
    window = model.next_number();
    if (sync && model.timer_started && (tick == 0 || tick >= 12)) begin
      tick = 0;
      window = 0;
    end
    time_sync <= sync;

    for (int link = 0; link < LINKS; link++) begin
      bit valid;
      logic [23:0] data;
      valid = 1'b0;
      data = 24'd0;
      if (!quiet[link] && burst_left[link] > 0) begin
        valid = 1'b1;
        data = counter_hit(link, burst_kind[link], window);
        burst_left[link]--;
      end else if (!quiet[link] && traffic == TRAFFIC_FULL) begin
        valid = 1'b1;
        data = make_hit(link, tick, window, tick, random_range(0, 31));
      end else if (!quiet[link] && traffic == TRAFFIC_RANDOM && random_range(0, 99) < rate[link]) begin
        valid = 1'b1;
        data = random_hit(link, window);
      end
      foreach (planned_hits[index])
        if (planned_hits[index].cycle == next && planned_hits[index].link == link) begin
          valid = 1'b1;
          data = planned_hits[index].data;
        end
      if (valid)
        hits_sent++;
      hit_valid[link] <= valid;
      hit_data[link] <= valid ? data : 24'($urandom);
    end
    for (int index = planned_hits.size() - 1; index >= 0; index--)
      if (planned_hits[index].cycle <= next)
        planned_hits.delete(index);
  end

  // Model feed at each exp_clk edge

  int write_start_cycle = -1;

  function automatic int model_limit();
    int limit;
    limit = exp_cycle - LAG_CYCLES;
    if (write_start_cycle >= 0 && write_start_cycle - 4 < limit)
      limit = write_start_cycle - 4;
    return limit;
  endfunction

  always @(posedge exp_clk) begin
    bit valid[LINKS];
    logic [23:0] data[LINKS];
    exp_cycle = exp_cycle + 1;
    for (int link = 0; link < LINKS; link++) begin
      valid[link] = hit_valid[link];
      data[link] = hit_data[link];
    end
    model.sample_pins(exp_cycle, exp_rst_n, core_rst_n, time_sync, valid, data);
    model.advance(model_limit());
    compare_frames();
  end

  // Output monitor

  class received_frame;
    logic [31:0] words[$];
    int era;
    int end_exp_cycle;
    int gap_before;
  endclass

  received_frame current_frame;
  received_frame received[$];
  bit in_frame = 1'b0;
  bit output_seen = 1'b0;
  int idle_run = 0;
  int frames_cut = 0;
  int frames_matched = 0;
  int frames_lost_at_reset = 0;
  int last_sequence = -1;
  int last_sequence_era = -1;

  // Throughput figures
  int warm_frames = 0;
  int min_frame_hits = 1000;
  int max_full_gap = 0;
  int max_latency = 0;
  int last_hits = -1;
  int skip_frames = 0;
  int full_pairs = 0;
  bit measure = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (in_frame)
        frames_cut++;
      in_frame = 1'b0;
      idle_run = 0;
      if (output_seen && (out_valid !== 1'b0 || out_start !== 1'b0 || out_end !== 1'b0))
        fail("output not idle during the core reset");
    end else if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0 || out_start !== 1'b0 || out_end !== 1'b0 || out_data !== 32'd0)
        fail($sformatf("between frames: out_valid %b out_start %b out_end %b out_data %08h", out_valid, out_start,
                       out_end, out_data));
      if (in_frame) begin
        fail("idle cycle inside a frame");
      end
      idle_run++;
      output_seen = 1'b1;
    end else begin
      output_seen = 1'b1;
      if (out_start) begin
        if (in_frame)
          fail("out_start inside a frame");
        if (out_end)
          fail("out_start and out_end on one word");
        current_frame = new;
        current_frame.words.push_back(out_data);
        current_frame.era = era;
        current_frame.gap_before = idle_run;
        in_frame = 1'b1;
      end else if (!in_frame) begin
        fail($sformatf("out_valid outside a frame, out_data %08h", out_data));
      end else begin
        current_frame.words.push_back(out_data);
        if (current_frame.words.size() > 70)
          fail("frame longer than 70 words");
        if (out_end) begin
          current_frame.end_exp_cycle = exp_cycle;
          received.push_back(current_frame);
          in_frame = 1'b0;
        end
      end
      idle_run = 0;
    end
  end

  // Match received frames with the model in order
  function automatic void compare_frames();
    while (received.size() > 0) begin
      received_frame frame;
      frame_record expected;
      string reason;
      int sequence_number;
      frame = received[0];
      while (model.expected.size() > 0 && model.expected[0].era < frame.era) begin
        expected = model.expected.pop_front();
        if (expected.era + 1 <= era_start.size() && expected.trigger_cycle < era_start[expected.era] - 96 &&
            !expected.optional)
          fail($sformatf("frame of %s never sent before the core reset", expected.describe()));
        else
          frames_lost_at_reset++;
      end
      if (model.expected.size() == 0)
        return;
      expected = model.expected[0];
      if (expected.era > frame.era) begin
        fail($sformatf("frame from before a core reset received after it: header %08h", frame.words[0]));
        void'(received.pop_front());
        continue;
      end
      sequence_number = frame.era != last_sequence_era ? 0 : (last_sequence + 1) % 256;
      if (!expected.check(frame.words, sequence_number, reason)) begin
        if (expected.optional) begin
          void'(model.expected.pop_front());
          continue;
        end
        fail($sformatf("frame mismatch for %s: %s", expected.describe(), reason));
        for (int index = 0; index < frame.words.size(); index++)
          $display("  received word %0d: %08h", index, frame.words[index]);
        foreach (expected.hits[index])
          $display("  expected hit %0d: %08h%s", index,
                   hit_word(expected.hits[index].link, expected.hits[index].channel, expected.hits[index].corrected),
                   expected.hits[index].optional ? " (optional)" : "");
      end
      frames_matched++;
      last_sequence = sequence_number;
      last_sequence_era = frame.era;

      // Throughput and latency after warm-up
      if (measure && !expected.blank) begin
        int hits;
        hits = frame.words.size() - 3;
        if (skip_frames > 0)
          skip_frames--;
        else begin
          warm_frames++;
          if (hits < min_frame_hits)
            min_frame_hits = hits;
          if (hits == expected.slots && last_hits == expected.slots) begin
            full_pairs++;
            if (frame.gap_before > max_full_gap)
              max_full_gap = frame.gap_before;
            if (frame.gap_before > 1)
              fail($sformatf("%0d idle cycles between full frames", frame.gap_before));
          end
          if (frame.end_exp_cycle - expected.trigger_cycle > max_latency)
            max_latency = frame.end_exp_cycle - expected.trigger_cycle;
        end
        last_hits = hits;
      end else if (measure)
        last_hits = -1;
      void'(model.expected.pop_front());
      void'(received.pop_front());
    end
  endfunction

  // AHB-Lite master

  typedef struct {
    bit ours;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_waits;
    bit done;
    bit error;
    bit aborted;
    logic [31:0] rdata;
    int waits;
    int start_cycle;
    int done_cycle;
  } ahb_transfer_t;

  bit ahb_busy = 1'b0;
  int read_waits_max = 0;
  int write_waits_max = 0;
  int read_waits_min = 1000;
  int write_waits_min = 1000;

  function automatic ahb_transfer_t transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                             input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                                             input bit ours = 1'b1, input int other_waits = 0);
    ahb_transfer_t item;
    item = '{default: 0};
    item.ours = ours;
    item.trans = trans;
    item.write = write;
    item.address = address;
    item.size = size;
    item.wdata = data;
    item.other_waits = other_waits;
    return item;
  endfunction

  function automatic bit expect_error(input ahb_transfer_t item);
    register_address_t target;
    if (!item.ours || !item.trans[1])
      return 1'b0;
    target = decode_address(item.address, channels);
    if (item.size != 3'b010 || target.kind == REG_NONE)
      return 1'b1;
    return item.write && (target.kind == REG_ID || target.kind == REG_CONFIG);
  endfunction

  // Run transfers back to back, address phase of one during the data phase of the one before
  task automatic ahb_run(ref ahb_transfer_t list[$], input bit start_now = 1'b0);
    bit first;
    int next_index;
    int address_index;
    int data_index;
    int other_count;
    bit error_started;
    next_index = 0;
    address_index = -1;
    data_index = -1;
    other_count = 0;
    error_started = 1'b0;
    first = 1'b1;
    while (1) begin
      bit ready;
      if (!(first && start_now))
        @(negedge fabric_clk);
      first = 1'b0;
      if (!fabric_rst_n) begin
        if (address_index >= 0)
          list[address_index].aborted = 1'b1;
        if (data_index >= 0)
          list[data_index].aborted = 1'b1;
        for (int index = next_index; index < list.size(); index++)
          list[index].aborted = 1'b1;
        break;
      end

      // Address phase
      if (address_index < 0 && next_index < list.size()) begin
        address_index = next_index;
        next_index++;
      end
      if (address_index >= 0) begin
        ahb_hsel = list[address_index].ours;
        ahb_haddr = list[address_index].address;
        ahb_htrans = list[address_index].trans;
        ahb_hwrite = list[address_index].write;
        ahb_hsize = list[address_index].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_haddr = 12'($urandom);
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'($urandom);
        ahb_hsize = 3'b010;
      end

      // Data phase
      if (data_index >= 0 && list[data_index].write)
        ahb_hwdata = list[data_index].wdata;
      else
        ahb_hwdata = $urandom;
      if (data_index >= 0 && !list[data_index].ours) begin
        ready = other_count >= list[data_index].other_waits;
        other_count++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("slave not idle during another slave's data phase");
      end else if (data_index >= 0)
        ready = ahb_hreadyout;
      else begin
        ready = 1'b1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("slave not idle with no data phase: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      ahb_hready = ready;

      // Response checks
      if (data_index >= 0 && list[data_index].ours) begin
        if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
          fail("hreadyout unknown");
        if (!ready) begin
          list[data_index].waits++;
          if (ahb_hresp === 1'b1)
            error_started = 1'b1;
          else if (error_started)
            fail("hresp fell inside an ERROR response");
        end else begin
          list[data_index].error = ahb_hresp === 1'b1;
          list[data_index].rdata = ahb_hrdata;
          if (ahb_hresp === 1'b1 && !error_started)
            fail($sformatf("ERROR response to %03h without its first cycle", list[data_index].address));
          if (ahb_hresp === 1'b0 && error_started)
            fail($sformatf("ERROR response to %03h ended with OKAY", list[data_index].address));
        end
      end
      if (!(data_index >= 0 && list[data_index].ours && !list[data_index].write && ready && ahb_hresp === 1'b0) &&
          ahb_hrdata !== 32'd0)
        fail($sformatf("hrdata %08h outside the last cycle of a read", ahb_hrdata));

      // Phase change at the next edge
      if (ready) begin
        if (data_index >= 0) begin
          list[data_index].done = 1'b1;
          list[data_index].done_cycle = exp_cycle;
        end
        data_index = -1;
        if (address_index >= 0) begin
          list[address_index].start_cycle = exp_cycle;
          data_index = address_index;
        end
        address_index = -1;
        other_count = 0;
        error_started = 1'b0;
      end
      if (next_index >= list.size() && address_index < 0 && data_index < 0)
        break;
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
  endtask

  // Check responses of a finished list against the address map
  function automatic void check_responses(ref ahb_transfer_t list[$]);
    foreach (list[index]) begin
      ahb_transfer_t item;
      item = list[index];
      if (item.aborted || !item.ours || !core_rst_n || core_reset_recent())
        continue;
      if (!item.trans[1]) begin
        if (item.error || item.waits != 0)
          fail($sformatf("IDLE or BUSY transfer got %0d waits, error %0d", item.waits, item.error));
        continue;
      end
      if (item.error != expect_error(item))
        fail($sformatf("%s %03h size %0d: %s, expected %s", item.write ? "write" : "read", item.address, item.size,
                       item.error ? "ERROR" : "OKAY", expect_error(item) ? "ERROR" : "OKAY"));
      if (item.error && item.waits != 1)
        fail($sformatf("ERROR response to %03h after %0d cycles, expected in the first data cycle", item.address,
                       item.waits));
      if (!item.error) begin
        if (item.write) begin
          if (item.waits > write_waits_max)
            write_waits_max = item.waits;
          if (item.waits < write_waits_min)
            write_waits_min = item.waits;
        end else begin
          if (item.waits > read_waits_max)
            read_waits_max = item.waits;
          if (item.waits < read_waits_min)
            read_waits_min = item.waits;
        end
      end
    end
  endfunction

  // The fabric side may still see a core reset that ended less than five fabric_clk cycles ago
  realtime core_release_time = -1.0;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  function automatic bit core_reset_recent();
    return core_release_time >= 0.0 && $realtime - core_release_time < 6.0 * fabric_period + 30.0;
  endfunction

  // Bus idle checks
  always @(negedge fabric_clk) begin
    if (running && !ahb_busy) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
        fail($sformatf("idle bus: hreadyout %b hresp %b hrdata %08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  task automatic ahb_claim();
    while (ahb_busy)
      @(negedge fabric_clk);
    ahb_busy = 1'b1;
  endtask

  // Record a completed write in the shadow and the model
  function automatic void note_write(input ahb_transfer_t item);
    if (item.ours && item.write && item.trans[1] && item.done && !item.error && !item.aborted &&
        item.size == 3'b010) begin
      model.register_write(item.address, item.wdata, item.start_cycle, item.done_cycle);
      shadow.write(item.address, item.wdata);
    end
  endfunction

  task automatic ahb_list(ref ahb_transfer_t list[$], input bit start_now = 1'b0);
    if (start_now && ahb_busy)
      fail("bus busy for an access that must start at once");
    ahb_claim();
    foreach (list[index])
      if (list[index].write)
        write_start_cycle = exp_cycle;
    ahb_run(list, start_now);
    write_start_cycle = -1;
    foreach (list[index])
      note_write(list[index]);
    ahb_busy = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, input logic [2:0] size = 3'b010);
    ahb_transfer_t list[$];
    list.push_back(transfer(write, address, data, size));
    ahb_list(list);
    check_responses(list);
    rdata = list[0].rdata;
    error = list[0].error;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, data, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, 32'd0, data, error);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== shadow.read(address))
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, shadow.read(address)));
  endtask

  task automatic check_counters(input logic [7:0] links);
    model.advance(exp_cycle - 16);
    for (int link = 0; link < LINKS; link++) begin
      if (!links[link])
        continue;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        logic [31:0] value;
        int low;
        int high;
        reg_read(12'h800 + 12'(64 * link + 4 * counter), value);
        model.counter_range(link, counter, exp_cycle, low, high);
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("counter %0d of link %0d reads %0d, expected %0d to %0d", counter, link, value, low, high));
      end
    end
  endtask

  // Sequences

  task automatic wait_exp(input int cycles);
    repeat (cycles) @(negedge exp_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  // Wait until the last sampled edge had the given tick
  task automatic wait_tick(input int tick);
    do
      @(negedge exp_clk);
    while (model.tick != tick || !model.timer_started);
  endtask

  task automatic wait_windows(input int windows);
    repeat (windows)
      wait_tick(0);
  endtask

  task automatic sync_at_tick(input int tick);
    wait_exp(1);
    plan_sync(tick_cycle(model.tick < tick - 2 ? 0 : 1, tick));
  endtask

  // Fix the window phase after an exp reset with a time sync on tick 20
  task automatic start_timer_sync();
    int cycle;
    do
      @(negedge exp_clk);
    while (!model.timer_started);
    cycle = tick_cycle(model.tick < 16 ? 0 : 1, 20);
    plan_sync(cycle);
    while (exp_cycle < cycle + 1)
      @(negedge exp_clk);
    if (model.phase_uncertain)
      fail("time sync after the exp reset not taken");
  endtask

  task automatic read_config();
    int found_channels;
    logic [31:0] value;
    reg_read(12'h004, value);
    found_channels = int'(value[7:0]);
    if (value[31:8] !== 24'h000008 || found_channels < 48 || found_channels > 96)
      fail($sformatf("CONFIG reads %08h", value));
    else begin
      channels = found_channels;
      model.set_channels(channels);
      shadow.channels = channels;
    end
    reg_read(12'h000, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
  endtask

  // Power-up with resets released one after the other, then a time sync to fix the window phase
  task automatic start_up();
    wait_exp(10);
    running = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_exp(10);
    exp_rst_n = 1'b1;
    read_config();
    start_timer_sync();
    $display("[%0t] start-up done, %0d channels, window %0d tick %0d", $time, channels, model.number, model.tick);
  endtask

  // Stop the hits and let every window with hits close and leave
  task automatic drain();
    traffic = TRAFFIC_NONE;
    wait_windows(4);
    wait_exp(40);
  endtask

  task automatic finish_test();
    model.advance(exp_cycle - 16);
    compare_frames();
    foreach (model.expected[index]) begin
      frame_record expected;
      expected = model.expected[index];
      if (expected.era == era && expected.trigger_cycle < exp_cycle - 100 && !expected.optional)
        fail($sformatf("frame of %s never sent", expected.describe()));
    end
    if (received.size() > 0)
      fail($sformatf("%0d frames received with none expected, first header %08h", received.size(),
                     received[0].words[0]));
    if (model.errors > 0 && failures == 0)
      fail("model reported errors");
    $display("[%0t] frames matched %0d, lost at core resets %0d, cut by core resets %0d, hits sent %0d",
             $time, frames_matched, frames_lost_at_reset, frames_cut, hits_sent);
    $display("AHB wait states: read %0d to %0d, write %0d to %0d", read_waits_min, read_waits_max, write_waits_min,
             write_waits_max);
    begin
      string text;
      text = "expected counters over all links:";
      for (int counter = 0; counter < COUNTERS; counter++) begin
        int total;
        total = 0;
        for (int link = 0; link < LINKS; link++)
          total += model.count_high[link][counter];
        text = {text, $sformatf(" %0d", total)};
      end
      $display("%s", text);
    end
    if (failures == 0 && frames_matched == 0)
      fail("no frame was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  // Runs

  task automatic set_rates(input int low, input int high);
    for (int link = 0; link < LINKS; link++)
      rate[link] = random_range(low, high);
  endtask

  task automatic clean_traffic();
    previous_percent = 0;
    early_percent = 0;
    late_percent = 0;
    parity_percent = 0;
    channel_error_percent = 0;
  endtask

  // All links loaded at one hit a tick, one class, SLOTS 60
  task automatic test_workload();
    int load_start_ns;
    int load_end_ns;
    int slots;
    start_up();
    if ($value$plusargs("slots=%d", slots))
      reg_write(12'h008, slots);
    traffic = TRAFFIC_FULL;
    wait_windows(5);
    measure = 1'b1;
    skip_frames = 2;
    load_start_ns = int'($realtime);
    wait_windows(20);
    load_end_ns = int'($realtime);
    measure = 1'b0;
    drain();
    check_counters(8'hFF);
    $display("[%0t] workload: %0d frames measured, least hits %0d, largest gap between full frames %0d, longest close to frame end %0d exp cycles",
             $time, warm_frames, min_frame_hits, max_full_gap, max_latency);
    if (warm_frames < 15)
      fail($sformatf("only %0d loaded frames measured", warm_frames));
    if (max_latency > 2 * WINDOW_TICKS)
      fail($sformatf("frame ended %0d exp cycles after the close request, more than two windows", max_latency));
    $display("FIGURE frame_hits %0d", min_frame_hits);
    $display("FIGURE load_start_ns %0d", load_start_ns);
    $display("FIGURE load_end_ns %0d", load_end_ns);
  endtask

  // One register write that changes how hits are judged, with its link quiet around it
  task automatic hit_register_write(input logic [11:0] address, input logic [31:0] data, input int link);
    quiet[link] = 1'b1;
    wait_exp(3);
    reg_write(address, data);
    quiet[link] = 1'b0;
  endtask

  task automatic random_register_write();
    int choice;
    int link;
    logic [11:0] address;
    choice = random_range(0, 5);
    link = random_range(0, LINKS - 1);
    case (choice)
      0: hit_register_write(12'h020 + 12'(4 * link), $urandom, link);
      1: hit_register_write(12'h400 + 12'(128 * link + 4 * random_range(0, channels / 4 - 1)), $urandom, link);
      2: hit_register_write(12'h040 + 12'(16 * link + 4 * random_range(0, (channels + 31) / 32 - 1)),
                            $urandom & $urandom & $urandom, link);
      3: begin
        wait_tick(18);
        reg_write(12'h008, random_range(0, 60));
      end
      4: begin
        wait_tick(18);
        reg_write(12'h00C, $urandom);
      end
      default: begin
        case (random_range(0, 4))
          0: address = 12'h008;
          1: address = 12'h00C;
          2: address = 12'h020 + 12'(4 * link);
          3: address = 12'h040 + 12'(16 * link + 4 * random_range(0, (channels + 31) / 32 - 1));
          default: address = 12'h400 + 12'(128 * link + 4 * random_range(0, channels / 4 - 1));
        endcase
        reg_check(address);
      end
    endcase
  endtask

  // Random traffic with register writes during it
  task automatic test_random();
    int stop_cycle;
    start_up();
    set_rates(10, 80);
    previous_percent = 10;
    early_percent = 3;
    late_percent = 3;
    parity_percent = 2;
    channel_error_percent = 2;
    traffic = TRAFFIC_RANDOM;
    stop_cycle = exp_cycle + 48 * WINDOW_TICKS;
    while (exp_cycle < stop_cycle) begin
      random_register_write();
      wait_exp(random_range(4, 30));
    end
    drain();
    check_counters(8'hFF);
    for (int link = 0; link < LINKS; link++)
      reg_check(12'h020 + 12'(4 * link));
    reg_check(12'h008);
    reg_check(12'h00C);
  endtask

  // Hits on reserved channels and bin_list in the last cycles before an exp reset
  task automatic plan_reserved_hits(input int first_cycle);
    for (int link = 0; link < LINKS; link++)
      plan_hit(first_cycle + link, link,
               make_hit(link, channels - 8 + link, future_window(first_cycle + link), 28 + link % 4,
                        random_range(0, 31)));
  endtask

  // Release a reset at a fabric_clk falling edge and start an access at the next rising edge
  task automatic release_with_access(input int which, input bit write, input logic [11:0] address,
                                     input logic [31:0] data, input int edges_after, output ahb_transfer_t result);
    ahb_transfer_t list[$];
    ahb_claim();
    @(negedge fabric_clk);
    if (which == 0)
      core_rst_n = 1'b1;
    else if (which == 1)
      exp_rst_n = 1'b1;
    else
      fabric_rst_n = 1'b1;
    if (exp_clk)
      plan_hit(exp_cycle + 1, 0, make_hit(0, 5, future_window(exp_cycle + 1), 3, 3));
    else
      plan_hit(exp_cycle + 2, 0, make_hit(0, 5, future_window(exp_cycle + 2), 3, 3));
    repeat (edges_after - 1)
      @(negedge fabric_clk);
    list.push_back(transfer(write, address, data));
    write_start_cycle = exp_cycle;
    ahb_run(list, 1'b1);
    write_start_cycle = -1;
    note_write(list[0]);
    ahb_busy = 1'b0;
    result = list[0];
  endtask

  // Each reset alone in mid-traffic, with an access and a hit in the first cycle after it
  task automatic test_reset_alone();
    ahb_transfer_t result;
    logic [31:0] value;
    logic [11:0] reserved_t0;
    bit error;
    start_up();
    clean_traffic();
    previous_percent = 5;
    set_rates(8, 12);
    channel_limit = channels - 8;
    bin_limit = 28;
    traffic = TRAFFIC_RANDOM;
    reg_write(12'h020 + 12'd4, 16'h0123);
    reg_write(12'h008, 50);
    wait_windows(7);

    // Core reset, first access at the first fabric_clk edge
    $display("[%0t] core reset alone", $time);
    wait_tick(6);
    core_rst_n = 1'b0;
    reg_access(1'b0, 12'h008, 32'd0, value, error);
    if (!error)
      fail("read during the core reset ended OKAY");
    wait_exp(9);
    release_with_access(0, 1'b1, 12'h008, 32'd33, 1, result);
    if (!result.error)
      fail("write at the first fabric_clk edge after the core reset ended OKAY");
    wait_fabric(6);
    reg_check(12'h008);
    reg_check(12'h024);
    wait_windows(6);

    // Core reset again, access at the fifth edge is executed
    wait_tick(9);
    core_rst_n = 1'b0;
    wait_exp(9);
    release_with_access(0, 1'b1, 12'h008, 32'd44, 5, result);
    if (result.error)
      fail("write at the fifth fabric_clk edge after the core reset ended ERROR");
    reg_check(12'h008);
    wait_windows(7);

    // Exp reset, hits of the last cycles may be lost
    $display("[%0t] exp reset alone", $time);
    wait_tick(0);
    plan_reserved_hits(tick_cycle(0, 4));
    wait_tick(0);
    for (int link = 0; link < LINKS; link++)
      quiet[link] = 1'b1;
    wait_tick(11);
    exp_rst_n = 1'b0;
    reg_access(1'b0, 12'h008, 32'd0, value, error);
    if (error || value != shadow.read(12'h008))
      fail($sformatf("read during the exp reset: error %0d value %08h", error, value));
    wait_exp(9);
    reserved_t0 = 12'h400 + 12'(128 * 7 + channels - 4);
    release_with_access(1, 1'b1, reserved_t0, 32'h5A5A5A5A, 1, result);
    if (result.error)
      fail("write at the first fabric_clk edge after the exp reset ended ERROR");
    reg_check(reserved_t0);
    start_timer_sync();
    for (int link = 0; link < LINKS; link++)
      quiet[link] = 1'b0;
    wait_windows(7);

    // Exp resets at ticks across the window, each closing the windows open at the core
    // The links are quiet from 12 ticks before each reset to the time sync that fixes the window phase after it.
    for (int round = 0; round < 6; round++) begin
      int tick;
      tick = round == 5 ? 28 : 4 + 5 * round;
      $display("[%0t] exp reset after tick %0d", $time, tick);
      wait_tick((tick + 20) % WINDOW_TICKS);
      for (int link = 0; link < LINKS; link++)
        quiet[link] = 1'b1;
      wait_tick(tick);
      exp_rst_n = 1'b0;
      #(189.1 + 3.7 * round);
      exp_rst_n = 1'b1;
      start_timer_sync();
      for (int link = 0; link < LINKS; link++)
        quiet[link] = 1'b0;
      wait_windows(5);
    end

    // Fabric reset during a write, then an access at the first edge after it
    $display("[%0t] fabric reset alone", $time);
    fork
      reg_write(reserved_t0, 32'h11223344);
      begin
        wait_fabric(3);
        fabric_rst_n = 1'b0;
      end
    join
    wait_exp(9);
    release_with_access(2, 1'b1, reserved_t0, 32'hCAFEF00D, 1, result);
    if (result.error || result.waits != 0)
      fail($sformatf("access at the first edge after the fabric reset: error %0d, %0d waits", result.error,
                     result.waits));
    wait_fabric(4);
    reg_read(reserved_t0, value);
    if (value != 32'h5A5A5A5A && value != 32'h11223344)
      fail($sformatf("write cut by the fabric reset left %08h", value));
    shadow.write(reserved_t0, value);
    wait_windows(1);
    fabric_rst_n = 1'b0;
    wait_exp(9);
    release_with_access(2, 1'b1, reserved_t0, 32'h0BADBEEF, 4, result);
    if (result.error)
      fail("write at the fourth edge after the fabric reset ended ERROR");
    reg_check(reserved_t0);
    wait_windows(3);
    drain();
    check_counters(8'hFF);
  endtask

  // Minimum-length resets across a register write
  task automatic reset_write_point(input int kind, input real delay_ns);
    ahb_transfer_t list[$];
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int start;
    address = 12'h400 + 12'(128 * 7);
    wait_tick(2);
    old_value = shadow.read(address);
    new_value = $urandom;
    list.push_back(transfer(1'b1, address, new_value));
    ahb_claim();
    start = exp_cycle;
    fork
      ahb_run(list);
      begin
        @(negedge fabric_clk);
        #(delay_ns);
        if (kind != 1)
          fabric_rst_n = 1'b0;
        if (kind != 0)
          core_rst_n = 1'b0;
        #189.1;
        fabric_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
    join
    ahb_busy = 1'b0;
    wait_fabric(8);
    reg_read(address, value);
    if (kind == 0 && value != old_value && value != new_value)
      fail($sformatf("fabric reset %0.1f ns into a write left %08h (old %08h, new %08h)", delay_ns, value, old_value,
                     new_value));
    if (kind != 0 && value != 32'd0)
      fail($sformatf("core reset %0.1f ns into a write left %08h", delay_ns, value));
    shadow.write(address, value);
    model.register_write(address, value, start, exp_cycle);

    // No replay of the cut write
    new_value = $urandom;
    reg_write(address, new_value);
    reg_check(address);
    wait_fabric(20);
    reg_check(address);
  endtask

  // Minimum-length resets across a hit crossing to the core
  task automatic reset_hit_point(input int kind, input real delay_ns);
    int cycle;
    int window;
    wait_tick(4);
    cycle = tick_cycle(0, 8);
    window = future_window(cycle);
    plan_hit(cycle, 0, make_hit(0, random_range(0, channels - 1), window, random_range(0, 31), random_range(0, 31)));
    while (exp_cycle < cycle)
      @(posedge exp_clk);
    #(delay_ns);
    if (kind != 1)
      exp_rst_n = 1'b0;
    if (kind != 0)
      core_rst_n = 1'b0;
    if (kind == 3) begin
      #50.0;
      exp_rst_n = 1'b0;
      #139.1;
      core_rst_n = 1'b1;
      #50.0;
    end else
      #189.1;
    exp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    if (kind != 1)
      start_timer_sync();
    wait_exp(40);
    check_counter_list(0);
  endtask

  task automatic check_counter_list(input int link);
    int list[5] = '{COUNT_STORED, COUNT_EARLY, COUNT_LATE, COUNT_DUPLICATE, COUNT_CLOSED};
    model.advance(exp_cycle - 16);
    foreach (list[index]) begin
      logic [31:0] value;
      int low;
      int high;
      reg_read(12'h800 + 12'(64 * link + 4 * list[index]), value);
      model.counter_range(link, list[index], exp_cycle, low, high);
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("counter %0d of link %0d reads %0d, expected %0d to %0d", list[index], link, value, low, high));
    end
  endtask

  // Minimum-length resets, alone and together, from the power-up state on
  task automatic test_reset_min();
    wait_exp(8);
    running = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    exp_rst_n = 1'b1;
    start_timer_sync();
    read_config();
    clean_traffic();
    for (int link = 1; link < 7; link++)
      rate[link] = 15;
    traffic = TRAFFIC_RANDOM;

    $display("[%0t] resets across a register write", $time);
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 20; step++)
        reset_write_point(kind, 0.5 + 13.0 * step);

    $display("[%0t] resets across a hit transfer", $time);
    traffic = TRAFFIC_NONE;
    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step < 10; step++) begin
        if (step % 3 == 0)
          wait_windows(4);
        reset_hit_point(kind, 0.5 + 17.0 * step);
      end
    drain();
    check_counters(8'hFF);
  endtask

  // Time syncs on ticks 0, 5, 12, late and during blank windows
  task automatic test_time_sync();
    start_up();
    clean_traffic();
    previous_percent = 25;
    early_percent = 3;
    late_percent = 3;
    set_rates(20, 40);
    traffic = TRAFFIC_RANDOM;
    wait_windows(6);

    $display("[%0t] time sync on tick 5, ignored", $time);
    sync_at_tick(5);
    wait_windows(2);

    $display("[%0t] time sync on tick 12 with two windows open", $time);
    sync_at_tick(12);
    wait_windows(4);
    wait_tick(1);
    for (int link = 0; link < LINKS; link++)
      for (int tick = 0; tick < 3; tick++)
        plan_hit(tick_cycle(1, tick), link, make_hit(link, random_range(0, channels - 1),
                 future_window(tick_cycle(1, tick)) + 63, random_range(0, 31), random_range(0, 31)));
    wait_windows(3);

    $display("[%0t] time sync on tick 0", $time);
    wait_tick(3);
    plan_sync(tick_cycle(1, 0));
    wait_windows(7);

    $display("[%0t] time sync on tick 30, then again in a blank window", $time);
    sync_at_tick(30);
    wait_windows(3);
    sync_at_tick(20);
    wait_windows(6);

    $display("[%0t] time sync pulse of three ticks", $time);
    wait_tick(2);
    for (int tick = 14; tick < 17; tick++)
      plan_sync(tick_cycle(0, tick));
    wait_windows(6);

    $display("[%0t] time sync on tick 31", $time);
    sync_at_tick(31);
    wait_windows(6);
    drain();
    check_counters(8'hFF);
  endtask

  // Compare the time syncs that the model took and ignored with what a phase meant to send
  int syncs_taken_before = 0;
  int syncs_ignored_before = 0;

  task automatic check_syncs(input string phase, input int taken, input int ignored);
    int taken_now;
    int ignored_now;
    taken_now = model.accepted_syncs - syncs_taken_before;
    ignored_now = model.ignored_syncs - syncs_ignored_before;
    $display("[%0t] %s: %0d time syncs taken, %0d ignored", $time, phase, taken_now, ignored_now);
    if (taken_now != taken || ignored_now != ignored)
      fail($sformatf("%s meant %0d time syncs taken and %0d ignored", phase, taken, ignored));
    syncs_taken_before = model.accepted_syncs;
    syncs_ignored_before = model.ignored_syncs;
  endtask

  // Time syncs on ticks 1 to 11, through a drain, 12 ticks apart under full load, and sustained at the board's spacing
  task automatic test_sync_breach();
    int first;
    start_up();
    clean_traffic();
    previous_percent = 25;
    early_percent = 3;
    late_percent = 3;
    parity_percent = 2;
    channel_error_percent = 2;
    set_rates(20, 60);
    traffic = TRAFFIC_RANDOM;
    wait_windows(6);
    check_syncs("start-up", 1, 0);

    $display("[%0t] time sync on every tick from 1 to 11", $time);
    wait_tick(20);
    for (int tick = 1; tick < 12; tick++)
      plan_sync(tick_cycle(1, tick));
    wait_windows(2);
    check_syncs("ticks 1 to 11", 0, 11);

    // Tick 12 falls in the drain of the open at tick 0, and ticks 3 to 11 after it in the drain of its own resync
    $display("[%0t] time sync on tick 12, then from tick 3 to tick 12 of the window it opens", $time);
    wait_tick(2);
    first = tick_cycle(0, 12);
    plan_sync(first);
    for (int tick = 3; tick <= 12; tick++)
      plan_sync(first + tick);
    wait_exp(first + 16 - exp_cycle);
    check_syncs("tick 12 and the drain after it", 2, 9);
    wait_windows(6);

    $display("[%0t] full load, then time syncs on tick 12 and 12 ticks later", $time);
    traffic = TRAFFIC_FULL;
    wait_windows(3);
    wait_tick(2);
    first = tick_cycle(0, 12);
    plan_sync(first);
    plan_sync(first + 12);
    wait_exp(first + 14 - exp_cycle);
    check_syncs("two under full load", 2, 0);
    wait_windows(2);
    drain();
    check_counters(8'hFF);

    // The first sync on tick 12 meets the most frames still queued
    $display("[%0t] full load, then %0d time syncs %0d ticks apart from tick 12", $time, SUSTAINED_SYNCS,
             SYNC_SPACING);
    traffic = TRAFFIC_FULL;
    wait_windows(6);
    wait_tick(2);
    first = tick_cycle(0, 12);
    for (int index = 0; index < SUSTAINED_SYNCS; index++)
      plan_sync(first + index * SYNC_SPACING);
    wait_exp(first + (SUSTAINED_SYNCS - 1) * SYNC_SPACING + 2 - exp_cycle);
    check_syncs("sustained time syncs", SUSTAINED_SYNCS, 0);
    wait_windows(6);
    drain();
    check_counters(8'hFF);
  endtask

  // Time sync held for 50 ticks behind full frames
  // The level opens five windows 12 ticks apart, which overflows the merge's frame descriptor queue, so this run fails.
  task automatic test_sync_overflow();
    int first;
    start_up();
    clean_traffic();
    traffic = TRAFFIC_FULL;
    wait_windows(6);
    check_syncs("start-up", 1, 0);

    $display("[%0t] full load, then time sync held for 50 ticks from tick 12", $time);
    wait_tick(2);
    first = tick_cycle(0, 12);
    for (int tick = 0; tick < 50; tick++)
      plan_sync(first + tick);
    wait_exp(first + 52 - exp_cycle);
    check_syncs("level of 50 ticks", 5, 45);
    wait_windows(6);
    drain();
    check_counters(8'hFF);
  endtask

  // Bin overflow and duplicate channels, with hits of three live windows on one channel
  task automatic test_overflow();
    start_up();
    clean_traffic();
    channel_limit = 8;
    bin_limit = 3;
    for (int link = 5; link < LINKS; link++)
      rate[link] = 70;
    previous_percent = 20;
    traffic = TRAFFIC_RANDOM;
    wait_windows(5);
    for (int round = 0; round < 8; round++) begin
      int base;
      int number;
      wait_tick(2);
      base = tick_cycle(1, 0);
      number = future_window(base);

      // Third hit in a bin, and its channel counts as seen
      plan_hit(base + 2, 0, make_hit(0, 1, number, 5, random_range(0, 31)));
      plan_hit(base + 3, 0, make_hit(0, 2, number, 5, random_range(0, 31)));
      plan_hit(base + 4, 0, make_hit(0, 3, number, 5, random_range(0, 31)));
      plan_hit(base + 10, 0, make_hit(0, 3, number, 9, 0));
      plan_hit(base + 11, 0, make_hit(0, 4, number, 5, 0));

      // Same channel and bin in consecutive cycles
      plan_hit(base + 3, 1, make_hit(1, 7, number, 9, 4));
      plan_hit(base + 4, 1, make_hit(1, 7, number, 9, 2));
      plan_hit(base + 5, 1, make_hit(1, 8, number, 9, 1));
      plan_hit(base + 6, 1, make_hit(1, 9, number, 9, 0));

      // Equal fine time in one bin keeps the order of storing
      plan_hit(base + 7, 2, make_hit(2, 11, number, 12, 6));
      plan_hit(base + 8, 2, make_hit(2, 10, number, 12, 6));
      plan_hit(base + 9, 2, make_hit(2, 12, number, 12, 6));

      // One channel in windows N, N+1 and at the first ticks of N+2
      for (int link = 3; link < 5; link++) begin
        plan_hit(base + 10, link, make_hit(link, 12, number, 15, 1));
        plan_hit(base + 32 + 10, link, make_hit(link, 12, (number + 1) % 64, 15, 1));
        plan_hit(base + 40, link, make_hit(link, 13, number, 1, 1));
      end
      plan_hit(base + 64, 3, make_hit(3, 12, (number + 1) % 64, 3, 3));
      plan_hit(base + 65, 3, make_hit(3, 12, (number + 2) % 64, 3, 3));
      plan_hit(base + 64, 4, make_hit(4, 12, (number + 2) % 64, 3, 3));
      plan_hit(base + 65, 4, make_hit(4, 12, (number + 1) % 64, 3, 3));
      wait_windows(3);
    end
    drain();
    check_counters(8'hFF);
  endtask

  // Budget cuts with several classes, SLOTS and CLASS written during traffic
  task automatic test_budget();
    int slots_choice[8] = '{0, 1, 5, 20, 37, 59, 60, 45};
    start_up();
    clean_traffic();
    previous_percent = 5;
    set_rates(50, 100);
    traffic = TRAFFIC_RANDOM;
    wait_windows(4);
    for (int window = 0; window < 24; window++) begin
      wait_tick(18);
      reg_write(12'h008, slots_choice[random_range(0, 7)]);
      reg_write(12'h00C, window % 3 == 0 ? ($urandom & 32'h5555) : $urandom);
    end

    // Class 0 link with hits only after the boundary class's cut bin
    $display("[%0t] boundary class cut before the bins of a higher class", $time);
    wait_tick(18);
    reg_write(12'h008, 30);
    reg_write(12'h00C, 16'hFFFC);
    rate[0] = 0;
    for (int window = 0; window < 4; window++) begin
      int base;
      wait_tick(1);
      base = tick_cycle(1, 0);
      for (int tick = 0; tick < 12; tick++)
        plan_hit(base + tick, 0, make_hit(0, tick, future_window(base), 20 + tick, random_range(0, 31)));
      wait_tick(18);
      reg_write(12'h008, window == 3 ? 12 : 30);
    end

    // Class 0 fills SLOTS exactly, class 1 gets R = 0
    wait_tick(18);
    reg_write(12'h00C, 16'hFFF0);
    for (int window = 0; window < 3; window++) begin
      int base;
      wait_tick(1);
      base = tick_cycle(1, 0);
      for (int tick = 0; tick < 10; tick++)
        plan_hit(base + tick, 0, make_hit(0, tick, future_window(base), tick, 0));
      wait_tick(18);
      reg_write(12'h008, 10 + window);
    end
    budget_upper_cuts();
    drain();
    check_counters(8'hFF);
  endtask

  // Full window of one class whose cut bin is B
  // Bins 0 to 2 hold 48 hits and bin B 16 more, so R = 60 is reached at B from 12 below it. The four hits of bin B
  // left over are those of links 6 and 7, the latest in fine time. Bin B + 1 holds two hits a link, which a cut one bin
  // late would read, so links 6 and 7 would have four entries to discard before the next frame instead of two.
  task automatic plan_cut_window(input int base, input int cut);
    int number;
    number = future_window(base);
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = 0; slot < 6; slot++)
        plan_hit(base + 2 + slot, link, make_hit(link, slot, number, slot / 2, random_range(0, 31)));
      for (int slot = 0; slot < 2; slot++)
        plan_hit(base + 8 + slot, link, make_hit(link, 6 + slot, number, cut, 4 * link + random_range(0, 3)));
      if (cut < 31)
        for (int slot = 0; slot < 2; slot++)
          plan_hit(base + 10 + slot, link, make_hit(link, 8 + slot, number, cut + 1, random_range(0, 31)));
    end
  endtask

  // Cut bins 16 to 31, each in the first of two full frames that a time sync closes one cycle apart
  task automatic budget_upper_cuts();
    $display("[%0t] cut bins 16 to 31 in back-to-back full frames", $time);
    traffic = TRAFFIC_NONE;
    wait_tick(18);
    reg_write(12'h008, 60);
    reg_write(12'h00C, 0);
    wait_windows(2);
    full_pairs = 0;
    max_full_gap = 0;
    last_hits = -1;
    skip_frames = 0;
    measure = 1'b1;
    for (int cut = 16; cut < 32; cut++) begin
      int base;
      wait_tick(1);
      base = tick_cycle(1, 0);
      plan_cut_window(base, cut);
      plan_cut_window(base + WINDOW_TICKS, 16 + (cut * 7) % 16);
      plan_sync(base + WINDOW_TICKS + 20);
      while (exp_cycle <= base + WINDOW_TICKS + 20)
        @(negedge exp_clk);
      wait_windows(3);
    end
    wait_windows(3);
    measure = 1'b0;
    $display("[%0t] cut bins: %0d full frame pairs, largest gap %0d", $time, full_pairs, max_full_gap);
    if (full_pairs < 16)
      fail($sformatf("only %0d back-to-back full frame pairs with upper cut bins", full_pairs));
  endtask

  // One link wins every pick of a frame
  task automatic test_one_link();
    start_up();
    reg_write(12'h008, 63);
    wait_windows(4);
    for (int round = 0; round < 4; round++) begin
      int base;
      int number;
      int link;
      link = round % 2 == 0 ? 0 : 7;
      wait_tick(2);
      base = tick_cycle(1, 0);
      number = future_window(base);
      for (int tick = 0; tick < 32; tick++) begin
        plan_hit(base + tick, link, make_hit(link, tick, number, tick, random_range(0, 31)));
        if (32 + tick < channels)
          plan_hit(base + 32 + tick, link, make_hit(link, 32 + tick, number, tick, random_range(0, 31)));
      end
      for (int other = 1; other < 7; other++)
        for (int tick = 0; tick < 8; tick++)
          plan_hit(base + 32 + 20 + tick, other, make_hit(other, tick, (number + 1) % 64, 20 + tick, 0));
      if (round == 3)
        reg_write(12'h008, 60);
      wait_windows(2);
    end
    drain();
    check_counters(8'hFF);
  endtask

  // Two or more links receive their first entries in the same cycle
  task automatic test_first_entries();
    start_up();
    wait_windows(4);
    for (int round = 0; round < 24; round++) begin
      int base;
      int number;
      int first_link;
      int second_link;
      int bin_list[$];
      wait_tick(2);
      base = tick_cycle(1, 0);
      number = future_window(base);
      first_link = random_range(0, LINKS - 1);
      second_link = (first_link + random_range(1, LINKS - 1)) % LINKS;
      bin_list.delete();
      bin_list.push_back(random_range(0, 10));
      for (int index = 1; index < random_range(1, 6); index++)
        bin_list.push_back(bin_list[index - 1] + random_range(0, 3));
      if (round % 4 == 3) begin
        for (int link = 0; link < LINKS; link++)
          plan_hit(base + 5, link, make_hit(link, 9, number, bin_list[0], round % 8 == 3 ? 7 : random_range(6, 8)));
      end else begin
        foreach (bin_list[index]) begin
          int fine;
          fine = random_range(0, 31);
          plan_hit(base + 2 * index + 2, first_link, make_hit(first_link, index, number, bin_list[index], fine));
          plan_hit(base + 2 * index + 3, second_link,
                   make_hit(second_link, index, number, bin_list[index], round % 2 == 0 ? fine : random_range(0, 31)));
        end
        for (int link = 0; link < LINKS; link++)
          if (link != first_link && link != second_link && random_range(0, 1) == 1)
            plan_hit(base + 20 + link, link, make_hit(link, 40, number, bin_list[bin_list.size() - 1] + random_range(1, 8),
                                                      random_range(0, 31)));
      end
      wait_windows(random_range(1, 2));
    end
    drain();
    check_counters(8'hFF);
  endtask

  // AHB-Lite protocol, address map and counters
  task automatic test_ahb();
    ahb_transfer_t list[$];
    logic [31:0] value;
    bit error;
    logic [11:0] bad_addresses[$] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h0C0, 12'h100, 12'h3FC, 12'h828,
                                      12'h83C, 12'hA00, 12'hC00, 12'hFFC, 12'h9FC};
    start_up();

    // Identification
    reg_read(12'h000, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    reg_check(12'h004);

    // Unwritten bits read 0
    $display("[%0t] register read-back", $time);
    reg_write(12'h008, 32'hFFFFFFFF);
    reg_check(12'h008);
    reg_write(12'h00C, 32'hFFFFFFFF);
    reg_check(12'h00C);
    for (int link = 0; link < LINKS; link++) begin
      reg_write(12'h020 + 12'(4 * link), $urandom);
      reg_check(12'h020 + 12'(4 * link));
      for (int word = 0; word < (channels + 31) / 32; word++) begin
        reg_write(12'h040 + 12'(16 * link + 4 * word), 32'hFFFFFFFF);
        reg_check(12'h040 + 12'(16 * link + 4 * word));
      end
      for (int index = 0; index < 3; index++) begin
        logic [11:0] address;
        address = 12'h400 + 12'(128 * link + 4 * random_range(0, channels / 4 - 1));
        reg_write(address, $urandom);
        reg_check(address);
      end
    end

    // ERROR cases
    $display("[%0t] ERROR responses", $time);
    list.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        list.push_back(transfer(1'b0, 12'h008, 32'd0, 3'(size)));
        list.push_back(transfer(1'b1, 12'h008, 32'd7, 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      list.push_back(transfer(1'b0, 12'h008 + 12'(offset), 32'd0));
      list.push_back(transfer(1'b1, 12'h020 + 12'(offset), 32'd7));
    end
    foreach (bad_addresses[index]) begin
      list.push_back(transfer(1'b0, bad_addresses[index], 32'd0));
      list.push_back(transfer(1'b1, bad_addresses[index], 32'hFFFFFFFF));
    end
    for (int link = 0; link < LINKS; link++) begin
      list.push_back(transfer(1'b1, 12'h040 + 12'(16 * link + 4 * ((channels + 31) / 32)), 32'hFFFFFFFF));
      list.push_back(transfer(1'b0, 12'h400 + 12'(128 * link + channels), 32'd0));
      list.push_back(transfer(1'b1, 12'h800 + 12'(64 * link + 40), 32'd0));
    end
    list.push_back(transfer(1'b1, 12'h000, 32'd0));
    list.push_back(transfer(1'b1, 12'h004, 32'd0));
    foreach (list[index]) begin
      ahb_transfer_t single[$];
      single.push_back(list[index]);
      ahb_list(single);
      check_responses(single);
    end
    reg_check(12'h000);
    reg_check(12'h004);
    reg_check(12'h008);
    reg_check(12'h020);
    for (int link = 0; link < LINKS; link++)
      reg_check(12'h040 + 12'(16 * link));

    // Back-to-back transfers with errors, IDLE, BUSY and another slave in between
    $display("[%0t] back-to-back transfers", $time);
    for (int round = 0; round < 6; round++) begin
      list.delete();
      for (int index = 0; index < 10; index++) begin
        int choice;
        logic [11:0] address;
        address = 12'h020 + 12'(4 * random_range(0, 7));
        choice = random_range(0, 7);
        case (choice)
          0: list.push_back(transfer(1'b1, address, $urandom));
          1: list.push_back(transfer(1'b0, address, 32'd0));
          2: list.push_back(transfer(1'b0, bad_addresses[random_range(0, bad_addresses.size() - 1)], 32'd0));
          3: list.push_back(transfer(1'b1, address, $urandom, 3'b010, 2'b11));
          4: list.push_back(transfer(1'b0, address, 32'd0, 3'b010, 2'b00));
          5: list.push_back(transfer(1'b1, address, $urandom, 3'b010, 2'b01));
          6: list.push_back(transfer(1'b0, address, 32'd0, 3'b010, 2'b10, 1'b0, random_range(0, 3)));
          default: list.push_back(transfer(1'b1, address, $urandom, 3'b010, 2'b10, 1'b0, random_range(0, 3)));
        endcase
      end
      ahb_list(list);
      check_responses(list);

      for (int link = 0; link < LINKS; link++)
        reg_check(12'h020 + 12'(4 * link));
    end
    check_pipelined_reads();

    // Counters: every outcome, clears and saturation
    test_counters();

    // Core in reset
    $display("[%0t] accesses during a core reset", $time);
    wait_tick(3);
    core_rst_n = 1'b0;
    wait_fabric(4);
    reg_access(1'b0, 12'h000, 32'd0, value, error);
    if (!error)
      fail("read of ID during the core reset ended OKAY");
    reg_access(1'b1, 12'h008, 32'd9, value, error);
    if (!error)
      fail("write during the core reset ended OKAY");
    wait_exp(2);
    core_rst_n = 1'b1;
    wait_fabric(8);
    reg_check(12'h008);
    wait_windows(6);
  endtask

  // One hit of each counted outcome on every link, in the next window
  task automatic plan_every_counter();
    int base;
    int number;
    wait_tick(2);
    base = tick_cycle(1, 0);
    number = future_window(base);
    for (int link = 0; link < LINKS; link++) begin
      plan_hit(base + 2, link, make_hit(link, 1, number, 5, 3));
      plan_hit(base + 3, link, make_hit(link, 2, number, 5, 4));
      plan_hit(base + 4, link, make_hit(link, 3, number, 5, 5));
      plan_hit(base + 5, link, make_hit(link, 1, number, 9, 0));
      for (int kind = COUNT_PARITY; kind <= COUNT_LATE; kind++)
        plan_hit(base + 5 + kind, link, counter_hit(link, kind, number));
    end
  endtask

  task automatic wait_bursts();
    int left;
    do begin
      wait_exp(1);
      left = 0;
      for (int link = 0; link < LINKS; link++)
        left += burst_left[link];
    end while (left > 0);
    wait_exp(24);
  endtask

  task automatic clear_counter(input int link, input int counter);
    reg_write(12'h800 + 12'(64 * link + 4 * counter), $urandom);
  endtask

  // Counter clears and saturation
  task automatic test_counters();
    int kinds[LINKS] = '{COUNT_PARITY, COUNT_LATE, COUNT_MASKED, COUNT_EARLY, COUNT_CHANNEL, COUNT_PARITY, COUNT_LATE,
                         COUNT_CHANNEL};
    $display("[%0t] counters: every outcome on every link", $time);
    clean_traffic();
    previous_percent = 10;
    early_percent = 5;
    late_percent = 5;
    parity_percent = 5;
    channel_error_percent = 5;
    for (int link = 0; link < LINKS; link++)
      for (int word = 0; word < (channels + 31) / 32; word++)
        reg_write(12'h040 + 12'(16 * link + 4 * word), word != 0 ? 32'd0 : link == 1 ? 32'h8000_00F0 : 32'h8000_0000);
    wait_tick(18);
    reg_write(12'h008, 1);
    set_rates(30, 60);
    traffic = TRAFFIC_RANDOM;
    wait_windows(2);
    traffic = TRAFFIC_NONE;
    plan_every_counter();
    wait_windows(2);
    traffic = TRAFFIC_RANDOM;

    // Blank windows after a time sync give CLOSED
    sync_at_tick(20);
    wait_windows(3);
    drain();
    wait_tick(18);
    reg_write(12'h008, 60);
    wait_windows(1);
    check_counters(8'hFF);
    for (int link = 0; link < LINKS; link++)
      for (int counter = 0; counter < COUNTERS; counter++)
        if (model.count_low[link][counter] == 0)
          fail($sformatf("counter %0d of link %0d never counted before the clears", counter, link));

    // Clear idle counters
    $display("[%0t] counters: clears of idle counters", $time);
    for (int link = 0; link < LINKS; link++)
      for (int counter = 0; counter < COUNTERS; counter++)
        clear_counter(link, counter);
    wait_exp(20);
    check_counters(8'hFF);

    // Saturate one counter per link, read it at 0xFFFF twice with a further event between
    $display("[%0t] counters: one event a tick up to saturation", $time);
    for (int link = 0; link < LINKS; link++) begin
      burst_kind[link] = kinds[link];
      burst_left[link] = 65537;
    end
    wait_bursts();
    check_counters(8'hFF);
    for (int link = 0; link < LINKS; link++)
      burst_left[link] = 1;
    wait_bursts();
    check_counters(8'hFF);

    // Clears while the counter counts, and clears of other counters of a counting link
    $display("[%0t] counters: clears while counting", $time);
    for (int link = 0; link < LINKS; link++)
      burst_left[link] = 3000;
    for (int round = 0; round < 16; round++) begin
      int link;
      wait_exp(random_range(10, 120));
      link = random_range(0, LINKS - 1);
      clear_counter(link, round % 4 == 3 ? COUNT_STORED : kinds[link]);
    end
    wait_bursts();
    check_counters(8'hFF);
  endtask

  // Reads straight after writes to the same register, back to back
  task automatic check_pipelined_reads();
    ahb_transfer_t list[$];
    logic [31:0] data[8];
    for (int link = 0; link < LINKS; link++) begin
      data[link] = $urandom & 32'hFFFF;
      list.push_back(transfer(1'b1, 12'h020 + 12'(4 * link), data[link]));
      list.push_back(transfer(1'b0, 12'h020 + 12'(4 * link), 32'd0));
    end
    ahb_list(list);
    check_responses(list);
    for (int link = 0; link < LINKS; link++)
      if (list[2 * link + 1].rdata !== data[link])
        fail($sformatf("read after write of OFFSET[%0d] returned %08h, expected %08h", link,
                       list[2 * link + 1].rdata, data[link]));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "time_sync": test_time_sync();
      "sync_breach": test_sync_breach();
      "sync_overflow": test_sync_overflow();
      "overflow": test_overflow();
      "budget": test_budget();
      "one_link": test_one_link();
      "first_entries": test_first_entries();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("verbose=%d", model.verbose));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    run_test();
  end

  // Watchdog
  // The ahb run takes a counter to saturation at one event a tick, 1.55 ms alone.
  initial begin
    real limit_ns;
    #1.0;
    limit_ns = test_name == "ahb" ? 2500000.0 : 2000000.0;
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.1f ms", test_name, limit_ns / 1.0e6));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
