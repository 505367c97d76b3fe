VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
  END d
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END a[1]
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END a[0]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END block
END LIBRARY
