# ============================================================================
# trim_routed.def    the router's DEF of the trim case, one ring on n2
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u5 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - n3 ( u3 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 18 ( 2295 1215 9 ) ( 3267 1215 9 )
      NEW M1 0 ( 2295 1215 ) VIA12
      NEW M1 0 ( 3267 1215 ) VIA12
      ;
END SPECIALNETS
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + FIXED M2 ( 1215 1215 ) ( 1647 * )
      NEW M1 ( 1215 1215 ) VIA12
      NEW M1 ( 1647 1215 ) VIA12 ;
    - n2 ( u2 Y ) ( u4 A ) ( u6 A ) + USE SIGNAL
      + FIXED M2 ( 1755 1161 ) ( 2727 * )
      NEW M1 ( 1755 1161 ) VIA12
      NEW M1 ( 2727 1161 ) VIA12
      + ROUTED M2 ( 2727 1161 ) ( 3807 * )
      NEW M1 ( 3807 1161 ) VIA12
      NEW M2 ( 1755 1161 ) VIA23
      NEW M3 ( 1755 1161 ) ( * 1053 )
      NEW M2 ( 1755 1053 ) VIA23
      NEW M2 ( 1755 1053 ) ( 2727 * )
      NEW M2 ( 2727 1053 ) VIA23
      NEW M3 ( 2727 1053 ) ( * 1161 )
      NEW M2 ( 2727 1161 ) VIA23 ;
    - n5 ( u4 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 2187 1269 ) ( 2835 * )
      NEW M1 ( 2187 1269 ) VIA12
      NEW M1 ( 2835 1269 ) VIA12 ;
END NETS
END DESIGN
