VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khella_du ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163350 126900 ) ;
COMPONENTS 23 ;
    - spare_0_2_and2 AND2x2_ASAP7_75t_L + FIXED ( 6264 45090 ) FS ;
    - spare_0_2_ao21 AO21x1_ASAP7_75t_L + FIXED ( 6264 45630 ) FS ;
    - spare_0_2_ao22 AO22x1_ASAP7_75t_L + FIXED ( 6588 46440 ) N ;
    - spare_0_2_buf BUFx4_ASAP7_75t_L + FIXED ( 6642 45090 ) FS ;
    - spare_0_2_cfg_flop SDFHx1_ASAP7_75t_L + FIXED ( 4698 45090 ) FS ;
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
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - spare_0_2_tied ( spare_0_2_tie L ) ( spare_0_2_flop D ) ( spare_0_2_cfg_flop D ) ( spare_0_2_nor2_a A ) ( spare_0_2_nor2_a B )
      ( spare_0_2_nor2_b A ) ( spare_0_2_nor2_b B ) ( spare_0_2_nand2 A ) ( spare_0_2_nand2 B ) ( spare_0_2_and2 A ) ( spare_0_2_and2 B )
      ( spare_0_2_or2 A ) ( spare_0_2_or2 B ) ( spare_0_2_ao21 A1 ) ( spare_0_2_ao21 A2 ) ( spare_0_2_ao21 B ) ( spare_0_2_ao22 A1 )
      ( spare_0_2_ao22 A2 ) ( spare_0_2_ao22 B1 ) ( spare_0_2_ao22 B2 ) ( spare_0_2_inv A ) ( spare_0_2_buf A ) + USE SIGNAL ;
    - spare_2_2_tied ( spare_2_2_tie L ) ( spare_2_2_flop D ) ( spare_2_2_nor2_a A ) ( spare_2_2_nor2_a B ) ( spare_2_2_nor2_b A )
      ( spare_2_2_nor2_b B ) ( spare_2_2_nand2 A ) ( spare_2_2_nand2 B ) ( spare_2_2_and2 A ) ( spare_2_2_and2 B ) ( spare_2_2_or2 A )
      ( spare_2_2_or2 B ) ( spare_2_2_ao21 A1 ) ( spare_2_2_ao21 A2 ) ( spare_2_2_ao21 B ) ( spare_2_2_ao22 A1 ) ( spare_2_2_ao22 A2 )
      ( spare_2_2_ao22 B1 ) ( spare_2_2_ao22 B2 ) ( spare_2_2_inv A ) ( spare_2_2_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
