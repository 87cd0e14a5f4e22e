// Event counters

module event_counters
  import hit_concentrator_pkg::*;
(
  input  logic                                              core_clk,
  input  logic                                              core_reset_n,

  // Increments
  input  logic [LINKS-1:0]                                  count_valid,
  input  logic [LINKS-1:0][COUNTER_INDEX_WIDTH-1:0]         count_index,
  input  logic [LINKS-1:0]                                  budget_drop_valid,
  input  logic [LINKS-1:0][STORED_COUNT_WIDTH-1:0]          budget_drop_count,

  // Clear by register write
  input  logic                                              clear_valid,
  input  logic [2:0]                                        clear_link,
  input  logic [COUNTER_INDEX_WIDTH-1:0]                    clear_index,

  output logic [LINKS-1:0][COUNTERS-1:0][COUNTER_WIDTH-1:0] count_value
);

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
      logic                          clear;
      logic [STORED_COUNT_WIDTH-1:0] amount;
      logic [COUNTER_WIDTH-1:0]      base;
      logic [COUNTER_WIDTH:0]        sum;
      logic [COUNTER_WIDTH-1:0]      value_q;

      assign clear = clear_valid & (clear_link == 3'(link)) & (clear_index == COUNTER_INDEX_WIDTH'(counter));

      // Take the budget drops or the hit events
      if (counter == int'(COUNTER_BUDGET)) begin : g_budget
        assign amount = budget_drop_valid[link] ? budget_drop_count[link] : '0;
      end else begin : g_event
        assign amount = {{(STORED_COUNT_WIDTH - 1){1'b0}}, count_valid[link] & (count_index[link] == COUNTER_INDEX_WIDTH'(counter))};
      end

      // Clear first, then add and saturate
      assign base = clear ? '0 : value_q;
      assign sum = {1'b0, base} + {{(COUNTER_WIDTH + 1 - STORED_COUNT_WIDTH){1'b0}}, amount};

      always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
          value_q <= '0;
        end else if (clear || amount != '0) begin
          value_q <= sum[COUNTER_WIDTH] ? '1 : sum[COUNTER_WIDTH-1:0];
        end
      end

      assign count_value[link][counter] = value_q;
    end
  end

endmodule
