# ----------------------------------------------------------------------
# oba_slice.lef    Outline of the slice for the top's bad case
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO oba_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 102.978 BY 201.69 ;
END oba_slice

END LIBRARY
