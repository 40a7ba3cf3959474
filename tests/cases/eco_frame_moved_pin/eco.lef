# Top abstract with two pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO firebrat
  FOREIGN firebrat 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN reg_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5.016 0 5.04 0.144 ;
    END
  END reg_irq
  PIN clk_fab
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.016 0 8.04 0.144 ;
    END
  END clk_fab
END firebrat

END LIBRARY
