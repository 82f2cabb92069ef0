# ============================================================================
# partitions.lef    partition outlines and a few pins
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO srs_slice
  CLASS BLOCK ;
  SIZE 159.948 BY 61.56 ;
  PIN bin_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.344 0.084 25.368 ;
    END
  END bin_tdata[0]
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.012 0 120.036 0.084 ;
    END
  END res_data[0]
  PIN pp_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.012 0 10.036 0.084 ;
    END
  END pp_out[0]
END srs_slice

MACRO srs_tracker
  CLASS BLOCK ;
  SIZE 99.954 BY 53.19 ;
  PIN pp_in0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.012 0 10.036 0.084 ;
    END
  END pp_in0[0]
END srs_tracker

END LIBRARY
