// Earliest-time merge

module merge
  import hit_concentrator_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          descriptor_valid,
  input  frame_descriptor_t             descriptor,
  input  logic [LINKS-1:0]              head_valid,
  input  prefetch_entry_t [LINKS-1:0]   head,
  input  logic [LINKS-1:0]              second_valid,
  input  prefetch_entry_t [LINKS-1:0]   second,
  input  logic [LINKS-1:0]              arrival_valid,
  input  prefetch_entry_t [LINKS-1:0]   arrival,
  input  logic [LINKS-1:0]              complete,
  input  logic [LINKS-1:0]              credit_low,
  output logic [LINKS-1:0]              pop,
  input  logic                          frame_start,
  output logic                          frame_pending,
  output logic                          frame_ready,
  output logic [5:0]                    header_window,
  output logic                          header_first,
  output logic                          header_blank,
  output logic [5:0]                    header_sent,
  output logic                          word_valid,
  output logic [31:0]                   word,
  output logic                          frame_end,
  output logic [LINKS-1:0]              trailer_overflow,
  output logic [LINKS-1:0]              trailer_budget,
  output logic [9:0]                    trailer_stored,
  output logic [LINKS-1:0]              budget_drop_valid,
  output logic [LINKS-1:0][6:0]         budget_drop_count
);

  localparam int QUEUE_INDEX_WIDTH = $clog2(DESCRIPTOR_DEPTH);

  frame_descriptor_t [DESCRIPTOR_DEPTH-1:0] queue;
  frame_descriptor_t             frame;
  logic [QUEUE_INDEX_WIDTH-1:0]  queue_write;
  logic [QUEUE_INDEX_WIDTH-1:0]  queue_read;
  logic [QUEUE_INDEX_WIDTH:0]    queue_count;

  logic                          active;
  logic [LINKS-1:0]              finished;
  logic                          excluded;
  logic [LINKS-1:0][6:0]         sent;

  logic [LINKS-1:0]              candidate;
  logic [LINKS-1:0][LINKS-1:0]   ahead;
  logic                          stall;

  logic [LINKS-1:0][LINKS-1:0]   precede;
  logic [LINKS-1:0]              winner;
  logic                          pick;
  logic [LINKS-1:0]              take;
  logic [LINKS-1:0]              marker_pop;
  logic [LINKS-1:0]              discard_pop;
  logic [LINKS-1:0]              out_of_pick;
  logic                          done;
  logic                          boundary_take;
  logic                          active_next;
  logic                          excluded_next;
  logic [LINKS-1:0]              finished_next;

  prefetch_entry_t [LINKS-1:0]   keep;
  logic [LINKS-1:0]              keep_valid;
  prefetch_entry_t [LINKS-1:0]   refill;
  logic [LINKS-1:0]              refill_valid;
  prefetch_entry_t [LINKS-1:0]   head_next;
  logic [LINKS-1:0]              head_next_valid;
  logic [LINKS-1:0]              candidate_next;
  logic [LINKS-1:0]              waiting_next;
  logic [LINKS-1:0][LINKS-1:0]   keep_keep;
  logic [LINKS-1:0][LINKS-1:0]   refill_keep;
  logic [LINKS-1:0][LINKS-1:0]   keep_refill;
  logic [LINKS-1:0][LINKS-1:0]   ahead_next;

  prefetch_entry_t               winner_entry;
  logic [2:0]                    winner_link;

  // Queue frame descriptors
  assign frame_pending = queue_count != '0;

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
      if (frame_start) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_INDEX_WIDTH + 1)'(descriptor_valid) - (QUEUE_INDEX_WIDTH + 1)'(frame_start);
    end
  end

  // Start when every link holds the end of its window or has at most two credits left
  // The read stream of such a link keeps up with a pick every cycle, so the frame body has no gap.
  assign frame_ready = frame_pending && !active && &finished && &(complete | credit_low);

  // Pick the head that precedes every other candidate
  always_comb begin
    for (int row = 0; row < LINKS; row++) begin
      for (int column = 0; column < LINKS; column++) begin
        if (row < column) begin
          precede[row][column] = ahead[row][column];
        end else begin
          precede[row][column] = !ahead[column][row];
        end
      end
    end
    for (int row = 0; row < LINKS; row++) begin
      winner[row] = candidate[row];
      for (int column = 0; column < LINKS; column++) begin
        if (column != row) begin
          winner[row] = winner[row] && (!candidate[column] || precede[row][column]);
        end
      end
    end
  end

  assign pick = active && !stall;
  assign take = pick ? winner : '0;

  // Pop markers and the leftovers of an exhausted boundary class at once
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      out_of_pick[link] = excluded && frame.boundary[link];
      marker_pop[link] = !finished[link] && head_valid[link] && head[link].empty;
      discard_pop[link] = !finished[link] && head_valid[link] && out_of_pick[link];
    end
  end

  assign pop = take | marker_pop | discard_pop;

  // End the frame when no link can give another hit
  assign done = active && &(finished | out_of_pick);
  assign frame_end = done && !word_valid;

  // Heads after the edge: kept head, next entry or arriving entry
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      keep[link] = head_valid[link] ? head[link] : arrival[link];
      keep_valid[link] = head_valid[link] || arrival_valid[link];
      refill[link] = second_valid[link] ? second[link] : arrival[link];
      refill_valid[link] = second_valid[link] || arrival_valid[link];
      head_next[link] = pop[link] ? refill[link] : keep[link];
      head_next_valid[link] = pop[link] ? refill_valid[link] : keep_valid[link];
    end
  end

  assign boundary_take = |(take & frame.boundary);
  assign active_next = frame_start || (active && !frame_end);
  assign excluded_next = !frame_start && (excluded || (boundary_take && frame.remaining == 6'd1));

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      finished_next[link] = !frame_start && (finished[link] || (pop[link] && head[link].last));
      candidate_next[link] = active_next && head_next_valid[link] && !head_next[link].empty && !finished_next[link] && !(excluded_next && frame.boundary[link]);
      waiting_next[link] = !finished_next[link] && !(excluded_next && frame.boundary[link]) && !head_next_valid[link];
    end
  end

  // Compare every pair on all head pairs it can have after the edge, then select by the pick
  // Only the picked link can pop and stay a candidate, so three comparisons per pair cover every case.
  always_comb begin
    for (int row = 0; row < LINKS; row++) begin
      for (int column = 0; column < LINKS; column++) begin
        keep_keep[row][column] = 1'b0;
        refill_keep[row][column] = 1'b0;
        keep_refill[row][column] = 1'b0;
        if (row < column) begin
          keep_keep[row][column] = keep[row].time_value[9:0] <= keep[column].time_value[9:0];
          refill_keep[row][column] = refill[row].time_value[9:0] <= keep[column].time_value[9:0];
          keep_refill[row][column] = keep[row].time_value[9:0] <= refill[column].time_value[9:0];
        end
        if (row >= column) begin
          ahead_next[row][column] = 1'b0;
        end else if (take[row]) begin
          ahead_next[row][column] = refill_keep[row][column];
        end else if (take[column]) begin
          ahead_next[row][column] = keep_refill[row][column];
        end else begin
          ahead_next[row][column] = keep_keep[row][column];
        end
      end
    end
  end

  // Precedence matrix and frame state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      finished <= '1;
      excluded <= 1'b0;
      candidate <= '0;
      stall <= 1'b0;
    end else begin
      active <= active_next;
      finished <= finished_next;
      excluded <= excluded_next;
      candidate <= candidate_next;
      stall <= active_next && |waiting_next;
    end
  end

  always_ff @(posedge clock) begin
    for (int row = 0; row < LINKS; row++) begin
      for (int column = row + 1; column < LINKS; column++) begin
        ahead[row][column] <= ahead_next[row][column];
      end
    end
  end

  // Load the frame and count its boundary hits down
  always_ff @(posedge clock) begin
    if (frame_start) begin
      frame <= queue[queue_read];
    end else if (boundary_take) begin
      frame.remaining <= frame.remaining - 6'd1;
    end
  end

  // Count sent hits per link
  always_ff @(posedge clock) begin
    for (int link = 0; link < LINKS; link++) begin
      if (frame_start) begin
        sent[link] <= 7'd0;
      end else if (take[link]) begin
        sent[link] <= sent[link] + 7'd1;
      end
    end
  end

  // Merge register
  always_comb begin
    winner_entry = '0;
    winner_link = 3'd0;
    for (int link = 0; link < LINKS; link++) begin
      if (winner[link]) begin
        winner_entry = winner_entry | head[link];
        winner_link = winner_link | 3'(link);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |take;
    end
  end

  always_ff @(posedge clock) begin
    if (|take) begin
      word <= frame_hit(winner_link, winner_entry.channel, winner_entry.time_value);
    end
  end

  // Header and trailer fields of the frame
  assign header_window = frame.window;
  assign header_first = frame.first;
  assign header_blank = frame.blank;
  assign header_sent = frame.sent;
  assign trailer_overflow = frame.overflow;
  assign trailer_stored = frame.stored_total;

  // Report budget drops at the end of the frame
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      trailer_budget[link] = sent[link] != frame.stored[link];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      budget_drop_valid <= '0;
    end else begin
      budget_drop_valid <= frame_end ? trailer_budget : '0;
    end
  end

  always_ff @(posedge clock) begin
    for (int link = 0; link < LINKS; link++) begin
      if (frame_end) begin
        budget_drop_count[link] <= frame.stored[link] - sent[link];
      end
    end
  end

  // One winner at most, and exactly one while a candidate exists
  assert property (@(posedge clock) disable iff (!reset_n)
    $onehot0(winner));

  assert property (@(posedge clock) disable iff (!reset_n)
    |candidate |-> $onehot(winner));

  // An entry that reaches an empty FIFO is a candidate at the next edge, and a picked hit is in the merge register at the next edge
  for (genvar link = 0; link < LINKS; link++) begin : g_arrival_check
    assert property (@(posedge clock) disable iff (!reset_n)
      active && !frame_end && !finished[link] && !frame.boundary[link] && !head_valid[link] && arrival_valid[link] && !arrival[link].empty |=> candidate[link]);
  end

  assert property (@(posedge clock) disable iff (!reset_n)
    |take |=> word_valid);

  assert property (@(posedge clock) disable iff (!reset_n)
    descriptor_valid |-> queue_count != (QUEUE_INDEX_WIDTH + 1)'(DESCRIPTOR_DEPTH) || frame_start);

  assert property (@(posedge clock) disable iff (!reset_n)
    frame_start |-> frame_ready);

endmodule
