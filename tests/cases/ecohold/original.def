VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27600 27600 ) ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 2000 4000 ) ( 21000 * ) ;
    - b ( u3 Y ) + USE SIGNAL
      + ROUTED met1 ( 2000 17000 ) ( 9000 * )
      NEW met2 ( 9000 17000 ) ( * 24000 ) ;
    - c ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
