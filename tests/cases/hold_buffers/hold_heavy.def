VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - launch_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - capture_flop SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 2 ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - rx_clk_0 ( PIN rx_clk_0 ) ( launch_flop CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( capture_flop CLK ) + USE SIGNAL ;
    - launch_q ( launch_flop QN ) ( data_buffer A ) + USE SIGNAL ;
    - data ( data_buffer Y ) ( hold1 A ) + USE SIGNAL ;
    - data_hold1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - data_hold2 ( hold2 Y ) ( capture_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
