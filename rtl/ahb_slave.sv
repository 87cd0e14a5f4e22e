// AHB-Lite register slave

module ahb_slave
  import hit_concentrator_pkg::*;
#(
  parameter int CHANNELS = 64
) (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,
  input  logic        core_reset_fabric_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Request to the core
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_ok
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_DATA,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t           state_q;
  state_t           state_d;
  logic             request_q;
  logic             write_q;
  logic [9:0]       address_q;
  logic [31:0]      wdata_q;
  logic             acknowledge_level;
  logic             handshake_idle;
  logic             address_phase;
  logic             access_error;
  logic             ready;
  logic             accept;
  logic             send;
  logic             read_done;
  register_kind_t   kind;

  // Synchronize the acknowledge
  sync_bits #(
    .WIDTH(1),
    .STAGES(3)
  ) u_sync_acknowledge (
    .clock(fabric_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_level)
  );

  assign handshake_idle = acknowledge_level == request_q;

  // Decode the address phase
  assign address_phase = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign kind = register_decode(ahb_haddr, CHANNELS).kind;

  // A handshake still open at a new access is left over from a reset
  // shorter than the minimum, so the access ends ERROR rather than wait.
  always_comb begin
    access_error = 1'b0;
    if (ahb_hsize != HSIZE_WORD) begin
      access_error = 1'b1;
    end
    if (ahb_haddr[1:0] != 2'b00) begin
      access_error = 1'b1;
    end
    if (kind == REGISTER_NONE) begin
      access_error = 1'b1;
    end
    if (ahb_hwrite && (kind == REGISTER_ID || kind == REGISTER_CONFIG)) begin
      access_error = 1'b1;
    end
    if (!core_reset_fabric_n || !handshake_idle) begin
      access_error = 1'b1;
    end
  end

  assign ready = state_q == STATE_IDLE || state_q == STATE_ERROR_SECOND;
  assign accept = ready & address_phase & ~access_error;

  // Sequence each access
  always_comb begin
    state_d = state_q;
    send = 1'b0;
    read_done = 1'b0;
    case (state_q)
      STATE_IDLE, STATE_ERROR_SECOND: begin
        state_d = STATE_IDLE;
        if (address_phase && access_error) begin
          state_d = STATE_ERROR_FIRST;
        end else if (address_phase && ahb_hwrite) begin
          state_d = STATE_WRITE_DATA;
        end else if (address_phase) begin
          state_d = STATE_WAIT;
          send = 1'b1;
        end
      end
      STATE_WRITE_DATA: begin
        state_d = STATE_WAIT;
        send = 1'b1;
      end
      STATE_WAIT: begin
        if (!core_reset_fabric_n) begin
          state_d = STATE_ERROR_FIRST;
        end else if (handshake_idle && !response_ok) begin
          state_d = STATE_ERROR_FIRST;
        end else if (handshake_idle) begin
          state_d = STATE_IDLE;
          read_done = !write_q;
        end
      end
      STATE_ERROR_FIRST: begin
        state_d = STATE_ERROR_SECOND;
      end
      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  // Hold the request fields
  always_ff @(posedge fabric_clk) begin
    if (accept) begin
      address_q <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
    if (state_q == STATE_WRITE_DATA) begin
      wdata_q <= ahb_hwdata;
    end
  end

  // Toggle the request and drive the response
  always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      state_q <= STATE_IDLE;
      request_q <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      state_q <= state_d;
      request_q <= request_q ^ send;
      ahb_hreadyout <= state_d == STATE_IDLE || state_d == STATE_ERROR_SECOND;
      ahb_hresp <= state_d == STATE_ERROR_FIRST || state_d == STATE_ERROR_SECOND;
      ahb_hrdata <= read_done ? response_rdata : 32'd0;
    end
  end

  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_wdata = wdata_q;

endmodule
