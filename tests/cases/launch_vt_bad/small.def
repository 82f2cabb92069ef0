VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - r1 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET n2 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - n1 ( r1 QN ) ( b1 A ) ;
    - n2 ( b1 Y ) ( PIN out ) ;
    - n3 ( r2 QN ) ( r0 D ) ;
END NETS
END DESIGN
