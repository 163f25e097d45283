# A small block whose view opens M5 and M6 around its two south-edge pins,
# as flow/scripts/open_pins.tcl leaves a partition's view.
VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  PIN pa
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 0 2.012 0.084 ;
    END
  END pa
  PIN pb
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 0 6.012 0.084 ;
    END
  END pb
  OBS
    LAYER M5 ;
      RECT 0.0 0.486 10.0 5.0 ;
      RECT 0.0 -0.014 1.75 0.486 ;
      RECT 2.25 -0.014 5.75 0.486 ;
      RECT 6.25 -0.014 10.0 0.486 ;
    LAYER M6 ;
      RECT 0.0 0.486 10.0 5.0 ;
      RECT 0.0 -0.014 1.75 0.486 ;
      RECT 2.25 -0.014 5.75 0.486 ;
      RECT 6.25 -0.014 10.0 0.486 ;
  END
END blk
END LIBRARY
