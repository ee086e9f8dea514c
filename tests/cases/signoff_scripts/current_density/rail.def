VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
    - gate sg13g2_o21ai_1 + PLACED ( 100000 100000 ) FS ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 100960 96220 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 20000 0 ) ( 20000 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 96220 ) ( 200000 96220 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 40000 0 ) ( 40000 200000 ) ;
END SPECIALNETS
END DESIGN
