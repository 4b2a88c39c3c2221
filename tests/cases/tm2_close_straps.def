VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 20000 ) ( 300000 20000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 80000 ) ( 300000 80000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 33000 ) ( 300000 33000 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 0 50000 ) ( 40000 50000 ) ;
END SPECIALNETS
END DESIGN
