VERSION 5.8 ;
DESIGN repeater_plan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_logic.first BUFFER_CASE + PLACED ( 1000 1080 ) N ;
    - u_logic.second BUFFER_CASE + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 10000 1000 ) N ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_logic.first A ) + USE SIGNAL ;
    - middle ( u_logic.first Y ) ( u_logic.second A ) + USE SIGNAL ;
END NETS
END DESIGN
