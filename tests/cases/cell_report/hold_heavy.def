VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
    - hold3 HB2xp67_ASAP7_75t_R + PLACED ( 2160 0 ) FS ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) FS ;
    - gate NAND2xp5_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - out INVx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
