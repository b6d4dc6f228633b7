VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bethel_doa
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 180 ;
  PIN strm_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 40.11 0.5 40.31 ;
    END
  END strm_in_data[0]
  PIN strm_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 119.5 40.53 120 40.73 ;
    END
  END strm_out_data[0]
  PIN strm_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 50.19 0.5 50.39 ;
    END
  END strm_in_valid
  PIN strm_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 119.5 50.19 120 50.39 ;
    END
  END strm_out_valid
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 60.27 0.5 60.47 ;
    END
  END ring_in_frame
END bethel_doa

END LIBRARY
