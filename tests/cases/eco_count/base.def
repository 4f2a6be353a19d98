VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 22 ;
    - u_cell0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_cell1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_cell2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_cell3 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_cell4 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_cell5 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_cell6 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_cell7 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_cell8 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_cell9 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_cell10 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_cell11 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - u_cell12 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_cell13 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_cell14 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_cell15 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - u_cell16 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_cell17 BUFx2_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - u_cell18 BUFx2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_cell19 BUFx2_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - u_part0 l1_bank + FIXED ( 20000 20000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
