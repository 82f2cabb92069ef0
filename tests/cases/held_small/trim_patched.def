# ============================================================================
# trim_patched.def    the patch: u3 A to new net n5, u6 A onto n2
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
NETS 4 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - n2 ( u2 Y ) ( u4 A ) ( u6 A ) + USE SIGNAL ;
    - n3 ( u3 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED M2 ( 2295 1215 ) ( 3267 * )
      NEW M1 ( 2295 1215 ) VIA12
      NEW M1 ( 3267 1215 ) VIA12 ;
    - n5 ( u4 Y ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
