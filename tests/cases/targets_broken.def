# Broken routed excerpt for the target check's self-test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lynden_tae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - state_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - fast_inv INVx2_ASAP7_75t_SL + PLACED ( 2268 1080 ) N ;
    - port_buf BUFx2_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - slow_inv INVx1_ASAP7_75t_R + PLACED ( 2754 1080 ) N ;
    - lost_cell INVx1_ASAP7_75t_R ;
    - decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 2916 1080 ) N ;
    - decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - decap_2 DECAPx10_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - filler_1 FILLER_ASAP7_75t_R + PLACED ( 4212 1080 ) N ;
    - filler_2 FILLER_ASAP7_75t_R + PLACED ( 3564 1350 ) FS ;
    - filler_3 FILLER_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1200 ) N ;
    - rsp0_valid + NET rsp0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2000 ) N ;
END PINS
NETS 2 ;
    - cmd_valid ( PIN cmd_valid ) ( port_buf A ) + USE SIGNAL
      + ROUTED M4 ( 42 1200 ) ( 2600 * ) ;
    - rsp0_valid ( PIN rsp0_valid ) ( slow_inv Y ) + USE SIGNAL
      + ROUTED M4 ( 42 2000 ) ( 2800 * ) ;
END NETS
END DESIGN
