VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249000 240000 ) ;
ROW CORE asap7sc7p5t 0 0 N DO 4611 BY 888 STEP 54 270 ;
COMPONENTS 9 ;
    - u_window mlse_window + FIXED ( 0 0 ) N ;
    - u_group0 mlse_group + FIXED ( 65000 168048 ) N ;
    - u_group1 mlse_group + FIXED ( 65000 112032 ) N ;
    - u_group2 mlse_group + FIXED ( 65000 56016 ) FN ;
    - u_group3 mlse_group + FIXED ( 65000 0 ) N ;
    - core_q SDFHx1_ASAP7_75t_R + PLACED ( 100000 234090 ) N ;
    - axi_q SDFHx1_ASAP7_75t_R + PLACED ( 110000 234090 ) N ;
    - axi_gate ICGx1_ASAP7_75t_R + PLACED ( 120000 234090 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 234090 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 49020 42 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 61020 239958 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240012 42 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240252 42 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 180012 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 42 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( core_q CLK ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) ( axi_gate CLK ) + USE SIGNAL ;
    - axi_gated ( axi_gate GCLK ) ( axi_q CLK ) + USE SIGNAL ;
    - scan_in[40] ( PIN scan_in[40] ) ( core_q SI ) + USE SIGNAL ;
    - chain_40_1 ( core_q QN ) ( axi_q SI ) + USE SIGNAL ;
    - scan_out[40] ( PIN scan_out[40] ) ( axi_q QN ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) ( axi_q D ) + USE SIGNAL ;
END NETS
END DESIGN
