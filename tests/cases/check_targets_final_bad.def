VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 73440 73440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1280 BY 1 STEP 54 0 ;
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 11600 2160 ) ( 12760 71280 ) ;
END BLOCKAGES
COMPONENTS 17 ;
    - u_deskew.u_ram_b0_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 37680 ) N ;
    - u_deskew.u_ram_b0_hi.u_macro fakeregfile_128x64 + FIXED ( 62920 37680 ) N ;
    - u_deskew.u_ram_b1_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_deskew.u_ram_b1_hi.u_macro fakeregfile_128x64 + FIXED ( 62920 2160 ) N ;
    - u_reorder.u_ram_b0_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_reorder.u_ram_b0_hi.u_macro fakeregfile_128x64 + FIXED ( 61000 2160 ) N ;
    - u_reorder.u_ram_b1_lo.u_macro fakeregfile_128x64 + FIXED ( 2160 37680 ) FN ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_SL + PLACED ( 31000 30000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 30000 ) N ;
    - fast_gate NAND2x1_ASAP7_75t_SL + PLACED ( 33000 30000 ) N ;
    - hold_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 34000 30000 ) N ;
    - hold_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 35000 30000 ) N ;
    - hold_inverter INVx1_ASAP7_75t_L + PLACED ( 36000 30000 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 37000 30000 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 37500 30000 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_L + PLACED ( 38000 30000 ) N ;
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
        + PLACED ( 20500 60 ) N ;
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
NETS 6 ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold_buffer_0 A ) + USE SIGNAL
      + ROUTED M2 ( 22000 60 ) ( 34000 * )
      NEW M3 ( 34000 60 ) ( * 30000 ) ;
    - held_in ( hold_buffer_0 Y ) ( first_flop SI ) + USE SIGNAL
      + ROUTED M2 ( 30000 30000 ) ( 34000 * ) ;
    - link ( first_flop QN ) ( hold_inverter A ) + USE SIGNAL ;
    - held_link ( hold_inverter Y ) ( second_flop SI ) + USE SIGNAL ;
    - chain_end ( second_flop QN ) ( hold_buffer_1 A ) ;
    - chain_out ( hold_buffer_1 Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
