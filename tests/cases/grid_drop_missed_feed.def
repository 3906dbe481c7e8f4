VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_drop_missed_feed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 0 ;
END NETS
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M9 1800 + SHAPE STRIPE ( 3460 0 ) ( 3460 20000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M9 1800 + SHAPE STRIPE ( 7460 0 ) ( 7460 20000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
