# Bad input for the withdrawn-shape check: a placed 128x64 macro, for the 3.0 check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram7_128x64 + FIXED ( 10000 10000 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
