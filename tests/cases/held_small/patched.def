# ============================================================================
# patched.def    three inverters, one net routed, two open
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1215 1215 ) ( 2187 * )
      NEW M1 ( 1215 1215 ) VIA12
      NEW M1 ( 2187 1215 ) VIA12 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - n3 ( u3 Y ) ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
