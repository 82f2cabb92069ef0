# ============================================================================
# 3_place.def    slice with banks, pins and flops astray
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 61560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2922 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 N DO 2922 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - bank0 fakeram_256x64 + FIXED ( 30000 9000 ) N ;
    - bank1 fakeram_256x64 + FIXED ( 46720 9000 ) N ;
    - bank2 fakeram_256x64 + FIXED ( 90000 9000 ) FN ;
    - bank3 fakeram_256x64 + FIXED ( 140000 9000 ) FN ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 30240 ) N ;
    - near_bank BUFx2_ASAP7_75t_R + PLACED ( 28000 30240 ) N ;
    - lost_cell BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - bin_tdata[0] + NET bin_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - pp_out[0] + NET pp_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 61560 )
        + FIXED ( 5000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 158868 1080 )
      NEW M5 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 61560 )
      + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - bin_tdata[0] ( PIN bin_tdata[0] ) ( plain_flop D ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( plain_flop QN ) + USE SIGNAL ;
    - pp_out[0] ( PIN pp_out[0] ) ( near_bank Y ) + USE SIGNAL ;
END NETS
END DESIGN
