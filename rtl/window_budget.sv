// Window budget

module window_budget
  import hit_concentrator_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  close_valid,
  input  logic [5:0]                            close_window,
  input  logic [1:0]                            close_quarter,
  input  logic                                  close_blank,
  input  logic                                  close_first,
  input  logic [5:0]                            slots,
  input  logic [LINKS-1:0][1:0]                 link_class,
  input  logic [LINKS-1:0][3:0][31:0][1:0]      occupancy,
  input  logic [LINKS-1:0][3:0][6:0]            stored_count,
  input  logic [LINKS-1:0][3:0]                 overflow_flag,
  output logic                                  descriptor_valid,
  output readout_descriptor_t [LINKS-1:0]       readout_descriptor,
  output frame_descriptor_t                     frame_descriptor
);

  // Window fields carried down the pipeline
  typedef struct packed {
    logic [5:0] window;
    logic [1:0] quarter;
    logic       blank;
    logic       first;
  } job_t;

  logic [6:1]                    valid;
  job_t [6:1]                    job;

  // Stage 1: stored counts of the closed quarter
  logic [5:0]                    slots_1;
  logic [LINKS-1:0][1:0]         class_1;
  logic [LINKS-1:0][6:0]         count_1;

  // Stage 2: half sums of the links in classes 0 to c
  logic [3:0][LINKS-1:0][8:0]    masked_count;
  logic [3:0][1:0][8:0]          half_sum;
  logic [3:0][1:0][8:0]          half_2;
  logic [5:0]                    slots_2;
  logic [LINKS-1:0][1:0]         class_2;

  // Stage 3: class modes, remaining slots R and sent
  logic [4:0][10:0]              difference;
  logic [3:0]                    whole;
  logic [3:0]                    lower;
  logic [3:0]                    boundary_class;
  logic [5:0]                    remaining;
  logic [9:0]                    total;
  link_mode_t [LINKS-1:0]        mode;
  link_mode_t [LINKS-1:0]        mode_3;
  logic [5:0]                    remaining_3;
  logic [5:0]                    sent_3;
  logic [9:0]                    total_3;

  // Stage 4: boundary occupancy per bin
  logic [31:0][LINKS-1:0][4:0]   bin_term;
  logic [31:0][4:0]              bin_sum;
  logic [31:0][4:0]              bin_4;
  link_mode_t [LINKS-1:0]        mode_4;
  logic [5:0]                    remaining_4;
  logic [5:0]                    sent_4;
  logic [9:0]                    total_4;

  // Stage 5: running sums inside groups of four bins
  logic [7:0][3:0][6:0]          group_sum;
  logic [7:0][3:0][6:0]          group_5;
  link_mode_t [LINKS-1:0]        mode_5;
  logic [5:0]                    remaining_5;
  logic [5:0]                    sent_5;
  logic [9:0]                    total_5;

  // Stage 6: group offsets less R, in two halves
  logic [6:0][10:0]              group_total;
  logic [10:0]                   pair_low;
  logic [10:0]                   pair_high;
  logic [7:0][10:0]              offset;
  logic [10:0]                   lower_half;
  logic [7:0][10:0]              offset_6;
  logic [10:0]                   lower_half_6;
  logic [7:0][3:0][6:0]          group_6;
  link_mode_t [LINKS-1:0]        mode_6;
  logic [5:0]                    remaining_6;
  logic [5:0]                    sent_6;
  logic [9:0]                    total_6;

  // Stage 7: cut bin and descriptors
  logic [31:0][10:0]             level;
  logic [31:0]                   reach;
  logic [31:0]                   cut_one_hot;
  logic [4:0]                    cut_bin;
  link_mode_t [LINKS-1:0]        mode_7;
  logic [4:0]                    cut_bin_7;
  job_t                          job_7;

  // Advance the window fields
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], close_valid};
    end
  end

  always_ff @(posedge clock) begin
    if (close_valid) begin
      job[1] <= '{window: close_window, quarter: close_quarter, blank: close_blank, first: close_first};
    end
    for (int stage = 2; stage <= 6; stage++) begin
      job[stage] <= job[stage - 1];
    end
  end

  // Stage 1
  always_ff @(posedge clock) begin
    if (close_valid) begin
      slots_1 <= slots;
      class_1 <= link_class;
      for (int link = 0; link < LINKS; link++) begin
        count_1[link] <= close_blank ? 7'd0 : stored_count[link][close_quarter];
      end
    end
  end

  // Stage 2
  always_comb begin
    for (int limit = 0; limit < 4; limit++) begin
      for (int link = 0; link < LINKS; link++) begin
        masked_count[limit][link] = class_1[link] <= 2'(limit) ? 9'(count_1[link]) : 9'd0;
      end
      for (int half = 0; half < 2; half++) begin
        half_sum[limit][half] = (masked_count[limit][4 * half] + masked_count[limit][4 * half + 1]) + (masked_count[limit][4 * half + 2] + masked_count[limit][4 * half + 3]);
      end
    end
  end

  always_ff @(posedge clock) begin
    half_2 <= half_sum;
    slots_2 <= slots_1;
    class_2 <= class_1;
  end

  // Stage 3
  // difference[c] is SLOTS less the stored count of classes below c, signed.
  always_comb begin
    difference[0] = 11'(slots_2);
    for (int limit = 0; limit < 4; limit++) begin
      difference[limit + 1] = 11'(slots_2) - 11'(half_2[limit][0]) - 11'(half_2[limit][1]);
    end
    remaining = 6'd0;
    for (int class_index = 0; class_index < 4; class_index++) begin
      whole[class_index] = !difference[class_index + 1][10];
      lower[class_index] = difference[class_index][10] || difference[class_index] == 11'd0;
      boundary_class[class_index] = !whole[class_index] && !lower[class_index];
      if (boundary_class[class_index]) begin
        remaining = remaining | difference[class_index][5:0];
      end
    end
    total = 10'(half_2[3][0]) + 10'(half_2[3][1]);
    for (int link = 0; link < LINKS; link++) begin
      if (job[2].blank || lower[class_2[link]]) begin
        mode[link] = MODE_SKIP;
      end else if (whole[class_2[link]]) begin
        mode[link] = MODE_FULL;
      end else begin
        mode[link] = MODE_BOUNDARY;
      end
    end
  end

  always_ff @(posedge clock) begin
    mode_3 <= mode;
    remaining_3 <= remaining;
    sent_3 <= whole[3] ? total[5:0] : slots_2;
    total_3 <= total;
  end

  // Stage 4
  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      for (int link = 0; link < LINKS; link++) begin
        bin_term[bin][link] = mode_3[link] == MODE_BOUNDARY ? 5'(occupancy[link][job[3].quarter][bin]) : 5'd0;
      end
      bin_sum[bin] = ((bin_term[bin][0] + bin_term[bin][1]) + (bin_term[bin][2] + bin_term[bin][3])) + ((bin_term[bin][4] + bin_term[bin][5]) + (bin_term[bin][6] + bin_term[bin][7]));
    end
  end

  always_ff @(posedge clock) begin
    bin_4 <= bin_sum;
    mode_4 <= mode_3;
    remaining_4 <= remaining_3;
    sent_4 <= sent_3;
    total_4 <= total_3;
  end

  // Stage 5
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_sum[group][0] = 7'(bin_4[4 * group]);
      group_sum[group][1] = 7'(bin_4[4 * group]) + 7'(bin_4[4 * group + 1]);
      group_sum[group][2] = group_sum[group][1] + 7'(bin_4[4 * group + 2]);
      group_sum[group][3] = group_sum[group][1] + (7'(bin_4[4 * group + 2]) + 7'(bin_4[4 * group + 3]));
    end
  end

  always_ff @(posedge clock) begin
    group_5 <= group_sum;
    mode_5 <= mode_4;
    remaining_5 <= remaining_4;
    sent_5 <= sent_4;
    total_5 <= total_4;
  end

  // Stage 6
  always_comb begin
    for (int group = 0; group < 7; group++) begin
      group_total[group] = 11'(group_5[group][3]);
    end
    pair_low = group_total[0] + group_total[1];
    pair_high = group_total[4] + group_total[5];
    offset[0] = -11'(remaining_5);
    offset[1] = group_total[0] - 11'(remaining_5);
    offset[2] = pair_low - 11'(remaining_5);
    offset[3] = pair_low + (group_total[2] - 11'(remaining_5));
    offset[4] = 11'd0;
    offset[5] = group_total[4];
    offset[6] = pair_high;
    offset[7] = pair_high + group_total[6];
    lower_half = (pair_low - 11'(remaining_5)) + (group_total[2] + group_total[3]);
  end

  always_ff @(posedge clock) begin
    offset_6 <= offset;
    lower_half_6 <= lower_half;
    group_6 <= group_5;
    mode_6 <= mode_5;
    remaining_6 <= remaining_5;
    sent_6 <= sent_5;
    total_6 <= total_5;
  end

  // Stage 7
  // The running sum never falls, so reach is 0 up to the cut bin and 1 from it on.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      for (int position = 0; position < 4; position++) begin
        if (group < 4) begin
          level[4 * group + position] = offset_6[group] + 11'(group_6[group][position]);
        end else begin
          level[4 * group + position] = lower_half_6 + offset_6[group] + 11'(group_6[group][position]);
        end
        reach[4 * group + position] = !level[4 * group + position][10];
      end
    end
    cut_one_hot = reach & ~(reach << 1);
    cut_bin = 5'd0;
    for (int bin = 0; bin < 32; bin++) begin
      cut_bin = cut_bin | (cut_one_hot[bin] ? 5'(bin) : 5'd0);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= valid[6];
    end
  end

  always_ff @(posedge clock) begin
    mode_7 <= mode_6;
    cut_bin_7 <= cut_bin;
    job_7 <= job[6];
    frame_descriptor.sent <= sent_6;
    frame_descriptor.stored_total <= total_6;
    frame_descriptor.remaining <= remaining_6;
    for (int link = 0; link < LINKS; link++) begin
      frame_descriptor.stored[link] <= job[6].blank ? 7'd0 : stored_count[link][job[6].quarter];
      frame_descriptor.overflow[link] <= !job[6].blank && overflow_flag[link][job[6].quarter];
    end
  end

  // Share the window fields between the descriptors
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      readout_descriptor[link].mode = mode_7[link];
      readout_descriptor[link].cut_bin = cut_bin_7;
      readout_descriptor[link].quarter = job_7.quarter;
      readout_descriptor[link].reopen = !job_7.blank;
      frame_descriptor.boundary[link] = mode_7[link] == MODE_BOUNDARY;
    end
    frame_descriptor.window = job_7.window;
    frame_descriptor.first = job_7.first;
    frame_descriptor.blank = job_7.blank;
  end

endmodule
