// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 64;
  localparam int MARKER_FIRST = 18;
  localparam int MARKER_LAST = 23;
  localparam int MAX_CYCLES = 8192;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [7:0] captured [MAX_CYCLES+1];
  int         length [CHAINS];
  int         cycles;

  // Shift mode, every clock in step at 50 ns, resets released
  always #25 clock = ~clock;

  hit_concentrator dut (
    .core_clk(clock),
    .exp_clk(clock),
    .fabric_clk(clock),
    .core_rst_n(1'b1),
    .exp_rst_n(1'b1),
    .fabric_rst_n(1'b1),
    .hit0_valid(1'b0),
    .hit0_data('0),
    .hit1_valid(1'b0),
    .hit1_data('0),
    .hit2_valid(1'b0),
    .hit2_data('0),
    .hit3_valid(1'b0),
    .hit3_data('0),
    .hit4_valid(1'b0),
    .hit4_data('0),
    .hit5_valid(1'b0),
    .hit5_data('0),
    .hit6_valid(1'b0),
    .hit6_data('0),
    .hit7_valid(1'b0),
    .hit7_data('0),
    .time_sync(1'b0),
    .out_data(),
    .out_valid(),
    .out_start(),
    .out_end(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Quiet the SRAM models, which report every access
  defparam dut.\g_link[0].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[1].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[2].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[3].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[4].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[5].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[6].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_link[7].u_ring_buffer.u_sram.u_macro .VERBOSE = 0;

  // Pattern bit of one chain, 0011 repeated with a run of six ones as the
  // marker. Odd chains take it inverted, so that a join between two
  // neighbouring chains shows.
  function automatic logic pattern(int chain, int cycle);
    logic bit_value;
    bit_value = (cycle % 4 >= 2) || (cycle >= MARKER_FIRST && cycle <= MARKER_LAST);
    return bit_value ^ chain[0];
  endfunction

  // Read the chain lengths of the netlist
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan_flush: no +length%0d", chain);
      end
      length[chain] = value;
      if (length[chain] + PATTERN > cycles) begin
        cycles = length[chain] + PATTERN;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    $display("scan_flush: shifting %0d cycles through %0d chains", cycles, CHAINS);
  end

  // Drive each pattern bit ahead of the rising edge, and record the scan
  // outputs after it
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge clock);
      #10;
      captured[cycle+1] = scan_out;
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_flush: %0d cycles shifted", cycle + 1);
      end
    end
    check_chains();
    $finish;
  end

  // Find where the marker leaves each chain and compare the whole stream
  task automatic check_chains();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      int mismatches;
      int compared;
      int run;
      seen = -1;
      run = 0;
      for (int cycle = 1; cycle <= cycles && seen < 0; cycle++) begin
        if (captured[cycle][chain] === pattern(chain, MARKER_FIRST)) begin
          run++;
        end else begin
          run = 0;
        end
        if (run == MARKER_LAST - MARKER_FIRST + 1 && cycle < cycles
            && captured[cycle+1][chain] === ~pattern(chain, MARKER_FIRST)) begin
          seen = cycle - MARKER_LAST;
        end
      end
      mismatches = 0;
      compared = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        compared++;
        if (captured[cycle][chain] !== pattern(chain, cycle - length[chain])) begin
          if (mismatches < 4) begin
            $display("scan_flush: chain %0d cycle %0d gave %b for %b", chain, cycle,
                     captured[cycle][chain], pattern(chain, cycle - length[chain]));
          end
          mismatches++;
        end
      end
      if (seen == length[chain] && mismatches == 0) begin
        $display("scan_flush: chain %0d: %0d flops, marker out after %0d cycles, %0d bits unchanged",
                 chain, length[chain], seen, compared);
      end else begin
        $display("scan_flush: chain %0d: %0d flops, marker out after %0d cycles (-1: never), %0d of %0d bits wrong",
                 chain, length[chain], seen, mismatches, compared);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
  endtask

endmodule
