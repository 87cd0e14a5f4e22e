// Register file

module register_file
  import hit_concentrator_pkg::*;
#(
  parameter int CHANNELS = 64
) (
  input  logic                                      core_clk,
  input  logic                                      core_reset_n,
  input  logic                                      fabric_reset_core_n,

  // Request from the AHB slave
  input  logic                                      request,
  input  logic                                      request_write,
  input  logic [9:0]                                request_address,
  input  logic [31:0]                               request_wdata,
  output logic                                      acknowledge,
  output logic [31:0]                               response_rdata,
  output logic                                      response_ok,

  // Settings
  output logic [5:0]                                slots,
  output logic [LINKS-1:0][1:0]                     link_class,
  output logic [LINKS-1:0][15:0]                    offset,
  output logic [LINKS-1:0][CHANNELS-1:0]            channel_mask,
  output logic [LINKS-1:0][CHANNELS-1:0][7:0]       t0,

  // Counter increments
  input  logic [LINKS-1:0]                          count_valid,
  input  logic [LINKS-1:0][COUNTER_INDEX_WIDTH-1:0] count_index,
  input  logic [LINKS-1:0]                          budget_drop_valid,
  input  logic [LINKS-1:0][STORED_COUNT_WIDTH-1:0]  budget_drop_count
);

  localparam int MASK_WORDS = (CHANNELS + 31) / 32;
  localparam int T0_WORDS = CHANNELS / 4;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(LINKS), 8'(CHANNELS)};

  logic                                              request_level;
  logic                                              request_seen_q;
  logic                                              request_done_q;
  logic                                              acknowledge_q;
  logic                                              request_new;
  logic                                              respond;
  logic                                              write_q;
  logic [9:0]                                        address_q;
  logic [31:0]                                       wdata_q;
  logic                                              execute_q;
  logic                                              executed_q;
  logic                                              register_write;
  register_select_t                                  select;
  logic [5:0]                                        slots_q;
  logic [LINKS-1:0][1:0]                             link_class_q;
  logic [15:0]                                       setting_read_d;
  logic [15:0]                                       setting_read_q;
  logic                                              id_read_q;
  logic                                              config_read_q;
  logic [LINKS-1:0][31:0]                            link_read_q;
  logic [31:0]                                       read_word;
  logic [31:0]                                       rdata_q;
  logic                                              ok_q;
  logic [LINKS-1:0][COUNTERS-1:0][COUNTER_WIDTH-1:0] count_value;

  // Synchronize the request
  sync_bits #(
    .WIDTH(1),
    .STAGES(3)
  ) u_sync_request (
    .clock(core_clk),
    .data_in(request),
    .data_out(request_level)
  );

  // The acknowledge is the synchronized request three cycles later and has
  // no reset, so in either reset it follows the request without executing
  // it, and no request is replayed once the reset ends.
  always_ff @(posedge core_clk) begin
    request_seen_q <= request_level;
    request_done_q <= request_seen_q;
    acknowledge_q <= request_done_q;
  end

  assign request_new = request_level ^ request_seen_q;
  assign respond = request_done_q ^ acknowledge_q;

  // Capture the held request
  always_ff @(posedge core_clk) begin
    if (request_new) begin
      write_q <= request_write;
      address_q <= request_address;
      wdata_q <= request_wdata;
    end
  end

  // The fabric reset is seen here one synchronizer stage before the request
  // change that it causes, so a request found during that reset is dropped.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      execute_q <= 1'b0;
      executed_q <= 1'b0;
    end else begin
      execute_q <= request_new & fabric_reset_core_n;
      executed_q <= execute_q;
    end
  end

  assign register_write = execute_q & write_q;
  assign select = register_decode({address_q, 2'b00}, CHANNELS);

  // Write slots and classes
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slots_q <= SLOTS_RESET;
      link_class_q <= '0;
    end else begin
      if (register_write && select.kind == REGISTER_SLOTS) begin
        slots_q <= wdata_q[5:0];
      end
      if (register_write && select.kind == REGISTER_CLASS) begin
        link_class_q <= wdata_q[2*LINKS-1:0];
      end
    end
  end

  assign slots = slots_q;
  assign link_class = link_class_q;

  // Read the common registers, ID and CONFIG by their select alone
  always_comb begin
    setting_read_d = 16'd0;
    if (select.kind == REGISTER_SLOTS) begin
      setting_read_d = {10'd0, slots_q};
    end
    if (select.kind == REGISTER_CLASS) begin
      setting_read_d = link_class_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (execute_q) begin
      setting_read_q <= setting_read_d;
      id_read_q <= select.kind == REGISTER_ID;
      config_read_q <= select.kind == REGISTER_CONFIG;
    end
  end

  // Link registers
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic                           link_write;
    logic [15:0]                    offset_q;
    logic [MASK_WORDS-1:0][31:0]    mask_word;
    logic [T0_WORDS-1:0][31:0]      t0_word;
    logic [31:0]                    link_read_d;

    assign link_write = register_write & (select.link == 3'(link));

    // Write the cable offset
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        offset_q <= '0;
      end else if (link_write && select.kind == REGISTER_OFFSET) begin
        offset_q <= wdata_q[15:0];
      end
    end

    assign offset[link] = offset_q;

    // Write the channel mask, unused bits of the last word read 0
    for (genvar word = 0; word < MASK_WORDS; word++) begin : g_mask_word
      localparam int WIDTH = CHANNELS - 32 * word < 32 ? CHANNELS - 32 * word : 32;
      logic [WIDTH-1:0] mask_q;

      always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
          mask_q <= '0;
        end else if (link_write && select.kind == REGISTER_MASK && select.index == 5'(word)) begin
          mask_q <= wdata_q[WIDTH-1:0];
        end
      end

      assign channel_mask[link][32*word +: WIDTH] = mask_q;
      assign mask_word[word] = 32'(mask_q);
    end

    // Write the t0 table, four channels a word
    for (genvar word = 0; word < T0_WORDS; word++) begin : g_t0_word
      logic [31:0] t0_q;

      always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
          t0_q <= '0;
        end else if (link_write && select.kind == REGISTER_T0 && select.index == 5'(word)) begin
          t0_q <= wdata_q;
        end
      end

      assign t0[link][4*word +: 4] = t0_q;
      assign t0_word[word] = t0_q;
    end

    // Select the word of this link
    always_comb begin
      link_read_d = 32'd0;
      if (select.link == 3'(link)) begin
        case (select.kind)
          REGISTER_OFFSET: begin
            link_read_d = {16'd0, offset_q};
          end
          REGISTER_MASK: begin
            for (int word = 0; word < MASK_WORDS; word++) begin
              if (select.index == 5'(word)) begin
                link_read_d = mask_word[word];
              end
            end
          end
          REGISTER_T0: begin
            for (int word = 0; word < T0_WORDS; word++) begin
              if (select.index == 5'(word)) begin
                link_read_d = t0_word[word];
              end
            end
          end
          REGISTER_COUNT: begin
            for (int counter = 0; counter < COUNTERS; counter++) begin
              if (select.index == 5'(counter)) begin
                link_read_d = {{(32 - COUNTER_WIDTH){1'b0}}, count_value[link][counter]};
              end
            end
          end
          default: begin
            link_read_d = 32'd0;
          end
        endcase
      end
    end

    // The tables stand by their links across the die, so each link's word
    // is registered there and merged in the next cycle.
    always_ff @(posedge core_clk) begin
      if (execute_q) begin
        link_read_q[link] <= link_read_d;
      end
    end
  end

  // Count events, a counter write clears
  event_counters u_event_counters (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .count_valid(count_valid),
    .count_index(count_index),
    .budget_drop_valid(budget_drop_valid),
    .budget_drop_count(budget_drop_count),
    .clear_valid(register_write && select.kind == REGISTER_COUNT),
    .clear_link(select.link),
    .clear_index(select.index[COUNTER_INDEX_WIDTH-1:0]),
    .count_value(count_value)
  );

  // Merge the words, only the selected one is not zero
  always_comb begin
    read_word = {16'd0, setting_read_q};
    if (id_read_q) begin
      read_word = read_word | ID_VALUE;
    end
    if (config_read_q) begin
      read_word = read_word | CONFIG_VALUE;
    end
    for (int link = 0; link < LINKS; link++) begin
      read_word = read_word | link_read_q[link];
    end
  end

  // Hold the response with the acknowledge
  always_ff @(posedge core_clk) begin
    if (respond) begin
      rdata_q <= read_word;
      ok_q <= executed_q;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_rdata = rdata_q;
  assign response_ok = ok_q;

endmodule
