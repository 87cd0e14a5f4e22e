// Window control

module window_control
  import hit_concentrator_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         exp_reset_seen_n,
  input  logic         request_toggle,
  input  window_open_t request,
  output logic         acknowledge_toggle,
  output logic         close_valid,
  output logic [5:0]   close_window,
  output logic [1:0]   close_quarter,
  output logic         close_blank,
  output logic         close_first
);

  logic         request_sync;
  logic         accept;
  logic         draining;
  logic         closing;
  logic [4:0]   drain_count;
  window_open_t pending;
  window_open_t [1:0] open_window;
  logic [1:0]   open_valid;
  logic         close_oldest;

  // Synchronize the request
  sync_bits #(
    .WIDTH(1),
    .STAGES(3)
  ) u_sync_request (
    .clock(clock),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  // Acknowledge each request once
  // The acknowledge has no reset: during either reset it follows the request, so that no request is replayed after it.
  assign accept = (request_sync != acknowledge_toggle) && !draining && !closing;

  always_ff @(posedge clock) begin
    if (!reset_n || !exp_reset_seen_n) begin
      acknowledge_toggle <= request_sync;
    end else if (accept) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // Take the held fields and drain
  always_ff @(posedge clock) begin
    if (accept) begin
      pending <= request;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_count <= 5'd0;
    end else if (accept && exp_reset_seen_n) begin
      draining <= 1'b1;
      drain_count <= 5'(DRAIN_CYCLES - 1);
    end else if (draining) begin
      drain_count <= drain_count - 5'd1;
      if (drain_count == 5'd0) begin
        draining <= 1'b0;
      end
    end
  end

  // Close oldest first, then open the new window
  assign close_oldest = open_valid[0] && (pending.resync || open_valid[1]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      closing <= 1'b0;
      open_valid <= 2'b00;
    end else if (draining && drain_count == 5'd0) begin
      closing <= 1'b1;
    end else if (closing) begin
      if (close_oldest) begin
        open_valid <= {1'b0, open_valid[1]};
      end else begin
        closing <= 1'b0;
        if (open_valid[0]) begin
          open_valid[1] <= 1'b1;
        end else begin
          open_valid[0] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (closing) begin
      if (close_oldest) begin
        open_window[0] <= open_window[1];
      end else if (open_valid[0]) begin
        open_window[1] <= pending;
      end else begin
        open_window[0] <= pending;
      end
    end
  end

  // Send the close event
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= closing && close_oldest;
    end
  end

  always_ff @(posedge clock) begin
    if (closing && close_oldest) begin
      close_window <= open_window[0].window;
      close_quarter <= open_window[0].quarter;
      close_blank <= open_window[0].blank;
      close_first <= open_window[0].resync;
    end
  end

  // Requests come at most once every 12 ticks, so none arrives while the last one is handled
  assert property (@(posedge clock) disable iff (!reset_n || !exp_reset_seen_n)
    request_sync != acknowledge_toggle |-> !draining && !closing);

endmodule
