VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - changed ( u_c Y ) ( u_d A ) ( u_e A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 7000 * ) ;
END NETS
END DESIGN
