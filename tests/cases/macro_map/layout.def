# Case for the macro map check: the three macros of netlist.v, placed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sunshiner_srs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
COMPONENTS 3 ;
    - u_chan_store.g_macro\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 18160 2160 ) FN ;
    - u_chan_store.g_macro\[5\].u_sram.u_macro fakeram7_256x32 + FIXED ( 71240 2160 ) N ;
    - u_cov_store.g_macro\[1\].u_sram.u_macro fakeram7_256x32 + FIXED ( 154680 2160 ) N ;
END COMPONENTS
END DESIGN
