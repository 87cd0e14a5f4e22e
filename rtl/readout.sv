// Ring buffer readout

module readout
  import hit_concentrator_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      descriptor_valid,
  input  readout_descriptor_t       descriptor,
  input  logic [3:0][31:0][1:0]     occupancy,
  input  logic                      credit,
  input  logic [31:0]               read_data,
  output logic                      read_select_n,
  output logic [7:0]                read_address,
  output logic                      release_valid,
  output logic [1:0]                release_quarter,
  output logic                      entry_valid,
  output prefetch_entry_t           entry,
  output logic                      credit_low
);

  localparam int CREDIT_WIDTH = $clog2(PREFETCH_DEPTH + 1);
  localparam int QUEUE_INDEX_WIDTH = $clog2(DESCRIPTOR_DEPTH);

  readout_descriptor_t [DESCRIPTOR_DEPTH-1:0] queue;
  logic [QUEUE_INDEX_WIDTH-1:0]  queue_write;
  logic [QUEUE_INDEX_WIDTH-1:0]  queue_read;
  logic [QUEUE_INDEX_WIDTH:0]    queue_count;
  readout_descriptor_t           queue_head;
  logic                          load;

  logic [31:0][1:0]              window_occupancy;
  logic [31:0]                   window_bins;
  logic [31:0]                   window_doubles;
  logic [31:0]                   window_mask;

  logic                          active;
  logic                          marker_pending;
  logic                          pair_pending;
  logic [4:0]                    pair_bin;
  logic [1:0]                    quarter;
  logic                          reopen;
  logic [31:0]                   remaining;
  logic [31:0]                   doubles;

  logic [31:0]                   spread_1;
  logic [31:0]                   spread_2;
  logic [31:0]                   spread_4;
  logic [31:0]                   spread_8;
  logic [31:0]                   spread_16;
  logic [31:0]                   lowest;
  logic [31:0]                   rest;
  logic [4:0]                    lowest_bin;
  logic                          lowest_double;

  logic [CREDIT_WIDTH-1:0]       credits;
  logic [CREDIT_WIDTH-1:0]       credits_next;
  logic                          credit_in;
  logic                          credit_one;
  logic                          credit_two;

  logic                          issue;
  logic                          issue_read;
  logic                          issue_marker;
  logic                          issue_first;
  logic                          issue_second;
  logic                          issue_last;
  logic [4:0]                    issue_bin;
  logic                          issue_slot;

  logic [7:4]                    address_corner;
  logic [3:1]                    address_edge;
  logic                          address_top;

  logic                          address_valid;
  logic                          address_marker;
  logic                          address_last;
  logic                          address_first;
  logic                          sram_valid;
  logic                          sram_marker;
  logic                          sram_last;
  logic                          sram_first;
  logic [22:0]                   capture;
  logic                          capture_valid;
  logic                          capture_marker;
  logic                          capture_last;
  logic                          capture_first;
  prefetch_entry_t               capture_entry;

  logic                          sort_valid;
  logic                          sort_hold;
  prefetch_entry_t               sort_entry;
  logic                          swap;
  prefetch_entry_t               sorted_low;
  prefetch_entry_t               sorted_high;

  // Queue window descriptors
  assign queue_head = queue[queue_read];
  assign load = !active && queue_count != '0;

  always_ff @(posedge clock) begin
    if (descriptor_valid) begin
      queue[queue_write] <= descriptor;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (descriptor_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (load) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_INDEX_WIDTH + 1)'(descriptor_valid) - (QUEUE_INDEX_WIDTH + 1)'(load);
    end
  end

  // Select the bins to read in the closed quarter
  assign window_occupancy = occupancy[queue_head.quarter];

  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      window_bins[bin] = window_occupancy[bin] != 2'd0;
      window_doubles[bin] = window_occupancy[bin][1];
      case (queue_head.mode)
        MODE_FULL: window_mask[bin] = 1'b1;
        MODE_BOUNDARY: window_mask[bin] = 5'(bin) <= queue_head.cut_bin;
        default: window_mask[bin] = 1'b0;
      endcase
    end
  end

  // Find the next occupied bin
  assign spread_1 = remaining | (remaining << 1);
  assign spread_2 = spread_1 | (spread_1 << 2);
  assign spread_4 = spread_2 | (spread_2 << 4);
  assign spread_8 = spread_4 | (spread_4 << 8);
  assign spread_16 = spread_8 | (spread_8 << 16);
  assign lowest = remaining & ~(spread_16 << 1);
  assign rest = remaining & ~lowest;
  assign lowest_double = |(lowest & doubles);

  always_comb begin
    lowest_bin = 5'd0;
    for (int bin = 0; bin < 32; bin++) begin
      lowest_bin = lowest_bin | (lowest[bin] ? 5'(bin) : 5'd0);
    end
  end

  // Count credits, the incoming one included
  assign credit_one = credits != '0 || credit_in;
  assign credit_two = credits > CREDIT_WIDTH'(1) || (credits != '0 && credit_in);

  // Issue one read or marker per cycle
  // Slot 0 of a two-hit bin waits for two credits, so that slot 1 follows in the next cycle and the bin sort never waits.
  always_comb begin
    issue_marker = 1'b0;
    issue_first = 1'b0;
    issue_second = 1'b0;
    issue_last = 1'b0;
    issue_bin = lowest_bin;
    issue_slot = 1'b0;
    issue = 1'b0;
    if (pair_pending) begin
      issue = credit_one;
      issue_second = 1'b1;
      issue_bin = pair_bin;
      issue_slot = 1'b1;
      issue_last = remaining == '0;
    end else if (marker_pending) begin
      issue = credit_one;
      issue_marker = 1'b1;
      issue_last = 1'b1;
    end else if (lowest_double) begin
      issue = credit_two;
      issue_first = 1'b1;
    end else begin
      issue = credit_one;
      issue_last = rest == '0;
    end
    issue = issue && active;
    issue_read = issue && !issue_marker;
  end

  // Track the window being read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      marker_pending <= 1'b0;
      pair_pending <= 1'b0;
      remaining <= '0;
    end else if (load) begin
      active <= 1'b1;
      marker_pending <= (window_bins & window_mask) == '0;
      pair_pending <= 1'b0;
      remaining <= window_bins & window_mask;
    end else if (issue) begin
      active <= !issue_last;
      marker_pending <= 1'b0;
      pair_pending <= issue_first;
      if (!issue_second) begin
        remaining <= rest;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      quarter <= queue_head.quarter;
      reopen <= queue_head.reopen;
      doubles <= window_doubles;
    end
    if (issue_first) begin
      pair_bin <= lowest_bin;
    end
  end

  // Tell the merge when at most two credits are left
  // Seven or more entries are then in the FIFO or in flight, which is enough for the merge to pick this link every cycle from the frame start.
  assign credits_next = credits + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(issue);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credits <= CREDIT_WIDTH'(PREFETCH_DEPTH);
      credit_in <= 1'b0;
      credit_low <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_in <= credit;
      credit_low <= credits_next <= CREDIT_WIDTH'(2);
    end
  end

  // Release the quarter after its last read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue && issue_last && reopen;
    end
  end

  always_ff @(posedge clock) begin
    if (issue && issue_last) begin
      release_quarter <= quarter;
    end
  end

  // Read address register, one copy by each SRAM pin group
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_select_n <= 1'b1;
    end else begin
      read_select_n <= !issue_read;
    end
  end

  always_ff @(posedge clock) begin
    if (issue_read) begin
      address_corner <= {quarter, issue_bin[4:3]};
      address_edge <= issue_bin[2:0];
      address_top <= issue_slot;
    end
  end

  assign read_address = {address_corner, address_edge, address_top};

  // Carry the entry flags beside the SRAM
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      sram_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      sram_valid <= address_valid;
      capture_valid <= sram_valid;
    end
  end

  always_ff @(posedge clock) begin
    address_marker <= issue_marker;
    address_last <= issue_last;
    address_first <= issue_first;
    sram_marker <= address_marker;
    sram_last <= address_last;
    sram_first <= address_first;
    capture_marker <= sram_marker;
    capture_last <= sram_last;
    capture_first <= sram_first;
  end

  // Capture the read data straight from dout1
  always_ff @(posedge clock) begin
    capture <= read_data[22:0];
  end

  assign capture_entry.empty = capture_marker;
  assign capture_entry.last = capture_last;
  assign capture_entry.channel = capture[22:16];
  assign capture_entry.time_value = capture[15:0];

  // Sort the two hits of a bin by fine time, slot 0 first on a tie
  assign swap = capture_entry.time_value[4:0] < sort_entry.time_value[4:0];

  always_comb begin
    sorted_low = swap ? capture_entry : sort_entry;
    sorted_low.last = 1'b0;
    sorted_high = swap ? sort_entry : capture_entry;
    sorted_high.last = capture_last;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sort_valid <= 1'b0;
      sort_hold <= 1'b0;
      entry_valid <= 1'b0;
    end else if (sort_hold) begin
      sort_valid <= 1'b1;
      sort_hold <= 1'b0;
      entry_valid <= 1'b1;
    end else begin
      sort_valid <= capture_valid;
      sort_hold <= capture_valid && capture_first;
      entry_valid <= sort_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (sort_hold) begin
      entry <= sorted_low;
      sort_entry <= sorted_high;
    end else begin
      entry <= sort_entry;
      sort_entry <= capture_entry;
    end
  end

  // Queue space, credit range and the fixed read-to-transport latency
  // Read-to-pin: read address register, SRAM, capture, bin sort, transport, FIFO and head, merge register, output register.
  // Every issue reaches the transport stage 4 cycles later, so a hit reaches the pins 7 cycles after its read address (8 for the later hit of a swapped pair) when its link wins at once.
  assert property (@(posedge clock) disable iff (!reset_n)
    descriptor_valid |-> queue_count != (QUEUE_INDEX_WIDTH + 1)'(DESCRIPTOR_DEPTH) || load);

  assert property (@(posedge clock) disable iff (!reset_n)
    credits <= CREDIT_WIDTH'(PREFETCH_DEPTH));

  assert property (@(posedge clock) disable iff (!reset_n)
    $past(address_valid, 4) |-> entry_valid);

  assert property (@(posedge clock) disable iff (!reset_n)
    entry_valid |-> $past(address_valid, 4));

  assert property (@(posedge clock) disable iff (!reset_n)
    sort_hold |-> capture_valid && !capture_first && !capture_marker);

endmodule
