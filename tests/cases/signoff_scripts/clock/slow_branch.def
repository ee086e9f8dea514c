VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 12000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 12000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - flop_0 sg13g2_dfrbpq_1 + PLACED ( 5900160 11340 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 5900160 15120 ) FS ;
    - trunk_buffer_0 sg13g2_buf_8 + PLACED ( 20160 11340 ) N ;
    - trunk_buffer_1 sg13g2_buf_1 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 10000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( trunk_buffer_0 A ) + USE CLOCK ;
    - trunk_0 ( trunk_buffer_0 X ) ( trunk_buffer_1 A ) + USE CLOCK ;
    - trunk_1 ( trunk_buffer_1 X ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
