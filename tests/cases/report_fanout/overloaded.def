VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 34 ;
    - overloaded_q DFFHQNx1_ASAP7_75t_L ;
    - light_q DFFHQNx1_ASAP7_75t_L ;
    - tree_buffer BUFx2_ASAP7_75t_L ;
    - tree_inverter INVx1_ASAP7_75t_L ;
    - load_0 AND2x2_ASAP7_75t_L ;
    - load_1 AND2x2_ASAP7_75t_L ;
    - load_2 AND2x2_ASAP7_75t_L ;
    - load_3 AND2x2_ASAP7_75t_L ;
    - load_4 AND2x2_ASAP7_75t_L ;
    - load_5 AND2x2_ASAP7_75t_L ;
    - load_6 AND2x2_ASAP7_75t_L ;
    - load_7 AND2x2_ASAP7_75t_L ;
    - load_8 AND2x2_ASAP7_75t_L ;
    - load_9 AND2x2_ASAP7_75t_L ;
    - load_10 AND2x2_ASAP7_75t_L ;
    - load_11 AND2x2_ASAP7_75t_L ;
    - load_12 AND2x2_ASAP7_75t_L ;
    - load_13 AND2x2_ASAP7_75t_L ;
    - load_14 AND2x2_ASAP7_75t_L ;
    - load_15 AND2x2_ASAP7_75t_L ;
    - load_16 AND2x2_ASAP7_75t_L ;
    - load_17 AND2x2_ASAP7_75t_L ;
    - load_18 AND2x2_ASAP7_75t_L ;
    - load_19 AND2x2_ASAP7_75t_L ;
    - load_20 AND2x2_ASAP7_75t_L ;
    - load_21 AND2x2_ASAP7_75t_L ;
    - load_22 AND2x2_ASAP7_75t_L ;
    - load_23 AND2x2_ASAP7_75t_L ;
    - load_24 AND2x2_ASAP7_75t_L ;
    - load_25 AND2x2_ASAP7_75t_L ;
    - load_26 AND2x2_ASAP7_75t_L ;
    - load_27 AND2x2_ASAP7_75t_L ;
    - load_28 AND2x2_ASAP7_75t_L ;
    - load_29 AND2x2_ASAP7_75t_L ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( overloaded_q CLK ) ( light_q CLK ) + USE SIGNAL ;
    - overloaded ( overloaded_q QN ) ( tree_buffer A ) ( tree_inverter A ) + USE SIGNAL ;
    - buffered ( tree_buffer Y ) ( load_0 A ) ( load_1 A ) ( load_2 A ) ( load_3 A ) ( load_4 A ) ( load_5 A ) ( load_6 A ) ( load_7 A ) ( load_8 A ) ( load_9 A ) ( load_10 A ) ( load_11 A ) ( load_12 A ) ( load_13 A ) ( load_14 A ) ( load_15 A ) + USE SIGNAL ;
    - inverted ( tree_inverter Y ) ( load_16 A ) ( load_17 A ) ( load_18 A ) ( load_19 A ) ( load_20 A ) ( load_21 A ) ( load_22 A ) ( load_23 A ) ( load_24 A ) ( load_25 A ) ( load_26 A ) ( load_27 A ) ( load_28 A ) ( load_29 A ) + USE SIGNAL ;
    - light ( light_q QN ) ( load_0 B ) ( load_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
