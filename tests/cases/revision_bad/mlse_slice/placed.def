VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249000 221000 ) ;
ROW CORE asap7sc7p5t 0 0 N DO 4611 BY 817 STEP 54 270 ;
COMPONENTS 5 ;
    - u_window mlse_window + FIXED ( 3024 0 ) N ;
    - u_group0 mlse_group + FIXED ( 58000 147024 ) N ;
    - u_group1 mlse_group + FIXED ( 58000 98016 ) N ;
    - u_group2 mlse_group + FIXED ( 58000 49008 ) N ;
    - u_group3 mlse_group + FIXED ( 58000 0 ) N ;
END COMPONENTS
PINS 8 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3996 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 248958 73980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51516 42 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 84 )
        + FIXED ( 240636 84 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 61020 220958 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63420 220958 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62220 220958 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
