VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 210 BY 1 STEP 54 0 ;
COMPONENTS 400 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - drive_0_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - drive_0_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 1080 ) N ;
    - drive_0_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 1080 ) N ;
    - drive_0_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 1080 ) N ;
    - drive_0_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 1080 ) N ;
    - logic_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 1080 ) N ;
    - logic_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 1080 ) N ;
    - logic_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - drive_1_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 1350 ) FS ;
    - drive_1_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 1350 ) FS ;
    - drive_1_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 1350 ) FS ;
    - drive_1_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 1350 ) FS ;
    - drive_1_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 1350 ) FS ;
    - logic_1_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 1350 ) FS ;
    - logic_1_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 1350 ) FS ;
    - logic_1_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 1350 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 10260 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - drive_2_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 1620 ) N ;
    - drive_2_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 1620 ) N ;
    - drive_2_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 1620 ) N ;
    - drive_2_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 1620 ) N ;
    - drive_2_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 1620 ) N ;
    - logic_2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 1620 ) N ;
    - logic_2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 1620 ) N ;
    - logic_2_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 1620 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 10260 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - drive_3_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 1890 ) FS ;
    - drive_3_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 1890 ) FS ;
    - drive_3_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 1890 ) FS ;
    - drive_3_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 1890 ) FS ;
    - drive_3_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 1890 ) FS ;
    - logic_3_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 1890 ) FS ;
    - logic_3_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 1890 ) FS ;
    - logic_3_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 1890 ) FS ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 10260 1890 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - drive_4_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 2160 ) N ;
    - drive_4_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 2160 ) N ;
    - drive_4_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 2160 ) N ;
    - drive_4_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 2160 ) N ;
    - drive_4_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 2160 ) N ;
    - logic_4_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 2160 ) N ;
    - logic_4_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 2160 ) N ;
    - logic_4_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 2160 ) N ;
    - fill_4 FILLER_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
    - drive_5_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 2430 ) FS ;
    - drive_5_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 2430 ) FS ;
    - drive_5_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 2430 ) FS ;
    - drive_5_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 2430 ) FS ;
    - drive_5_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 2430 ) FS ;
    - logic_5_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 2430 ) FS ;
    - logic_5_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 2430 ) FS ;
    - logic_5_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 2430 ) FS ;
    - fill_5 FILLER_ASAP7_75t_R + PLACED ( 10260 2430 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - drive_6_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 2700 ) N ;
    - drive_6_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 2700 ) N ;
    - drive_6_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 2700 ) N ;
    - drive_6_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 2700 ) N ;
    - drive_6_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 2700 ) N ;
    - logic_6_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 2700 ) N ;
    - logic_6_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 2700 ) N ;
    - logic_6_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 2700 ) N ;
    - fill_6 FILLER_ASAP7_75t_R + PLACED ( 10260 2700 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2970 ) FS ;
    - drive_7_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 2970 ) FS ;
    - drive_7_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 2970 ) FS ;
    - drive_7_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 2970 ) FS ;
    - drive_7_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 2970 ) FS ;
    - drive_7_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 2970 ) FS ;
    - logic_7_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 2970 ) FS ;
    - logic_7_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 2970 ) FS ;
    - logic_7_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 2970 ) FS ;
    - fill_7 FILLER_ASAP7_75t_R + PLACED ( 10260 2970 ) FS ;
    - tap_8 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - drive_8_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 3240 ) N ;
    - drive_8_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 3240 ) N ;
    - drive_8_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 3240 ) N ;
    - drive_8_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 3240 ) N ;
    - drive_8_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 3240 ) N ;
    - logic_8_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 3240 ) N ;
    - logic_8_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 3240 ) N ;
    - logic_8_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 3240 ) N ;
    - fill_8 FILLER_ASAP7_75t_R + PLACED ( 10260 3240 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3510 ) FS ;
    - drive_9_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 3510 ) FS ;
    - drive_9_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 3510 ) FS ;
    - drive_9_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 3510 ) FS ;
    - drive_9_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 3510 ) FS ;
    - drive_9_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 3510 ) FS ;
    - logic_9_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 3510 ) FS ;
    - logic_9_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 3510 ) FS ;
    - logic_9_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 3510 ) FS ;
    - fill_9 FILLER_ASAP7_75t_R + PLACED ( 10260 3510 ) FS ;
    - tap_10 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3780 ) N ;
    - drive_10_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 3780 ) N ;
    - drive_10_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 3780 ) N ;
    - drive_10_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 3780 ) N ;
    - drive_10_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 3780 ) N ;
    - drive_10_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 3780 ) N ;
    - logic_10_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 3780 ) N ;
    - logic_10_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 3780 ) N ;
    - logic_10_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 3780 ) N ;
    - fill_10 FILLER_ASAP7_75t_R + PLACED ( 10260 3780 ) N ;
    - tap_11 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4050 ) FS ;
    - drive_11_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 4050 ) FS ;
    - drive_11_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 4050 ) FS ;
    - drive_11_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 4050 ) FS ;
    - drive_11_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 4050 ) FS ;
    - drive_11_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 4050 ) FS ;
    - logic_11_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 4050 ) FS ;
    - logic_11_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 4050 ) FS ;
    - logic_11_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 4050 ) FS ;
    - fill_11 FILLER_ASAP7_75t_R + PLACED ( 10260 4050 ) FS ;
    - tap_12 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - drive_12_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 4320 ) N ;
    - drive_12_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 4320 ) N ;
    - drive_12_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 4320 ) N ;
    - drive_12_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 4320 ) N ;
    - drive_12_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 4320 ) N ;
    - logic_12_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 4320 ) N ;
    - logic_12_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 4320 ) N ;
    - logic_12_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 4320 ) N ;
    - fill_12 FILLER_ASAP7_75t_R + PLACED ( 10260 4320 ) N ;
    - tap_13 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4590 ) FS ;
    - drive_13_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 4590 ) FS ;
    - drive_13_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 4590 ) FS ;
    - drive_13_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 4590 ) FS ;
    - drive_13_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 4590 ) FS ;
    - drive_13_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 4590 ) FS ;
    - logic_13_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 4590 ) FS ;
    - logic_13_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 4590 ) FS ;
    - logic_13_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 4590 ) FS ;
    - fill_13 FILLER_ASAP7_75t_R + PLACED ( 10260 4590 ) FS ;
    - tap_14 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4860 ) N ;
    - drive_14_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 4860 ) N ;
    - drive_14_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 4860 ) N ;
    - drive_14_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 4860 ) N ;
    - drive_14_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 4860 ) N ;
    - drive_14_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 4860 ) N ;
    - logic_14_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 4860 ) N ;
    - logic_14_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 4860 ) N ;
    - logic_14_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 4860 ) N ;
    - fill_14 FILLER_ASAP7_75t_R + PLACED ( 10260 4860 ) N ;
    - tap_15 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5130 ) FS ;
    - drive_15_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 5130 ) FS ;
    - drive_15_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 5130 ) FS ;
    - drive_15_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 5130 ) FS ;
    - drive_15_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 5130 ) FS ;
    - drive_15_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 5130 ) FS ;
    - logic_15_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 5130 ) FS ;
    - logic_15_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 5130 ) FS ;
    - logic_15_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 5130 ) FS ;
    - fill_15 FILLER_ASAP7_75t_R + PLACED ( 10260 5130 ) FS ;
    - tap_16 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5400 ) N ;
    - drive_16_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 5400 ) N ;
    - drive_16_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 5400 ) N ;
    - drive_16_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 5400 ) N ;
    - drive_16_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 5400 ) N ;
    - drive_16_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 5400 ) N ;
    - logic_16_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 5400 ) N ;
    - logic_16_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 5400 ) N ;
    - logic_16_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 5400 ) N ;
    - fill_16 FILLER_ASAP7_75t_R + PLACED ( 10260 5400 ) N ;
    - tap_17 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5670 ) FS ;
    - drive_17_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 5670 ) FS ;
    - drive_17_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 5670 ) FS ;
    - drive_17_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 5670 ) FS ;
    - drive_17_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 5670 ) FS ;
    - drive_17_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 5670 ) FS ;
    - logic_17_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 5670 ) FS ;
    - logic_17_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 5670 ) FS ;
    - logic_17_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 5670 ) FS ;
    - fill_17 FILLER_ASAP7_75t_R + PLACED ( 10260 5670 ) FS ;
    - tap_18 TAPCELL_ASAP7_75t_L + PLACED ( 1080 5940 ) N ;
    - drive_18_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 5940 ) N ;
    - drive_18_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 5940 ) N ;
    - drive_18_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 5940 ) N ;
    - drive_18_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 5940 ) N ;
    - drive_18_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 5940 ) N ;
    - logic_18_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 5940 ) N ;
    - logic_18_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 5940 ) N ;
    - logic_18_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 5940 ) N ;
    - fill_18 FILLER_ASAP7_75t_R + PLACED ( 10260 5940 ) N ;
    - tap_19 TAPCELL_ASAP7_75t_L + PLACED ( 1080 6210 ) FS ;
    - drive_19_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 6210 ) FS ;
    - drive_19_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 6210 ) FS ;
    - drive_19_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 6210 ) FS ;
    - drive_19_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 6210 ) FS ;
    - drive_19_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 6210 ) FS ;
    - logic_19_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 6210 ) FS ;
    - logic_19_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 6210 ) FS ;
    - logic_19_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 6210 ) FS ;
    - fill_19 FILLER_ASAP7_75t_R + PLACED ( 10260 6210 ) FS ;
    - tap_20 TAPCELL_ASAP7_75t_L + PLACED ( 1080 6480 ) N ;
    - drive_20_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 6480 ) N ;
    - drive_20_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 6480 ) N ;
    - drive_20_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 6480 ) N ;
    - drive_20_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 6480 ) N ;
    - drive_20_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 6480 ) N ;
    - logic_20_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 6480 ) N ;
    - logic_20_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 6480 ) N ;
    - logic_20_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 6480 ) N ;
    - fill_20 FILLER_ASAP7_75t_R + PLACED ( 10260 6480 ) N ;
    - tap_21 TAPCELL_ASAP7_75t_L + PLACED ( 1080 6750 ) FS ;
    - drive_21_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 6750 ) FS ;
    - drive_21_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 6750 ) FS ;
    - drive_21_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 6750 ) FS ;
    - drive_21_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 6750 ) FS ;
    - drive_21_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 6750 ) FS ;
    - logic_21_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 6750 ) FS ;
    - logic_21_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 6750 ) FS ;
    - logic_21_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 6750 ) FS ;
    - fill_21 FILLER_ASAP7_75t_R + PLACED ( 10260 6750 ) FS ;
    - tap_22 TAPCELL_ASAP7_75t_L + PLACED ( 1080 7020 ) N ;
    - drive_22_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 7020 ) N ;
    - drive_22_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 7020 ) N ;
    - drive_22_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 7020 ) N ;
    - drive_22_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 7020 ) N ;
    - drive_22_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 7020 ) N ;
    - logic_22_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 7020 ) N ;
    - logic_22_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 7020 ) N ;
    - logic_22_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 7020 ) N ;
    - fill_22 FILLER_ASAP7_75t_R + PLACED ( 10260 7020 ) N ;
    - tap_23 TAPCELL_ASAP7_75t_L + PLACED ( 1080 7290 ) FS ;
    - drive_23_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 7290 ) FS ;
    - drive_23_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 7290 ) FS ;
    - drive_23_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 7290 ) FS ;
    - drive_23_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 7290 ) FS ;
    - drive_23_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 7290 ) FS ;
    - logic_23_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 7290 ) FS ;
    - logic_23_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 7290 ) FS ;
    - logic_23_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 7290 ) FS ;
    - fill_23 FILLER_ASAP7_75t_R + PLACED ( 10260 7290 ) FS ;
    - tap_24 TAPCELL_ASAP7_75t_L + PLACED ( 1080 7560 ) N ;
    - drive_24_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 7560 ) N ;
    - drive_24_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 7560 ) N ;
    - drive_24_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 7560 ) N ;
    - drive_24_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 7560 ) N ;
    - drive_24_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 7560 ) N ;
    - logic_24_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 7560 ) N ;
    - logic_24_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 7560 ) N ;
    - logic_24_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 7560 ) N ;
    - fill_24 FILLER_ASAP7_75t_R + PLACED ( 10260 7560 ) N ;
    - tap_25 TAPCELL_ASAP7_75t_L + PLACED ( 1080 7830 ) FS ;
    - drive_25_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 7830 ) FS ;
    - drive_25_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 7830 ) FS ;
    - drive_25_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 7830 ) FS ;
    - drive_25_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 7830 ) FS ;
    - drive_25_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 7830 ) FS ;
    - logic_25_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 7830 ) FS ;
    - logic_25_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 7830 ) FS ;
    - logic_25_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 7830 ) FS ;
    - fill_25 FILLER_ASAP7_75t_R + PLACED ( 10260 7830 ) FS ;
    - tap_26 TAPCELL_ASAP7_75t_L + PLACED ( 1080 8100 ) N ;
    - drive_26_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 8100 ) N ;
    - drive_26_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 8100 ) N ;
    - drive_26_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 8100 ) N ;
    - drive_26_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 8100 ) N ;
    - drive_26_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 8100 ) N ;
    - logic_26_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 8100 ) N ;
    - logic_26_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 8100 ) N ;
    - logic_26_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 8100 ) N ;
    - fill_26 FILLER_ASAP7_75t_R + PLACED ( 10260 8100 ) N ;
    - tap_27 TAPCELL_ASAP7_75t_L + PLACED ( 1080 8370 ) FS ;
    - drive_27_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 8370 ) FS ;
    - drive_27_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 8370 ) FS ;
    - drive_27_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 8370 ) FS ;
    - drive_27_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 8370 ) FS ;
    - drive_27_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 8370 ) FS ;
    - logic_27_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 8370 ) FS ;
    - logic_27_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 8370 ) FS ;
    - logic_27_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 8370 ) FS ;
    - fill_27 FILLER_ASAP7_75t_R + PLACED ( 10260 8370 ) FS ;
    - tap_28 TAPCELL_ASAP7_75t_L + PLACED ( 1080 8640 ) N ;
    - drive_28_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 8640 ) N ;
    - drive_28_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 8640 ) N ;
    - drive_28_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 8640 ) N ;
    - drive_28_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 8640 ) N ;
    - drive_28_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 8640 ) N ;
    - logic_28_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 8640 ) N ;
    - logic_28_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 8640 ) N ;
    - logic_28_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 8640 ) N ;
    - fill_28 FILLER_ASAP7_75t_R + PLACED ( 10260 8640 ) N ;
    - tap_29 TAPCELL_ASAP7_75t_L + PLACED ( 1080 8910 ) FS ;
    - drive_29_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 8910 ) FS ;
    - drive_29_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 8910 ) FS ;
    - drive_29_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 8910 ) FS ;
    - drive_29_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 8910 ) FS ;
    - drive_29_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 8910 ) FS ;
    - logic_29_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 8910 ) FS ;
    - logic_29_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 8910 ) FS ;
    - logic_29_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 8910 ) FS ;
    - fill_29 FILLER_ASAP7_75t_R + PLACED ( 10260 8910 ) FS ;
    - tap_30 TAPCELL_ASAP7_75t_L + PLACED ( 1080 9180 ) N ;
    - drive_30_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 9180 ) N ;
    - drive_30_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 9180 ) N ;
    - drive_30_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 9180 ) N ;
    - drive_30_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 9180 ) N ;
    - drive_30_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 9180 ) N ;
    - logic_30_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 9180 ) N ;
    - logic_30_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 9180 ) N ;
    - logic_30_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 9180 ) N ;
    - fill_30 FILLER_ASAP7_75t_R + PLACED ( 10260 9180 ) N ;
    - tap_31 TAPCELL_ASAP7_75t_L + PLACED ( 1080 9450 ) FS ;
    - drive_31_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 9450 ) FS ;
    - drive_31_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 9450 ) FS ;
    - drive_31_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 9450 ) FS ;
    - drive_31_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 9450 ) FS ;
    - drive_31_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 9450 ) FS ;
    - logic_31_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 9450 ) FS ;
    - logic_31_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 9450 ) FS ;
    - logic_31_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 9450 ) FS ;
    - fill_31 FILLER_ASAP7_75t_R + PLACED ( 10260 9450 ) FS ;
    - tap_32 TAPCELL_ASAP7_75t_L + PLACED ( 1080 9720 ) N ;
    - drive_32_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 9720 ) N ;
    - drive_32_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 9720 ) N ;
    - drive_32_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 9720 ) N ;
    - drive_32_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 9720 ) N ;
    - drive_32_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 9720 ) N ;
    - logic_32_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 9720 ) N ;
    - logic_32_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 9720 ) N ;
    - logic_32_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 9720 ) N ;
    - fill_32 FILLER_ASAP7_75t_R + PLACED ( 10260 9720 ) N ;
    - tap_33 TAPCELL_ASAP7_75t_L + PLACED ( 1080 9990 ) FS ;
    - drive_33_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 9990 ) FS ;
    - drive_33_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 9990 ) FS ;
    - drive_33_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 9990 ) FS ;
    - drive_33_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 9990 ) FS ;
    - drive_33_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 9990 ) FS ;
    - logic_33_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 9990 ) FS ;
    - logic_33_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 9990 ) FS ;
    - logic_33_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 9990 ) FS ;
    - fill_33 FILLER_ASAP7_75t_R + PLACED ( 10260 9990 ) FS ;
    - tap_34 TAPCELL_ASAP7_75t_L + PLACED ( 1080 10260 ) N ;
    - drive_34_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 10260 ) N ;
    - drive_34_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 10260 ) N ;
    - drive_34_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 10260 ) N ;
    - drive_34_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 10260 ) N ;
    - drive_34_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 10260 ) N ;
    - logic_34_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 10260 ) N ;
    - logic_34_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 10260 ) N ;
    - logic_34_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 10260 ) N ;
    - fill_34 FILLER_ASAP7_75t_R + PLACED ( 10260 10260 ) N ;
    - tap_35 TAPCELL_ASAP7_75t_L + PLACED ( 1080 10530 ) FS ;
    - drive_35_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 10530 ) FS ;
    - drive_35_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 10530 ) FS ;
    - drive_35_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 10530 ) FS ;
    - drive_35_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 10530 ) FS ;
    - drive_35_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 10530 ) FS ;
    - logic_35_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 10530 ) FS ;
    - logic_35_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 10530 ) FS ;
    - logic_35_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 10530 ) FS ;
    - fill_35 FILLER_ASAP7_75t_R + PLACED ( 10260 10530 ) FS ;
    - tap_36 TAPCELL_ASAP7_75t_L + PLACED ( 1080 10800 ) N ;
    - drive_36_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 10800 ) N ;
    - drive_36_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 10800 ) N ;
    - drive_36_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 10800 ) N ;
    - drive_36_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 10800 ) N ;
    - drive_36_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 10800 ) N ;
    - logic_36_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 10800 ) N ;
    - logic_36_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 10800 ) N ;
    - logic_36_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 10800 ) N ;
    - fill_36 FILLER_ASAP7_75t_R + PLACED ( 10260 10800 ) N ;
    - tap_37 TAPCELL_ASAP7_75t_L + PLACED ( 1080 11070 ) FS ;
    - drive_37_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 11070 ) FS ;
    - drive_37_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 11070 ) FS ;
    - drive_37_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 11070 ) FS ;
    - drive_37_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 11070 ) FS ;
    - drive_37_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 11070 ) FS ;
    - logic_37_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 11070 ) FS ;
    - logic_37_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 11070 ) FS ;
    - logic_37_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 11070 ) FS ;
    - fill_37 FILLER_ASAP7_75t_R + PLACED ( 10260 11070 ) FS ;
    - tap_38 TAPCELL_ASAP7_75t_L + PLACED ( 1080 11340 ) N ;
    - drive_38_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 11340 ) N ;
    - drive_38_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 11340 ) N ;
    - drive_38_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 11340 ) N ;
    - drive_38_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 11340 ) N ;
    - drive_38_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 11340 ) N ;
    - logic_38_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 11340 ) N ;
    - logic_38_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 11340 ) N ;
    - logic_38_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 11340 ) N ;
    - fill_38 FILLER_ASAP7_75t_R + PLACED ( 10260 11340 ) N ;
    - tap_39 TAPCELL_ASAP7_75t_L + PLACED ( 1080 11610 ) FS ;
    - drive_39_0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 11610 ) FS ;
    - drive_39_1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 11610 ) FS ;
    - drive_39_2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 11610 ) FS ;
    - drive_39_3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 11610 ) FS ;
    - drive_39_4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 11610 ) FS ;
    - logic_39_0 NAND2x1_ASAP7_75t_R + PLACED ( 9288 11610 ) FS ;
    - logic_39_1 NAND2x1_ASAP7_75t_R + PLACED ( 9612 11610 ) FS ;
    - logic_39_2 NAND2x1_ASAP7_75t_R + PLACED ( 9936 11610 ) FS ;
    - fill_39 FILLER_ASAP7_75t_R + PLACED ( 10260 11610 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M2 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M3 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M4 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M5 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M6 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M7 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M8 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - LAYER M9 RECT ( 12420 8640 ) ( 18360 12960 ) ;
    - PLACEMENT RECT ( 12420 8640 ) ( 18360 12960 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
