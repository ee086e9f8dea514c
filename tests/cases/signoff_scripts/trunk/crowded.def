VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 500 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - trunk_rule
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 4000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 200160 11340 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 200160 15120 ) FS ;
    - trunk_buffer_0 sg13g2_buf_8 + PLACED ( 20160 11340 ) N ;
    - trunk_buffer_1 sg13g2_buf_8 + PLACED ( 120000 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 10000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( trunk_buffer_0 A ) + USE CLOCK + NONDEFAULTRULE trunk_rule
      + ROUTED Metal3 ( 10000 0 ) ( * 13000 )
      NEW Metal3 ( 10000 13000 ) ( 21000 * ) ;
    - trunk_0 ( trunk_buffer_0 X ) ( trunk_buffer_1 A ) + USE CLOCK + NONDEFAULTRULE trunk_rule
      + ROUTED Metal3 ( 25000 13000 ) ( 121000 * ) ;
    - trunk_1 ( trunk_buffer_1 X ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK + NONDEFAULTRULE trunk_rule
      + ROUTED Metal3 ( 125000 13000 ) ( 201000 * )
      NEW Metal4 ( 201000 13000 ) ( * 16000 ) ;
    - crowd ( flop_0 D ) ( flop_1 D )
      + ROUTED Metal3 ( 30000 13500 ) ( 60000 * ) ;
END NETS
END DESIGN
