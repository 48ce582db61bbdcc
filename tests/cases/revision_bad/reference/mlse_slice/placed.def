VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249000 240000 ) ;
ROW CORE asap7sc7p5t 0 0 N DO 4611 BY 888 STEP 54 270 ;
COMPONENTS 5 ;
    - u_window mlse_window + FIXED ( 3024 0 ) N ;
    - u_group0 mlse_group + FIXED ( 60000 168048 ) N ;
    - u_group1 mlse_group + FIXED ( 60000 112032 ) N ;
    - u_group2 mlse_group + FIXED ( 60000 56016 ) N ;
    - u_group3 mlse_group + FIXED ( 60000 0 ) N ;
END COMPONENTS
PINS 8 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3996 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4812 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 248958 73980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51516 42 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 240636 42 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 61020 239958 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62220 239958 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63420 239958 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
