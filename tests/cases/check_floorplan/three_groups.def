VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khella_du ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163350 126900 ) ;
COMPONENTS 57 ;
    - u_uop_queue.u_bank_0.u_macro fakeregfile_64x64 + FIXED ( 33320 95040 ) FN ;
    - u_uop_queue.u_bank_1.u_macro fakeregfile_64x64 + FIXED ( 58320 95040 ) N ;
    - u_uop_queue.u_bank_2.u_macro fakeregfile_64x64 + FIXED ( 83320 95040 ) FN ;
    - u_uop_queue.u_bank_3.u_macro fakeregfile_64x64 + FIXED ( 108320 95040 ) N ;
    - u_rob.u_bank_0.u_macro fakeregfile_64x64 + FIXED ( 33320 2160 ) FN ;
    - u_rob.u_bank_1.u_macro fakeregfile_64x64 + FIXED ( 58320 2160 ) N ;
    - u_rob.u_bank_2.u_macro fakeregfile_64x64 + FIXED ( 83320 2160 ) FN ;
    - u_rob.u_bank_3.u_macro fakeregfile_64x64 + FIXED ( 108320 2160 ) N ;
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
    - chain_15_q SDFHx1_ASAP7_75t_L + PLACED ( 9720 50220 ) N ;
    - spare_0_2_and2 AND2x2_ASAP7_75t_L + FIXED ( 6264 45090 ) FS ;
    - spare_0_2_ao21 AO21x1_ASAP7_75t_L + FIXED ( 6264 45630 ) FS ;
    - spare_0_2_ao22 AO22x1_ASAP7_75t_L + FIXED ( 6588 46440 ) N ;
    - spare_0_2_buf BUFx4_ASAP7_75t_L + FIXED ( 6642 45090 ) FS ;
    - spare_0_2_flop SDFHx1_ASAP7_75t_L + FIXED ( 7182 48060 ) N ;
    - spare_0_2_inv INVx2_ASAP7_75t_L + FIXED ( 6804 45360 ) N ;
    - spare_0_2_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 6480 45360 ) N ;
    - spare_0_2_nor2_a NOR2x1_ASAP7_75t_L + FIXED ( 5832 45360 ) N ;
    - spare_0_2_nor2_b NOR2x1_ASAP7_75t_L + FIXED ( 5508 45360 ) N ;
    - spare_0_2_or2 OR2x2_ASAP7_75t_L + FIXED ( 6156 45360 ) N ;
    - spare_0_2_tie TIELOx1_ASAP7_75t_L + FIXED ( 6156 45900 ) N ;
    - spare_2_2_and2 AND2x2_ASAP7_75t_L + FIXED ( 52758 48330 ) FS ;
    - spare_2_2_ao21 AO21x1_ASAP7_75t_L + FIXED ( 52758 47790 ) FS ;
    - spare_2_2_ao22 AO22x1_ASAP7_75t_L + FIXED ( 53028 48060 ) N ;
    - spare_2_2_buf BUFx4_ASAP7_75t_L + FIXED ( 53082 47790 ) FS ;
    - spare_2_2_flop SDFHx1_ASAP7_75t_L + FIXED ( 52218 48870 ) FS ;
    - spare_2_2_inv INVx2_ASAP7_75t_L + FIXED ( 52488 48060 ) N ;
    - spare_2_2_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 52434 47790 ) FS ;
    - spare_2_2_nor2_a NOR2x1_ASAP7_75t_L + FIXED ( 52704 48060 ) N ;
    - spare_2_2_nor2_b NOR2x1_ASAP7_75t_L + FIXED ( 52596 48600 ) N ;
    - spare_2_2_or2 OR2x2_ASAP7_75t_L + FIXED ( 52920 48600 ) N ;
    - spare_2_2_tie TIELOx1_ASAP7_75t_L + FIXED ( 52326 48060 ) N ;
    - spare_4_2_and2 AND2x2_ASAP7_75t_L + FIXED ( 92772 48330 ) FS ;
    - spare_4_2_ao21 AO21x1_ASAP7_75t_L + FIXED ( 92772 47790 ) FS ;
    - spare_4_2_ao22 AO22x1_ASAP7_75t_L + FIXED ( 93042 48060 ) N ;
    - spare_4_2_buf BUFx4_ASAP7_75t_L + FIXED ( 93096 47790 ) FS ;
    - spare_4_2_flop SDFHx1_ASAP7_75t_L + FIXED ( 92232 48870 ) FS ;
    - spare_4_2_inv INVx2_ASAP7_75t_L + FIXED ( 92502 48060 ) N ;
    - spare_4_2_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 92448 47790 ) FS ;
    - spare_4_2_nor2_a NOR2x1_ASAP7_75t_L + FIXED ( 92718 48060 ) N ;
    - spare_4_2_nor2_b NOR2x1_ASAP7_75t_L + FIXED ( 92610 48600 ) N ;
    - spare_4_2_or2 OR2x2_ASAP7_75t_L + FIXED ( 92934 48600 ) N ;
    - spare_4_2_tie TIELOx1_ASAP7_75t_L + FIXED ( 92340 48060 ) N ;
