// Frame builder and output registers

module framer
  import hit_concentrator_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 frame_pending,
  input  logic                 frame_ready,
  input  logic [5:0]           header_window,
  input  logic                 header_first,
  input  logic                 header_blank,
  input  logic [5:0]           header_sent,
  input  logic                 word_valid,
  input  logic [31:0]          word,
  input  logic                 frame_end,
  input  logic [LINKS-1:0]     trailer_overflow,
  input  logic [LINKS-1:0]     trailer_budget,
  input  logic [9:0]           trailer_stored,
  output logic                 frame_start,
  output logic [31:0]          out_data,
  output logic                 out_valid,
  output logic                 out_start,
  output logic                 out_end
);

  // Word on the output pins
  typedef enum logic [2:0] {
    SHOW_IDLE,
    SHOW_WAIT,
    SHOW_BODY,
    SHOW_TRAILER,
    SHOW_CRC
  } show_t;

  logic         gated_clock;
  logic         enable;
  show_t        show;
  show_t        show_next;
  logic         header_next;
  logic         can_start;
  logic [7:0]   frame_sequence;
  logic [31:0]  crc;

  logic         load_header;
  logic         load_hit;
  logic         load_trailer;
  logic         load_crc;
  logic [31:0]  header_word;
  logic [31:0]  trailer_word;
  logic [31:0]  data_word;

  // Gate the clock between frames
  assign enable = frame_pending || show != SHOW_IDLE;

  clock_gate u_clock_gate (
    .clock(clock),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // Start the next frame during the trailer when it is ready, so the header follows the CRC word
  assign can_start = show == SHOW_IDLE || show == SHOW_TRAILER || (show == SHOW_CRC && !header_next);
  assign frame_start = can_start && frame_ready;

  // Choose the next word
  always_comb begin
    load_header = 1'b0;
    load_hit = 1'b0;
    load_trailer = 1'b0;
    load_crc = 1'b0;
    show_next = SHOW_IDLE;
    case (show)
      SHOW_WAIT: begin
        load_header = 1'b1;
        show_next = SHOW_BODY;
      end
      SHOW_BODY: begin
        show_next = SHOW_BODY;
        if (word_valid) begin
          load_hit = 1'b1;
        end else if (frame_end) begin
          load_trailer = 1'b1;
          show_next = SHOW_TRAILER;
        end
      end
      SHOW_TRAILER: begin
        load_crc = 1'b1;
        show_next = SHOW_CRC;
      end
      SHOW_CRC: begin
        if (header_next) begin
          load_header = 1'b1;
          show_next = SHOW_BODY;
        end else if (frame_start) begin
          show_next = SHOW_WAIT;
        end
      end
      default: begin
        if (frame_start) begin
          show_next = SHOW_WAIT;
        end
      end
    endcase
  end

  // Build the header and trailer
  assign header_word = frame_header(header_window, header_first, header_blank, frame_sequence, 8'(header_sent));
  assign trailer_word = frame_trailer(trailer_overflow, trailer_budget, trailer_stored);

  always_comb begin
    if (load_header) begin
      data_word = header_word;
    end else if (load_trailer) begin
      data_word = trailer_word;
    end else begin
      data_word = word;
    end
  end

  // Sequence, CRC and output registers
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      show <= SHOW_IDLE;
      header_next <= 1'b0;
      frame_sequence <= 8'd0;
      crc <= 32'd0;
      out_data <= 32'd0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_end <= 1'b0;
    end else begin
      show <= show_next;
      header_next <= show == SHOW_TRAILER && frame_start;
      if (load_header) begin
        frame_sequence <= frame_sequence + 8'd1;
      end
      if (load_header) begin
        crc <= crc32_update(32'hFFFF_FFFF, data_word);
      end else if (load_hit || load_trailer) begin
        crc <= crc32_update(crc, data_word);
      end
      if (load_crc) begin
        out_data <= ~crc;
      end else if (load_header || load_hit || load_trailer) begin
        out_data <= data_word;
      end else begin
        out_data <= 32'd0;
      end
      out_valid <= load_header || load_hit || load_trailer || load_crc;
      out_start <= load_header;
      out_end <= load_crc;
    end
  end

  // The merge register reaches the pins at the next edge
  assert property (@(posedge clock) disable iff (!reset_n)
    show == SHOW_BODY && word_valid |=> out_valid && out_data == $past(word));

  assert property (@(posedge clock) disable iff (!reset_n)
    frame_end |-> show == SHOW_BODY && !word_valid);

endmodule
