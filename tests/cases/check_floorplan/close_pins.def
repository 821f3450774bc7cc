VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khella_du ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142560 110700 ) ;
COMPONENTS 24 ;
    - u_uop_queue.u_bank_0.u_macro fakeregfile_64x64 + FIRM ( 28272 79920 ) FN ;
    - u_uop_queue.u_bank_1.u_macro fakeregfile_64x64 + FIRM ( 50632 79920 ) N ;
    - u_uop_queue.u_bank_2.u_macro fakeregfile_64x64 + FIRM ( 83568 79920 ) N ;
    - u_uop_queue.u_bank_3.u_macro fakeregfile_64x64 + FIRM ( 105928 79920 ) N ;
    - u_rob.u_bank_0.u_macro fakeregfile_64x64 + FIRM ( 28272 2160 ) FN ;
    - u_rob.u_bank_1.u_macro fakeregfile_64x64 + FIRM ( 50632 2160 ) N ;
    - u_rob.u_bank_2.u_macro fakeregfile_64x64 + FIRM ( 83568 2160 ) FN ;
    - u_rob.u_bank_3.u_macro fakeregfile_64x64 + FIRM ( 105928 2160 ) N ;
    - chain_0_q SDFHx1_ASAP7_75t_L + PLACED ( 60000 50220 ) N ;
    - chain_1_q SDFHx1_ASAP7_75t_L + PLACED ( 60540 50220 ) N ;
    - chain_2_q SDFHx1_ASAP7_75t_L + PLACED ( 61080 50220 ) N ;
    - chain_3_q SDFHx1_ASAP7_75t_L + PLACED ( 61620 50220 ) N ;
    - chain_4_q SDFHx1_ASAP7_75t_L + PLACED ( 62160 50220 ) N ;
    - chain_5_q SDFHx1_ASAP7_75t_L + PLACED ( 62700 50220 ) N ;
    - chain_6_q SDFHx1_ASAP7_75t_L + PLACED ( 63240 50220 ) N ;
    - chain_7_q SDFHx1_ASAP7_75t_L + PLACED ( 63780 50220 ) N ;
    - chain_8_q SDFHx1_ASAP7_75t_L + PLACED ( 64320 50220 ) N ;
    - chain_9_q SDFHx1_ASAP7_75t_L + PLACED ( 64860 50220 ) N ;
    - chain_10_q SDFHx1_ASAP7_75t_L + PLACED ( 65400 50220 ) N ;
    - chain_11_q SDFHx1_ASAP7_75t_L + PLACED ( 65940 50220 ) N ;
    - chain_12_q SDFHx1_ASAP7_75t_L + PLACED ( 66480 50220 ) N ;
    - chain_13_q SDFHx1_ASAP7_75t_L + PLACED ( 67020 50220 ) N ;
    - chain_14_q SDFHx1_ASAP7_75t_L + PLACED ( 67560 50220 ) N ;
    - chain_15_q SDFHx1_ASAP7_75t_L + PLACED ( 68100 50220 ) N ;
END COMPONENTS
PINS 35 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20024 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40960 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 21920 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 41920 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 22880 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 42880 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 23840 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 43840 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 24800 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 44800 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 25760 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 45760 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 26720 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 46720 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 27680 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 47680 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 28640 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 48640 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 29600 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 49600 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 30560 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 50560 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 31520 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 51520 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 32480 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 52480 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 33440 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 53440 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 34400 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 54400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 55356 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 49356 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 142548 60012 ) N ;
END PINS
NETS 35 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0_q QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_q SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1_q QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_q SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2_q QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_q SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_q QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_q SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_q QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_q SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_q QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_q SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_q QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_q SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_7_q QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_8_q SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_8_q QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_9_q SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_9_q QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_10_q SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_10_q QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_11_q SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_11_q QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_12_q SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_12_q QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_13_q SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_13_q QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_14_q SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_14_q QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_15_q SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_15_q QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_0_q CLK ) ( chain_1_q CLK ) ( chain_2_q CLK ) ( chain_3_q CLK ) ( chain_4_q CLK ) ( chain_5_q CLK ) ( chain_6_q CLK ) ( chain_7_q CLK ) ( chain_8_q CLK ) ( chain_9_q CLK ) ( chain_10_q CLK ) ( chain_11_q CLK ) ( chain_12_q CLK ) ( chain_13_q CLK ) ( chain_14_q CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( chain_15_q CLK ) + USE CLOCK ;
    - dec_valid ( PIN dec_valid ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 140400 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 140400 2430 )
      NEW M8 80 + SHAPE STRIPE ( 2160 5265 ) ( 140400 5265 )
      NEW M9 1600 + SHAPE STRIPE ( 3156 2151 ) ( 3156 108549 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 140400 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 140400 2160 )
      NEW M8 80 + SHAPE STRIPE ( 2160 2295 ) ( 140400 2295 )
      NEW M9 1600 + SHAPE STRIPE ( 5876 2151 ) ( 5876 108549 ) ;
END SPECIALNETS
END DESIGN
