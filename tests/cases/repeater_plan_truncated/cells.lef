VERSION 5.8 ;
MACRO BUFFER_CASE
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFFER_CASE
END LIBRARY
