VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 73440 73440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1280 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 71010 N DO 1280 BY 1 STEP 54 0 ;
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 11600 2160 ) ( 12760 71280 ) ;
END BLOCKAGES
COMPONENTS 11 ;
    - u_deskew.u_ram_b0_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 37680 ) N ;
    - u_deskew.u_ram_b0_hi.u_macro fakeregfile_128x64 + FIXED ( 62920 37680 ) N ;
    - u_deskew.u_ram_b1_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_deskew.u_ram_b1_hi.u_macro fakeregfile_128x64 + FIXED ( 62920 2160 ) N ;
    - u_reorder.u_ram_b0_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_reorder.u_ram_b0_hi.u_macro fakeregfile_128x64 + FIXED ( 60000 2160 ) N ;
    - u_reorder.u_ram_b1_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 37680 ) FN ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_SL + PLACED ( 31000 30000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 30000 ) N ;
    - fast_gate NAND2x1_ASAP7_75t_SL + PLACED ( 33000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -34560 ) ( 60 34560 )
        + FIXED ( 30000 36720 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 10000 60 ) N ;
    - line_valid + NET line_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 20000 60 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -60 ) ( 12 60 )
        + PLACED ( 21000 60 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 22000 60 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 23000 60 ) N ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( second_flop SI ) ;
    - chain_end ( PIN scan_out[0] ) ( first_flop QN ) ;
    - link ( second_flop QN ) ( first_flop SI ) ;
END NETS
END DESIGN
