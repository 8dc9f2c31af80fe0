VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hed_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hed_tile 0 0 ;
  SIZE 20.088 BY 20.088 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.028 0 8.052 0.07 ;
    END
  END clk
END hed_tile

END LIBRARY
