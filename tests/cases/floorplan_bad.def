VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fetch_predictor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 3 ;
    - u_copy_a.u_table.way0_half0.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) S ;
    - u_copy_b.u_table.way0_half0.u_macro fakeram_256x64 + FIXED ( 20000 20000 ) N ;
    - u_copy_a.u_thread_state_q DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 100000 200000 ) N ;
    - redirect_valid + NET redirect_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 100000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
      + PLACED ( 0 100000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_copy_a.u_thread_state_q CLK ) + USE SIGNAL ;
    - redirect_valid ( PIN redirect_valid ) ( u_copy_a.u_thread_state_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_copy_a.u_thread_state_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
