VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowes_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 112320 36720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 70 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 21060 2160 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 26460 2160 ) N ;
    - u_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 29160 2160 ) N ;
    - u_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 31860 2160 ) N ;
    - u_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 34560 2160 ) N ;
    - u_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 37260 2160 ) N ;
    - u_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 39960 2160 ) N ;
    - u_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 42660 2160 ) N ;
    - u_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 45360 2160 ) N ;
    - u_flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 48060 2160 ) N ;
    - u_flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 50760 2160 ) N ;
    - u_flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 53460 2160 ) N ;
    - u_flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 56160 2160 ) N ;
    - u_flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 58860 2160 ) N ;
    - u_flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 61560 2160 ) N ;
    - u_flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 64260 2160 ) N ;
    - u_flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 66960 2160 ) N ;
    - u_flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 69660 2160 ) N ;
    - u_flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 72360 2160 ) N ;
    - u_flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 75060 2160 ) N ;
    - u_flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 77760 2160 ) N ;
    - u_flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 80460 2160 ) N ;
    - u_flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 83160 2160 ) N ;
    - u_flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 85860 2160 ) N ;
    - u_flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 88560 2160 ) N ;
    - u_flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 91260 2160 ) N ;
    - u_flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 93960 2160 ) N ;
    - u_flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 2160 7560 ) N ;
    - u_flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 4860 7560 ) N ;
    - u_flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 7560 7560 ) N ;
    - u_flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 10260 7560 ) N ;
    - u_flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 12960 7560 ) N ;
    - u_flop_40 SDFHx1_ASAP7_75t_R + PLACED ( 15660 7560 ) N ;
    - u_flop_41 SDFHx1_ASAP7_75t_R + PLACED ( 18360 7560 ) N ;
    - u_flop_42 SDFHx1_ASAP7_75t_R + PLACED ( 21060 7560 ) N ;
    - u_flop_43 SDFHx1_ASAP7_75t_R + PLACED ( 23760 7560 ) N ;
    - u_flop_44 SDFHx1_ASAP7_75t_R + PLACED ( 26460 7560 ) N ;
    - u_flop_45 SDFHx1_ASAP7_75t_R + PLACED ( 29160 7560 ) N ;
    - u_flop_46 SDFHx1_ASAP7_75t_R + PLACED ( 31860 7560 ) N ;
    - u_flop_47 SDFHx1_ASAP7_75t_R + PLACED ( 34560 7560 ) N ;
    - u_flop_48 SDFHx1_ASAP7_75t_R + PLACED ( 37260 7560 ) N ;
    - u_flop_49 SDFHx1_ASAP7_75t_R + PLACED ( 39960 7560 ) N ;
    - u_flop_50 SDFHx1_ASAP7_75t_R + PLACED ( 42660 7560 ) N ;
    - u_flop_51 SDFHx1_ASAP7_75t_R + PLACED ( 45360 7560 ) N ;
    - u_flop_52 SDFHx1_ASAP7_75t_R + PLACED ( 48060 7560 ) N ;
    - u_flop_53 SDFHx1_ASAP7_75t_R + PLACED ( 50760 7560 ) N ;
    - u_flop_54 SDFHx1_ASAP7_75t_R + PLACED ( 53460 7560 ) N ;
    - u_flop_55 SDFHx1_ASAP7_75t_R + PLACED ( 56160 7560 ) N ;
    - u_flop_56 SDFHx1_ASAP7_75t_R + PLACED ( 58860 7560 ) N ;
    - u_flop_57 SDFHx1_ASAP7_75t_R + PLACED ( 61560 7560 ) N ;
    - u_flop_58 SDFHx1_ASAP7_75t_R + PLACED ( 64260 7560 ) N ;
    - u_flop_59 SDFHx1_ASAP7_75t_R + PLACED ( 66960 7560 ) N ;
    - u_flop_60 SDFHx1_ASAP7_75t_R + PLACED ( 69660 7560 ) N ;
    - u_flop_61 SDFHx1_ASAP7_75t_R + PLACED ( 72360 7560 ) N ;
    - u_flop_62 SDFHx1_ASAP7_75t_R + PLACED ( 75060 7560 ) N ;
    - u_flop_63 SDFHx1_ASAP7_75t_R + PLACED ( 77760 7560 ) N ;
    - u_flop_64 SDFHx1_ASAP7_75t_R + PLACED ( 80460 7560 ) N ;
    - u_flop_65 SDFHx1_ASAP7_75t_R + PLACED ( 83160 7560 ) N ;
    - u_flop_66 SDFHx1_ASAP7_75t_R + PLACED ( 85860 7560 ) N ;
    - u_flop_67 SDFHx1_ASAP7_75t_R + PLACED ( 88560 7560 ) N ;
    - u_flop_68 SDFHx1_ASAP7_75t_R + PLACED ( 91260 7560 ) N ;
    - u_flop_69 SDFHx1_ASAP7_75t_R + PLACED ( 93960 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - m_axi_rdata[0] + NET m_axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 36720 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 10000 ) N ;
END PINS
NETS 1 ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SE ) ( u_flop_1 SE ) ( u_flop_2 SE ) ( u_flop_3 SE ) ( u_flop_4 SE ) ( u_flop_5 SE ) ( u_flop_6 SE ) ( u_flop_7 SE ) ( u_flop_8 SE ) ( u_flop_9 SE ) ( u_flop_10 SE ) ( u_flop_11 SE ) ( u_flop_12 SE ) ( u_flop_13 SE ) ( u_flop_14 SE ) ( u_flop_15 SE ) ( u_flop_16 SE ) ( u_flop_17 SE ) ( u_flop_18 SE ) ( u_flop_19 SE ) ( u_flop_20 SE ) ( u_flop_21 SE ) ( u_flop_22 SE ) ( u_flop_23 SE ) ( u_flop_24 SE ) ( u_flop_25 SE ) ( u_flop_26 SE ) ( u_flop_27 SE ) ( u_flop_28 SE ) ( u_flop_29 SE ) ( u_flop_30 SE ) ( u_flop_31 SE ) ( u_flop_32 SE ) ( u_flop_33 SE ) ( u_flop_34 SE ) ( u_flop_35 SE ) ( u_flop_36 SE ) ( u_flop_37 SE ) ( u_flop_38 SE ) ( u_flop_39 SE ) ( u_flop_40 SE ) ( u_flop_41 SE ) ( u_flop_42 SE ) ( u_flop_43 SE ) ( u_flop_44 SE ) ( u_flop_45 SE ) ( u_flop_46 SE ) ( u_flop_47 SE ) ( u_flop_48 SE ) ( u_flop_49 SE ) ( u_flop_50 SE ) ( u_flop_51 SE ) ( u_flop_52 SE ) ( u_flop_53 SE ) ( u_flop_54 SE ) ( u_flop_55 SE ) ( u_flop_56 SE ) ( u_flop_57 SE ) ( u_flop_58 SE ) ( u_flop_59 SE ) ( u_flop_60 SE ) ( u_flop_61 SE ) ( u_flop_62 SE ) ( u_flop_63 SE ) ( u_flop_64 SE ) ( u_flop_65 SE ) ( u_flop_66 SE ) ( u_flop_67 SE ) ( u_flop_68 SE ) ( u_flop_69 SE ) + USE SIGNAL ;
END NETS
END DESIGN
