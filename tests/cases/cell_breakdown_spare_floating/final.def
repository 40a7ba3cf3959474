VERSION 5.8 ;
DESIGN cell_breakdown_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_logic.first NAND_CASE + PLACED ( 1000 1080 ) N ;
    - spare_tie_0_0 TIELO_CASE + PLACED ( 3000 1080 ) N ;
    - spare_0_NAND2_0 NAND_CASE + PLACED ( 3216 1080 ) N ;
    - spare_0_NAND2_1 NAND_CASE + PLACED ( 3540 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 10000 1000 ) N ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_logic.first A ) ( u_logic.first B ) + USE SIGNAL ;
    - data_out ( u_logic.first Y ) ( PIN data_out ) + USE SIGNAL ;
    - spare_low_0_0 ( spare_tie_0_0 L ) ( spare_0_NAND2_0 A ) ( spare_0_NAND2_0 B ) ( spare_0_NAND2_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
