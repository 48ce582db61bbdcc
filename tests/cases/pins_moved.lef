VERSION 5.8 ;
MACRO small_block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT  5.0 9.9 5.024 10 ;
    END
  END clk
  PIN data_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  19.9 2.352 20 2.376 ;
    END
  END data_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
  END
END small_block
END LIBRARY
