# Routed excerpt with four hold buffer chains for the hold buffer report
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lynden_tae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - launch_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - capture_0 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - data_src DFFHQNx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - data_dst DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - out_src INVx1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - mix_nand NAND2x1_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
    - u_sync/sync_q SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2538 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2808 1350 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3078 1350 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3456 1350 ) FS ;
    - hold5 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3726 1350 ) FS ;
    - u_sync/hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4104 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1200 ) N ;
    - rsp0_valid + NET rsp0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 10758 1200 ) N ;
END PINS
NETS 10 ;
    - cmd_valid ( PIN cmd_valid ) ( out_src A ) + USE SIGNAL
      + ROUTED M4 ( 42 1200 ) ( 6100 * ) ;
    - scan_q ( launch_0 QN ) ( hold1 A ) + USE SIGNAL ;
    - scan_q_hold ( hold1 Y ) ( capture_0 SI ) + USE SIGNAL ;
    - data_q ( data_src QN ) ( hold2 A )
      ( hold5 A ) + USE SIGNAL ;
    - data_q_hold ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - data_q_hold_hold ( hold3 Y ) ( data_dst D ) + USE SIGNAL ;
    - rsp0_valid_n ( out_src Y ) ( hold4 A ) + USE SIGNAL ;
    - rsp0_valid ( hold4 Y ) ( PIN rsp0_valid ) + USE SIGNAL
      + ROUTED M4 ( 3500 1200 ) ( 10758 * ) ;
    - mix_q ( hold5 Y ) ( u_sync/hold6 A ) ( mix_nand A ) + USE SIGNAL ;
    - u_sync/sync_in ( u_sync/hold6 Y ) ( u_sync/sync_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
