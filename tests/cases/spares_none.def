# Layout without spare cells for the census self-test
# Written by gen_spares.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lynden_tae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - cmd_buf BUFx2_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - ready_nand NAND2x1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - valid_inv INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1200 ) N ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1500 ) N ;
END PINS
NETS 4 ;
    - cmd_valid ( PIN cmd_valid ) ( cmd_buf A ) + USE SIGNAL ;
    - cmd_valid_buf ( cmd_buf Y ) ( ready_nand A ) ( valid_inv A ) + USE SIGNAL ;
    - cmd_valid_n ( valid_inv Y ) ( ready_nand B ) + USE SIGNAL ;
    - cmd_ready ( ready_nand Y ) ( PIN cmd_ready ) + USE SIGNAL ;
END NETS
END DESIGN
