# ============================================================================
# trim_base.def    six inverters routed, before the patch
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
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1215 1215 ) ( 1647 * )
      NEW M2 ( 1647 1215 ) ( 1863 * )
      NEW M3 ( 1863 1215 ) ( * 1269 )
      NEW M2 ( 1863 1269 ) ( 2187 * )
      NEW M2 ( 1863 1215 ) RECT ( -27 -9 27 9 )
      NEW M2 ( 1863 1215 ) VIA23
      NEW M2 ( 1863 1269 ) VIA23
      NEW M1 ( 1215 1215 ) VIA12
      NEW M1 ( 1647 1215 ) VIA12
      NEW M1 ( 2187 1269 ) VIA12 ;
    - n2 ( u2 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 1755 1161 ) ( 2727 * )
      NEW M1 ( 1755 1161 ) VIA12
      NEW M1 ( 2727 1161 ) VIA12 ;
    - n3 ( u3 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 2295 1215 ) ( 3267 * )
      NEW M1 ( 2295 1215 ) VIA12
      NEW M1 ( 3267 1215 ) VIA12 ;
END NETS
END DESIGN
