VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ijroc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 100000 100000 ) ( 900000 100000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 100000 500000 ) ( 900000 500000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 100000 700000 ) ( 140000 700000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE RING ( 100000 114500 ) ( 900000 114500 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 100000 507000 ) ( 900000 507000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 100000 713000 ) ( 140000 713000 ) ;
END SPECIALNETS
END DESIGN
