VERSION 5.8 ;
MACRO NAND_CASE
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND_CASE
MACRO TIELO_CASE
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELO_CASE
END LIBRARY
