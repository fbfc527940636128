# self-test inputs of scripts/vt_masks.py: in vt_moved.def, _2_ swaps its threshold and also moves (a deliberate bad input)
VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _2_ NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
