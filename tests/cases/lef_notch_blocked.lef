# ----------------------------------------------------------------
# lef_notch_blocked.lef    Abstract that obstructs its whole box
# ----------------------------------------------------------------

# The obstructions cover the bounding square, notch included, as a stock
# abstract writer gives them, so the hit pin below the notch is covered too.
# lef_notch_test.py must fail it.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hor 0 0 ;
  SIZE 100.0 BY 100.0 ;
  PIN hit_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 99.916 60.0 100.0 60.024 ;
    END
  END hit_valid
  PIN hit_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.0 64.916 80.024 65.0 ;
    END
  END hit_data[0]
  OBS
    LAYER M4 ;
      RECT 0.0 0.0 100.0 100.0 ;
    LAYER M5 ;
      RECT 0.0 0.0 100.0 100.0 ;
    LAYER OVERLAP ;
      POLYGON 0.0 0.0 100.0 0.0 100.0 65.0 60.0 65.0 60.0 100.0 0.0 100.0 ;
  END
END hor

END LIBRARY
