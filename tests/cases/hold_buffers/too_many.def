# Bad input for scripts/check_hold_buffers.py, written by hand: a clock tree buffer, ten flops and ten
# gates (275.3 um2 of cells) with three hold buffers of 10.0 um2 each, 10.9% of the cell area. Eight
# decap cells, two fill cells and two taps must not count, or the share would fall to 7.6%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 27200 ) ;
COMPONENTS 36 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 0 2720 ) FS ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 1380 0 ) N ;
    - flop[0] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5520 0 ) N ;
    - flop[1] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 12880 0 ) N ;
    - flop[2] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 0 ) N ;
    - flop[3] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 27600 0 ) N ;
    - flop[4] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 34960 0 ) N ;
    - flop[5] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 42320 0 ) N ;
    - flop[6] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 49680 0 ) N ;
    - flop[7] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 57040 0 ) N ;
    - flop[8] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 64400 0 ) N ;
    - flop[9] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 71760 0 ) N ;
    - gate[0] sky130_fd_sc_hd__nand2_1 + PLACED ( 1380 2720 ) FS ;
    - gate[1] sky130_fd_sc_hd__nand2_1 + PLACED ( 2760 2720 ) FS ;
    - gate[2] sky130_fd_sc_hd__nand2_1 + PLACED ( 4140 2720 ) FS ;
    - gate[3] sky130_fd_sc_hd__nand2_1 + PLACED ( 5520 2720 ) FS ;
    - gate[4] sky130_fd_sc_hd__nand2_1 + PLACED ( 6900 2720 ) FS ;
    - gate[5] sky130_fd_sc_hd__nand2_1 + PLACED ( 8280 2720 ) FS ;
    - gate[6] sky130_fd_sc_hd__nand2_1 + PLACED ( 9660 2720 ) FS ;
    - gate[7] sky130_fd_sc_hd__nand2_1 + PLACED ( 11040 2720 ) FS ;
    - gate[8] sky130_fd_sc_hd__nand2_1 + PLACED ( 12420 2720 ) FS ;
    - gate[9] sky130_fd_sc_hd__nand2_1 + PLACED ( 13800 2720 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 15180 2720 ) FS ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 18860 2720 ) FS ;
    - hold3 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 22540 2720 ) FS ;
    - DECAP_0 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 26220 2720 ) FS ;
    - DECAP_1 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 31740 2720 ) FS ;
    - DECAP_2 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 37260 2720 ) FS ;
    - DECAP_3 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 42780 2720 ) FS ;
    - DECAP_4 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 48300 2720 ) FS ;
    - DECAP_5 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 53820 2720 ) FS ;
    - DECAP_6 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 59340 2720 ) FS ;
    - DECAP_7 sky130_fd_sc_hd__decap_12 + SOURCE DIST + PLACED ( 64860 2720 ) FS ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 70380 2720 ) FS ;
    - FILLER_1 sky130_fd_sc_hd__fill_1 + SOURCE DIST + PLACED ( 70840 2720 ) FS ;
END COMPONENTS
END DESIGN
