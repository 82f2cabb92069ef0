# ============================================================================
# final.def    routed tracker at 55% utilization
# ============================================================================
# Written by make_case.py in this folder.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srs_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 550 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
    - flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) FS ;
    - flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1080 ) FS ;
    - flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) FS ;
    - flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1080 ) FS ;
    - flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) FS ;
    - flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) FS ;
    - flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1080 ) FS ;
    - flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1080 ) FS ;
    - flop15 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1080 ) FS ;
    - flop16 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1080 ) FS ;
    - flop17 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1080 ) FS ;
    - flop18 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1080 ) FS ;
    - flop19 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1080 ) FS ;
    - flop20 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 1080 ) FS ;
    - flop21 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1080 ) FS ;
    - flop22 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 1080 ) FS ;
    - flop23 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1080 ) FS ;
    - flop24 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1080 ) FS ;
    - flop25 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 1080 ) FS ;
    - flop26 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 1080 ) FS ;
    - flop27 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 1080 ) FS ;
    - flop28 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 1080 ) FS ;
    - flop29 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 1080 ) FS ;
    - flop30 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 1080 ) FS ;
    - flop31 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 1080 ) FS ;
    - flop32 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 1080 ) FS ;
    - flop33 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 1080 ) FS ;
    - flop34 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 1080 ) FS ;
    - flop35 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 1080 ) FS ;
    - flop36 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 1080 ) FS ;
    - flop37 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 1080 ) FS ;
    - flop38 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 1080 ) FS ;
    - flop39 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 1080 ) FS ;
    - flop40 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 1080 ) FS ;
    - flop41 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 1080 ) FS ;
    - flop42 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 1080 ) FS ;
    - flop43 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 1080 ) FS ;
    - flop44 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 1080 ) FS ;
    - flop45 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 1080 ) FS ;
    - flop46 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 1080 ) FS ;
    - flop47 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 1080 ) FS ;
    - flop48 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 1080 ) FS ;
    - flop49 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 1080 ) FS ;
    - flop50 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - flop51 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - flop52 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - flop53 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - flop54 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - flop55 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - flop56 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - flop57 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
    - flop58 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
    - flop59 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - flop60 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
    - flop61 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1350 ) N ;
    - flop62 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1350 ) N ;
    - flop63 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1350 ) N ;
    - flop64 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1350 ) N ;
    - flop65 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1350 ) N ;
    - flop66 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1350 ) N ;
    - flop67 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1350 ) N ;
    - flop68 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1350 ) N ;
    - flop69 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1350 ) N ;
    - flop70 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 1350 ) N ;
    - flop71 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1350 ) N ;
    - flop72 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 1350 ) N ;
    - flop73 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1350 ) N ;
    - flop74 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1350 ) N ;
    - flop75 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 1350 ) N ;
    - flop76 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 1350 ) N ;
    - flop77 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 1350 ) N ;
    - flop78 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 1350 ) N ;
    - flop79 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 1350 ) N ;
    - flop80 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 1350 ) N ;
    - flop81 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 1350 ) N ;
    - flop82 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 1350 ) N ;
    - flop83 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 1350 ) N ;
    - flop84 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 1350 ) N ;
    - flop85 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 1350 ) N ;
    - flop86 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 1350 ) N ;
    - flop87 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 1350 ) N ;
    - flop88 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 1350 ) N ;
    - flop89 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 1350 ) N ;
    - flop90 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 1350 ) N ;
    - flop91 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 1350 ) N ;
    - flop92 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 1350 ) N ;
    - flop93 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 1350 ) N ;
    - flop94 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 1350 ) N ;
    - flop95 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 1350 ) N ;
    - flop96 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 1350 ) N ;
    - flop97 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 1350 ) N ;
    - flop98 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 1350 ) N ;
    - flop99 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 1350 ) N ;
    - flop100 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - flop101 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - flop102 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) FS ;
    - flop103 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
    - flop104 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) FS ;
    - flop105 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) FS ;
    - flop106 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1620 ) FS ;
    - flop107 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1620 ) FS ;
    - flop108 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1620 ) FS ;
    - flop109 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1620 ) FS ;
    - flop110 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1620 ) FS ;
    - flop111 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1620 ) FS ;
    - flop112 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1620 ) FS ;
    - flop113 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1620 ) FS ;
    - flop114 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1620 ) FS ;
    - flop115 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1620 ) FS ;
    - flop116 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1620 ) FS ;
    - flop117 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1620 ) FS ;
    - flop118 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1620 ) FS ;
    - flop119 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1620 ) FS ;
    - flop120 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 1620 ) FS ;
    - flop121 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1620 ) FS ;
    - flop122 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 1620 ) FS ;
    - flop123 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1620 ) FS ;
    - flop124 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1620 ) FS ;
    - flop125 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 1620 ) FS ;
    - flop126 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 1620 ) FS ;
    - flop127 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 1620 ) FS ;
    - flop128 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 1620 ) FS ;
    - flop129 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 1620 ) FS ;
    - flop130 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 1620 ) FS ;
    - flop131 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 1620 ) FS ;
    - flop132 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 1620 ) FS ;
    - flop133 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 1620 ) FS ;
    - flop134 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 1620 ) FS ;
    - flop135 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 1620 ) FS ;
    - flop136 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 1620 ) FS ;
    - flop137 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 1620 ) FS ;
    - flop138 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 1620 ) FS ;
    - flop139 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 1620 ) FS ;
    - flop140 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 1620 ) FS ;
    - flop141 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 1620 ) FS ;
    - flop142 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 1620 ) FS ;
    - flop143 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 1620 ) FS ;
    - flop144 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 1620 ) FS ;
    - flop145 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 1620 ) FS ;
    - flop146 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 1620 ) FS ;
    - flop147 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 1620 ) FS ;
    - flop148 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 1620 ) FS ;
    - flop149 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 1620 ) FS ;
    - flop150 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - flop151 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - flop152 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - flop153 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - flop154 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - flop155 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1890 ) N ;
    - flop156 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1890 ) N ;
    - flop157 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1890 ) N ;
    - flop158 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1890 ) N ;
    - flop159 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1890 ) N ;
    - flop160 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1890 ) N ;
    - flop161 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1890 ) N ;
    - flop162 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1890 ) N ;
    - flop163 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1890 ) N ;
    - flop164 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1890 ) N ;
    - flop165 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1890 ) N ;
    - flop166 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1890 ) N ;
    - flop167 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1890 ) N ;
    - flop168 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1890 ) N ;
    - flop169 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1890 ) N ;
    - flop170 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 1890 ) N ;
    - flop171 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1890 ) N ;
    - flop172 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 1890 ) N ;
    - flop173 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1890 ) N ;
    - flop174 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1890 ) N ;
    - flop175 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 1890 ) N ;
    - flop176 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 1890 ) N ;
    - flop177 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 1890 ) N ;
    - flop178 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 1890 ) N ;
    - flop179 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 1890 ) N ;
    - flop180 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 1890 ) N ;
    - flop181 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 1890 ) N ;
    - flop182 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 1890 ) N ;
    - flop183 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 1890 ) N ;
    - flop184 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 1890 ) N ;
    - flop185 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 1890 ) N ;
    - flop186 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 1890 ) N ;
    - flop187 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 1890 ) N ;
    - flop188 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 1890 ) N ;
    - flop189 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 1890 ) N ;
    - flop190 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 1890 ) N ;
    - flop191 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 1890 ) N ;
    - flop192 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 1890 ) N ;
    - flop193 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 1890 ) N ;
    - flop194 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 1890 ) N ;
    - flop195 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 1890 ) N ;
    - flop196 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 1890 ) N ;
    - flop197 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 1890 ) N ;
    - flop198 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 1890 ) N ;
    - flop199 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 1890 ) N ;
    - flop200 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - flop201 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - flop202 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - flop203 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
    - flop204 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
    - flop205 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) FS ;
    - flop206 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2160 ) FS ;
    - flop207 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) FS ;
    - flop208 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2160 ) FS ;
    - flop209 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) FS ;
    - flop210 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2160 ) FS ;
    - flop211 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) FS ;
    - flop212 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2160 ) FS ;
    - flop213 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2160 ) FS ;
    - flop214 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2160 ) FS ;
    - flop215 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2160 ) FS ;
    - flop216 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2160 ) FS ;
    - flop217 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2160 ) FS ;
    - flop218 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2160 ) FS ;
    - flop219 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2160 ) FS ;
    - flop220 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 2160 ) FS ;
    - flop221 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 2160 ) FS ;
    - flop222 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 2160 ) FS ;
    - flop223 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 2160 ) FS ;
    - flop224 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2160 ) FS ;
    - flop225 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 2160 ) FS ;
    - flop226 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 2160 ) FS ;
    - flop227 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 2160 ) FS ;
    - flop228 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 2160 ) FS ;
    - flop229 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 2160 ) FS ;
    - flop230 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 2160 ) FS ;
    - flop231 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 2160 ) FS ;
    - flop232 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 2160 ) FS ;
    - flop233 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 2160 ) FS ;
    - flop234 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 2160 ) FS ;
    - flop235 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 2160 ) FS ;
    - flop236 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 2160 ) FS ;
    - flop237 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 2160 ) FS ;
    - flop238 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 2160 ) FS ;
    - flop239 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 2160 ) FS ;
    - flop240 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 2160 ) FS ;
    - flop241 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 2160 ) FS ;
    - flop242 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 2160 ) FS ;
    - flop243 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 2160 ) FS ;
    - flop244 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 2160 ) FS ;
    - flop245 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 2160 ) FS ;
    - flop246 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 2160 ) FS ;
    - flop247 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 2160 ) FS ;
    - flop248 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 2160 ) FS ;
    - flop249 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 2160 ) FS ;
    - flop250 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - flop251 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - flop252 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - flop253 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - flop254 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - flop255 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - flop256 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2430 ) N ;
    - flop257 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2430 ) N ;
    - flop258 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2430 ) N ;
    - flop259 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2430 ) N ;
    - flop260 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2430 ) N ;
    - flop261 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2430 ) N ;
    - flop262 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2430 ) N ;
    - flop263 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2430 ) N ;
    - flop264 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2430 ) N ;
    - flop265 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2430 ) N ;
    - flop266 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2430 ) N ;
    - flop267 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2430 ) N ;
    - flop268 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2430 ) N ;
    - flop269 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2430 ) N ;
    - flop270 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 2430 ) N ;
    - flop271 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 2430 ) N ;
    - flop272 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 2430 ) N ;
    - flop273 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 2430 ) N ;
    - flop274 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2430 ) N ;
    - flop275 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 2430 ) N ;
    - flop276 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 2430 ) N ;
    - flop277 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 2430 ) N ;
    - flop278 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 2430 ) N ;
    - flop279 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 2430 ) N ;
    - flop280 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 2430 ) N ;
    - flop281 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 2430 ) N ;
    - flop282 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 2430 ) N ;
    - flop283 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 2430 ) N ;
    - flop284 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 2430 ) N ;
    - flop285 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 2430 ) N ;
    - flop286 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 2430 ) N ;
    - flop287 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 2430 ) N ;
    - flop288 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 2430 ) N ;
    - flop289 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 2430 ) N ;
    - flop290 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 2430 ) N ;
    - flop291 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 2430 ) N ;
    - flop292 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 2430 ) N ;
    - flop293 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 2430 ) N ;
    - flop294 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 2430 ) N ;
    - flop295 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 2430 ) N ;
    - flop296 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 2430 ) N ;
    - flop297 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 2430 ) N ;
    - flop298 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 2430 ) N ;
    - flop299 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 2430 ) N ;
    - flop300 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) FS ;
    - flop301 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) FS ;
    - flop302 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) FS ;
    - flop303 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2700 ) FS ;
    - flop304 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2700 ) FS ;
    - flop305 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2700 ) FS ;
    - flop306 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2700 ) FS ;
    - flop307 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2700 ) FS ;
    - flop308 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2700 ) FS ;
    - flop309 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2700 ) FS ;
    - flop310 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2700 ) FS ;
    - flop311 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2700 ) FS ;
    - flop312 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2700 ) FS ;
    - flop313 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2700 ) FS ;
    - flop314 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2700 ) FS ;
    - flop315 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2700 ) FS ;
    - flop316 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2700 ) FS ;
    - flop317 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2700 ) FS ;
    - flop318 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2700 ) FS ;
    - flop319 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2700 ) FS ;
    - flop320 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 2700 ) FS ;
    - flop321 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 2700 ) FS ;
    - flop322 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 2700 ) FS ;
    - flop323 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 2700 ) FS ;
    - flop324 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2700 ) FS ;
    - flop325 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 2700 ) FS ;
    - flop326 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 2700 ) FS ;
    - flop327 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 2700 ) FS ;
    - flop328 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 2700 ) FS ;
    - flop329 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 2700 ) FS ;
    - flop330 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 2700 ) FS ;
    - flop331 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 2700 ) FS ;
    - flop332 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 2700 ) FS ;
    - flop333 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 2700 ) FS ;
    - flop334 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 2700 ) FS ;
    - flop335 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 2700 ) FS ;
    - flop336 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 2700 ) FS ;
    - flop337 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 2700 ) FS ;
    - flop338 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 2700 ) FS ;
    - flop339 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 2700 ) FS ;
    - flop340 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 2700 ) FS ;
    - flop341 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 2700 ) FS ;
    - flop342 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 2700 ) FS ;
    - flop343 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 2700 ) FS ;
    - flop344 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 2700 ) FS ;
    - flop345 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 2700 ) FS ;
    - flop346 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 2700 ) FS ;
    - flop347 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 2700 ) FS ;
    - flop348 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 2700 ) FS ;
    - flop349 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 2700 ) FS ;
    - flop350 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - flop351 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - flop352 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - flop353 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - flop354 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - flop355 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2970 ) N ;
    - flop356 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2970 ) N ;
    - flop357 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2970 ) N ;
    - flop358 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2970 ) N ;
    - flop359 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2970 ) N ;
    - flop360 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2970 ) N ;
    - flop361 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2970 ) N ;
    - flop362 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2970 ) N ;
    - flop363 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 2970 ) N ;
    - flop364 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2970 ) N ;
    - flop365 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2970 ) N ;
    - flop366 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 2970 ) N ;
    - flop367 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2970 ) N ;
    - flop368 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2970 ) N ;
    - flop369 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 2970 ) N ;
    - flop370 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 2970 ) N ;
    - flop371 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 2970 ) N ;
    - flop372 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 2970 ) N ;
    - flop373 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 2970 ) N ;
    - flop374 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2970 ) N ;
    - flop375 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 2970 ) N ;
    - flop376 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 2970 ) N ;
    - flop377 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 2970 ) N ;
    - flop378 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 2970 ) N ;
    - flop379 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 2970 ) N ;
    - flop380 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 2970 ) N ;
    - flop381 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 2970 ) N ;
    - flop382 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 2970 ) N ;
    - flop383 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 2970 ) N ;
    - flop384 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 2970 ) N ;
    - flop385 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 2970 ) N ;
    - flop386 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 2970 ) N ;
    - flop387 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 2970 ) N ;
    - flop388 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 2970 ) N ;
    - flop389 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 2970 ) N ;
    - flop390 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 2970 ) N ;
    - flop391 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 2970 ) N ;
    - flop392 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 2970 ) N ;
    - flop393 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 2970 ) N ;
    - flop394 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 2970 ) N ;
    - flop395 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 2970 ) N ;
    - flop396 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 2970 ) N ;
    - flop397 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 2970 ) N ;
    - flop398 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 2970 ) N ;
    - flop399 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 2970 ) N ;
    - flop400 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) FS ;
    - flop401 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - flop402 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) FS ;
    - flop403 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - flop404 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) FS ;
    - flop405 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3240 ) FS ;
    - flop406 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3240 ) FS ;
    - flop407 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3240 ) FS ;
    - flop408 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 3240 ) FS ;
    - flop409 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3240 ) FS ;
    - flop410 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 3240 ) FS ;
    - flop411 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 3240 ) FS ;
    - flop412 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 3240 ) FS ;
    - flop413 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 3240 ) FS ;
    - flop414 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 3240 ) FS ;
    - flop415 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 3240 ) FS ;
    - flop416 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 3240 ) FS ;
    - flop417 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 3240 ) FS ;
    - flop418 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 3240 ) FS ;
    - flop419 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 3240 ) FS ;
    - flop420 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 3240 ) FS ;
    - flop421 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 3240 ) FS ;
    - flop422 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 3240 ) FS ;
    - flop423 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 3240 ) FS ;
    - flop424 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 3240 ) FS ;
    - flop425 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 3240 ) FS ;
    - flop426 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 3240 ) FS ;
    - flop427 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 3240 ) FS ;
    - flop428 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 3240 ) FS ;
    - flop429 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 3240 ) FS ;
    - flop430 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 3240 ) FS ;
    - flop431 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 3240 ) FS ;
    - flop432 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 3240 ) FS ;
    - flop433 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 3240 ) FS ;
    - flop434 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 3240 ) FS ;
    - flop435 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 3240 ) FS ;
    - flop436 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 3240 ) FS ;
    - flop437 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 3240 ) FS ;
    - flop438 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 3240 ) FS ;
    - flop439 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 3240 ) FS ;
    - flop440 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 3240 ) FS ;
    - flop441 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 3240 ) FS ;
    - flop442 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 3240 ) FS ;
    - flop443 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 3240 ) FS ;
    - flop444 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 3240 ) FS ;
    - flop445 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 3240 ) FS ;
    - flop446 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 3240 ) FS ;
    - flop447 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 3240 ) FS ;
    - flop448 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 3240 ) FS ;
    - flop449 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 3240 ) FS ;
    - flop450 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - flop451 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - flop452 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - flop453 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3510 ) N ;
    - flop454 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - flop455 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3510 ) N ;
    - flop456 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3510 ) N ;
    - flop457 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3510 ) N ;
    - flop458 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 3510 ) N ;
    - flop459 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3510 ) N ;
    - flop460 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 3510 ) N ;
    - flop461 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 3510 ) N ;
    - flop462 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 3510 ) N ;
    - flop463 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 3510 ) N ;
    - flop464 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 3510 ) N ;
    - flop465 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 3510 ) N ;
    - flop466 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 3510 ) N ;
    - flop467 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 3510 ) N ;
    - flop468 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 3510 ) N ;
    - flop469 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 3510 ) N ;
    - flop470 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 3510 ) N ;
    - flop471 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 3510 ) N ;
    - flop472 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 3510 ) N ;
    - flop473 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 3510 ) N ;
    - flop474 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 3510 ) N ;
    - flop475 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 3510 ) N ;
    - flop476 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 3510 ) N ;
    - flop477 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 3510 ) N ;
    - flop478 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 3510 ) N ;
    - flop479 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 3510 ) N ;
    - flop480 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 3510 ) N ;
    - flop481 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 3510 ) N ;
    - flop482 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 3510 ) N ;
    - flop483 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 3510 ) N ;
    - flop484 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 3510 ) N ;
    - flop485 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 3510 ) N ;
    - flop486 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 3510 ) N ;
    - flop487 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 3510 ) N ;
    - flop488 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 3510 ) N ;
    - flop489 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 3510 ) N ;
    - flop490 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 3510 ) N ;
    - flop491 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 3510 ) N ;
    - flop492 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 3510 ) N ;
    - flop493 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 3510 ) N ;
    - flop494 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 3510 ) N ;
    - flop495 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 3510 ) N ;
    - flop496 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 3510 ) N ;
    - flop497 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 3510 ) N ;
    - flop498 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 3510 ) N ;
    - flop499 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 3510 ) N ;
    - flop500 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3780 ) FS ;
    - flop501 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3780 ) FS ;
    - flop502 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3780 ) FS ;
    - flop503 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3780 ) FS ;
    - flop504 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3780 ) FS ;
    - flop505 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3780 ) FS ;
    - flop506 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3780 ) FS ;
    - flop507 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3780 ) FS ;
    - flop508 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 3780 ) FS ;
    - flop509 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3780 ) FS ;
    - flop510 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 3780 ) FS ;
    - flop511 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 3780 ) FS ;
    - flop512 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 3780 ) FS ;
    - flop513 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 3780 ) FS ;
    - flop514 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 3780 ) FS ;
    - flop515 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 3780 ) FS ;
    - flop516 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 3780 ) FS ;
    - flop517 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 3780 ) FS ;
    - flop518 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 3780 ) FS ;
    - flop519 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 3780 ) FS ;
    - flop520 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 3780 ) FS ;
    - flop521 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 3780 ) FS ;
    - flop522 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 3780 ) FS ;
    - flop523 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 3780 ) FS ;
    - flop524 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 3780 ) FS ;
    - flop525 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 3780 ) FS ;
    - flop526 DFFHQNx1_ASAP7_75t_R + PLACED ( 29160 3780 ) FS ;
    - flop527 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 3780 ) FS ;
    - flop528 DFFHQNx1_ASAP7_75t_R + PLACED ( 31320 3780 ) FS ;
    - flop529 DFFHQNx1_ASAP7_75t_R + PLACED ( 32400 3780 ) FS ;
    - flop530 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 3780 ) FS ;
    - flop531 DFFHQNx1_ASAP7_75t_R + PLACED ( 34560 3780 ) FS ;
    - flop532 DFFHQNx1_ASAP7_75t_R + PLACED ( 35640 3780 ) FS ;
    - flop533 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 3780 ) FS ;
    - flop534 DFFHQNx1_ASAP7_75t_R + PLACED ( 37800 3780 ) FS ;
    - flop535 DFFHQNx1_ASAP7_75t_R + PLACED ( 38880 3780 ) FS ;
    - flop536 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 3780 ) FS ;
    - flop537 DFFHQNx1_ASAP7_75t_R + PLACED ( 41040 3780 ) FS ;
    - flop538 DFFHQNx1_ASAP7_75t_R + PLACED ( 42120 3780 ) FS ;
    - flop539 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 3780 ) FS ;
    - flop540 DFFHQNx1_ASAP7_75t_R + PLACED ( 44280 3780 ) FS ;
    - flop541 DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 3780 ) FS ;
    - flop542 DFFHQNx1_ASAP7_75t_R + PLACED ( 46440 3780 ) FS ;
    - flop543 DFFHQNx1_ASAP7_75t_R + PLACED ( 47520 3780 ) FS ;
    - flop544 DFFHQNx1_ASAP7_75t_R + PLACED ( 48600 3780 ) FS ;
    - flop545 DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 3780 ) FS ;
    - flop546 DFFHQNx1_ASAP7_75t_R + PLACED ( 50760 3780 ) FS ;
    - flop547 DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 3780 ) FS ;
    - flop548 DFFHQNx1_ASAP7_75t_R + PLACED ( 52920 3780 ) FS ;
    - flop549 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 3780 ) FS ;
END COMPONENTS
NETS 1 ;
    - link ( flop0 QN ) ( flop1 D ) + USE SIGNAL
      + ROUTED M2 ( 1580 1215 ) ( 2580 * ) ;
END NETS
END DESIGN
