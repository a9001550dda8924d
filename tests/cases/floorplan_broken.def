# Broken floorplan excerpt for the floorplan check's self-test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lynden_tae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 312000 156000 ) ;
COMPONENTS 5 ;
    - u_cache.data_sram_0__0_.u_macro fakeram_256x64 + FIXED ( 131004 1104 ) FS ;
    - halo_intruder INVx1_ASAP7_75t_R + PLACED ( 130000 10000 ) N ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;
    - unchained SDFHx1_ASAP7_75t_R + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 311958 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69000 42 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120000 155958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71000 42 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72000 42 ) N ;
END PINS
NETS 5 ;
    - cmd_valid ( PIN cmd_valid ) ( halo_intruder A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ( chain_b SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( chain_a QN ) + USE SIGNAL ;
    - scan_out_1 ( PIN scan_out[1] ) ( chain_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
