VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 52000 ) ;
ROW CORE asap7sc7p5t 0 0 N DO 556 BY 170 STEP 54 270 ;
COMPONENTS 8 ;
    - u_survivors.g_bank[0].u_ram.u_macro fakeregfile_128x64 + FIXED ( 2000 12288 ) N ;
    - u_survivors.g_bank[1].u_ram.u_macro fakeregfile_128x64 + FIXED ( 40000 12288 ) FN ;
    - u_reorder.u_ram.u_macro fakeregfile_64x64 + FIXED ( 138294 23568 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 5130 ) N ;
    - near_macro_q SDFHx1_ASAP7_75t_R + PLACED ( 11000 20250 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 5130 ) N ;
    - loose_q SDFHx1_ASAP7_75t_R + PLACED ( 28000 5130 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 155004 51958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 158460 51958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 163068 51958 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 169958 2172 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 169958 30012 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first_q CLK ) ( near_macro_q CLK ) ( plain_q CLK ) ( loose_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - chain_0_1 ( first_q QN ) ( near_macro_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( near_macro_q QN ) + USE SIGNAL ;
    - smp_data[0] ( PIN smp_data[0] ) ( first_q D ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) ( loose_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
