VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO trace_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 910.08 BY 1035.72 ;
END trace_lane

END LIBRARY
