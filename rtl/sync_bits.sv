// Bit synchronizer

module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 3
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  // Shift through the stages
  always_ff @(posedge clock) begin
    stage_q <= {stage_q[STAGES-2:0], data_in};
  end

  assign data_out = stage_q[STAGES-1];

endmodule
