// SRAM 256 x 32, one write port and one read port

module sram_256x32 (
  input  logic        write_clock,
  input  logic        write_select_n,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clock,
  input  logic        read_select_n,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port0_data;

  // Port 0 writes whole words only
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(write_clock),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_port0_data),
    .clk1(read_clock),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
