VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u0 blk + FIXED ( 10000 10000 ) N ;
    - u1 blk + FIXED ( 25000 10000 ) FN ;
END COMPONENTS
NETS 5 ;
    - to_pa ( u0 pa ) + USE SIGNAL
      + ROUTED M5 ( 12000 9000 ) ( * 10100 ) ;
    - passing + USE SIGNAL
      + ROUTED M6 ( 11000 9800 ) ( 13000 * ) ;
    - to_pb ( u1 pb ) + USE SIGNAL
      + ROUTED M5 ( 29000 9000 ) ( * 10100 ) ;
    - jog_n + USE SIGNAL
      + ROUTED M6 ( 11800 10080 ) ( 12200 * ) ;
    - near_fn + USE SIGNAL
      + ROUTED M6 ( 32800 10140 ) ( 33200 * ) ;
END NETS
END DESIGN
