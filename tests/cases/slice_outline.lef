# ----------------------------------------------------------------
# slice_outline.lef : outline of the slice without pins
# ----------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO imw_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1125.12 BY 989.1 ;
END imw_slice

END LIBRARY
