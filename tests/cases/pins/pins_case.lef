VERSION 5.8 ;
MACRO pins_case
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 9.90 0 10.10 0.72 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 19.90 0 20.10 0.72 ;
    END
  END b
  PIN c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 29.90 0 30.10 0.72 ;
    END
  END c
END pins_case
END LIBRARY
