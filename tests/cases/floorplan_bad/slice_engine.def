VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147000 205740 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2682 BY 1 STEP 54 0 ;
ROW ROW_753 asap7sc7p5t 1080 204390 N DO 2682 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- bank_west[0] fakeram_256x64 + FIXED ( 1080 162624 ) FN ;
- bank_west[1] fakeram_256x64 + FIXED ( 27800 162624 ) N ;
- bank_west[2] fakeram_256x64 + FIXED ( 1080 120624 ) FN ;
- bank_west[3] fakeram_256x64 + FIXED ( 27800 120624 ) N ;
- bank_east[0] fakeram_256x64 + FIXED ( 98468 162624 ) N ;
- bank_east[1] fakeram_256x64 + FIXED ( 129188 162624 ) N ;
- bank_east[2] fakeram_256x64 + FIXED ( 98468 120624 ) N ;
- bank_east[3] fakeram_256x64 + FIXED ( 129188 120624 ) N ;
- stray INVx1_ASAP7_75t_L + PLACED ( 20000 140130 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 73500 0 ) N ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + FIXED ( 30012 205740 ) S ;
END PINS
END DESIGN
