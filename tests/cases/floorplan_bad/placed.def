VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phmm_engine ;
UNITS DISTANCE MICRONS 1000 ;
# an outline of 1.58:1 (229 sites by 29 rows), which the aspect check must reject
DIEAREA ( 0 0 ) ( 98928 62640 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_read_buffer_0.u_macro fakeram_256x64 + FIXED ( 10368 0 ) E + HALO 2000 2000 2000 2000 ;
    - u_cost_table.u_macro fakeram_256x64 + FIXED ( 40010 0 ) N ;
    - u_core_reset_sync.stage2_q SDFHx1_ASAP7_75t_L + PLACED ( 70002 30240 ) N ;
    - u_core_reset_sync.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 71010 30240 ) N ;
    - u_stream_loader.ready_q DFFHQNx1_ASAP7_75t_L + PLACED ( 72018 30240 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -31320 ) ( 60 31320 )
        + FIXED ( 50000 31320 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99966 30012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1548 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2556 42 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.stage2_q SI ) + USE SIGNAL ;
    - n1 ( u_core_reset_sync.stage2_q QN ) ( u_core_reset_sync.stage1_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_reset_sync.stage1_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
