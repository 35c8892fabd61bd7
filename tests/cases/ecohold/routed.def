VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27600 27600 ) ;
NETS 2 ;
    - b ( u3 Y ) ( ANTENNA_1 DIODE ) + USE SIGNAL
      + ROUTED met1 ( 2000 17000 ) ( 22500 * )
      NEW li1 ( 2000 17000 ) L1M1_PR_MR
      NEW li1 ( 22500 17000 ) L1M1_PR_MR ;
    - c ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
