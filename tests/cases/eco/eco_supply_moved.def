# Bad input: the base with the met4 strap of vssd1 moved by one site.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
COMPONENTS 110 ;
    - u_ram0.u_macro test_ram + FIXED ( 20000 10880 ) N ;
    - u_ram1.u_macro test_ram + FIXED ( 20000 100640 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 10880 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 13600 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 16320 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 19040 ) FS ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 80040 10880 ) N ;
    - flop[0] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 90160 10880 ) N ;
    - flop[1] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 97520 10880 ) N ;
    - flop[2] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 104880 10880 ) N ;
    - flop[3] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 112240 10880 ) N ;
    - flop[4] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 119600 10880 ) N ;
    - flop[5] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 126960 10880 ) N ;
    - flop[6] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 134320 10880 ) N ;
    - flop[7] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 141680 10880 ) N ;
    - flop[8] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 149040 10880 ) N ;
    - flop[9] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 10880 ) N ;
    - flop[10] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 90160 13600 ) FS ;
    - flop[11] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 97520 13600 ) FS ;
    - flop[12] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 104880 13600 ) FS ;
    - flop[13] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 112240 13600 ) FS ;
    - flop[14] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 119600 13600 ) FS ;
    - flop[15] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 126960 13600 ) FS ;
    - flop[16] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 134320 13600 ) FS ;
    - flop[17] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 141680 13600 ) FS ;
    - flop[18] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 149040 13600 ) FS ;
    - flop[19] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 13600 ) FS ;
    - flop[20] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 90160 16320 ) N ;
    - flop[21] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 97520 16320 ) N ;
    - flop[22] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 104880 16320 ) N ;
    - flop[23] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 112240 16320 ) N ;
    - flop[24] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 119600 16320 ) N ;
    - flop[25] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 126960 16320 ) N ;
    - flop[26] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 134320 16320 ) N ;
    - flop[27] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 141680 16320 ) N ;
    - flop[28] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 149040 16320 ) N ;
    - flop[29] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 16320 ) N ;
    - flop[30] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 90160 19040 ) FS ;
    - flop[31] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 97520 19040 ) FS ;
    - flop[32] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 104880 19040 ) FS ;
    - flop[33] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 112240 19040 ) FS ;
    - flop[34] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 119600 19040 ) FS ;
    - flop[35] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 126960 19040 ) FS ;
    - flop[36] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 134320 19040 ) FS ;
    - flop[37] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 141680 19040 ) FS ;
    - flop[38] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 149040 19040 ) FS ;
    - flop[39] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 156400 19040 ) FS ;
    - gate[0] sky130_fd_sc_hd__nand2_1 + PLACED ( 90160 21760 ) N ;
    - gate[1] sky130_fd_sc_hd__nand2_1 + PLACED ( 91540 21760 ) N ;
    - gate[2] sky130_fd_sc_hd__nand2_1 + PLACED ( 92920 21760 ) N ;
    - gate[3] sky130_fd_sc_hd__nand2_1 + PLACED ( 94300 21760 ) N ;
    - gate[4] sky130_fd_sc_hd__nand2_1 + PLACED ( 95680 21760 ) N ;
    - gate[5] sky130_fd_sc_hd__nand2_1 + PLACED ( 97060 21760 ) N ;
    - gate[6] sky130_fd_sc_hd__nand2_1 + PLACED ( 98440 21760 ) N ;
    - gate[7] sky130_fd_sc_hd__nand2_1 + PLACED ( 99820 21760 ) N ;
    - gate[8] sky130_fd_sc_hd__nand2_1 + PLACED ( 101200 21760 ) N ;
    - gate[9] sky130_fd_sc_hd__nand2_1 + PLACED ( 102580 21760 ) N ;
    - gate[10] sky130_fd_sc_hd__nand2_1 + PLACED ( 103960 21760 ) N ;
    - gate[11] sky130_fd_sc_hd__nand2_1 + PLACED ( 105340 21760 ) N ;
    - gate[12] sky130_fd_sc_hd__nand2_1 + PLACED ( 106720 21760 ) N ;
    - gate[13] sky130_fd_sc_hd__nand2_1 + PLACED ( 108100 21760 ) N ;
    - gate[14] sky130_fd_sc_hd__nand2_1 + PLACED ( 109480 21760 ) N ;
    - gate[15] sky130_fd_sc_hd__nand2_1 + PLACED ( 110860 21760 ) N ;
    - gate[16] sky130_fd_sc_hd__nand2_1 + PLACED ( 112240 21760 ) N ;
    - gate[17] sky130_fd_sc_hd__nand2_1 + PLACED ( 113620 21760 ) N ;
    - gate[18] sky130_fd_sc_hd__nand2_1 + PLACED ( 90160 24480 ) FS ;
    - gate[19] sky130_fd_sc_hd__nand2_1 + PLACED ( 91540 24480 ) FS ;
    - gate[20] sky130_fd_sc_hd__nand2_1 + PLACED ( 92920 24480 ) FS ;
    - gate[21] sky130_fd_sc_hd__nand2_1 + PLACED ( 94300 24480 ) FS ;
    - gate[22] sky130_fd_sc_hd__nand2_1 + PLACED ( 95680 24480 ) FS ;
    - gate[23] sky130_fd_sc_hd__nand2_1 + PLACED ( 97060 24480 ) FS ;
    - gate[24] sky130_fd_sc_hd__nand2_1 + PLACED ( 98440 24480 ) FS ;
    - gate[25] sky130_fd_sc_hd__nand2_1 + PLACED ( 99820 24480 ) FS ;
    - gate[26] sky130_fd_sc_hd__nand2_1 + PLACED ( 101200 24480 ) FS ;
    - gate[27] sky130_fd_sc_hd__nand2_1 + PLACED ( 102580 24480 ) FS ;
    - gate[28] sky130_fd_sc_hd__nand2_1 + PLACED ( 103960 24480 ) FS ;
    - gate[29] sky130_fd_sc_hd__nand2_1 + PLACED ( 105340 24480 ) FS ;
    - gate[30] sky130_fd_sc_hd__nand2_1 + PLACED ( 106720 24480 ) FS ;
    - gate[31] sky130_fd_sc_hd__nand2_1 + PLACED ( 108100 24480 ) FS ;
    - gate[32] sky130_fd_sc_hd__nand2_1 + PLACED ( 109480 24480 ) FS ;
    - gate[33] sky130_fd_sc_hd__nand2_1 + PLACED ( 110860 24480 ) FS ;
    - gate[34] sky130_fd_sc_hd__nand2_1 + PLACED ( 112240 24480 ) FS ;
    - gate[35] sky130_fd_sc_hd__nand2_1 + PLACED ( 113620 24480 ) FS ;
    - gate[36] sky130_fd_sc_hd__nand2_1 + PLACED ( 90160 27200 ) N ;
    - gate[37] sky130_fd_sc_hd__nand2_1 + PLACED ( 91540 27200 ) N ;
    - gate[38] sky130_fd_sc_hd__nand2_1 + PLACED ( 92920 27200 ) N ;
    - gate[39] sky130_fd_sc_hd__nand2_1 + PLACED ( 94300 27200 ) N ;
    - gate[40] sky130_fd_sc_hd__nand2_1 + PLACED ( 95680 27200 ) N ;
    - gate[41] sky130_fd_sc_hd__nand2_1 + PLACED ( 97060 27200 ) N ;
    - gate[42] sky130_fd_sc_hd__nand2_1 + PLACED ( 98440 27200 ) N ;
    - gate[43] sky130_fd_sc_hd__nand2_1 + PLACED ( 99820 27200 ) N ;
    - gate[44] sky130_fd_sc_hd__nand2_1 + PLACED ( 101200 27200 ) N ;
    - gate[45] sky130_fd_sc_hd__nand2_1 + PLACED ( 102580 27200 ) N ;
    - gate[46] sky130_fd_sc_hd__nand2_1 + PLACED ( 103960 27200 ) N ;
    - gate[47] sky130_fd_sc_hd__nand2_1 + PLACED ( 105340 27200 ) N ;
    - gate[48] sky130_fd_sc_hd__nand2_1 + PLACED ( 106720 27200 ) N ;
    - gate[49] sky130_fd_sc_hd__nand2_1 + PLACED ( 108100 27200 ) N ;
    - gate[50] sky130_fd_sc_hd__nand2_1 + PLACED ( 109480 27200 ) N ;
    - gate[51] sky130_fd_sc_hd__nand2_1 + PLACED ( 110860 27200 ) N ;
    - gate[52] sky130_fd_sc_hd__nand2_1 + PLACED ( 112240 27200 ) N ;
    - gate[53] sky130_fd_sc_hd__nand2_1 + PLACED ( 113620 27200 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 124200 21760 ) N ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 127880 21760 ) N ;
    - hold3 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 131560 21760 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 140760 21760 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 141220 21760 ) N ;
    - FILLER_2 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 141680 21760 ) N ;
    - FILLER_3 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 142140 21760 ) N ;
    - DECAP_0 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 143520 21760 ) N ;
    - DECAP_1 sky130_fd_sc_hd__decap_4 + SOURCE DIST + PLACED ( 145360 21760 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - vccd1 ( PIN vccd1 ) ( * VPB ) ( * VPWR ) + USE POWER
      + ROUTED met4 0 + SHAPE STRIPE ( 60000 13600 ) via4_5_1600_480_1_4_400_400
      NEW met4 1600 + SHAPE STRIPE ( 60000 10000 ) ( 60000 140000 )
      NEW met5 1600 + SHAPE STRIPE ( 10000 136000 ) ( 190000 136000 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 190000 13600 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 19040 ) ( * * ) ( 190000 * ) ;
    - vssd1 ( PIN vssd1 ) ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met4 0 + SHAPE STRIPE ( 70000 10880 ) via4_5_1600_480_1_4_400_400
      NEW met4 1600 + SHAPE STRIPE ( 70460 10000 ) ( 70460 140000 )
      NEW met5 1600 + SHAPE STRIPE ( 10000 14000 ) ( 190000 14000 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 190000 10880 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 190000 16320 ) ;
END SPECIALNETS
END DESIGN
