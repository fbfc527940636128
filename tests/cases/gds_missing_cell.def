# Bad input for the GDS merge: an SLVT inverter, streamed with the LVT cell layouts only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_lvt INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_slvt INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
