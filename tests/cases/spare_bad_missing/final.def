# ============================================================================
# final.def    routed block, one spare gone and one moved
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1404 1080 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3726 1350 ) FS ;
    - core_and AND2x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - core_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - spare_g0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 3240 1080 ) N ;
    - spare_g0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 3402 1080 ) N ;
    - spare_g0_inv_a INVx1_ASAP7_75t_R + FIXED ( 4158 1080 ) N ;
    - spare_g0_nand2 NAND2xp5_ASAP7_75t_R + FIXED ( 3726 1080 ) N ;
    - spare_g0_ff_a SDFHx1_ASAP7_75t_R + FIXED ( 3240 1350 ) FS ;
    - spare_lf_fa_0 FAx1_ASAP7_75t_SL + FIXED ( 4590 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - out_q + NET out_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( core_flop CLK ) ( spare_g0_ff_a CLK ) + USE CLOCK
      + ROUTED M2 ( 1701 1215 ) ( 3321 * )
      NEW M1 ( 1701 1215 ) VIA12
      NEW M1 ( 3321 1215 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( spare_g0_ff_a SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( spare_g0_ff_a SI ) + USE SCAN ;
    - scan_out ( PIN scan_out ) ( spare_g0_ff_a QN ) + USE SCAN ;
    - in_a ( PIN in_a ) ( core_and A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( core_and B ) + USE SIGNAL ;
    - and_y ( core_and Y ) ( core_flop D ) + USE SIGNAL
      + ROUTED M2 ( 1323 1125 ) ( 1701 * )
      NEW M1 ( 1323 1125 ) VIA12
      NEW M1 ( 1701 1125 ) VIA12 ;
    - out_q ( PIN out_q ) ( core_flop QN ) + USE SIGNAL ;
    - spare_g0_hi ( spare_g0_tiehi H ) ( spare_g0_nand2 A ) ( spare_g0_nand2 B )
      ( spare_lf_fa_0 CI ) + USE SIGNAL ;
    - spare_g0_lo ( spare_g0_tielo L ) ( spare_g0_inv_a A ) ( spare_lf_fa_0 A )
      ( spare_lf_fa_0 B ) ( spare_g0_ff_a D ) + USE SIGNAL ;
END NETS
END DESIGN
