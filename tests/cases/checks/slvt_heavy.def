VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fib_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
  - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
  - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
  - u_regular BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
  - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
END COMPONENTS
END DESIGN
