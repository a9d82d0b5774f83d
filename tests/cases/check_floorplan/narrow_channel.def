VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowes_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_banks.g_bank\[0\].u_macro fakeram_256x128 + FIXED ( 10044 10000 ) FN ;
    - u_banks.g_bank\[1\].u_macro fakeram_256x128 + FIXED ( 28728 10000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 200 ;
    - bank0_data0 ( u_banks.g_bank\[0\].u_macro wd_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data1 ( u_banks.g_bank\[0\].u_macro wd_in[1] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data2 ( u_banks.g_bank\[0\].u_macro wd_in[2] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data3 ( u_banks.g_bank\[0\].u_macro wd_in[3] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data4 ( u_banks.g_bank\[0\].u_macro wd_in[4] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data5 ( u_banks.g_bank\[0\].u_macro wd_in[5] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data6 ( u_banks.g_bank\[0\].u_macro wd_in[6] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data7 ( u_banks.g_bank\[0\].u_macro wd_in[7] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data8 ( u_banks.g_bank\[0\].u_macro wd_in[8] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data9 ( u_banks.g_bank\[0\].u_macro wd_in[9] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data10 ( u_banks.g_bank\[0\].u_macro wd_in[10] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data11 ( u_banks.g_bank\[0\].u_macro wd_in[11] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data12 ( u_banks.g_bank\[0\].u_macro wd_in[12] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data13 ( u_banks.g_bank\[0\].u_macro wd_in[13] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data14 ( u_banks.g_bank\[0\].u_macro wd_in[14] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data15 ( u_banks.g_bank\[0\].u_macro wd_in[15] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data16 ( u_banks.g_bank\[0\].u_macro wd_in[16] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data17 ( u_banks.g_bank\[0\].u_macro wd_in[17] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data18 ( u_banks.g_bank\[0\].u_macro wd_in[18] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data19 ( u_banks.g_bank\[0\].u_macro wd_in[19] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data20 ( u_banks.g_bank\[0\].u_macro wd_in[20] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data21 ( u_banks.g_bank\[0\].u_macro wd_in[21] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data22 ( u_banks.g_bank\[0\].u_macro wd_in[22] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data23 ( u_banks.g_bank\[0\].u_macro wd_in[23] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data24 ( u_banks.g_bank\[0\].u_macro wd_in[24] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data25 ( u_banks.g_bank\[0\].u_macro wd_in[25] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data26 ( u_banks.g_bank\[0\].u_macro wd_in[26] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data27 ( u_banks.g_bank\[0\].u_macro wd_in[27] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data28 ( u_banks.g_bank\[0\].u_macro wd_in[28] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data29 ( u_banks.g_bank\[0\].u_macro wd_in[29] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data30 ( u_banks.g_bank\[0\].u_macro wd_in[30] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data31 ( u_banks.g_bank\[0\].u_macro wd_in[31] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data32 ( u_banks.g_bank\[0\].u_macro wd_in[32] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data33 ( u_banks.g_bank\[0\].u_macro wd_in[33] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data34 ( u_banks.g_bank\[0\].u_macro wd_in[34] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data35 ( u_banks.g_bank\[0\].u_macro wd_in[35] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data36 ( u_banks.g_bank\[0\].u_macro wd_in[36] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data37 ( u_banks.g_bank\[0\].u_macro wd_in[37] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data38 ( u_banks.g_bank\[0\].u_macro wd_in[38] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data39 ( u_banks.g_bank\[0\].u_macro wd_in[39] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data40 ( u_banks.g_bank\[0\].u_macro wd_in[40] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data41 ( u_banks.g_bank\[0\].u_macro wd_in[41] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data42 ( u_banks.g_bank\[0\].u_macro wd_in[42] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data43 ( u_banks.g_bank\[0\].u_macro wd_in[43] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data44 ( u_banks.g_bank\[0\].u_macro wd_in[44] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data45 ( u_banks.g_bank\[0\].u_macro wd_in[45] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data46 ( u_banks.g_bank\[0\].u_macro wd_in[46] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data47 ( u_banks.g_bank\[0\].u_macro wd_in[47] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data48 ( u_banks.g_bank\[0\].u_macro wd_in[48] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data49 ( u_banks.g_bank\[0\].u_macro wd_in[49] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data50 ( u_banks.g_bank\[0\].u_macro wd_in[50] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data51 ( u_banks.g_bank\[0\].u_macro wd_in[51] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data52 ( u_banks.g_bank\[0\].u_macro wd_in[52] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data53 ( u_banks.g_bank\[0\].u_macro wd_in[53] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data54 ( u_banks.g_bank\[0\].u_macro wd_in[54] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data55 ( u_banks.g_bank\[0\].u_macro wd_in[55] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data56 ( u_banks.g_bank\[0\].u_macro wd_in[56] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data57 ( u_banks.g_bank\[0\].u_macro wd_in[57] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data58 ( u_banks.g_bank\[0\].u_macro wd_in[58] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data59 ( u_banks.g_bank\[0\].u_macro wd_in[59] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data60 ( u_banks.g_bank\[0\].u_macro wd_in[60] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data61 ( u_banks.g_bank\[0\].u_macro wd_in[61] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data62 ( u_banks.g_bank\[0\].u_macro wd_in[62] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data63 ( u_banks.g_bank\[0\].u_macro wd_in[63] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data64 ( u_banks.g_bank\[0\].u_macro wd_in[64] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data65 ( u_banks.g_bank\[0\].u_macro wd_in[65] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data66 ( u_banks.g_bank\[0\].u_macro wd_in[66] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data67 ( u_banks.g_bank\[0\].u_macro wd_in[67] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data68 ( u_banks.g_bank\[0\].u_macro wd_in[68] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data69 ( u_banks.g_bank\[0\].u_macro wd_in[69] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data70 ( u_banks.g_bank\[0\].u_macro wd_in[70] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data71 ( u_banks.g_bank\[0\].u_macro wd_in[71] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data72 ( u_banks.g_bank\[0\].u_macro wd_in[72] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data73 ( u_banks.g_bank\[0\].u_macro wd_in[73] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data74 ( u_banks.g_bank\[0\].u_macro wd_in[74] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data75 ( u_banks.g_bank\[0\].u_macro wd_in[75] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data76 ( u_banks.g_bank\[0\].u_macro wd_in[76] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data77 ( u_banks.g_bank\[0\].u_macro wd_in[77] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data78 ( u_banks.g_bank\[0\].u_macro wd_in[78] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data79 ( u_banks.g_bank\[0\].u_macro wd_in[79] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data80 ( u_banks.g_bank\[0\].u_macro wd_in[80] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data81 ( u_banks.g_bank\[0\].u_macro wd_in[81] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data82 ( u_banks.g_bank\[0\].u_macro wd_in[82] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data83 ( u_banks.g_bank\[0\].u_macro wd_in[83] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data84 ( u_banks.g_bank\[0\].u_macro wd_in[84] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data85 ( u_banks.g_bank\[0\].u_macro wd_in[85] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data86 ( u_banks.g_bank\[0\].u_macro wd_in[86] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data87 ( u_banks.g_bank\[0\].u_macro wd_in[87] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data88 ( u_banks.g_bank\[0\].u_macro wd_in[88] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data89 ( u_banks.g_bank\[0\].u_macro wd_in[89] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data90 ( u_banks.g_bank\[0\].u_macro wd_in[90] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data91 ( u_banks.g_bank\[0\].u_macro wd_in[91] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data92 ( u_banks.g_bank\[0\].u_macro wd_in[92] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data93 ( u_banks.g_bank\[0\].u_macro wd_in[93] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data94 ( u_banks.g_bank\[0\].u_macro wd_in[94] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data95 ( u_banks.g_bank\[0\].u_macro wd_in[95] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data96 ( u_banks.g_bank\[0\].u_macro wd_in[96] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data97 ( u_banks.g_bank\[0\].u_macro wd_in[97] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data98 ( u_banks.g_bank\[0\].u_macro wd_in[98] ) ( u_flop D ) + USE SIGNAL ;
    - bank0_data99 ( u_banks.g_bank\[0\].u_macro wd_in[99] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data0 ( u_banks.g_bank\[1\].u_macro wd_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data1 ( u_banks.g_bank\[1\].u_macro wd_in[1] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data2 ( u_banks.g_bank\[1\].u_macro wd_in[2] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data3 ( u_banks.g_bank\[1\].u_macro wd_in[3] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data4 ( u_banks.g_bank\[1\].u_macro wd_in[4] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data5 ( u_banks.g_bank\[1\].u_macro wd_in[5] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data6 ( u_banks.g_bank\[1\].u_macro wd_in[6] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data7 ( u_banks.g_bank\[1\].u_macro wd_in[7] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data8 ( u_banks.g_bank\[1\].u_macro wd_in[8] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data9 ( u_banks.g_bank\[1\].u_macro wd_in[9] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data10 ( u_banks.g_bank\[1\].u_macro wd_in[10] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data11 ( u_banks.g_bank\[1\].u_macro wd_in[11] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data12 ( u_banks.g_bank\[1\].u_macro wd_in[12] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data13 ( u_banks.g_bank\[1\].u_macro wd_in[13] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data14 ( u_banks.g_bank\[1\].u_macro wd_in[14] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data15 ( u_banks.g_bank\[1\].u_macro wd_in[15] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data16 ( u_banks.g_bank\[1\].u_macro wd_in[16] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data17 ( u_banks.g_bank\[1\].u_macro wd_in[17] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data18 ( u_banks.g_bank\[1\].u_macro wd_in[18] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data19 ( u_banks.g_bank\[1\].u_macro wd_in[19] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data20 ( u_banks.g_bank\[1\].u_macro wd_in[20] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data21 ( u_banks.g_bank\[1\].u_macro wd_in[21] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data22 ( u_banks.g_bank\[1\].u_macro wd_in[22] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data23 ( u_banks.g_bank\[1\].u_macro wd_in[23] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data24 ( u_banks.g_bank\[1\].u_macro wd_in[24] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data25 ( u_banks.g_bank\[1\].u_macro wd_in[25] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data26 ( u_banks.g_bank\[1\].u_macro wd_in[26] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data27 ( u_banks.g_bank\[1\].u_macro wd_in[27] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data28 ( u_banks.g_bank\[1\].u_macro wd_in[28] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data29 ( u_banks.g_bank\[1\].u_macro wd_in[29] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data30 ( u_banks.g_bank\[1\].u_macro wd_in[30] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data31 ( u_banks.g_bank\[1\].u_macro wd_in[31] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data32 ( u_banks.g_bank\[1\].u_macro wd_in[32] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data33 ( u_banks.g_bank\[1\].u_macro wd_in[33] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data34 ( u_banks.g_bank\[1\].u_macro wd_in[34] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data35 ( u_banks.g_bank\[1\].u_macro wd_in[35] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data36 ( u_banks.g_bank\[1\].u_macro wd_in[36] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data37 ( u_banks.g_bank\[1\].u_macro wd_in[37] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data38 ( u_banks.g_bank\[1\].u_macro wd_in[38] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data39 ( u_banks.g_bank\[1\].u_macro wd_in[39] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data40 ( u_banks.g_bank\[1\].u_macro wd_in[40] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data41 ( u_banks.g_bank\[1\].u_macro wd_in[41] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data42 ( u_banks.g_bank\[1\].u_macro wd_in[42] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data43 ( u_banks.g_bank\[1\].u_macro wd_in[43] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data44 ( u_banks.g_bank\[1\].u_macro wd_in[44] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data45 ( u_banks.g_bank\[1\].u_macro wd_in[45] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data46 ( u_banks.g_bank\[1\].u_macro wd_in[46] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data47 ( u_banks.g_bank\[1\].u_macro wd_in[47] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data48 ( u_banks.g_bank\[1\].u_macro wd_in[48] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data49 ( u_banks.g_bank\[1\].u_macro wd_in[49] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data50 ( u_banks.g_bank\[1\].u_macro wd_in[50] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data51 ( u_banks.g_bank\[1\].u_macro wd_in[51] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data52 ( u_banks.g_bank\[1\].u_macro wd_in[52] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data53 ( u_banks.g_bank\[1\].u_macro wd_in[53] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data54 ( u_banks.g_bank\[1\].u_macro wd_in[54] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data55 ( u_banks.g_bank\[1\].u_macro wd_in[55] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data56 ( u_banks.g_bank\[1\].u_macro wd_in[56] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data57 ( u_banks.g_bank\[1\].u_macro wd_in[57] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data58 ( u_banks.g_bank\[1\].u_macro wd_in[58] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data59 ( u_banks.g_bank\[1\].u_macro wd_in[59] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data60 ( u_banks.g_bank\[1\].u_macro wd_in[60] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data61 ( u_banks.g_bank\[1\].u_macro wd_in[61] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data62 ( u_banks.g_bank\[1\].u_macro wd_in[62] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data63 ( u_banks.g_bank\[1\].u_macro wd_in[63] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data64 ( u_banks.g_bank\[1\].u_macro wd_in[64] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data65 ( u_banks.g_bank\[1\].u_macro wd_in[65] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data66 ( u_banks.g_bank\[1\].u_macro wd_in[66] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data67 ( u_banks.g_bank\[1\].u_macro wd_in[67] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data68 ( u_banks.g_bank\[1\].u_macro wd_in[68] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data69 ( u_banks.g_bank\[1\].u_macro wd_in[69] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data70 ( u_banks.g_bank\[1\].u_macro wd_in[70] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data71 ( u_banks.g_bank\[1\].u_macro wd_in[71] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data72 ( u_banks.g_bank\[1\].u_macro wd_in[72] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data73 ( u_banks.g_bank\[1\].u_macro wd_in[73] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data74 ( u_banks.g_bank\[1\].u_macro wd_in[74] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data75 ( u_banks.g_bank\[1\].u_macro wd_in[75] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data76 ( u_banks.g_bank\[1\].u_macro wd_in[76] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data77 ( u_banks.g_bank\[1\].u_macro wd_in[77] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data78 ( u_banks.g_bank\[1\].u_macro wd_in[78] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data79 ( u_banks.g_bank\[1\].u_macro wd_in[79] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data80 ( u_banks.g_bank\[1\].u_macro wd_in[80] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data81 ( u_banks.g_bank\[1\].u_macro wd_in[81] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data82 ( u_banks.g_bank\[1\].u_macro wd_in[82] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data83 ( u_banks.g_bank\[1\].u_macro wd_in[83] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data84 ( u_banks.g_bank\[1\].u_macro wd_in[84] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data85 ( u_banks.g_bank\[1\].u_macro wd_in[85] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data86 ( u_banks.g_bank\[1\].u_macro wd_in[86] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data87 ( u_banks.g_bank\[1\].u_macro wd_in[87] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data88 ( u_banks.g_bank\[1\].u_macro wd_in[88] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data89 ( u_banks.g_bank\[1\].u_macro wd_in[89] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data90 ( u_banks.g_bank\[1\].u_macro wd_in[90] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data91 ( u_banks.g_bank\[1\].u_macro wd_in[91] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data92 ( u_banks.g_bank\[1\].u_macro wd_in[92] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data93 ( u_banks.g_bank\[1\].u_macro wd_in[93] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data94 ( u_banks.g_bank\[1\].u_macro wd_in[94] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data95 ( u_banks.g_bank\[1\].u_macro wd_in[95] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data96 ( u_banks.g_bank\[1\].u_macro wd_in[96] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data97 ( u_banks.g_bank\[1\].u_macro wd_in[97] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data98 ( u_banks.g_bank\[1\].u_macro wd_in[98] ) ( u_flop D ) + USE SIGNAL ;
    - bank1_data99 ( u_banks.g_bank\[1\].u_macro wd_in[99] ) ( u_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
