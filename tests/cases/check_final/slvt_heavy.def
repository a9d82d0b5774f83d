VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowes_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 5670 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
    - u_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1620 ) N ;
    - u_buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 5400 1620 ) N ;
    - u_buffer_4 BUFx2_ASAP7_75t_SL + PLACED ( 6480 1620 ) N ;
    - u_buffer_5 BUFx2_ASAP7_75t_SL + PLACED ( 7560 1620 ) N ;
END COMPONENTS
PINS 3 ;
    - m_axi_rdata[0] + NET m_axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 5670 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 2835 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( u_flop_1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
