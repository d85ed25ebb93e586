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
COMPONENTS 192 ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - chain_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - chain_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - chain_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1080 ) N ;
    - chain_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - chain_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1080 ) N ;
    - chain_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - chain_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 13230 1080 ) N ;
    - chain_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - chain_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 15930 1080 ) N ;
    - chain_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
    - chain_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 18630 1080 ) N ;
    - chain_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 19980 1080 ) N ;
    - chain_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 21330 1080 ) N ;
    - load_0 BUFx24_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - load_1 BUFx24_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - load_2 BUFx24_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - load_3 BUFx24_ASAP7_75t_R + PLACED ( 5940 1350 ) N ;
    - load_4 BUFx24_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - load_5 BUFx24_ASAP7_75t_R + PLACED ( 9180 1350 ) N ;
    - load_6 BUFx24_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - load_7 BUFx24_ASAP7_75t_R + PLACED ( 12420 1350 ) N ;
    - load_8 BUFx24_ASAP7_75t_R + PLACED ( 14040 1350 ) N ;
    - load_9 BUFx24_ASAP7_75t_R + PLACED ( 15660 1350 ) N ;
    - load_10 BUFx24_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - load_11 BUFx24_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - load_12 BUFx24_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - load_13 BUFx24_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
    - load_14 BUFx24_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - load_15 BUFx24_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
    - load_16 BUFx24_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - load_17 BUFx24_ASAP7_75t_R + PLACED ( 12420 1620 ) N ;
    - load_18 BUFx24_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - load_19 BUFx24_ASAP7_75t_R + PLACED ( 15660 1620 ) N ;
    - load_20 BUFx24_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - load_21 BUFx24_ASAP7_75t_R + PLACED ( 2700 1890 ) N ;
    - load_22 BUFx24_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - load_23 BUFx24_ASAP7_75t_R + PLACED ( 5940 1890 ) N ;
    - load_24 BUFx24_ASAP7_75t_R + PLACED ( 7560 1890 ) N ;
    - load_25 BUFx24_ASAP7_75t_R + PLACED ( 9180 1890 ) N ;
    - load_26 BUFx24_ASAP7_75t_R + PLACED ( 10800 1890 ) N ;
    - load_27 BUFx24_ASAP7_75t_R + PLACED ( 12420 1890 ) N ;
    - load_28 BUFx24_ASAP7_75t_R + PLACED ( 14040 1890 ) N ;
    - load_29 BUFx24_ASAP7_75t_R + PLACED ( 15660 1890 ) N ;
    - load_30 BUFx24_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - load_31 BUFx24_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - load_32 BUFx24_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - load_33 BUFx24_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - load_34 BUFx24_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - load_35 BUFx24_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - load_36 BUFx24_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - load_37 BUFx24_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - load_38 BUFx24_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - load_39 BUFx24_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - load_40 BUFx24_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - load_41 BUFx24_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - load_42 BUFx24_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - load_43 BUFx24_ASAP7_75t_R + PLACED ( 5940 2430 ) N ;
    - load_44 BUFx24_ASAP7_75t_R + PLACED ( 7560 2430 ) N ;
    - load_45 BUFx24_ASAP7_75t_R + PLACED ( 9180 2430 ) N ;
    - load_46 BUFx24_ASAP7_75t_R + PLACED ( 10800 2430 ) N ;
    - load_47 BUFx24_ASAP7_75t_R + PLACED ( 12420 2430 ) N ;
    - load_48 BUFx24_ASAP7_75t_R + PLACED ( 14040 2430 ) N ;
    - load_49 BUFx24_ASAP7_75t_R + PLACED ( 15660 2430 ) N ;
    - load_50 BUFx24_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - load_51 BUFx24_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - load_52 BUFx24_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - load_53 BUFx24_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - load_54 BUFx24_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - load_55 BUFx24_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
    - load_56 BUFx24_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - load_57 BUFx24_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
    - load_58 BUFx24_ASAP7_75t_R + PLACED ( 14040 2700 ) N ;
    - load_59 BUFx24_ASAP7_75t_R + PLACED ( 15660 2700 ) N ;
    - load_60 BUFx24_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - load_61 BUFx24_ASAP7_75t_R + PLACED ( 2700 2970 ) N ;
    - load_62 BUFx24_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - load_63 BUFx24_ASAP7_75t_R + PLACED ( 5940 2970 ) N ;
    - load_64 BUFx24_ASAP7_75t_R + PLACED ( 7560 2970 ) N ;
    - load_65 BUFx24_ASAP7_75t_R + PLACED ( 9180 2970 ) N ;
    - load_66 BUFx24_ASAP7_75t_R + PLACED ( 10800 2970 ) N ;
    - load_67 BUFx24_ASAP7_75t_R + PLACED ( 12420 2970 ) N ;
    - load_68 BUFx24_ASAP7_75t_R + PLACED ( 14040 2970 ) N ;
    - load_69 BUFx24_ASAP7_75t_R + PLACED ( 15660 2970 ) N ;
    - load_70 BUFx24_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - load_71 BUFx24_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - load_72 BUFx24_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - load_73 BUFx24_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
    - load_74 BUFx24_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
    - load_75 BUFx24_ASAP7_75t_R + PLACED ( 9180 3240 ) N ;
    - load_76 BUFx24_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - load_77 BUFx24_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - load_78 BUFx24_ASAP7_75t_R + PLACED ( 14040 3240 ) N ;
    - load_79 BUFx24_ASAP7_75t_R + PLACED ( 15660 3240 ) N ;
    - load_80 BUFx24_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - load_81 BUFx24_ASAP7_75t_R + PLACED ( 2700 3510 ) N ;
    - load_82 BUFx24_ASAP7_75t_R + PLACED ( 4320 3510 ) N ;
    - load_83 BUFx24_ASAP7_75t_R + PLACED ( 5940 3510 ) N ;
    - load_84 BUFx24_ASAP7_75t_R + PLACED ( 7560 3510 ) N ;
    - load_85 BUFx24_ASAP7_75t_R + PLACED ( 9180 3510 ) N ;
    - load_86 BUFx24_ASAP7_75t_R + PLACED ( 10800 3510 ) N ;
    - load_87 BUFx24_ASAP7_75t_R + PLACED ( 12420 3510 ) N ;
    - load_88 BUFx24_ASAP7_75t_R + PLACED ( 14040 3510 ) N ;
    - load_89 BUFx24_ASAP7_75t_R + PLACED ( 15660 3510 ) N ;
    - load_90 BUFx24_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - load_91 BUFx24_ASAP7_75t_R + PLACED ( 2700 3780 ) N ;
    - load_92 BUFx24_ASAP7_75t_R + PLACED ( 4320 3780 ) N ;
    - load_93 BUFx24_ASAP7_75t_R + PLACED ( 5940 3780 ) N ;
    - load_94 BUFx24_ASAP7_75t_R + PLACED ( 7560 3780 ) N ;
    - load_95 BUFx24_ASAP7_75t_R + PLACED ( 9180 3780 ) N ;
    - load_96 BUFx24_ASAP7_75t_R + PLACED ( 10800 3780 ) N ;
    - load_97 BUFx24_ASAP7_75t_R + PLACED ( 12420 3780 ) N ;
    - load_98 BUFx24_ASAP7_75t_R + PLACED ( 14040 3780 ) N ;
    - load_99 BUFx24_ASAP7_75t_R + PLACED ( 15660 3780 ) N ;
    - load_100 BUFx24_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
    - load_101 BUFx24_ASAP7_75t_R + PLACED ( 2700 4050 ) N ;
    - load_102 BUFx24_ASAP7_75t_R + PLACED ( 4320 4050 ) N ;
    - load_103 BUFx24_ASAP7_75t_R + PLACED ( 5940 4050 ) N ;
    - load_104 BUFx24_ASAP7_75t_R + PLACED ( 7560 4050 ) N ;
    - load_105 BUFx24_ASAP7_75t_R + PLACED ( 9180 4050 ) N ;
    - load_106 BUFx24_ASAP7_75t_R + PLACED ( 10800 4050 ) N ;
    - load_107 BUFx24_ASAP7_75t_R + PLACED ( 12420 4050 ) N ;
    - load_108 BUFx24_ASAP7_75t_R + PLACED ( 14040 4050 ) N ;
    - load_109 BUFx24_ASAP7_75t_R + PLACED ( 15660 4050 ) N ;
    - load_110 BUFx24_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - load_111 BUFx24_ASAP7_75t_R + PLACED ( 2700 4320 ) N ;
    - load_112 BUFx24_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - load_113 BUFx24_ASAP7_75t_R + PLACED ( 5940 4320 ) N ;
    - load_114 BUFx24_ASAP7_75t_R + PLACED ( 7560 4320 ) N ;
    - load_115 BUFx24_ASAP7_75t_R + PLACED ( 9180 4320 ) N ;
    - load_116 BUFx24_ASAP7_75t_R + PLACED ( 10800 4320 ) N ;
    - load_117 BUFx24_ASAP7_75t_R + PLACED ( 12420 4320 ) N ;
    - load_118 BUFx24_ASAP7_75t_R + PLACED ( 14040 4320 ) N ;
    - load_119 BUFx24_ASAP7_75t_R + PLACED ( 15660 4320 ) N ;
    - load_120 BUFx24_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
    - load_121 BUFx24_ASAP7_75t_R + PLACED ( 2700 4590 ) N ;
    - load_122 BUFx24_ASAP7_75t_R + PLACED ( 4320 4590 ) N ;
    - load_123 BUFx24_ASAP7_75t_R + PLACED ( 5940 4590 ) N ;
    - load_124 BUFx24_ASAP7_75t_R + PLACED ( 7560 4590 ) N ;
    - load_125 BUFx24_ASAP7_75t_R + PLACED ( 9180 4590 ) N ;
    - load_126 BUFx24_ASAP7_75t_R + PLACED ( 10800 4590 ) N ;
    - load_127 BUFx24_ASAP7_75t_R + PLACED ( 12420 4590 ) N ;
    - load_128 BUFx24_ASAP7_75t_R + PLACED ( 14040 4590 ) N ;
    - load_129 BUFx24_ASAP7_75t_R + PLACED ( 15660 4590 ) N ;
    - load_130 BUFx24_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - load_131 BUFx24_ASAP7_75t_R + PLACED ( 2700 4860 ) N ;
    - load_132 BUFx24_ASAP7_75t_R + PLACED ( 4320 4860 ) N ;
    - load_133 BUFx24_ASAP7_75t_R + PLACED ( 5940 4860 ) N ;
    - load_134 BUFx24_ASAP7_75t_R + PLACED ( 7560 4860 ) N ;
    - load_135 BUFx24_ASAP7_75t_R + PLACED ( 9180 4860 ) N ;
    - load_136 BUFx24_ASAP7_75t_R + PLACED ( 10800 4860 ) N ;
    - load_137 BUFx24_ASAP7_75t_R + PLACED ( 12420 4860 ) N ;
    - load_138 BUFx24_ASAP7_75t_R + PLACED ( 14040 4860 ) N ;
    - load_139 BUFx24_ASAP7_75t_R + PLACED ( 15660 4860 ) N ;
    - load_140 BUFx24_ASAP7_75t_R + PLACED ( 1080 5130 ) N ;
    - load_141 BUFx24_ASAP7_75t_R + PLACED ( 2700 5130 ) N ;
    - load_142 BUFx24_ASAP7_75t_R + PLACED ( 4320 5130 ) N ;
    - load_143 BUFx24_ASAP7_75t_R + PLACED ( 5940 5130 ) N ;
    - load_144 BUFx24_ASAP7_75t_R + PLACED ( 7560 5130 ) N ;
    - load_145 BUFx24_ASAP7_75t_R + PLACED ( 9180 5130 ) N ;
    - load_146 BUFx24_ASAP7_75t_R + PLACED ( 10800 5130 ) N ;
    - load_147 BUFx24_ASAP7_75t_R + PLACED ( 12420 5130 ) N ;
    - load_148 BUFx24_ASAP7_75t_R + PLACED ( 14040 5130 ) N ;
    - load_149 BUFx24_ASAP7_75t_R + PLACED ( 15660 5130 ) N ;
    - load_150 BUFx24_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - load_151 BUFx24_ASAP7_75t_R + PLACED ( 2700 5400 ) N ;
    - load_152 BUFx24_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - load_153 BUFx24_ASAP7_75t_R + PLACED ( 5940 5400 ) N ;
    - load_154 BUFx24_ASAP7_75t_R + PLACED ( 7560 5400 ) N ;
    - load_155 BUFx24_ASAP7_75t_R + PLACED ( 9180 5400 ) N ;
    - load_156 BUFx24_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - load_157 BUFx24_ASAP7_75t_R + PLACED ( 12420 5400 ) N ;
    - load_158 BUFx24_ASAP7_75t_R + PLACED ( 14040 5400 ) N ;
    - load_159 BUFx24_ASAP7_75t_R + PLACED ( 15660 5400 ) N ;
    - load_160 BUFx24_ASAP7_75t_R + PLACED ( 1080 5670 ) N ;
    - load_161 BUFx24_ASAP7_75t_R + PLACED ( 2700 5670 ) N ;
    - load_162 BUFx24_ASAP7_75t_R + PLACED ( 4320 5670 ) N ;
    - load_163 BUFx24_ASAP7_75t_R + PLACED ( 5940 5670 ) N ;
    - load_164 BUFx24_ASAP7_75t_R + PLACED ( 7560 5670 ) N ;
    - load_165 BUFx24_ASAP7_75t_R + PLACED ( 9180 5670 ) N ;
    - load_166 BUFx24_ASAP7_75t_R + PLACED ( 10800 5670 ) N ;
    - load_167 BUFx24_ASAP7_75t_R + PLACED ( 12420 5670 ) N ;
    - load_168 BUFx24_ASAP7_75t_R + PLACED ( 14040 5670 ) N ;
    - load_169 BUFx24_ASAP7_75t_R + PLACED ( 15660 5670 ) N ;
    - load_170 BUFx24_ASAP7_75t_R + PLACED ( 1080 5940 ) N ;
    - load_171 BUFx24_ASAP7_75t_R + PLACED ( 2700 5940 ) N ;
    - load_172 BUFx24_ASAP7_75t_R + PLACED ( 4320 5940 ) N ;
    - load_173 BUFx24_ASAP7_75t_R + PLACED ( 5940 5940 ) N ;
    - load_174 BUFx24_ASAP7_75t_R + PLACED ( 7560 5940 ) N ;
    - load_175 BUFx24_ASAP7_75t_R + PLACED ( 9180 5940 ) N ;
END COMPONENTS
PINS 38 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 6500 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 6500 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1380 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 1280 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1980 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 1680 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2580 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 2080 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3180 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 2480 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3780 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 2880 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4380 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 3280 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4980 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 3680 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5580 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 4080 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6180 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 4480 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6780 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 4880 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7380 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 5280 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7980 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 5680 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8580 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 6080 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 9180 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 6480 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 9780 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 6880 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10380 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 18318 7280 ) N ;
    - host_cmd_valid + NET host_cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7000 12918 ) N ;
    - phy_cmd_valid + NET phy_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 12918 ) N ;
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
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 3000 ) ( 17280 3000 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5000 ) ( 17280 5000 ) + USE GROUND ;
END SPECIALNETS
NETS 32 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_flop_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_flop_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_flop_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_flop_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_flop_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_flop_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_flop_7 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_flop_8 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_flop_9 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_flop_10 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_flop_11 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_flop_12 SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_flop_12 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_flop_13 SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_flop_13 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_flop_14 SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_flop_14 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_flop_15 SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_flop_15 QN ) + USE SIGNAL ;
END NETS
END DESIGN
