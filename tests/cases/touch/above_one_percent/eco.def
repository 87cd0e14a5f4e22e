VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hit_concentrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 45 ;
    - g_link\[0\].u_ring_buffer.u_sram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8
      + FIXED ( 10000 20000 ) FS
      + HALO 10000 10000 10000 10000 ;
    - input12 sky130_fd_sc_hd__buf_4 + PLACED ( 5520 10880 ) N ;
    - input13 sky130_fd_sc_hd__buf_4 + PLACED ( 5520 13600 ) FS ;
    - output40 sky130_fd_sc_hd__buf_2 + PLACED ( 190440 10880 ) N ;
    - output41 sky130_fd_sc_hd__buf_2 + PLACED ( 190440 13600 ) FS ;
    - u_framer.crc\[20\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfstp_1 + PLACED ( 150880 10880 ) N ;
    - u_framer.crc\[21\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfstp_2
      + SOURCE TIMING + PLACED ( 150880 13600 ) FS ;
    - u_framer.crc\[22\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfstp_1 + PLACED ( 150880 16320 ) N ;
    - u_framer.crc\[23\]$_DFFE_PP0P_ sky130_fd_sc_hd__sdfstp_1 + PLACED ( 150880 19040 ) FS ;
    - u_merge.queue\[96\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120060 10880 ) N ;
    - u_merge.queue\[97\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120060 13600 ) FS ;
    - u_merge.queue\[98\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120060 16320 ) N ;
    - u_merge.queue\[99\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120060 19040 ) FS ;
    - u_window_budget.bin_4\[48\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 90160 10880 ) N ;
    - u_window_budget.bin_4\[49\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 90160 13600 ) FS ;
    - _074321_ sky130_fd_sc_hd__fa_2 + PLACED ( 80040 10880 ) N ;
    - _074322_ sky130_fd_sc_hd__fa_2 + PLACED ( 80040 13600 ) FS ;
    - _074323_ sky130_fd_sc_hd__fa_2 + PLACED ( 80040 16320 ) N ;
    - _074324_ sky130_fd_sc_hd__a21oi_1 + PLACED ( 85100 10880 ) N ;
    - _074325_ sky130_fd_sc_hd__a21oi_1 + PLACED ( 85100 13600 ) FS ;
    - _074326_ sky130_fd_sc_hd__nand2_1 + PLACED ( 86940 10880 ) N ;
    - _074327_ sky130_fd_sc_hd__nand2_1 + PLACED ( 86940 13600 ) FS ;
    - _074328_ sky130_fd_sc_hd__xor2_1 + PLACED ( 100280 10880 ) N ;
    - _074329_ sky130_fd_sc_hd__xor2_1 + PLACED ( 100280 13600 ) FS ;
    - _074330_ sky130_fd_sc_hd__xor2_1 + PLACED ( 100280 16320 ) N ;
    - _074331_ sky130_fd_sc_hd__mux2_1 + PLACED ( 110400 10880 ) N ;
    - _074332_ sky130_fd_sc_hd__mux2_1 + PLACED ( 110400 13600 ) FS ;
    - _074333_ sky130_fd_sc_hd__inv_2 + PLACED ( 114080 10880 ) N ;
    - _074334_ sky130_fd_sc_hd__inv_2 + PLACED ( 114080 13600 ) FS ;
    - rebuffer101 sky130_fd_sc_hd__buf_6 + PLACED ( 130180 10880 ) N ;
    - rebuffer102 sky130_fd_sc_hd__buf_6 + PLACED ( 130180 13600 ) FS ;
    - clkbuf_leaf_12_core_clk sky130_fd_sc_hd__clkbuf_16 + PLACED ( 140300 10880 ) N ;
    - clkbuf_leaf_13_core_clk sky130_fd_sc_hd__clkbuf_16 + PLACED ( 140300 13600 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 160540 10880 ) N ;
    - ANTENNA_2 sky130_fd_sc_hd__diode_2 + PLACED ( 160540 13600 ) FS ;
    - TAP_100 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 10880 ) N ;
    - TAP_101 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 13600 ) FS ;
    - TAP_102 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 40020 10880 ) N ;
    - TAP_103 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 40020 13600 ) FS ;
    - FILLER_0_3 sky130_fd_sc_hd__fill_8 + PLACED ( 61180 10880 ) N ;
    - FILLER_0_4 sky130_fd_sc_hd__fill_2 + PLACED ( 64860 10880 ) N ;
    - FILLER_0_5 sky130_fd_sc_hd__fill_1 + PLACED ( 60720 10880 ) N ;
    - FILLER_1_1 sky130_fd_sc_hd__fill_2 + PLACED ( 60720 13600 ) FS ;
    - FILLER_1_2 sky130_fd_sc_hd__fill_1 + PLACED ( 61640 13600 ) FS ;
    - FILLER_2_1 sky130_fd_sc_hd__decap_4 + PLACED ( 61180 16320 ) N ;
END COMPONENTS
END DESIGN
