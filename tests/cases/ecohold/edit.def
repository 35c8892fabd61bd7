VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27600 27600 ) ;
GCELLGRID X 0 DO 4 STEP 6900 ;
GCELLGRID Y 0 DO 4 STEP 6900 ;
VIAS 1 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 4 ;
    - u1 sky130_fd_sc_hd__inv_1 + PLACED ( 1380 2720 ) N ;
    - u2 sky130_fd_sc_hd__inv_1 + PLACED ( 20700 2720 ) N ;
    - u3 sky130_fd_sc_hd__inv_1 + PLACED ( 1380 16320 ) N ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + SOURCE TIMING + PLACED ( 22080 16320 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT + PARTIAL 50.000000 RECT ( 0 0 ) ( 6900 6900 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 27600 2720 ) ;
END SPECIALNETS
NETS 5 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED met1 ( 2000 4000 ) ( 21000 * )
      NEW met2 ( 21000 4000 0 ) ( * 9000 )
      NEW met1 ( 21000 4000 ) M1M2_PR
      NEW li1 ( 2000 4000 ) L1M1_PR_MR
      NEW met2 ( 21000 9000 ) RECT ( -70 -200 70 0 ) ;
    - b ( u3 Y ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;
    - c ( u3 A ) + USE SIGNAL ;
    - d ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED met1 ( 15000 17500 ) ( 25000 * ) ;
    - e + USE SIGNAL
      + ROUTED li1 ( 5000 8000 ) L1M1_PR_MR ( 9000 * ) M1M2_PR ( * 12000 ) M2M3_PR ;
END NETS
END DESIGN
