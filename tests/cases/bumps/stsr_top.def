# A top whose VSS mesh ends at M8, so VSS has no M9 strap to take a bump.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stsr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 466560 233280 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 13360 2151 ) ( 13360 231129 )
      NEW M9 1600 + SHAPE STRIPE ( 56560 2151 ) ( 56560 231129 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 20360 ) ( 464400 20360 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 23560 ) ( 464400 23560 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 66760 ) ( 464400 66760 ) ;
END SPECIALNETS
END DESIGN
