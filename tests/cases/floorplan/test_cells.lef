VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO TEST_LOGIC_AREA
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END TEST_LOGIC_AREA

MACRO tcf_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 870 BY 1680 ;
END tcf_lane

END LIBRARY
