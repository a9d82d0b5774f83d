VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowes_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 101790 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_banks.g_bank\[0\].u_macro fakeram_256x128 + FIXED ( 10000 10000 ) E ;
    - u_banks.g_bank\[1\].u_macro fakeram_256x128 + FIXED ( 20000 10000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 70000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - m_axi_rdata[0] + NET m_axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 50000 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 0 ) N ;
END PINS
NETS 3 ;
    - m_axi_rdata[0] ( PIN m_axi_rdata[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer A ) + USE SIGNAL ;
    - s_axi_rdata[0] ( PIN s_axi_rdata[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
