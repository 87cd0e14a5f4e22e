// Hit concentrator package

package hit_concentrator_pkg;

  // Sizes
  localparam int LINKS = 8;
  localparam int HIT_WIDTH = 24;
  localparam int TAG_WIDTH = 10;
  localparam int STORED_COUNT_WIDTH = 7;

  // Core cycles from an open request to its closes
  localparam int DRAIN_CYCLES = 16;

  // Blank windows after a resync
  localparam int BLANK_WINDOWS = 4;

  // Time sync accepted from this tick on
  localparam int SYNC_FIRST_TICK = 12;

  // Capture tag
  typedef struct packed {
    logic [5:0] window;
    logic [1:0] quarter;
    logic       blank;
    logic       prev_ok;
  } hit_tag_t;

  // Window open request
  typedef struct packed {
    logic [5:0] window;
    logic [1:0] quarter;
    logic       blank;
    logic       resync;
  } window_open_t;

  // Counter indices
  localparam int COUNTERS = 10;
  localparam int COUNTER_INDEX_WIDTH = 4;
  localparam logic [3:0] COUNTER_STORED = 4'd0;
  localparam logic [3:0] COUNTER_PARITY = 4'd1;
  localparam logic [3:0] COUNTER_CHANNEL = 4'd2;
  localparam logic [3:0] COUNTER_MASKED = 4'd3;
  localparam logic [3:0] COUNTER_EARLY = 4'd4;
  localparam logic [3:0] COUNTER_LATE = 4'd5;
  localparam logic [3:0] COUNTER_DUPLICATE = 4'd6;
  localparam logic [3:0] COUNTER_OVERFLOW = 4'd7;
  localparam logic [3:0] COUNTER_BUDGET = 4'd8;
  localparam logic [3:0] COUNTER_CLOSED = 4'd9;

  // Frame words
  function automatic logic [31:0] frame_header(
    input logic [5:0] window,
    input logic       first,
    input logic       blank,
    input logic [7:0] frame_sequence,
    input logic [7:0] sent
  );
    return {window, first, blank, frame_sequence, 8'd0, sent};
  endfunction

  function automatic logic [31:0] frame_hit(
    input logic [2:0]  link,
    input logic [6:0]  channel,
    input logic [15:0] time_value
  );
    return {6'd0, link, channel, time_value};
  endfunction

  function automatic logic [31:0] frame_trailer(
    input logic [7:0] overflow,
    input logic [7:0] budget,
    input logic [9:0] stored
  );
    return {overflow, budget, 6'd0, stored};
  endfunction

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h484D_4301;
  localparam logic [5:0] SLOTS_RESET = 6'd60;
  localparam int COUNTER_WIDTH = 16;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_SLOTS = 12'h008;
  localparam logic [11:0] ADDRESS_CLASS = 12'h00C;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h020;
  localparam logic [11:0] ADDRESS_MASK = 12'h040;
  localparam logic [11:0] ADDRESS_T0 = 12'h400;
  localparam logic [11:0] ADDRESS_COUNT = 12'h800;

  typedef enum logic [3:0] {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_CONFIG,
    REGISTER_SLOTS,
    REGISTER_CLASS,
    REGISTER_OFFSET,
    REGISTER_MASK,
    REGISTER_T0,
    REGISTER_COUNT
  } register_kind_t;

  typedef struct packed {
    register_kind_t kind;
    logic [2:0]     link;
    logic [4:0]     index;
  } register_select_t;

  // Decode a word-aligned byte address
  function automatic register_select_t register_decode(
    input logic [11:0] address,
    input int          channels
  );
    register_select_t select;
    logic [11:0] offset_distance;
    logic [11:0] mask_distance;
    logic [11:0] t0_distance;
    logic [11:0] count_distance;
    offset_distance = address - ADDRESS_OFFSET;
    mask_distance = address - ADDRESS_MASK;
    t0_distance = address - ADDRESS_T0;
    count_distance = address - ADDRESS_COUNT;
    select.kind = REGISTER_NONE;
    select.link = 3'd0;
    select.index = 5'd0;
    if (address == ADDRESS_ID) begin
      select.kind = REGISTER_ID;
    end else if (address == ADDRESS_CONFIG) begin
      select.kind = REGISTER_CONFIG;
    end else if (address == ADDRESS_SLOTS) begin
      select.kind = REGISTER_SLOTS;
    end else if (address == ADDRESS_CLASS) begin
      select.kind = REGISTER_CLASS;
    end else if (offset_distance < 12'd32) begin
      select.kind = REGISTER_OFFSET;
      select.link = offset_distance[4:2];
    end else if (mask_distance < 12'd128 && 32 * int'(mask_distance[3:2]) < channels) begin
      select.kind = REGISTER_MASK;
      select.link = mask_distance[6:4];
      select.index = {3'd0, mask_distance[3:2]};
    end else if (t0_distance < 12'd1024 && 4 * int'(t0_distance[6:2]) < channels) begin
      select.kind = REGISTER_T0;
      select.link = t0_distance[9:7];
      select.index = t0_distance[6:2];
    end else if (count_distance < 12'd512 && int'(count_distance[5:2]) < COUNTERS) begin
      select.kind = REGISTER_COUNT;
      select.link = count_distance[8:6];
      select.index = {1'b0, count_distance[5:2]};
    end
    return select;
  endfunction

  // Back end

  // Prefetch FIFO entries, credit loop plus one
  localparam int PREFETCH_DEPTH = 9;

  // Window descriptors held per consumer
  localparam int DESCRIPTOR_DEPTH = 4;

  typedef enum logic [1:0] {
    MODE_SKIP = 2'd0,
    MODE_FULL = 2'd1,
    MODE_BOUNDARY = 2'd2
  } link_mode_t;

  typedef struct packed {
    link_mode_t mode;
    logic [4:0] cut_bin;
    logic [1:0] quarter;
    logic       reopen;
  } readout_descriptor_t;

  typedef struct packed {
    logic [5:0]                  window;
    logic                        first;
    logic                        blank;
    logic [5:0]                  sent;
    logic [9:0]                  stored_total;
    logic [5:0]                  remaining;
    logic [LINKS-1:0]            boundary;
    logic [LINKS-1:0][6:0]       stored;
    logic [LINKS-1:0]            overflow;
  } frame_descriptor_t;

  typedef struct packed {
    logic        empty;
    logic        last;
    logic [6:0]  channel;
    logic [15:0] time_value;
  } prefetch_entry_t;

  // Advance the reflected CRC-32 by one word, bit 0 first
  function automatic logic [31:0] crc32_update(
    input logic [31:0] crc,
    input logic [31:0] data
  );
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = (value >> 1) ^ ((value[0] ^ data[bit_index]) ? 32'hEDB8_8320 : 32'h0);
    end
    return value;
  endfunction

endpackage
