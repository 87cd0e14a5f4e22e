// Link capture

module link_capture
  import hit_concentrator_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          hit_valid,
  input  logic [HIT_WIDTH-1:0]          hit_data,
  input  hit_tag_t                      tag,
  output logic                          entry_valid,
  output logic [TAG_WIDTH+HIT_WIDTH-1:0] entry_data
);

  logic                 pin_valid_q;
  logic [HIT_WIDTH-1:0] pin_data_q;

  // Register the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= hit_valid;
    end
  end

  always_ff @(posedge clock) begin
    pin_data_q <= hit_data;
  end

  // Tag with the window of this sample
  assign entry_valid = pin_valid_q;
  assign entry_data = {tag, pin_data_q};

endmodule
