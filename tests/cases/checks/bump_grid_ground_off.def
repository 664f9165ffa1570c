VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_grid_ground_off ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 31080 1071 ) ( 31080 118929 )
      NEW M9 1600 + SHAPE STRIPE ( 71080 1071 ) ( 71080 118929 )
      NEW M9 1600 + SHAPE STRIPE ( 111080 1071 ) ( 111080 118929 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 31080 ) ( 119000 31080 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 71080 ) ( 119000 71080 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 111080 ) ( 119000 111080 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 1080 1071 ) ( 1080 118929 )
      NEW M9 1600 + SHAPE STRIPE ( 41080 1071 ) ( 41080 118929 )
      NEW M9 1600 + SHAPE STRIPE ( 81080 1071 ) ( 81080 118929 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 11080 ) ( 119000 11080 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 51080 ) ( 119000 51080 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 91080 ) ( 119000 91080 )
      ;
END SPECIALNETS
END DESIGN
