# A tile that misses every target: an oblong outline, a mostly empty core,
# a pixel pin on the south edge, a pin on M6, the clock pin off the middle,
# one chain of two flops where four are wanted, and a third flop left off
# the chains with its scan enable open.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN twc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - third SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
    - lb_data[0] + NET lb_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -60 0 ) ( 60 10800 ) + FIXED ( 3000 1080 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) + USE SIGNAL ;
    - pix_data[0] ( PIN pix_data[0] ) ( first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - link_0 ( first QN ) ( second SI ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
    - lb_data[0] ( PIN lb_data[0] ) ( third QN ) + USE SIGNAL ;
END NETS
END DESIGN
