// Ring buffer

module ring_buffer
  import hit_concentrator_pkg::*;
#(
  parameter int CHANNELS = 64
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic                   hit_valid,
  input  logic                   hit_drop,
  input  logic [3:0]             hit_counter,
  input  logic [1:0]             hit_quarter,
  input  logic [6:0]             hit_channel,
  input  logic [15:0]            hit_time,
  input  logic                   close_valid,
  input  logic [1:0]             close_quarter,
  input  logic                   close_blank,
  input  logic                   release_valid,
  input  logic [1:0]             release_quarter,
  input  logic                   read_select_n,
  input  logic [7:0]             read_address,
  output logic [31:0]            read_data,
  output logic [3:0][31:0][1:0]  occupancy,
  output logic [3:0][6:0]        stored_count,
  output logic [3:0]             overflow_flag,
  output logic                   count_valid,
  output logic [3:0]             count_index
);

  logic                         gated_clock;
  logic                         enable;
  logic [3:0][CHANNELS-1:0]     seen;
  logic [3:0]                   closed;
  logic [3:0]                   clear;
  logic [127:0]                 seen_row;
  logic                         seen_bit;
  logic [1:0]                   occupancy_value;
  logic [4:0]                   bin;
  logic                         quarter_closed;
  logic                         take;
  logic                         store;
  logic                         overflow;
  logic                         write_select_n;
  logic [7:0]                   write_address;
  logic [22:0]                  write_word;

  // Gate the clock while idle
  assign enable = hit_valid || !write_select_n || close_valid || release_valid || !read_select_n || !reset_n;

  clock_gate u_clock_gate (
    .clock(clock),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // Read the quarter state of this hit
  assign bin = hit_time[9:5];
  assign seen_row = 128'(seen[hit_quarter]);
  assign seen_bit = seen_row[hit_channel];
  assign occupancy_value = occupancy[hit_quarter][bin];
  assign quarter_closed = closed[hit_quarter];

  // Decide: closed, duplicate, overflow or stored
  assign take = hit_valid && !hit_drop && !quarter_closed;
  assign store = take && !seen_bit && !occupancy_value[1];
  assign overflow = take && !seen_bit && occupancy_value[1];

  // Clear a quarter on release and during reset
  always_comb begin
    for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
      clear[quarter_index] = !reset_n || (release_valid && release_quarter == 2'(quarter_index));
    end
  end

  // Update seen bits, occupancy, counts and flags
  always_ff @(posedge gated_clock) begin
    for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
      if (clear[quarter_index]) begin
        seen[quarter_index] <= '0;
        occupancy[quarter_index] <= '0;
        stored_count[quarter_index] <= '0;
        overflow_flag[quarter_index] <= 1'b0;
      end else if (hit_quarter == 2'(quarter_index)) begin
        for (int channel_index = 0; channel_index < CHANNELS; channel_index++) begin
          if (take && hit_channel == 7'(channel_index)) begin
            seen[quarter_index][channel_index] <= 1'b1;
          end
        end
        if (store) begin
          occupancy[quarter_index][bin] <= occupancy_value + 2'd1;
          stored_count[quarter_index] <= stored_count[quarter_index] + 7'd1;
        end
        if (overflow) begin
          overflow_flag[quarter_index] <= 1'b1;
        end
      end
    end
  end

  // Close and reopen quarters
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      closed <= 4'd0;
    end else begin
      for (int quarter_index = 0; quarter_index < 4; quarter_index++) begin
        if (close_valid && !close_blank && close_quarter == 2'(quarter_index)) begin
          closed[quarter_index] <= 1'b1;
        end else if (release_valid && release_quarter == 2'(quarter_index)) begin
          closed[quarter_index] <= 1'b0;
        end
      end
    end
  end

  // Count every hit once
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= hit_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (hit_drop) begin
      count_index <= hit_counter;
    end else if (quarter_closed) begin
      count_index <= COUNTER_CLOSED;
    end else if (seen_bit) begin
      count_index <= COUNTER_DUPLICATE;
    end else if (occupancy_value[1]) begin
      count_index <= COUNTER_OVERFLOW;
    end else begin
      count_index <= COUNTER_STORED;
    end
  end

  // Write the hit word at {quarter, bin, slot}
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= !store;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (store) begin
      write_address <= {hit_quarter, bin, occupancy_value[0]};
      write_word <= {hit_channel, hit_time};
    end
  end

  sram_256x32 u_sram (
    .write_clock(gated_clock),
    .write_select_n(write_select_n),
    .write_address(write_address),
    .write_data({9'd0, write_word}),
    .read_clock(gated_clock),
    .read_select_n(read_select_n),
    .read_address(read_address),
    .read_data(read_data)
  );

  // A quarter is read out and released before its sequence comes round again
  assert property (@(posedge clock) disable iff (!reset_n)
    close_valid && !close_blank |-> !closed[close_quarter]);

endmodule
