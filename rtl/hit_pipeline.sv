// Hit pipeline

module hit_pipeline
  import hit_concentrator_pkg::*;
#(
  parameter int CHANNELS = 64
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          entry_valid,
  input  logic [TAG_WIDTH+HIT_WIDTH-1:0] entry_data,
  input  logic [15:0]                   offset,
  input  logic [CHANNELS-1:0]           channel_mask,
  input  logic [CHANNELS-1:0][7:0]      t0,
  output logic                          hit_valid,
  output logic                          hit_drop,
  output logic [3:0]                    hit_counter,
  output logic [1:0]                    hit_quarter,
  output logic [6:0]                    hit_channel,
  output logic [15:0]                   hit_time
);

  hit_tag_t             entry_tag;
  logic [HIT_WIDTH-1:0] entry_hit;
  logic [6:0]           entry_channel;
  logic [127:0]         mask_table;
  logic [127:0][7:0]    t0_table;

  logic        lookup_valid;
  hit_tag_t    lookup_tag;
  logic [6:0]  lookup_channel;
  logic        lookup_parity_error;
  logic        lookup_channel_error;
  logic        lookup_masked;
  logic [7:0]  lookup_t0;
  logic [15:0] lookup_time;

  logic        correct_valid;
  logic [5:0]  correct_window;
  logic [1:0]  correct_quarter;
  logic        correct_prev_ok;
  logic [6:0]  correct_channel;
  logic        correct_drop;
  logic [3:0]  correct_counter;
  logic [15:0] correct_time;

  logic [5:0]  window_difference;

  assign entry_tag = entry_data[TAG_WIDTH+HIT_WIDTH-1:HIT_WIDTH];
  assign entry_hit = entry_data[HIT_WIDTH-1:0];
  assign entry_channel = entry_hit[22:16];

  // Pad the tables to every channel code
  assign mask_table = 128'(channel_mask);
  always_comb begin
    t0_table = '0;
    t0_table[CHANNELS-1:0] = t0;
  end

  // Look up mask and t0, subtract the offset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= entry_valid;
    end
  end

  always_ff @(posedge clock) begin
    lookup_tag <= entry_tag;
    lookup_channel <= entry_channel;
    lookup_parity_error <= ^entry_hit;
    lookup_channel_error <= entry_channel >= 7'(CHANNELS);
    lookup_masked <= mask_table[entry_channel];
    lookup_t0 <= t0_table[entry_channel];
    lookup_time <= entry_hit[15:0] - offset;
  end

  // Subtract t0, check in order of precedence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    correct_window <= lookup_tag.window;
    correct_quarter <= lookup_tag.quarter;
    correct_prev_ok <= lookup_tag.prev_ok;
    correct_channel <= lookup_channel;
    correct_time <= lookup_time - {8'd0, lookup_t0};
    correct_drop <= lookup_parity_error || lookup_channel_error || lookup_masked || lookup_tag.blank;
    if (lookup_parity_error) begin
      correct_counter <= COUNTER_PARITY;
    end else if (lookup_channel_error) begin
      correct_counter <= COUNTER_CHANNEL;
    end else if (lookup_masked) begin
      correct_counter <= COUNTER_MASKED;
    end else begin
      correct_counter <= COUNTER_CLOSED;
    end
  end

  // Assign the window against the tag
  assign window_difference = correct_time[15:10] - correct_window;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= correct_valid;
    end
  end

  always_ff @(posedge clock) begin
    hit_channel <= correct_channel;
    hit_time <= correct_time;
    if (correct_drop) begin
      hit_quarter <= correct_quarter;
      hit_drop <= 1'b1;
      hit_counter <= correct_counter;
    end else if (window_difference == 6'd0) begin
      hit_quarter <= correct_quarter;
      hit_drop <= 1'b0;
      hit_counter <= COUNTER_STORED;
    end else if (window_difference == 6'd63) begin
      hit_quarter <= correct_quarter - 2'd1;
      hit_drop <= !correct_prev_ok;
      hit_counter <= COUNTER_CLOSED;
    end else if (window_difference < 6'd32) begin
      hit_quarter <= correct_quarter;
      hit_drop <= 1'b1;
      hit_counter <= COUNTER_EARLY;
    end else begin
      hit_quarter <= correct_quarter;
      hit_drop <= 1'b1;
      hit_counter <= COUNTER_LATE;
    end
  end

endmodule
