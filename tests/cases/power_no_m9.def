VERSION 5.8 ;
DESIGN power_no_m9 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 100000 25000 )
  NEW M8 1600 + SHAPE STRIPE ( 0 75000 ) ( 100000 75000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 90000 0 ) ( 90000 100000 ) ;
END SPECIALNETS
END DESIGN
