VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN open_net ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2700 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_c INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_d INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n_open ( u_a Y ) ( u_b A )
      + ROUTED M1 ( 1215 1215 ) VIA12
      NEW M2 ( 1215 1215 ) ( 1600 * )
      NEW M2 ( 1800 1215 ) ( 2187 * )
      NEW M1 ( 2187 1215 ) VIA12 ;
    - n_unrouted ( u_b Y ) ( u_c A ) ;
    - n_joined ( u_c Y ) ( u_d A )
      + ROUTED M1 ( 3375 1215 ) VIA12
      NEW M2 ( 3375 1215 ) ( 4347 * )
      NEW M1 ( 4347 1215 ) VIA12 ;
END NETS
END DESIGN
