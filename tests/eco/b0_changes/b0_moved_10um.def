VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN b0_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_and INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 14320 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - hold_0 HB1xp67_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10800 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 21600 * ) ;
END SPECIALNETS
END DESIGN
