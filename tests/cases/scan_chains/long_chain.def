VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_1 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_2 ( flop_1 QN ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
