VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 18 ;
    - clock_input BUFx4_ASAP7_75t_R + PLACED ( 1000 1350 ) N ;
    - short_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 2700 ) N ;
    - long_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 2000 8100 ) N ;
    - long_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 4700 8100 ) N ;
    - long_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 7400 8100 ) N ;
    - long_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 10100 8100 ) N ;
    - long_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 12800 8100 ) N ;
    - long_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 15500 8100 ) N ;
    - long_buffer6 BUFx2_ASAP7_75t_R + PLACED ( 18200 8100 ) N ;
    - long_buffer7 BUFx2_ASAP7_75t_R + PLACED ( 20900 8100 ) N ;
    - long_buffer8 BUFx2_ASAP7_75t_R + PLACED ( 23600 8100 ) N ;
    - long_buffer9 BUFx2_ASAP7_75t_R + PLACED ( 26300 8100 ) N ;
    - long_buffer10 BUFx2_ASAP7_75t_R + PLACED ( 29000 8100 ) N ;
    - long_buffer11 BUFx2_ASAP7_75t_R + PLACED ( 31700 8100 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 13500 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 13500 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 13500 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 13500 ) N ;
END COMPONENTS

PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
END PINS

NETS 15 ;
    - clk ( PIN clk ) ( clock_input A ) ;
    - clock_root ( clock_input Y ) ( short_buffer A ) ( long_buffer0 A ) ;
    - short_leaf ( short_buffer Y ) ( flop0 CLK ) ( flop1 CLK ) ;
    - long_stage0 ( long_buffer0 Y ) ( long_buffer1 A ) ;
    - long_stage1 ( long_buffer1 Y ) ( long_buffer2 A ) ;
    - long_stage2 ( long_buffer2 Y ) ( long_buffer3 A ) ;
    - long_stage3 ( long_buffer3 Y ) ( long_buffer4 A ) ;
    - long_stage4 ( long_buffer4 Y ) ( long_buffer5 A ) ;
    - long_stage5 ( long_buffer5 Y ) ( long_buffer6 A ) ;
    - long_stage6 ( long_buffer6 Y ) ( long_buffer7 A ) ;
    - long_stage7 ( long_buffer7 Y ) ( long_buffer8 A ) ;
    - long_stage8 ( long_buffer8 Y ) ( long_buffer9 A ) ;
    - long_stage9 ( long_buffer9 Y ) ( long_buffer10 A ) ;
    - long_stage10 ( long_buffer10 Y ) ( long_buffer11 A ) ;
    - long_leaf ( long_buffer11 Y ) ( flop2 CLK ) ( flop3 CLK ) ;
END NETS

END DESIGN
