VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 367200 364770 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6780 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 85000 50000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_slice0 tse_slice + FIXED ( 11232 216000 ) FS ;
    - u_slice1 tse_slice + FIXED ( 95040 216000 ) N ;
    - u_slice2 tse_slice + FIXED ( 179000 216000 ) N ;
    - u_slice3 tse_slice + FIXED ( 262656 216000 ) N ;
    - u_slice4 tse_slice + FIXED ( 11232 6210 ) FS ;
    - u_slice5 tse_slice + FIXED ( 95040 6210 ) N ;
    - u_slice6 tse_slice + FIXED ( 178848 6210 ) FS ;
    - u_slice7 tse_slice + FIXED ( 262656 6210 ) FS ;
    - top_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 150000 180000 ) N ;
    - top_flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 150000 190000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 150000 200000 ) N ;
    - channel_cell NAND2x1_ASAP7_75t_SL + PLACED ( 170000 250000 ) N ;
    - clock_buffer_0 BUFx4_ASAP7_75t_SL + PLACED ( 150000 185000 ) N ;
    - clock_buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 151000 185000 ) N ;
    - hold_buffer BUFx2_ASAP7_75t_L + PLACED ( 152000 185000 ) N ;
    - hold_inverter INVx1_ASAP7_75t_L + PLACED ( 153000 185000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 156000 185000 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 154000 185000 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 155000 185000 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -100 ) ( 272 100 )
        + FIXED ( 100000 182000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -60 ) ( 12 60 )
        + PLACED ( 183600 60 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -60 ) ( 12 60 )
        + PLACED ( 5240 60 ) N ;
    - line1_valid + NET line1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 120000 60 ) N ;
    - lane0_valid + NET lane0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + PLACED ( 367140 100000 ) N ;
    - lane1_valid + NET lane1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 367140 200000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 367140 300000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 180000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 181000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 182000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -60 -12 ) ( 60 12 )
        + PLACED ( 60 183000 ) N ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 60 181000 ) ( 152000 * ) ;
    - held_scan_in ( hold_buffer Y ) ( u_slice0 scan_in[0] ) + USE SIGNAL
      + ROUTED M4 ( 152000 185000 ) ( 20000 * ) ;
    - slice_scan_0 ( u_slice0 scan_out[0] ) ;
    - slice_scan_3 ( u_slice0 scan_out[3] ) ( hold_inverter A ) ;
    - held_scan_3 ( hold_inverter Y ) ( top_flop_a SI ) ;
    - scan_0_end ( top_flop_a QN ) ( scan_out_gate_0 A ) ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) ;
    - scan_out[0] ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( top_flop_a SE ) ( u_slice0 scan_en ) ;
END NETS
END DESIGN
