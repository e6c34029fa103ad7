VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prach ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 18900 FS DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_buffer.u_bank_a.u_macro fakeram7_2048x39 + FIXED ( 90000 20000 ) N ;
    - u_stream_in.tready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 88938 18900 ) FS ;
    - u_report_out.valid_q SDFHx1_ASAP7_75t_SL + PLACED ( 30024 2430 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 100000 199952 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_stream_in.tready_q CLK ) ( u_report_out.valid_q CLK ) ( u_buffer.u_bank_a.u_macro clk ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( u_report_out.valid_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
