VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - clk_root BUFx12_ASAP7_75t_L + PLACED ( 2160 9990 ) N ;
    - clk_leaf_0 BUFx4_ASAP7_75t_L + PLACED ( 15120 4860 ) N ;
    - clk_leaf_1 BUFx4_ASAP7_75t_L + PLACED ( 30240 14850 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 4320 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 5400 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 14310 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 32400 15390 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -50 -12 ) ( 50 12 ) + FIXED ( 50 10125 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -50 -12 ) ( 50 12 ) + FIXED ( 50 4000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -50 -12 ) ( 50 12 ) + FIXED ( 39950 15000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK
      + ROUTED M4 ( 50 10125 ) ( 400 * )
      NEW M5 ( 400 10125 ) ( 400 10300 )
      NEW M5 ( 400 10300 ) ( 2200 * )
      NEW M4 ( 2200 10300 ) ( * 10125 ) ;
    - clk_trunk ( clk_root Y ) ( clk_leaf_0 A ) ( clk_leaf_1 A ) + USE CLOCK
      + ROUTED M2 ( 2800 10125 ) ( 3200 * )
      NEW M3 ( 3200 10125 ) ( 24000 * )
      NEW M5 ( 15170 10125 ) ( * 4995 )
      NEW M5 ( 24000 10125 ) ( 30290 * )
      NEW M5 ( 30290 10125 ) ( * 14985 ) ;
    - clk_leaf_0 ( clk_leaf_0 Y ) ( reg_0 CLK ) ( reg_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 15400 4995 ) ( 17380 * )
      NEW M3 ( 17380 4995 ) ( * 5530 ) ;
    - clk_leaf_1 ( clk_leaf_1 Y ) ( reg_2 CLK ) ( reg_3 CLK ) + USE CLOCK
      + ROUTED M2 ( 30520 14985 ) ( 32500 * )
      NEW M3 ( 32500 14985 ) ( * 15520 ) ;
    - data_in ( PIN data_in ) ( reg_0 D ) + USE SIGNAL ;
    - data_0 ( reg_0 QN ) ( reg_1 D ) + USE SIGNAL ;
    - data_1 ( reg_1 QN ) ( reg_2 D ) + USE SIGNAL ;
    - data_2 ( reg_2 QN ) ( reg_3 D ) + USE SIGNAL ;
    - data_out ( reg_3 QN ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
