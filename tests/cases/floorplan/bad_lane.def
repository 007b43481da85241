# Lane whose first coefficient macro faces the core edge, with a result pin
# on the west edge, a pixel pin on M6, two scan pins on one spot, an empty
# second chain and a stray flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 55000 ) ;
COMPONENTS 5 ;
    - u_coef0.u_ram fakeram7_64x256 + FIXED ( 540 7440 ) N ;
    - u_coef1.u_ram fakeram7_64x256 + FIXED ( 126202 7440 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 62000 1080 ) N ;
    - stray SDFHx1_ASAP7_75t_L + PLACED ( 64000 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 80016 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 90000 40 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 91000 40 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 92000 40 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 93000 40 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 92000 40 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 40 30000 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 100 12 )
        + PLACED ( 40 20000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( stray CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( stray SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain_0_1 ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
    - stray_loop ( stray QN ) ( stray SI ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) + USE SIGNAL ;
END NETS
END DESIGN
