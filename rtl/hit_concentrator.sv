// Hit concentrator top

module hit_concentrator
  import hit_concentrator_pkg::*;
#(
  parameter int CHANNELS = 48
) (
  input  logic        core_clk,
  input  logic        exp_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        exp_rst_n,
  input  logic        fabric_rst_n,

  input  logic        hit0_valid,
  input  logic [23:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [23:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [23:0] hit2_data,
  input  logic        hit3_valid,
  input  logic [23:0] hit3_data,
  input  logic        hit4_valid,
  input  logic [23:0] hit4_data,
  input  logic        hit5_valid,
  input  logic [23:0] hit5_data,
  input  logic        hit6_valid,
  input  logic [23:0] hit6_data,
  input  logic        hit7_valid,
  input  logic [23:0] hit7_data,
  input  logic        time_sync,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_start,
  output logic        out_end,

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

  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic exp_reset_n;
  logic fabric_reset_n;
  logic core_reset_exp_n;
  logic core_reset_fabric_n;
  logic exp_reset_core_n;
  logic fabric_reset_core_n;

  // Hit inputs
  logic [LINKS-1:0]                 hit_valid;
  logic [LINKS-1:0][HIT_WIDTH-1:0]  hit_data;

  // Window requests
  hit_tag_t     tag;
  logic         window_request;
  window_open_t window_request_fields;
  logic         window_acknowledge;
  logic         close_valid;
  logic [5:0]   close_window;
  logic [1:0]   close_quarter;
  logic         close_blank;
  logic         close_first;

  // Per-link front end
  logic [LINKS-1:0]                                 capture_valid;
  logic [LINKS-1:0][TAG_WIDTH+HIT_WIDTH-1:0]        capture_data;
  logic [LINKS-1:0]                                 fifo_valid;
  logic [LINKS-1:0][TAG_WIDTH+HIT_WIDTH-1:0]        fifo_data;
  logic [LINKS-1:0]                                 pipeline_valid;
  logic [LINKS-1:0]                                 pipeline_drop;
  logic [LINKS-1:0][COUNTER_INDEX_WIDTH-1:0]        pipeline_counter;
  logic [LINKS-1:0][1:0]                            pipeline_quarter;
  logic [LINKS-1:0][6:0]                            pipeline_channel;
  logic [LINKS-1:0][15:0]                           pipeline_time;
  logic [LINKS-1:0][3:0][31:0][1:0]                 occupancy;
  logic [LINKS-1:0][3:0][STORED_COUNT_WIDTH-1:0]    stored_count;
  logic [LINKS-1:0][3:0]                            overflow_flag;
  logic [LINKS-1:0]                                 count_valid;
  logic [LINKS-1:0][COUNTER_INDEX_WIDTH-1:0]        count_index;

  // Readout
  logic                                             descriptor_valid;
  readout_descriptor_t [LINKS-1:0]                  readout_descriptor;
  frame_descriptor_t                                frame_descriptor;
  logic [LINKS-1:0]                                 read_select_n;
  logic [LINKS-1:0][7:0]                            read_address;
  logic [LINKS-1:0][31:0]                           read_data;
  logic [LINKS-1:0]                                 release_valid;
  logic [LINKS-1:0][1:0]                            release_quarter;
  logic [LINKS-1:0]                                 readout_valid;
  prefetch_entry_t [LINKS-1:0]                      readout_entry;
  logic [LINKS-1:0]                                 credit;
  logic [LINKS-1:0]                                 credit_low;

  // Merge and framer
  logic [LINKS-1:0]                                 head_valid;
  prefetch_entry_t [LINKS-1:0]                      head;
  logic [LINKS-1:0]                                 second_valid;
  prefetch_entry_t [LINKS-1:0]                      second;
  logic [LINKS-1:0]                                 arrival_valid;
  prefetch_entry_t [LINKS-1:0]                      arrival;
  logic [LINKS-1:0]                                 complete;
  logic [LINKS-1:0]                                 pop;
  logic                                             frame_start;
  logic                                             frame_pending;
  logic                                             frame_ready;
  logic [5:0]                                       header_window;
  logic                                             header_first;
  logic                                             header_blank;
  logic [5:0]                                       header_sent;
  logic                                             word_valid;
  logic [31:0]                                      word;
  logic                                             frame_end;
  logic [LINKS-1:0]                                 trailer_overflow;
  logic [LINKS-1:0]                                 trailer_budget;
  logic [9:0]                                       trailer_stored;
  logic [LINKS-1:0]                                 budget_drop_valid;
  logic [LINKS-1:0][STORED_COUNT_WIDTH-1:0]         budget_drop_count;

  // Registers
  logic                                             register_request;
  logic                                             register_request_write;
  logic [9:0]                                       register_request_address;
  logic [31:0]                                      register_request_wdata;
  logic                                             register_acknowledge;
  logic [31:0]                                      register_response_rdata;
  logic                                             register_response_ok;
  logic [5:0]                                       slots;
  logic [LINKS-1:0][1:0]                            link_class;
  logic [LINKS-1:0][15:0]                           offset;
  logic [LINKS-1:0][CHANNELS-1:0]                   channel_mask;
  logic [LINKS-1:0][CHANNELS-1:0][7:0]              t0;

  // Scan chains are stitched in the layout
  logic unused_scan;

  assign scan_out = 8'd0;
  assign unused_scan = ^{scan_enable, scan_in};

  // Synchronize each reset in its own domain
  reset_sync #(
    .STAGES(2)
  ) u_reset_sync_core (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync #(
    .STAGES(2)
  ) u_reset_sync_exp (
    .clock(exp_clk),
    .reset_in_n(exp_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(exp_reset_n)
  );

  reset_sync #(
    .STAGES(2)
  ) u_reset_sync_fabric (
    .clock(fabric_clk),
    .reset_in_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(fabric_reset_n)
  );

  // Show each reset to its partners
  sync_bits #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync_core_reset_exp (
    .clock(exp_clk),
    .data_in(core_reset_n),
    .data_out(core_reset_exp_n)
  );

  sync_bits #(
    .WIDTH(1),
    .STAGES(3)
  ) u_sync_core_reset_fabric (
    .clock(fabric_clk),
    .data_in(core_reset_n),
    .data_out(core_reset_fabric_n)
  );

  sync_bits #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync_exp_reset_core (
    .clock(core_clk),
    .data_in(exp_reset_n),
    .data_out(exp_reset_core_n)
  );

  sync_bits #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync_fabric_reset_core (
    .clock(core_clk),
    .data_in(fabric_reset_n),
    .data_out(fabric_reset_core_n)
  );

  // Gather the links
  assign hit_valid = {hit7_valid, hit6_valid, hit5_valid, hit4_valid, hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit7_data, hit6_data, hit5_data, hit4_data, hit3_data, hit2_data, hit1_data, hit0_data};

  // Window timing
  window_timer u_window_timer (
    .clock(exp_clk),
    .reset_n(exp_reset_n),
    .core_reset_seen_n(core_reset_exp_n),
    .time_sync(time_sync),
    .tag(tag),
    .request_toggle(window_request),
    .request(window_request_fields),
    .acknowledge_toggle(window_acknowledge)
  );

  window_control u_window_control (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .exp_reset_seen_n(exp_reset_core_n),
    .request_toggle(window_request),
    .request(window_request_fields),
    .acknowledge_toggle(window_acknowledge),
    .close_valid(close_valid),
    .close_window(close_window),
    .close_quarter(close_quarter),
    .close_blank(close_blank),
    .close_first(close_first)
  );

  // Link paths
  for (genvar link = 0; link < LINKS; link++) begin : g_link

    link_capture u_capture (
      .clock(exp_clk),
      .reset_n(exp_reset_n),
      .hit_valid(hit_valid[link]),
      .hit_data(hit_data[link]),
      .tag(tag),
      .entry_valid(capture_valid[link]),
      .entry_data(capture_data[link])
    );

    hit_fifo #(
      .WIDTH(TAG_WIDTH + HIT_WIDTH)
    ) u_hit_fifo (
      .write_clock(exp_clk),
      .write_reset_n(exp_reset_n),
      .read_reset_seen_n(core_reset_exp_n),
      .write_valid(capture_valid[link]),
      .write_data(capture_data[link]),
      .read_clock(core_clk),
      .read_reset_n(core_reset_n),
      .write_reset_seen_n(exp_reset_core_n),
      .read_valid(fifo_valid[link]),
      .read_data(fifo_data[link])
    );

    hit_pipeline #(
      .CHANNELS(CHANNELS)
    ) u_hit_pipeline (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .entry_valid(fifo_valid[link]),
      .entry_data(fifo_data[link]),
      .offset(offset[link]),
      .channel_mask(channel_mask[link]),
      .t0(t0[link]),
      .hit_valid(pipeline_valid[link]),
      .hit_drop(pipeline_drop[link]),
      .hit_counter(pipeline_counter[link]),
      .hit_quarter(pipeline_quarter[link]),
      .hit_channel(pipeline_channel[link]),
      .hit_time(pipeline_time[link])
    );

    ring_buffer #(
      .CHANNELS(CHANNELS)
    ) u_ring_buffer (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .test_enable(scan_mode),
      .hit_valid(pipeline_valid[link]),
      .hit_drop(pipeline_drop[link]),
      .hit_counter(pipeline_counter[link]),
      .hit_quarter(pipeline_quarter[link]),
      .hit_channel(pipeline_channel[link]),
      .hit_time(pipeline_time[link]),
      .close_valid(close_valid),
      .close_quarter(close_quarter),
      .close_blank(close_blank),
      .release_valid(release_valid[link]),
      .release_quarter(release_quarter[link]),
      .read_select_n(read_select_n[link]),
      .read_address(read_address[link]),
      .read_data(read_data[link]),
      .occupancy(occupancy[link]),
      .stored_count(stored_count[link]),
      .overflow_flag(overflow_flag[link]),
      .count_valid(count_valid[link]),
      .count_index(count_index[link])
    );

    readout u_readout (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .descriptor_valid(descriptor_valid),
      .descriptor(readout_descriptor[link]),
      .occupancy(occupancy[link]),
      .credit(credit[link]),
      .read_data(read_data[link]),
      .read_select_n(read_select_n[link]),
      .read_address(read_address[link]),
      .release_valid(release_valid[link]),
      .release_quarter(release_quarter[link]),
      .entry_valid(readout_valid[link]),
      .entry(readout_entry[link]),
      .credit_low(credit_low[link])
    );

    prefetch_fifo u_prefetch (
      .clock(core_clk),
      .reset_n(core_reset_n),
      .write_valid(readout_valid[link]),
      .write_entry(readout_entry[link]),
      .pop(pop[link]),
      .head_valid(head_valid[link]),
      .head(head[link]),
      .second_valid(second_valid[link]),
      .second(second[link]),
      .arrival_valid(arrival_valid[link]),
      .arrival(arrival[link]),
      .complete(complete[link]),
      .credit(credit[link])
    );

  end

  // Budget, merge and framing
  window_budget u_window_budget (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .close_valid(close_valid),
    .close_window(close_window),
    .close_quarter(close_quarter),
    .close_blank(close_blank),
    .close_first(close_first),
    .slots(slots),
    .link_class(link_class),
    .occupancy(occupancy),
    .stored_count(stored_count),
    .overflow_flag(overflow_flag),
    .descriptor_valid(descriptor_valid),
    .readout_descriptor(readout_descriptor),
    .frame_descriptor(frame_descriptor)
  );

  merge u_merge (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .descriptor_valid(descriptor_valid),
    .descriptor(frame_descriptor),
    .head_valid(head_valid),
    .head(head),
    .second_valid(second_valid),
    .second(second),
    .arrival_valid(arrival_valid),
    .arrival(arrival),
    .complete(complete),
    .credit_low(credit_low),
    .pop(pop),
    .frame_start(frame_start),
    .frame_pending(frame_pending),
    .frame_ready(frame_ready),
    .header_window(header_window),
    .header_first(header_first),
    .header_blank(header_blank),
    .header_sent(header_sent),
    .word_valid(word_valid),
    .word(word),
    .frame_end(frame_end),
    .trailer_overflow(trailer_overflow),
    .trailer_budget(trailer_budget),
    .trailer_stored(trailer_stored),
    .budget_drop_valid(budget_drop_valid),
    .budget_drop_count(budget_drop_count)
  );

  framer u_framer (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_mode),
    .frame_pending(frame_pending),
    .frame_ready(frame_ready),
    .header_window(header_window),
    .header_first(header_first),
    .header_blank(header_blank),
    .header_sent(header_sent),
    .word_valid(word_valid),
    .word(word),
    .frame_end(frame_end),
    .trailer_overflow(trailer_overflow),
    .trailer_budget(trailer_budget),
    .trailer_stored(trailer_stored),
    .frame_start(frame_start),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_end(out_end)
  );

  // Register access
  ahb_slave #(
    .CHANNELS(CHANNELS)
  ) u_ahb_slave (
    .fabric_clk(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .core_reset_fabric_n(core_reset_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(register_request),
    .request_write(register_request_write),
    .request_address(register_request_address),
    .request_wdata(register_request_wdata),
    .acknowledge(register_acknowledge),
    .response_rdata(register_response_rdata),
    .response_ok(register_response_ok)
  );

  register_file #(
    .CHANNELS(CHANNELS)
  ) u_register_file (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .fabric_reset_core_n(fabric_reset_core_n),
    .request(register_request),
    .request_write(register_request_write),
    .request_address(register_request_address),
    .request_wdata(register_request_wdata),
    .acknowledge(register_acknowledge),
    .response_rdata(register_response_rdata),
    .response_ok(register_response_ok),
    .slots(slots),
    .link_class(link_class),
    .offset(offset),
    .channel_mask(channel_mask),
    .t0(t0),
    .count_valid(count_valid),
    .count_index(count_index),
    .budget_drop_valid(budget_drop_valid),
    .budget_drop_count(budget_drop_count)
  );

endmodule
