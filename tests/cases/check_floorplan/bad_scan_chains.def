VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowes_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 27360 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 666 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - core_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - core_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3660 2160 ) N ;
    - core_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 5160 2160 ) N ;
    - core_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 6660 2160 ) N ;
    - core_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 8160 2160 ) N ;
    - core_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 9660 2160 ) N ;
    - core_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 11160 2160 ) N ;
    - core_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 12660 2160 ) N ;
    - core_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 14160 2160 ) N ;
    - core_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - core_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 17160 2160 ) N ;
    - core_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 18660 2160 ) N ;
    - core_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 20160 2160 ) N ;
    - core_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 21660 2160 ) N ;
    - core_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 23160 2160 ) N ;
    - core_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 24660 2160 ) N ;
    - core_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 26160 2160 ) N ;
    - ring_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 27660 2160 ) N ;
    - core_flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 29160 2160 ) N ;
END COMPONENTS
PINS 34 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 2160 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 2800 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 3440 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 4080 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 4720 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 5360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 6000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 6640 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 7280 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 7920 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 8560 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 9200 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 9840 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 10480 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 11120 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 11760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 12400 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 13040 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 13680 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 14320 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 14960 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 15600 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 16240 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 16880 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 17520 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 18160 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 18800 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 19440 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 20080 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 20720 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 21360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 22000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 22640 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 23280 ) N ;
END PINS
NETS 37 ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop_0 SI ) + USE SIGNAL ;
    - scan_chain_0_0 ( core_flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_flop_1 SI ) + USE SIGNAL ;
    - scan_chain_1_0 ( core_flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( core_flop_2 SI ) + USE SIGNAL ;
    - scan_chain_2_0 ( core_flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( core_flop_3 SI ) + USE SIGNAL ;
    - scan_chain_3_0 ( core_flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( core_flop_4 SI ) + USE SIGNAL ;
    - scan_chain_4_0 ( core_flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( core_flop_5 SI ) + USE SIGNAL ;
    - scan_chain_5_0 ( core_flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( core_flop_6 SI ) + USE SIGNAL ;
    - scan_chain_6_0 ( core_flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( core_flop_7 SI ) + USE SIGNAL ;
    - scan_chain_7_0 ( core_flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( core_flop_8 SI ) + USE SIGNAL ;
    - scan_chain_8_0 ( core_flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( core_flop_9 SI ) + USE SIGNAL ;
    - scan_chain_9_0 ( core_flop_9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( core_flop_10 SI ) + USE SIGNAL ;
    - scan_chain_10_0 ( core_flop_10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( core_flop_11 SI ) + USE SIGNAL ;
    - scan_chain_11_0 ( core_flop_11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( core_flop_12 SI ) + USE SIGNAL ;
    - scan_chain_12_0 ( core_flop_12 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( core_flop_13 SI ) + USE SIGNAL ;
    - scan_chain_13_0 ( core_flop_13 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( core_flop_14 SI ) + USE SIGNAL ;
    - scan_chain_14_0 ( core_flop_14 QN ) ( core_flop_15 SI ) + USE SIGNAL ;
    - scan_chain_14_1 ( core_flop_15 QN ) ( core_flop_16 SI ) + USE SIGNAL ;
    - scan_chain_14_2 ( core_flop_16 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( ring_flop_0 SI ) + USE SIGNAL ;
    - scan_chain_15_0 ( ring_flop_0 QN ) ( core_flop_17 SI ) + USE SIGNAL ;
    - scan_chain_15_1 ( core_flop_17 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) ( core_flop_2 CLK ) ( core_flop_3 CLK ) ( core_flop_4 CLK ) ( core_flop_5 CLK ) ( core_flop_6 CLK ) ( core_flop_7 CLK ) ( core_flop_8 CLK ) ( core_flop_9 CLK ) ( core_flop_10 CLK ) ( core_flop_11 CLK ) ( core_flop_12 CLK ) ( core_flop_13 CLK ) ( core_flop_14 CLK ) ( core_flop_15 CLK ) ( core_flop_16 CLK ) ( core_flop_17 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_flop_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