END COMPONENTS
PINS 35 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20016 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40032 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20976 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40992 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 21936 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 41952 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 22896 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 42912 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 23856 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 43872 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24816 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 44832 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 25776 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 45792 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26736 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46752 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 27696 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47712 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 28656 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48672 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 29616 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49632 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30576 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50592 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 31536 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 51552 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32496 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 52512 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 33456 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 53472 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 34416 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 54432 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63468 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 57468 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 58284 ) N ;
END PINS
NETS 41 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_q SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_q SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_q SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_q SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_q SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_q SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_q SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_q SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_8_q SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_9_q SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_10_q SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_11_q SI ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_12_q SI ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_13_q SI ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_14_q SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_15_q SI ) + USE SIGNAL ;
    - chain_0_hop ( chain_0_q QN ) ( spare_0_2_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_2_flop QN ) + USE SIGNAL ;
    - chain_1_hop ( chain_1_q QN ) ( spare_2_2_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( spare_2_2_flop QN ) + USE SIGNAL ;
    - chain_2_hop ( chain_2_q QN ) ( spare_4_2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( spare_4_2_flop QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_q QN ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_q QN ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_q QN ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_q QN ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_7_q QN ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_8_q QN ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_9_q QN ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_10_q QN ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_11_q QN ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_12_q QN ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_13_q QN ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_14_q QN ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_15_q QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_0_q CLK ) ( chain_1_q CLK ) ( chain_2_q CLK ) ( chain_3_q CLK ) ( chain_4_q CLK ) ( chain_5_q CLK ) ( chain_6_q CLK ) ( chain_7_q CLK ) ( chain_8_q CLK ) ( chain_9_q CLK ) ( chain_10_q CLK ) ( chain_11_q CLK ) ( chain_12_q CLK ) ( chain_13_q CLK ) ( chain_14_q CLK )
      ( spare_0_2_flop CLK ) ( spare_2_2_flop CLK ) ( spare_4_2_flop CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( chain_15_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_0_2_flop SE ) ( spare_2_2_flop SE ) ( spare_4_2_flop SE ) + USE SIGNAL ;
    - spare_0_2_tied ( spare_0_2_tie L ) ( spare_0_2_flop D ) ( spare_0_2_nor2_a A ) ( spare_0_2_nor2_a B ) ( spare_0_2_nor2_b A ) ( spare_0_2_nor2_b B ) ( spare_0_2_nand2 A )
      ( spare_0_2_nand2 B ) ( spare_0_2_and2 A ) ( spare_0_2_and2 B ) ( spare_0_2_or2 A ) ( spare_0_2_or2 B ) ( spare_0_2_ao21 A1 ) ( spare_0_2_ao21 A2 )
      ( spare_0_2_ao21 B ) ( spare_0_2_ao22 A1 ) ( spare_0_2_ao22 A2 ) ( spare_0_2_ao22 B1 ) ( spare_0_2_ao22 B2 ) ( spare_0_2_inv A ) ( spare_0_2_buf A ) + USE SIGNAL ;
    - spare_2_2_tied ( spare_2_2_tie L ) ( spare_2_2_flop D ) ( spare_2_2_nor2_a A ) ( spare_2_2_nor2_a B ) ( spare_2_2_nor2_b A ) ( spare_2_2_nor2_b B ) ( spare_2_2_nand2 A )
      ( spare_2_2_nand2 B ) ( spare_2_2_and2 A ) ( spare_2_2_and2 B ) ( spare_2_2_or2 A ) ( spare_2_2_or2 B ) ( spare_2_2_ao21 A1 ) ( spare_2_2_ao21 A2 )
      ( spare_2_2_ao21 B ) ( spare_2_2_ao22 A1 ) ( spare_2_2_ao22 A2 ) ( spare_2_2_ao22 B1 ) ( spare_2_2_ao22 B2 ) ( spare_2_2_inv A ) ( spare_2_2_buf A ) + USE SIGNAL ;
    - spare_4_2_tied ( spare_4_2_tie L ) ( spare_4_2_flop D ) ( spare_4_2_nor2_a A ) ( spare_4_2_nor2_a B ) ( spare_4_2_nor2_b A ) ( spare_4_2_nor2_b B ) ( spare_4_2_nand2 A )
      ( spare_4_2_nand2 B ) ( spare_4_2_and2 A ) ( spare_4_2_and2 B ) ( spare_4_2_or2 A ) ( spare_4_2_or2 B ) ( spare_4_2_ao21 A1 ) ( spare_4_2_ao21 A2 )
      ( spare_4_2_ao21 B ) ( spare_4_2_ao22 A1 ) ( spare_4_2_ao22 A2 ) ( spare_4_2_ao22 B1 ) ( spare_4_2_ao22 B2 ) ( spare_4_2_inv A ) ( spare_4_2_buf A ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 161190 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 161190 2430 )
      NEW M8 80 + SHAPE STRIPE ( 2160 5265 ) ( 161190 5265 )
      NEW M9 1600 + SHAPE STRIPE ( 3156 2151 ) ( 3156 124749 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 161190 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 161190 2160 )
      NEW M8 80 + SHAPE STRIPE ( 2160 2295 ) ( 161190 2295 )
      NEW M9 1600 + SHAPE STRIPE ( 5876 2151 ) ( 5876 124749 ) ;
END SPECIALNETS
END DESIGN
