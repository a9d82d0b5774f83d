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
COMPONENTS 60 ;
    - u_flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - u_flop_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_flop_0_3 SDFHx1_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
    - u_flop_0_4 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_flop_0_5 SDFHx1_ASAP7_75t_R + PLACED ( 8910 1080 ) N ;
    - u_flop_0_6 SDFHx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - u_flop_0_7 SDFHx1_ASAP7_75t_R + PLACED ( 11610 1080 ) N ;
    - u_flop_0_8 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - u_flop_0_9 SDFHx1_ASAP7_75t_R + PLACED ( 14310 1080 ) N ;
    - u_flop_0_10 SDFHx1_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
    - u_flop_0_11 SDFHx1_ASAP7_75t_R + PLACED ( 17010 1080 ) N ;
    - u_flop_0_12 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
    - u_flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1350 ) FS ;
    - u_flop_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - u_flop_1_3 SDFHx1_ASAP7_75t_R + PLACED ( 6210 1350 ) FS ;
    - u_flop_1_4 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
    - u_flop_1_5 SDFHx1_ASAP7_75t_R + PLACED ( 8910 1350 ) FS ;
    - u_flop_1_6 SDFHx1_ASAP7_75t_R + PLACED ( 10260 1350 ) FS ;
    - u_flop_1_7 SDFHx1_ASAP7_75t_R + PLACED ( 11610 1350 ) FS ;
    - u_flop_1_8 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
    - u_flop_1_9 SDFHx1_ASAP7_75t_R + PLACED ( 14310 1350 ) FS ;
    - u_flop_1_10 SDFHx1_ASAP7_75t_R + PLACED ( 15660 1350 ) FS ;
    - u_flop_1_11 SDFHx1_ASAP7_75t_R + PLACED ( 17010 1350 ) FS ;
    - u_flop_1_12 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1350 ) FS ;
    - u_flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - u_flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1620 ) N ;
    - u_flop_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - u_flop_2_3 SDFHx1_ASAP7_75t_R + PLACED ( 6210 1620 ) N ;
    - u_flop_2_4 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - u_flop_2_5 SDFHx1_ASAP7_75t_R + PLACED ( 8910 1620 ) N ;
    - u_flop_2_6 SDFHx1_ASAP7_75t_R + PLACED ( 10260 1620 ) N ;
    - u_flop_2_7 SDFHx1_ASAP7_75t_R + PLACED ( 11610 1620 ) N ;
    - u_flop_2_8 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1620 ) N ;
    - u_flop_2_9 SDFHx1_ASAP7_75t_R + PLACED ( 14310 1620 ) N ;
    - u_flop_2_10 SDFHx1_ASAP7_75t_R + PLACED ( 15660 1620 ) N ;
    - u_flop_2_11 SDFHx1_ASAP7_75t_R + PLACED ( 17010 1620 ) N ;
    - u_flop_2_12 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
    - u_flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - u_flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1890 ) FS ;
    - u_flop_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1890 ) FS ;
    - u_flop_3_3 SDFHx1_ASAP7_75t_R + PLACED ( 6210 1890 ) FS ;
    - u_flop_3_4 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1890 ) FS ;
    - u_flop_3_5 SDFHx1_ASAP7_75t_R + PLACED ( 8910 1890 ) FS ;
    - u_flop_3_6 SDFHx1_ASAP7_75t_R + PLACED ( 10260 1890 ) FS ;
    - u_flop_3_7 SDFHx1_ASAP7_75t_R + PLACED ( 11610 1890 ) FS ;
    - u_flop_3_8 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1890 ) FS ;
    - u_flop_3_9 SDFHx1_ASAP7_75t_R + PLACED ( 14310 1890 ) FS ;
    - u_flop_3_10 SDFHx1_ASAP7_75t_R + PLACED ( 15660 1890 ) FS ;
    - u_flop_3_11 SDFHx1_ASAP7_75t_R + PLACED ( 17010 1890 ) FS ;
    - u_flop_3_12 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1890 ) FS ;
    - u_flop_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_flop_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_flop_4_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_flop_4_3 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - u_flop_4_4 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_flop_4_5 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - u_flop_4_6 SDFHx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - u_flop_4_7 SDFHx1_ASAP7_75t_R + PLACED ( 11610 2160 ) N ;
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
    - scan_en ( PIN scan_en ) ( u_flop_0_0 SE ) ( u_flop_0_1 SE ) ( u_flop_0_2 SE ) ( u_flop_0_3 SE ) ( u_flop_0_4 SE ) ( u_flop_0_5 SE ) ( u_flop_0_6 SE ) ( u_flop_0_7 SE ) ( u_flop_0_8 SE ) ( u_flop_0_9 SE ) ( u_flop_0_10 SE ) ( u_flop_0_11 SE ) ( u_flop_0_12 SE ) ( u_flop_1_0 SE ) ( u_flop_1_1 SE ) ( u_flop_1_2 SE ) ( u_flop_1_3 SE ) ( u_flop_1_4 SE ) ( u_flop_1_5 SE ) ( u_flop_1_6 SE ) ( u_flop_1_7 SE ) ( u_flop_1_8 SE ) ( u_flop_1_9 SE ) ( u_flop_1_10 SE ) ( u_flop_1_11 SE ) ( u_flop_1_12 SE ) ( u_flop_2_0 SE ) ( u_flop_2_1 SE ) ( u_flop_2_2 SE ) ( u_flop_2_3 SE ) ( u_flop_2_4 SE ) ( u_flop_2_5 SE ) ( u_flop_2_6 SE ) ( u_flop_2_7 SE ) ( u_flop_2_8 SE ) ( u_flop_2_9 SE ) ( u_flop_2_10 SE ) ( u_flop_2_11 SE ) ( u_flop_2_12 SE ) ( u_flop_3_0 SE ) ( u_flop_3_1 SE ) ( u_flop_3_2 SE ) ( u_flop_3_3 SE ) ( u_flop_3_4 SE ) ( u_flop_3_5 SE ) ( u_flop_3_6 SE ) ( u_flop_3_7 SE ) ( u_flop_3_8 SE ) ( u_flop_3_9 SE ) ( u_flop_3_10 SE ) ( u_flop_3_11 SE ) ( u_flop_3_12 SE ) ( u_flop_4_0 SE ) ( u_flop_4_1 SE ) ( u_flop_4_2 SE ) ( u_flop_4_3 SE ) ( u_flop_4_4 SE ) ( u_flop_4_5 SE ) ( u_flop_4_6 SE ) ( u_flop_4_7 SE ) + USE SIGNAL ;
END NETS
END DESIGN
