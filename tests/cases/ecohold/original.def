VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27600 27600 ) ;
GCELLGRID X 0 DO 4 STEP 6900 ;
GCELLGRID Y 0 DO 4 STEP 6900 ;
COMPONENTS 3 ;
    - u1 sky130_fd_sc_hd__inv_1 + PLACED ( 1380 2720 ) N ;
    - u2 sky130_fd_sc_hd__inv_1 + PLACED ( 20700 2720 ) N ;
    - u3 sky130_fd_sc_hd__inv_1 + PLACED ( 1380 16320 ) N ;
END COMPONENTS
NETS 4 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 2000 4000 ) ( 21000 * ) ;
    - b ( u3 Y ) + USE SIGNAL
      + ROUTED met1 ( 2000 17000 ) ( 9000 * )
      NEW met2 ( 9000 17000 ) ( * 24000 ) ;
    - c ( u3 A ) + USE SIGNAL ;
    - d ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED met1 ( 15000 17500 ) ( 25000 * ) ;
END NETS
END DESIGN
