VERSION 5.8 ;
MACRO lef_case
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.024 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.9 2 10 2.024 ;
    END
  END y
END lef_case
END LIBRARY
