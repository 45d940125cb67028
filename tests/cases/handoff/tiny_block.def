# Tiny hand-off block placement
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 100 )
        + FIXED ( 504 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 100 )
        + FIXED ( 1080 0 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 100 )
        + FIXED ( 1656 0 ) N ;
END PINS
NETS 3 ;
    - a ( PIN a ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE CLOCK ;
    - y ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
