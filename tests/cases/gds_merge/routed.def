VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barbtail_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 16320 ) ;
ROW ROW_0 unithd 2760 2720 N DO 32 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 2760 5440 FS DO 32 BY 1 STEP 460 0 ;
VIAS 2 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
COMPONENTS 4 ;
    - u_in\[0\] sky130_fd_sc_hd__inv_1 + PLACED ( 5520 2720 ) N ;
    - u_out sky130_fd_sc_hd__buf_1 + PLACED ( 9200 5440 ) FS ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 2760 2720 ) N ;
    - u_fill sky130_fd_sc_hd__fill_2 + PLACED ( 13800 2720 ) FN ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -400 ) ( 140 400 )
        + PLACED ( 5750 400 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 19840 8160 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 800 12000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 800 14400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 2760 5440 ) ( 17480 5440 )
      NEW met4 1600 + SHAPE STRIPE ( 4000 1000 ) ( 4000 15000 )
      NEW met5 1600 + SHAPE STRIPE ( 0 12000 ) ( 20240 12000 )
      NEW met4 0 + SHAPE STRIPE ( 4000 12000 ) via5_6_1600_1600_1_1_1600_1600 DO 1 BY 2 STEP 0 1600 ;
    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 2760 2720 ) ( 17480 2720 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 2760 8160 ) ( 17480 8160 )
      NEW met5 1600 + SHAPE STRIPE ( 0 14400 ) ( 20240 14400 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_in\[0\] A ) + USE SIGNAL
      + ROUTED met2 ( 5750 400 ) ( * 3910 ) M1M2_PR
      NEW met1 ( 5750 3910 ) ( 5980 * )
      NEW met1 ( 5980 3910 ) RECT ( -70 -145 70 145 ) ;
    - n1 ( u_in\[0\] Y ) ( u_out A ) + USE SIGNAL
      + ROUTED met1 ( 6670 4250 ) ( 7130 * ) via2_3_1600_480_1_5_320_320
      NEW met2 ( 7130 4250 ) ( * 6630 ) M1M2_PR
      NEW met1 ( 7130 6630 ) ( 9430 * )
      NEW met1 ( 9430 6630 ) ( 9660 * ) ;
    - y ( PIN y ) ( u_out X ) + USE SIGNAL
      + ROUTED met3 ( 10810 8160 ) ( 19840 * ) M2M3_PR
      NEW met2 ( 10810 6290 ) ( * 8160 ) M1M2_PR ;
END NETS
FILLS 3 ;
    - LAYER met1 RECT ( 1000 1000 ) ( 2000 1500 ) ;
    - LAYER met2 RECT ( 1000 9000 ) ( 2000 9500 ) RECT ( 3000 9000 ) ( 4000 9500 ) ;
    - LAYER met4 RECT ( 12000 9000 ) ( 14000 11000 ) ;
END FILLS
END DESIGN
