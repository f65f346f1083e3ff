# Level: toy_grade
# Liberty: kit tree, release 0.1.4
# Source: view check case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO toy
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
  END rst_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
  END test_mode
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END din[1]
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END din[0]
  PIN bypass_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END bypass_in
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dout[1]
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dout[0]
  PIN bypass_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END bypass_out
END toy

END LIBRARY
