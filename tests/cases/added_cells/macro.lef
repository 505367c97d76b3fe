VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO fakeregfile_2x2
  CLASS BLOCK ;
  SIZE 4.0 BY 6.0 ;
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rdata_out[0]
  PIN rdata_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rdata_out[1]
  PIN wdata_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END wdata_in[0]
  PIN wdata_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END wdata_in[1]
  PIN wclk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END wclk
END fakeregfile_2x2

END LIBRARY
