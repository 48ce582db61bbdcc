VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_window ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 192000 ) ;
ROW CORE asap7sc7p5t 108 270 N DO 884 BY 709 STEP 54 270 ;
COMPONENTS 2 ;
    - u_lms.u_table.u_macro fakeram7_256x32 + FIXED ( 19768 74976 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 108 270 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
