# Layout for the test of eco/violators.tcl: four kit cells and five ports, timed with violators_held.sdc
# and violators_held.spef at ss_100C_1v60. enable_buffer drives test_enable over 600 um to the clock
# gate's SCE pin, and the SDC holds test_mode, so that net is held at 0. Its slew is 1.417 ns when it
# switches, but the timer propagates none from the held driver and gives 0.029 ns at clock_gate/SCE,
# so a list of propagated slews holds only slow_data (1.212 ns), which is not held.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN violators_held ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 16320 ) ;
COMPONENTS 4 ;
    - enable_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 4600 2720 ) N ;
    - data_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 4600 8160 ) N ;
    - clock_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 600000 2720 ) N ;
    - capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 520000 8160 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 799860 4080 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 140 4080 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 799860 6800 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 140 9520 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 799860 9520 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_gate CLK ) + USE CLOCK ;
    - gated_clk ( clock_gate GCLK ) ( capture CLK ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( enable_buffer A ) + USE SIGNAL ;
    - test_enable ( enable_buffer X ) ( clock_gate SCE ) + USE SIGNAL ;
    - enable ( PIN enable ) ( clock_gate GATE ) + USE SIGNAL ;
    - d ( PIN d ) ( data_buffer A ) + USE SIGNAL ;
    - slow_data ( data_buffer X ) ( capture D ) + USE SIGNAL ;
    - q ( capture Q ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
