# Written by make_bad_def.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN axc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 494262 74520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 72090 N DO 9073 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- bank\[0\].pair.west_sram.macro fakeram_256x64 + FIXED ( 102160 2160 ) FN ;
- bank\[0\].pair.east_sram.macro fakeram_256x64 + FIXED ( 130880 2160 ) N ;
- bank\[1\].pair.west_sram.macro fakeram_256x64 + FIXED ( 147600 2160 ) FN ;
- bank\[1\].pair.east_sram.macro fakeram_256x64 + FIXED ( 176320 2160 ) N ;
- bank\[2\].pair.west_sram.macro fakeram_256x64 + FIXED ( 193040 2160 ) FN ;
- bank\[2\].pair.east_sram.macro fakeram_256x64 + FIXED ( 221760 2160 ) N ;
- bank\[3\].pair.west_sram.macro fakeram_256x64 + FIXED ( 238480 2160 ) N ;
- bank\[3\].pair.east_sram.macro fakeram_256x64 + FIXED ( 267200 2160 ) N ;
- bank\[4\].pair.west_sram.macro fakeram_256x64 + FIXED ( 283920 2160 ) FN ;
- bank\[4\].pair.east_sram.macro fakeram_256x64 + FIXED ( 312640 2160 ) N ;
- bank\[5\].pair.west_sram.macro fakeram_256x64 + FIXED ( 329360 2160 ) FN ;
- bank\[5\].pair.east_sram.macro fakeram_256x64 + FIXED ( 358080 2160 ) N ;
- bank\[6\].pair.west_sram.macro fakeram_256x64 + FIXED ( 374800 2160 ) FN ;
- bank\[6\].pair.east_sram.macro fakeram_256x64 + FIXED ( 403520 2160 ) N ;
- bank\[7\].pair.west_sram.macro fakeram_256x64 + FIXED ( 420240 2160 ) FN ;
- bank\[7\].pair.east_sram.macro fakeram_256x64 + FIXED ( 448960 2160 ) N ;
- predictor.pair0.error_q SDFHx1_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + PLACED ( 96 37260 ) N ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + PLACED ( 20000 74424 ) N ;
- dm_valid + NET dm_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + PLACED ( 96 30000 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -96 -12 ) ( 96 12 )
    + PLACED ( 494166 70000 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( predictor.pair0.error_q CLK ) + USE SIGNAL
  + ROUTED M8 ( 96 37260 ) ( 20000 * ) ;
- dm_valid ( PIN dm_valid ) ( predictor.pair0.error_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
