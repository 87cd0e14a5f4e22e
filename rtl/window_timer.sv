// Window timer

module window_timer
  import hit_concentrator_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         core_reset_seen_n,
  input  logic         time_sync,
  output hit_tag_t     tag,
  output logic         request_toggle,
  output window_open_t request,
  input  logic         acknowledge_toggle
);

  logic         sync_q;
  logic [4:0]   tick;
  logic [5:0]   window;
  logic [1:0]   quarter;
  logic [2:0]   blank_count;
  logic         prev_ok;
  logic         resync;
  logic         open_pending;
  logic         resync_pending;
  logic         acknowledge_sync;

  logic [4:0]   tick_next;
  logic         wrap;
  logic         sync_accept;
  logic         open_event;
  logic         send;
  logic         resync_event;
  logic [4:0]   current_tick;
  logic [5:0]   current_window;
  logic [1:0]   current_quarter;
  logic [2:0]   current_blank_count;
  logic         current_prev_ok;
  logic         current_resync;

  // Register time sync at the pin
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= time_sync;
    end
  end

  // Synchronize the acknowledge
  sync_bits #(
    .WIDTH(1),
    .STAGES(3)
  ) u_sync_acknowledge (
    .clock(clock),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  // Find the window open of this sample
  assign tick_next = tick + 5'd1;
  assign wrap = tick_next == 5'd0;
  assign sync_accept = sync_q && (wrap || tick_next >= 5'(SYNC_FIRST_TICK));
  assign open_event = wrap || sync_accept;
  assign send = open_pending && (acknowledge_sync == request_toggle) && core_reset_seen_n;

  // A second open before the first was sent would leave a window unknown to the core, so it resyncs instead.
  assign resync_event = open_event && (sync_accept || resync_pending || (open_pending && !send));

  // Window state of this sample
  always_comb begin
    current_tick = tick_next;
    current_window = window;
    current_quarter = quarter;
    current_blank_count = blank_count;
    current_prev_ok = prev_ok;
    current_resync = resync;
    if (sync_accept) begin
      current_tick = 5'd0;
      current_window = 6'd0;
    end else if (wrap) begin
      current_window = window + 6'd1;
    end
    if (open_event) begin
      current_quarter = quarter + 2'd1;
      current_prev_ok = !resync_event && (blank_count == 3'd0);
      current_resync = resync_event;
      if (resync_event) begin
        current_blank_count = 3'(BLANK_WINDOWS);
      end else if (blank_count != 3'd0) begin
        current_blank_count = blank_count - 3'd1;
      end
    end
    if (!core_reset_seen_n) begin
      current_blank_count = 3'(BLANK_WINDOWS);
    end
  end

  assign tag.window = current_window;
  assign tag.quarter = current_quarter;
  assign tag.blank = current_blank_count != 3'd0;
  assign tag.prev_ok = current_prev_ok;

  // Advance the window state
  // The reset state is two ticks before the wrap into window 0: the first edge after the release moves the reset value of
  // the sync register, so the pins sampled at that edge are tick 0 of window 0, which opens with a resync.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tick <= 5'd30;
      window <= 6'd63;
      quarter <= 2'd3;
      blank_count <= 3'(BLANK_WINDOWS);
      prev_ok <= 1'b0;
      resync <= 1'b0;
    end else begin
      tick <= current_tick;
      window <= current_window;
      quarter <= current_quarter;
      blank_count <= current_blank_count;
      prev_ok <= current_prev_ok;
      resync <= current_resync;
    end
  end

  // Track the open requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open_pending <= 1'b0;
      resync_pending <= 1'b1;
    end else if (!core_reset_seen_n) begin
      open_pending <= 1'b0;
      resync_pending <= 1'b1;
    end else begin
      if (open_event) begin
        open_pending <= 1'b1;
      end else if (send) begin
        open_pending <= 1'b0;
      end
      if (open_event) begin
        resync_pending <= 1'b0;
      end
    end
  end

  // Send the request with its fields held
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clock) begin
    if (send) begin
      request.window <= window;
      request.quarter <= quarter;
      request.blank <= blank_count != 3'd0;
      request.resync <= resync;
    end
  end

endmodule
