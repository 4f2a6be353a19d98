VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 13500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 37 ;
    - g_tag\[0\].u_tag.u_mem fakeram_32x46 + FIXED ( 1080 1080 ) N ;
    - hold0 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 1080 ) N ;
    - hold1 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 1350 ) FS ;
    - hold2 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 1620 ) N ;
    - hold3 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 1890 ) FS ;
    - hold4 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 2160 ) N ;
    - hold5 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 2430 ) FS ;
    - hold6 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 2700 ) N ;
    - hold7 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 2970 ) FS ;
    - hold8 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 3240 ) N ;
    - hold9 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 3510 ) FS ;
    - hold10 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 3780 ) N ;
    - hold11 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 4050 ) FS ;
    - hold12 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 4320 ) N ;
    - hold13 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 4590 ) FS ;
    - hold14 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 4860 ) N ;
    - hold15 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 5130 ) FS ;
    - hold16 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 5400 ) N ;
    - hold17 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 5670 ) FS ;
    - hold18 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 5940 ) N ;
    - hold19 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 6210 ) FS ;
    - hold20 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 6480 ) N ;
    - hold21 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 6750 ) FS ;
    - hold22 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 7020 ) N ;
    - hold23 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 7290 ) FS ;
    - hold24 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 7560 ) N ;
    - hold25 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 7830 ) FS ;
    - hold26 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 8100 ) N ;
    - hold27 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 8370 ) FS ;
    - hold28 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 8640 ) N ;
    - hold29 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 8910 ) FS ;
    - hold30 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 9180 ) N ;
    - hold31 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 9450 ) FS ;
    - hold32 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 9720 ) N ;
    - hold33 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 9990 ) FS ;
    - hold34 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 10260 ) N ;
    - hold35 BUFx24_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9180 10530 ) FS ;
END COMPONENTS
END DESIGN
