// Unknown outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam int LINKS = 8;
  localparam int CHANNELS = 48;
  localparam int WINDOWS = 14;
  localparam int MAX_REPORTS = 10;

  logic        core_clk = 1'b0;
  logic        exp_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        exp_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [7:0]  hit_valid = '0;
  logic [23:0] hit_data [LINKS];
  logic        time_sync = 1'b0;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  logic        released = 1'b0;
  int          checks = 0;
  int          unknown = 0;
  int          frames = 0;
  int          hits = 0;
  int          accesses = 0;
  int          errors = 0;

  // Clocks at their functional periods, out of phase
  always #5.952 core_clk = ~core_clk;
  always #11.8115 exp_clk = ~exp_clk;
  initial begin
    #3.1;
    forever #10.0 fabric_clk = ~fabric_clk;
  end

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      hit_data[link] = '0;
    end
  end

  hit_concentrator dut (
    .core_clk(core_clk),
    .exp_clk(exp_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .exp_rst_n(exp_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .hit0_valid(hit_valid[0]),
    .hit0_data(hit_data[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_data(hit_data[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_data(hit_data[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_data(hit_data[3]),
    .hit4_valid(hit_valid[4]),
    .hit4_data(hit_data[4]),
    .hit5_valid(hit_valid[5]),
    .hit5_data(hit_data[5]),
    .hit6_valid(hit_valid[6]),
    .hit6_data(hit_data[6]),
    .hit7_valid(hit_valid[7]),
    .hit7_data(hit_data[7]),
    .time_sync(time_sync),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_end(out_end),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Quiet the SRAM models, which report every access
  defparam dut.g_link[0].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[1].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[2].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[3].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[4].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[5].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[6].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_link[7].u_ring_buffer.u_sram.u_macro.VERBOSE = 0;

  // Report an unknown output
  task automatic judge(string name, logic [31:0] value, logic [31:0] mask);
    checks++;
    if ($isunknown(value & mask) || $isunknown(mask)) begin
      if (unknown < MAX_REPORTS) begin
        $display("xcheck: %s is %h at %0t", name, value & mask, $time);
      end
      unknown++;
    end
  endtask

  // Judge the outputs of each clock in every cycle once the resets are released
  always @(negedge core_clk) begin
    if (released) begin
      judge("out_valid", {31'd0, out_valid}, 32'd1);
      judge("out_start", {31'd0, out_start}, 32'd1);
      judge("out_end", {31'd0, out_end}, 32'd1);
      judge("out_data", out_data, '1);
      judge("scan_out", {24'd0, scan_out}, 32'hFF);
      if (out_valid === 1'b1 && out_start === 1'b1) begin
        frames++;
        hits += out_data[7:0];
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (released) begin
      judge("ahb_hreadyout", {31'd0, ahb_hreadyout}, 32'd1);
      judge("ahb_hresp", {31'd0, ahb_hresp}, 32'd1);
      judge("ahb_hrdata", ahb_hrdata, '1);
    end
  end

  // One AHB-Lite word access, waiting out the slave's wait states
  task automatic access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    accesses++;
    if (ahb_hresp === 1'b1) begin
      errors++;
    end
  endtask

  // Hits on every link, with even parity and times in the current window
  int tick = 0;
  logic hits_on = 1'b0;
  always @(posedge exp_clk) begin
    #1;
    time_sync <= 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      logic [6:0] channel;
      logic [15:0] hit_time;
      channel = 7'($urandom_range(CHANNELS - 1));
      hit_time = {tick[10:0], 5'($urandom_range(31))};
      hit_valid[link] <= hits_on && ($urandom_range(2) == 0);
      hit_data[link] <= {^{channel, hit_time}, channel, hit_time};
    end
    tick <= tick + 1;
  end

  // Reset all three from an unknown start, release them apart, then run
  // register accesses and hit traffic
  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("xcheck: resets asserted");
    #400;
    exp_rst_n = 1'b1;
    #37;
    core_rst_n = 1'b1;
    #53;
    fabric_rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0t, outputs judged from here", $time);

    access(1'b1, 12'h008, 32'd60);
    access(1'b1, 12'h00C, 32'd0);
    access(1'b0, 12'h000, 32'd0);
    access(1'b1, 12'h020, 32'd0);
    access(1'b1, 12'h010, 32'd1);
    $display("xcheck: %0d register accesses, %0d answered with ERROR", accesses, errors);

    @(posedge exp_clk);
    #1;
    time_sync = 1'b1;
    tick = 0;
    hits_on = 1'b1;
    $display("xcheck: time sync and hit traffic from %0t", $time);
    repeat (WINDOWS) begin
      repeat (32) @(posedge exp_clk);
      $display("xcheck: %0t, %0d frames, %0d hits", $time, frames, hits);
    end

    access(1'b0, 12'h800, 32'd0);
    access(1'b1, 12'h800, 32'd0);
    hits_on = 1'b0;
    repeat (200) @(posedge core_clk);

    $display("xcheck: %0d output checks, %0d unknown, %0d frames, %0d hits", checks, unknown, frames, hits);
    if (unknown == 0 && frames > 0 && hits > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown outputs, %0d frames, %0d hits", unknown, frames, hits);
    end
    $finish;
  end

endmodule
