*SPEF "ieee 1481-1999"
*DESIGN "violators_held"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
test_mode I
enable I
d I
q O

*D_NET clk 0.0250
*CONN
*P clk I
*I clock_gate:CLK I
*CAP
1 clk 0.0060
2 clk:1 0.0130
3 clock_gate:CLK 0.0060
*RES
1 clk clk:1 90.0
2 clk:1 clock_gate:CLK 90.0
*END

*D_NET gated_clk 0.0120
*CONN
*I clock_gate:GCLK O
*I capture:CLK I
*CAP
1 clock_gate:GCLK 0.0030
2 gated_clk:1 0.0060
3 capture:CLK 0.0030
*RES
1 clock_gate:GCLK gated_clk:1 36.0
2 gated_clk:1 capture:CLK 36.0
*END

*D_NET test_mode 0.0010
*CONN
*P test_mode I
*I enable_buffer:A I
*CAP
1 test_mode 0.0005
2 enable_buffer:A 0.0005
*RES
1 test_mode enable_buffer:A 4.0
*END

*D_NET test_enable 0.0750
*CONN
*I enable_buffer:X O
*I clock_gate:SCE I
*CAP
1 enable_buffer:X 0.0125
2 test_enable:1 0.0250
3 test_enable:2 0.0250
4 clock_gate:SCE 0.0125
*RES
1 enable_buffer:X test_enable:1 180.0
2 test_enable:1 test_enable:2 180.0
3 test_enable:2 clock_gate:SCE 180.0
*END

*D_NET enable 0.0200
*CONN
*P enable I
*I clock_gate:GATE I
*CAP
1 enable 0.0050
2 enable:1 0.0100
3 clock_gate:GATE 0.0050
*RES
1 enable enable:1 70.0
2 enable:1 clock_gate:GATE 70.0
*END

*D_NET d 0.0010
*CONN
*P d I
*I data_buffer:A I
*CAP
1 d 0.0005
2 data_buffer:A 0.0005
*RES
1 d data_buffer:A 4.0
*END

*D_NET slow_data 0.0640
*CONN
*I data_buffer:X O
*I capture:D I
*CAP
1 data_buffer:X 0.0160
2 slow_data:1 0.0320
3 capture:D 0.0160
*RES
1 data_buffer:X slow_data:1 235.0
2 slow_data:1 capture:D 235.0
*END

*D_NET q 0.0340
*CONN
*I capture:Q O
*P q O
*CAP
1 capture:Q 0.0085
2 q:1 0.0170
3 q 0.0085
*RES
1 capture:Q q:1 125.0
2 q:1 q 125.0
*END
