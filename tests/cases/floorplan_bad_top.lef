# Tile outline for the bad top floorplan input
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO firebrat_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 75.6 BY 75.6 ;
END firebrat_tile

END LIBRARY
