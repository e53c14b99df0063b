VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itp_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145000 60000 ) ;
COMPONENTS 3 ;
    - u_bank0 fakeram7_128x64 + FIXED ( 10000 38000 ) N ;
    - u_bank1 fakeram_256x64 + FIXED ( 40000 38000 ) FN ;
    - u_buf BUFx4_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
END COMPONENTS
END DESIGN
