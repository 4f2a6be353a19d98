VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l1_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 130.5 BY 130.4 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 130.3 2.0 130.5 2.024 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 130.3 3.0 130.5 3.024 ;
    END
  END scan_out[1]
END l1_bank

MACRO l1_resp
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 271.0 BY 34.3 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.0 0 2.024 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.0 0 3.024 0.2 ;
    END
  END scan_out[1]
END l1_resp

END LIBRARY
