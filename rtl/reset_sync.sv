// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage_q;

  // Assert at once, release on the clock
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Bypass in scan mode
  assign reset_out_n = scan_mode ? reset_in_n : stage_q[STAGES-1];

endmodule
