VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 290400 334300 ) ;
COMPONENTS 5 ;
    - u_bank0 l1_bank + FIXED ( 9800 9800 ) N ;
    - u_bank1 l1_bank + FIXED ( 150100 9800 ) N ;
    - u_resp l1_resp + FIXED ( 9800 150000 ) N ;
    - u_bank2 l1_bank + FIXED ( 9800 194100 ) N ;
    - u_bank3 l1_bank + FIXED ( 150100 198300 ) N ;
END COMPONENTS
END DESIGN
