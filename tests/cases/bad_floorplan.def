VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shale_blc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48600 FS DO 1071 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_grid fakeram_256x64 + FIXED ( 20000 5000 ) S ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 30000 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 4000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 25000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 49958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 1600 + SHAPE STRIPE ( 10000 1080 ) ( 10000 48870 ) ;
END SPECIALNETS
NETS 3 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_flop D ) + USE SIGNAL
      + ROUTED M8 ( 59958 25000 ) ( 2000 * ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( u_inv Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
