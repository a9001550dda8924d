# Routed excerpt with a hold buffer left without its output net and a garbled net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lynden_tae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - launch_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - capture_0 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3888 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4158 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - launch_q ( launch_0 QN ) ( hold1 A ) + USE SIGNAL ;
    - capture_q ( capture_0 QN ( hold2 A ) + USE SIGNAL ;
    - capture_si ( hold2 Y ) ( capture_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
