VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_32x46
  SIZE 6.080 BY 16.800 ;
  CLASS BLOCK ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 6.032 0.480 ;
      POLYGON 0.048 1.152 6.032 1.152 6.032 1.248 0.048 1.248 ;
    END
  END VDD
END fakeregfile_32x46
END LIBRARY
