VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - pa + NET pa + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 42 ) N ;
    - pb + NET pb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6000 42 ) N ;
END PINS
NETS 2 ;
    - pa ( PIN pa ) + USE SIGNAL
      + ROUTED M5 ( 2000 12 ) ( * 900 ) ;
    - pb ( PIN pb ) + USE SIGNAL
      + ROUTED M6 ( 1500 80 ) ( 6000 * )
      NEW M5 ( 6000 12 ) ( * 80 )
      NEW M5 ( 6000 80 ) VIA56 ;
END NETS
END DESIGN
