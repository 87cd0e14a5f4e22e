// Hit FIFO

module hit_fifo #(
  parameter int WIDTH = 34
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             read_reset_seen_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             write_reset_seen_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_gray;
  logic [3:0] write_pointer_next;
  logic       write;
  logic [3:0] write_pointer_sync;
  logic [3:0] write_pointer_sync_binary;
  logic [3:0] read_pointer;
  logic       flush;
  logic       read;

  // Write unless the core is in reset
  assign write = write_valid && read_reset_seen_n;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write) begin
      memory[write_pointer[2:0]] <= write_data;
    end
  end

  // Synchronize the write pointer
  sync_bits #(
    .WIDTH(4),
    .STAGES(3)
  ) u_sync_write_pointer (
    .clock(read_clock),
    .data_in(write_pointer_gray),
    .data_out(write_pointer_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_pointer_sync_binary[bit_index] = ^(write_pointer_sync >> bit_index);
    end
  end

  // Read one entry a cycle
  assign flush = !read_reset_n || !write_reset_seen_n;
  assign read = !flush && (read_pointer != write_pointer_sync_binary);

  // The read pointer has no reset: during either reset it follows the write pointer, which empties the FIFO.
  always_ff @(posedge read_clock) begin
    if (flush) begin
      read_pointer <= write_pointer_sync_binary;
    end else if (read) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read) begin
      read_data <= memory[read_pointer[2:0]];
    end
  end

  // Never overrun
  assert property (@(posedge write_clock) disable iff (!write_reset_n)
    write |-> (4'(write_pointer - read_pointer) < 4'(DEPTH)));

endmodule
