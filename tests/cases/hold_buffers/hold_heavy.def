VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - launch_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - capture_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
