# ============================================================================
# 3_place.def    top with a wide channel, a turned slice, a stray flop,
#                scan ports astray
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edinal_srs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 370000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3108 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 368650 N DO 3108 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_slice0 srs_slice + FIXED ( 5040 5040 ) FS ;
    - u_slice1 srs_slice + FIXED ( 5040 76560 ) N ;
    - u_tracker srs_tracker + FIXED ( 5040 158120 ) N ;
    - u_slice2 srs_slice + FIXED ( 5040 221310 ) N ;
    - u_slice3 srs_slice + FIXED ( 5040 292870 ) N ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 100000 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 70000 ) N ;
END COMPONENTS
PINS 5 ;
    - s_bin0_tdata[0] + NET s_bin0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 250000 ) N ;
    - m_chn_tdata[0] + NET m_chn_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 180000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 0 ) ( 800 370000 )
        + FIXED ( 4800 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M9 1600 + SHAPE STRIPE ( 4800 0 ) ( 4800 370000 )
      + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - s_bin0_tdata[0] ( PIN s_bin0_tdata[0] ) ( port_buffer A ) + USE SIGNAL ;
    - m_chn_tdata[0] ( PIN m_chn_tdata[0] ) ( port_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
