VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tse_slice
  CLASS BLOCK ;
  SIZE 73.44 BY 142.56 ;
  PIN scan_en
    DIRECTION INPUT ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
  END scan_out[3]
END tse_slice
END LIBRARY
