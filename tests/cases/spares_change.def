# Spare clusters after a metal-layer change with faults, for the census self-test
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
COMPONENTS 28 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - cmd_buf BUFx2_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - ready_nand NAND2x1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - valid_inv INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - changed_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - changed_reg2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - other_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - spare_lane_a_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 2160 1080 ) N ;
    - spare_lane_a_00_inv INVx2_ASAP7_75t_L + FIXED ( 2322 1080 ) N ;
    - spare_lane_a_00_buf BUFx2_ASAP7_75t_L + FIXED ( 2538 1080 ) N ;
    - spare_lane_a_00_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 2808 1080 ) N ;
    - spare_lane_a_00_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 3132 1080 ) N ;
    - spare_lane_a_00_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 3456 1080 ) N ;
    - spare_lane_a_00_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 3996 1080 ) N ;
    - spare_lane_a_00_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 4536 1080 ) N ;
    - spare_lane_a_00_ao22 AO22x1_ASAP7_75t_L + FIXED ( 5184 1080 ) N ;
    - spare_spread_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 2160 1350 ) FS ;
    - spare_spread_00_inv INVx2_ASAP7_75t_L + FIXED ( 2376 1350 ) FS ;
    - spare_spread_00_buf BUFx2_ASAP7_75t_L + FIXED ( 2538 1350 ) FS ;
    - spare_spread_00_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 2808 1350 ) FS ;
    - spare_spread_00_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 3132 1350 ) FS ;
    - spare_spread_00_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 3456 1350 ) FS ;
    - spare_spread_00_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 3996 1350 ) FS ;
    - spare_spread_00_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 4536 1350 ) FS ;
    - spare_spread_00_ao22 AO22x1_ASAP7_75t_L + FIXED ( 5184 1350 ) FS ;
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
NETS 9 ;
    - cmd_valid ( PIN cmd_valid ) ( cmd_buf A ) + USE SIGNAL ;
    - cmd_valid_buf ( cmd_buf Y ) ( ready_nand A ) ( valid_inv A ) ( spare_lane_a_00_nand2 A ) ( spare_lane_a_00_nor2 A ) ( spare_spread_00_xor2 A ) + USE SIGNAL ;
    - cmd_valid_n ( valid_inv Y ) ( ready_nand B ) ( spare_lane_a_00_nand2 B ) + USE SIGNAL ;
    - cmd_ready ( ready_nand Y ) ( PIN cmd_ready ) + USE SIGNAL ;
    - spare_lane_a_00_low ( spare_lane_a_00_tie L ) ( spare_lane_a_00_inv A ) ( spare_lane_a_00_buf A ) ( spare_lane_a_00_nor2 B ) ( spare_lane_a_00_aoi22 A1 ) ( spare_lane_a_00_aoi22 A2 ) ( spare_lane_a_00_aoi22 B1 ) ( spare_lane_a_00_aoi22 B2 ) ( spare_lane_a_00_oai22 A1 ) ( spare_lane_a_00_oai22 A2 ) ( spare_lane_a_00_oai22 B1 ) ( spare_lane_a_00_oai22 B2 ) ( spare_lane_a_00_xor2 A ) ( spare_lane_a_00_xor2 B ) ( spare_lane_a_00_ao22 A1 ) ( spare_lane_a_00_ao22 A2 ) ( spare_lane_a_00_ao22 B1 ) ( spare_lane_a_00_ao22 B2 ) + USE SIGNAL ;
    - spare_spread_00_low ( spare_spread_00_tie L ) ( spare_spread_00_inv A ) ( spare_spread_00_buf A ) ( spare_spread_00_nand2 A ) ( spare_spread_00_nand2 B ) ( spare_spread_00_nor2 A ) ( spare_spread_00_nor2 B ) ( spare_spread_00_aoi22 A1 ) ( spare_spread_00_aoi22 A2 ) ( spare_spread_00_aoi22 B1 ) ( spare_spread_00_aoi22 B2 ) ( spare_spread_00_oai22 A1 ) ( spare_spread_00_oai22 A2 ) ( spare_spread_00_oai22 B1 ) ( spare_spread_00_oai22 B2 ) ( spare_spread_00_xor2 B ) ( spare_spread_00_ao22 A1 ) ( spare_spread_00_ao22 A2 ) ( spare_spread_00_ao22 B1 ) ( spare_spread_00_ao22 B2 ) + USE SIGNAL ;
    - patch_nand ( spare_lane_a_00_nand2 Y ) ( changed_reg D ) + USE SIGNAL ;
    - patch_nor ( spare_lane_a_00_nor2 Y ) ( changed_reg2 D ) + USE SIGNAL ;
    - patch_xor ( spare_spread_00_xor2 Y ) ( other_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
