VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 14 ;
    - clock_far sky130_fd_sc_hd__clkbuf_1 ;
    - clock_farther sky130_fd_sc_hd__clkbuf_1 ;
    - clock_near sky130_fd_sc_hd__clkbuf_2 ;
    - clock_root sky130_fd_sc_hd__clkbuf_4 ;
    - flag_buffer sky130_fd_sc_hd__buf_2 ;
    - flag_reg sky130_fd_sc_hd__dfrtp_1 ;
    - host_buffer sky130_fd_sc_hd__buf_1 ;
    - host_clock_root sky130_fd_sc_hd__clkbuf_2 ;
    - host_logic sky130_fd_sc_hd__xor2_1 ;
    - host_reg sky130_fd_sc_hd__dfrtp_1 ;
    - in_reg sky130_fd_sc_hd__dfrtp_1 ;
    - mid_logic sky130_fd_sc_hd__inv_2 ;
    - mid_reg sky130_fd_sc_hd__dfrtp_1 ;
    - out_reg sky130_fd_sc_hd__dfrtp_1 ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE SIGNAL ;
    - host_in + NET host_in + DIRECTION INPUT + USE SIGNAL ;
    - host_out + NET host_out + DIRECTION OUTPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clk_far ( mid_reg CLK ) ( clock_farther A ) ( clock_far X ) + USE SIGNAL ;
    - clk_farther ( out_reg CLK ) ( clock_farther X ) + USE SIGNAL ;
    - clk_near ( in_reg CLK ) ( flag_reg CLK ) ( clock_near X ) + USE SIGNAL ;
    - clk_root ( clock_root X ) ( clock_near A ) ( clock_far A ) + USE SIGNAL ;
    - din ( PIN din ) ( in_reg D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( out_reg Q ) + USE SIGNAL ;
    - flag ( PIN flag ) ( flag_buffer X ) + USE SIGNAL ;
    - flag_q ( host_logic B ) ( flag_reg Q ) ( flag_buffer A ) + USE SIGNAL ;
    - host_clk ( PIN host_clk ) ( host_clock_root A ) + USE SIGNAL ;
    - host_clk_root ( host_reg CLK ) ( host_clock_root X ) + USE SIGNAL ;
    - host_d ( host_reg D ) ( host_logic X ) + USE SIGNAL ;
    - host_in ( PIN host_in ) ( host_logic A ) + USE SIGNAL ;
    - host_out ( PIN host_out ) ( host_buffer X ) + USE SIGNAL ;
    - host_q ( host_reg Q ) ( host_buffer A ) + USE SIGNAL ;
    - in_q ( mid_logic A ) ( in_reg Q ) + USE SIGNAL ;
    - mid_d ( mid_reg D ) ( mid_logic Y ) + USE SIGNAL ;
    - mid_q ( out_reg D ) ( mid_reg Q ) ( flag_reg D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( out_reg RESET_B ) ( mid_reg RESET_B ) ( in_reg RESET_B ) ( host_reg RESET_B ) ( flag_reg RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
