VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 45000 ) ;
ROW CORE asap7sc7p5t 0 0 N DO 556 BY 166 STEP 54 270 ;
COMPONENTS 4 ;
    - u_survivors.g_bank[0].u_ram.u_macro fakeregfile_128x64 + FIXED ( 2000 11184 ) FN ;
    - u_survivors.g_bank[1].u_ram.u_macro fakeregfile_128x64 + FIXED ( 13000 11184 ) N ;
    - u_reorder.u_ram.u_macro fakeregfile_64x64 + FIXED ( 22000 16800 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
