VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40176 40230 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 724 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 724 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 724 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 724 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 724 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 724 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 724 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 724 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 724 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 724 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_tag\[0\].u_tag.u_mem fakeram_32x46 + FIXED ( 1080 20000 ) N ;
    - first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
    - first\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - u_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18036 1080 ) N ;
    - u_sync.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22032 1080 ) N ;
    - second\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10044 1620 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 10000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 12000 ) N ;
    - ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + FIXED ( 12000 0 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 20000 ) N ;
    - l2_valid + NET l2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 24000 ) N ;
    - sd_valid + NET sd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 28000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 30000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 31000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 32000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 40176 33000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( first\[0\]$_DFF_P_ CLK ) ( first\[1\]$_DFF_P_ CLK ) ( u_sync.meta$_DFF_P_ CLK ) ( u_sync.q$_DFF_P_ CLK ) ( second\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_1 ( first\[0\]$_DFF_P_ QN ) ( first\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_2 ( first\[1\]$_DFF_P_ QN ) ( u_sync.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.meta$_DFF_P_ QN ) ( u_sync.q$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.q$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1_1 ( u_sync.q$_DFF_P_ QN ) ( second\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( second\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( first\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
