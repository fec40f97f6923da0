VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN choshi_grc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141345 94230 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 49950 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 50220 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 50490 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 51570 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 52380 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 52650 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 52920 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 53190 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 53730 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2160 54270 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2160 54540 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2160 54810 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2160 55080 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 55350 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2160 55620 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 55890 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 56430 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 56700 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 56970 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2160 57240 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 57510 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2160 57780 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2160 58050 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2160 58320 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2160 58590 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2160 58860 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2160 59130 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2160 59400 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2160 59670 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2160 59940 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2160 60210 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2160 60480 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2160 60750 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2160 61020 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2160 61290 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2160 61560 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2160 61830 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2160 62100 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2160 62370 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2160 62640 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2160 62910 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2160 63180 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2160 63450 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2160 63720 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2160 63990 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2160 64260 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2160 64530 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2160 64800 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2160 65070 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2160 65340 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2160 65610 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2160 65880 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2160 66150 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2160 66420 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2160 66690 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2160 66960 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2160 67230 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2160 67500 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2160 67770 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2160 68040 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2160 68310 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2160 68580 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2160 68850 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2160 69120 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2160 69390 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2160 69660 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2160 69930 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2160 70200 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2160 70470 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2160 70740 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2160 71010 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2160 71280 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2160 71550 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2160 71820 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2160 72090 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2160 72360 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2160 72630 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2160 72900 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2160 73170 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2160 73440 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2160 73710 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2160 73980 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2160 74250 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2160 74520 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2160 74790 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 2160 75060 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 2160 75330 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2160 75600 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 2160 75870 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 2160 76140 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 2160 76410 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 2160 76680 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 2160 76950 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 2160 77220 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2160 77760 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 2160 78030 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 2160 78300 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 2160 78570 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 2160 78840 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 2160 79110 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 2160 79380 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 2160 79650 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 79920 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 2160 80190 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 2160 80460 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 2160 80730 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 2160 81000 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 2160 81270 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 2160 81540 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 2160 81810 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2160 82080 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 2160 82350 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2160 82620 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 2160 82890 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 2160 83160 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 2160 83430 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 2160 83700 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 2160 83970 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2160 84240 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 2160 84510 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 2160 84780 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 2160 85050 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 2160 85320 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2160 85590 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2160 85860 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 2160 86130 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 86400 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 2160 86670 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 2160 86940 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 2160 87210 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 2160 87480 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 2160 87750 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 2160 88020 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 2160 88290 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2160 88560 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 2160 88830 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 2160 89100 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 2160 89370 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 2160 89640 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2160 89910 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 2160 90180 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 2160 90450 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 2160 90720 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 2160 90990 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 2160 91260 N DO 2537 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 2160 91530 FS DO 2537 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 2160 91800 N DO 2537 BY 1 STEP 54 0 ;
TRACKS X 0 DO 981 STEP 144 LAYER M1 ;
TRACKS X 0 DO 981 STEP 144 LAYER M2 ;
TRACKS X 0 DO 981 STEP 144 LAYER M3 ;
TRACKS X 0 DO 981 STEP 144 LAYER M4 ;
TRACKS X 0 DO 981 STEP 144 LAYER M5 ;
TRACKS X 0 DO 981 STEP 144 LAYER M6 ;
TRACKS X 0 DO 981 STEP 144 LAYER M7 ;
COMPONENTS 74 ;
    - u_macro_0 fakeregfile_128x64 + FIXED ( 6000 10000 ) FN ;
    - u_macro_1 fakeregfile_128x64 + FIXED ( 16360 10000 ) N ;
    - u_macro_2 fakeregfile_128x64 + FIXED ( 25044 10000 ) FN ;
    - u_macro_3 fakeregfile_128x64 + FIXED ( 35404 10000 ) N ;
    - u_macro_4 fakeregfile_128x64 + FIXED ( 49088 10000 ) FN ;
    - u_macro_5 fakeregfile_128x64 + FIXED ( 59448 10000 ) N ;
    - u_macro_6 fakeregfile_128x64 + FIXED ( 68132 10000 ) FN ;
    - u_macro_7 fakeregfile_128x64 + FIXED ( 78492 10000 ) N ;
    - u_macro_8 fakeregfile_128x64 + FIXED ( 87176 10000 ) FN ;
    - u_macro_9 fakeregfile_128x64 + FIXED ( 97536 10000 ) N ;
    - u_macro_10 fakeregfile_128x64 + FIXED ( 6000 50000 ) FN ;
    - u_macro_11 fakeregfile_128x64 + FIXED ( 16360 50000 ) N ;
    - u_macro_12 fakeregfile_128x64 + FIXED ( 25044 50000 ) FN ;
    - u_macro_13 fakeregfile_128x64 + FIXED ( 35404 50000 ) N ;
    - u_macro_14 fakeregfile_128x64 + FIXED ( 44088 50000 ) FN ;
    - u_macro_15 fakeregfile_128x64 + FIXED ( 54448 50000 ) N ;
    - u_macro_16 fakeregfile_128x64 + FIXED ( 63132 50000 ) FN ;
    - u_macro_17 fakeregfile_128x64 + FIXED ( 73492 50000 ) N ;
    - u_macro_18 fakeregfile_128x64 + FIXED ( 82176 50000 ) FN ;
    - u_macro_19 fakeregfile_128x64 + FIXED ( 92536 50000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 6000 45000 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 6540 45000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 7512 45000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 7728 45000 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 7944 45000 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 8160 45000 ) N ;
    - u_chain_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 8376 45000 ) N ;
    - u_chain_0_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 9834 45000 ) N ;
    - u_chain_0_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 11292 45000 ) N ;
    - u_chain_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 12750 45000 ) N ;
    - u_chain_1_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 14208 45000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 15666 45000 ) N ;
    - u_chain_1_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 16044 45000 ) N ;
    - u_chain_2_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 17502 45000 ) N ;
    - u_chain_2_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 18960 45000 ) N ;
    - u_chain_2_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 20418 45000 ) N ;
    - u_chain_3_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 21876 45000 ) N ;
    - u_chain_3_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 23334 45000 ) N ;
    - u_chain_3_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24792 45000 ) N ;
    - u_chain_4_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 26250 45000 ) N ;
    - u_chain_4_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 27708 45000 ) N ;
    - u_chain_4_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 29166 45000 ) N ;
    - u_chain_5_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30624 45000 ) N ;
    - u_chain_5_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 32082 45000 ) N ;
    - u_chain_5_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 33540 45000 ) N ;
    - u_chain_6_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 34998 45000 ) N ;
    - u_chain_6_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 36456 45000 ) N ;
    - u_chain_6_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 37914 45000 ) N ;
    - u_chain_7_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 39372 45000 ) N ;
    - u_chain_7_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 40830 45000 ) N ;
    - u_chain_7_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 42288 45000 ) N ;
    - u_chain_8_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 43746 45000 ) N ;
    - u_chain_8_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 45204 45000 ) N ;
    - u_chain_8_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 46662 45000 ) N ;
    - u_chain_9_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 48120 45000 ) N ;
    - u_chain_9_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 49578 45000 ) N ;
    - u_chain_9_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 51036 45000 ) N ;
    - u_chain_10_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 52494 45000 ) N ;
    - u_chain_10_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 53952 45000 ) N ;
    - u_chain_10_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 55410 45000 ) N ;
    - u_chain_11_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 56868 45000 ) N ;
    - u_chain_11_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 58326 45000 ) N ;
    - u_chain_11_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 59784 45000 ) N ;
    - u_chain_12_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 61242 45000 ) N ;
    - u_chain_12_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 62700 45000 ) N ;
    - u_chain_12_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 64158 45000 ) N ;
    - u_chain_13_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 65616 45000 ) N ;
    - u_chain_13_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 67074 45000 ) N ;
    - u_chain_13_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 68532 45000 ) N ;
    - u_chain_14_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 69990 45000 ) N ;
    - u_chain_14_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 71448 45000 ) N ;
    - u_chain_14_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 72906 45000 ) N ;
    - u_chain_15_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 74364 45000 ) N ;
    - u_chain_15_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 75822 45000 ) N ;
END COMPONENTS
PINS 56 ;
    - lr_valid + NET lr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 20000 0 ) N ;
    - lr_ready + NET lr_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 21440 0 ) N ;
    - lr_idle + NET lr_idle + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 22880 0 ) N ;
    - lr_line_id[0] + NET lr_line_id[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 24320 0 ) N ;
    - lr_data[0] + NET lr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 25760 0 ) N ;
    - el_valid + NET el_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 27200 0 ) N ;
    - el_ready + NET el_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 28640 0 ) N ;
    - el_rec_valid[0] + NET el_rec_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 30080 0 ) N ;
    - dr_valid + NET dr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 20000 94230 ) N ;
    - dr_ready + NET dr_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 21440 94230 ) N ;
    - dr_data[0] + NET dr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 22880 94230 ) N ;
    - dr_group[0] + NET dr_group[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 24320 94230 ) N ;
    - lf_valid + NET lf_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 8000 ) N ;
    - vd_valid + NET vd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 9080 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 10160 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 11240 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 12320 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 13400 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 14480 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 15560 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 16640 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 17720 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 18800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 19880 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 20960 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 22040 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 23120 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 24200 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 25280 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 26360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 27440 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 28520 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 29600 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 30680 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 31760 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 32840 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 33920 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 35000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 36080 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 37160 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 38240 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 39320 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 40400 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 41480 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 42560 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 43640 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 44720 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 45800 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 46880 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 47960 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 49040 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 50120 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 51200 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -9 0 ) ( 9 18 ) + PLACED ( 0 52280 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -120 0 ) ( 120 94230 ) + FIXED ( 30000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( -120 0 ) ( 120 94230 ) + FIXED ( 60000 0 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 14360 10000 ) ( 16360 43600 ) ;
    - PLACEMENT RECT ( 33404 10000 ) ( 35404 43600 ) ;
    - PLACEMENT RECT ( 57448 10000 ) ( 59448 43600 ) ;
    - PLACEMENT RECT ( 76492 10000 ) ( 78492 43600 ) ;
    - PLACEMENT RECT ( 95536 10000 ) ( 97536 43600 ) ;
    - PLACEMENT RECT ( 14360 50000 ) ( 16360 83600 ) ;
    - PLACEMENT RECT ( 33404 50000 ) ( 35404 83600 ) ;
    - PLACEMENT RECT ( 52448 50000 ) ( 54448 83600 ) ;
    - PLACEMENT RECT ( 71492 50000 ) ( 73492 83600 ) ;
    - PLACEMENT RECT ( 90536 50000 ) ( 92536 83600 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 240 + SHAPE STRIPE ( 30000 0 ) ( 30000 94230 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 240 + SHAPE STRIPE ( 60000 0 ) ( 60000 94230 ) ;
END SPECIALNETS
NETS 69 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_tree ( clock_buffer Y ) ( clock_gate CLK ) ( u_chain_0_flop_0 CLK ) ( u_chain_0_flop_1 CLK ) ( u_chain_0_flop_2 CLK ) ( u_chain_1_flop_0 CLK ) ( u_chain_1_flop_1 CLK ) ( u_chain_1_flop_2 CLK ) ( u_chain_2_flop_0 CLK ) ( u_chain_2_flop_1 CLK ) ( u_chain_2_flop_2 CLK ) ( u_chain_3_flop_0 CLK ) ( u_chain_3_flop_1 CLK ) ( u_chain_3_flop_2 CLK ) ( u_chain_4_flop_0 CLK ) ( u_chain_4_flop_1 CLK ) ( u_chain_4_flop_2 CLK ) ( u_chain_5_flop_0 CLK ) ( u_chain_5_flop_1 CLK ) ( u_chain_5_flop_2 CLK ) ( u_chain_6_flop_0 CLK ) ( u_chain_6_flop_1 CLK ) ( u_chain_6_flop_2 CLK ) ( u_chain_7_flop_0 CLK ) ( u_chain_7_flop_1 CLK ) ( u_chain_7_flop_2 CLK ) + USE CLOCK ;
    - scan_en ( clock_gate SE ) ( u_chain_0_flop_0 SE ) ( u_chain_0_flop_1 SE ) ( u_chain_0_flop_2 SE ) ( u_chain_1_flop_0 SE ) ( u_chain_1_flop_1 SE ) ( u_chain_1_flop_2 SE ) ( u_chain_2_flop_0 SE ) ( u_chain_2_flop_1 SE ) ( u_chain_2_flop_2 SE ) ( u_chain_3_flop_0 SE ) ( u_chain_3_flop_1 SE ) ( u_chain_3_flop_2 SE ) ( u_chain_4_flop_0 SE ) ( u_chain_4_flop_1 SE ) ( u_chain_4_flop_2 SE ) ( u_chain_5_flop_0 SE ) ( u_chain_5_flop_1 SE ) ( u_chain_5_flop_2 SE ) ( u_chain_6_flop_0 SE ) ( u_chain_6_flop_1 SE ) ( u_chain_6_flop_2 SE ) ( u_chain_7_flop_0 SE ) ( u_chain_7_flop_1 SE ) ( u_chain_7_flop_2 SE ) ( u_chain_8_flop_0 SE ) ( u_chain_8_flop_1 SE ) ( u_chain_8_flop_2 SE ) ( u_chain_9_flop_0 SE ) ( u_chain_9_flop_1 SE ) ( u_chain_9_flop_2 SE ) ( u_chain_10_flop_0 SE ) ( u_chain_10_flop_1 SE ) ( u_chain_10_flop_2 SE ) ( u_chain_11_flop_0 SE ) ( u_chain_11_flop_1 SE ) ( u_chain_11_flop_2 SE ) ( u_chain_12_flop_0 SE ) ( u_chain_12_flop_1 SE ) ( u_chain_12_flop_2 SE ) ( u_chain_13_flop_0 SE ) ( u_chain_13_flop_1 SE ) ( u_chain_13_flop_2 SE ) ( u_chain_14_flop_0 SE ) ( u_chain_14_flop_1 SE ) ( u_chain_14_flop_2 SE ) ( u_chain_15_flop_0 SE ) ( u_chain_15_flop_1 SE ) ( PIN scan_en ) + USE SIGNAL ;
    - gated_clock ( clock_gate GCLK ) ( u_chain_8_flop_0 CLK ) ( u_chain_8_flop_1 CLK ) ( u_chain_8_flop_2 CLK ) ( u_chain_9_flop_0 CLK ) ( u_chain_9_flop_1 CLK ) ( u_chain_9_flop_2 CLK ) ( u_chain_10_flop_0 CLK ) ( u_chain_10_flop_1 CLK ) ( u_chain_10_flop_2 CLK ) ( u_chain_11_flop_0 CLK ) ( u_chain_11_flop_1 CLK ) ( u_chain_11_flop_2 CLK ) ( u_chain_12_flop_0 CLK ) ( u_chain_12_flop_1 CLK ) ( u_chain_12_flop_2 CLK ) ( u_chain_13_flop_0 CLK ) ( u_chain_13_flop_1 CLK ) ( u_chain_13_flop_2 CLK ) ( u_chain_14_flop_0 CLK ) ( u_chain_14_flop_1 CLK ) ( u_chain_14_flop_2 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_chain_15_flop_0 CLK ) ( u_chain_15_flop_1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_0_flop_0 SI ) + USE SIGNAL ;
    - u_chain_0_flop_0_qn ( u_chain_0_flop_0 QN ) ( u_chain_0_flop_1 SI ) + USE SIGNAL ;
    - u_chain_0_flop_1_qn ( u_chain_0_flop_1 QN ) ( u_chain_0_flop_2 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain_0_flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_1_flop_0 SI ) + USE SIGNAL ;
    - u_chain_1_flop_0_qn ( u_chain_1_flop_0 QN ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_buffered ( scan_buffer Y ) ( u_chain_1_flop_1 SI ) + USE SIGNAL ;
    - u_chain_1_flop_1_qn ( u_chain_1_flop_1 QN ) ( u_chain_1_flop_2 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_chain_1_flop_2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain_2_flop_0 SI ) + USE SIGNAL ;
    - u_chain_2_flop_0_qn ( u_chain_2_flop_0 QN ) ( u_chain_2_flop_1 SI ) + USE SIGNAL ;
    - u_chain_2_flop_1_qn ( u_chain_2_flop_1 QN ) ( u_chain_2_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_chain_2_flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain_3_flop_0 SI ) + USE SIGNAL ;
    - u_chain_3_flop_0_qn ( u_chain_3_flop_0 QN ) ( u_chain_3_flop_1 SI ) + USE SIGNAL ;
    - u_chain_3_flop_1_qn ( u_chain_3_flop_1 QN ) ( u_chain_3_flop_2 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_chain_3_flop_2 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain_4_flop_0 SI ) + USE SIGNAL ;
    - u_chain_4_flop_0_qn ( u_chain_4_flop_0 QN ) ( u_chain_4_flop_1 SI ) + USE SIGNAL ;
    - u_chain_4_flop_1_qn ( u_chain_4_flop_1 QN ) ( u_chain_4_flop_2 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_chain_4_flop_2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain_5_flop_0 SI ) + USE SIGNAL ;
    - u_chain_5_flop_0_qn ( u_chain_5_flop_0 QN ) ( u_chain_5_flop_1 SI ) + USE SIGNAL ;
    - u_chain_5_flop_1_qn ( u_chain_5_flop_1 QN ) ( u_chain_5_flop_2 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_chain_5_flop_2 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain_6_flop_0 SI ) + USE SIGNAL ;
    - u_chain_6_flop_0_qn ( u_chain_6_flop_0 QN ) ( u_chain_6_flop_1 SI ) + USE SIGNAL ;
    - u_chain_6_flop_1_qn ( u_chain_6_flop_1 QN ) ( u_chain_6_flop_2 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_chain_6_flop_2 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain_7_flop_0 SI ) + USE SIGNAL ;
    - u_chain_7_flop_0_qn ( u_chain_7_flop_0 QN ) ( u_chain_7_flop_1 SI ) + USE SIGNAL ;
    - u_chain_7_flop_1_qn ( u_chain_7_flop_1 QN ) ( u_chain_7_flop_2 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_chain_7_flop_2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain_8_flop_0 SI ) + USE SIGNAL ;
    - u_chain_8_flop_0_qn ( u_chain_8_flop_0 QN ) ( u_chain_8_flop_1 SI ) + USE SIGNAL ;
    - u_chain_8_flop_1_qn ( u_chain_8_flop_1 QN ) ( u_chain_8_flop_2 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_chain_8_flop_2 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_chain_9_flop_0 SI ) + USE SIGNAL ;
    - u_chain_9_flop_0_qn ( u_chain_9_flop_0 QN ) ( u_chain_9_flop_1 SI ) + USE SIGNAL ;
    - u_chain_9_flop_1_qn ( u_chain_9_flop_1 QN ) ( u_chain_9_flop_2 SI ) + USE SIGNAL ;
    - scan_out[9] ( u_chain_9_flop_2 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_chain_10_flop_0 SI ) + USE SIGNAL ;
    - u_chain_10_flop_0_qn ( u_chain_10_flop_0 QN ) ( u_chain_10_flop_1 SI ) + USE SIGNAL ;
    - u_chain_10_flop_1_qn ( u_chain_10_flop_1 QN ) ( u_chain_10_flop_2 SI ) + USE SIGNAL ;
    - scan_out[10] ( u_chain_10_flop_2 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_chain_11_flop_0 SI ) + USE SIGNAL ;
    - u_chain_11_flop_0_qn ( u_chain_11_flop_0 QN ) ( u_chain_11_flop_1 SI ) + USE SIGNAL ;
    - u_chain_11_flop_1_qn ( u_chain_11_flop_1 QN ) ( u_chain_11_flop_2 SI ) + USE SIGNAL ;
    - scan_out[11] ( u_chain_11_flop_2 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_chain_12_flop_0 SI ) + USE SIGNAL ;
    - u_chain_12_flop_0_qn ( u_chain_12_flop_0 QN ) ( u_chain_12_flop_1 SI ) + USE SIGNAL ;
    - u_chain_12_flop_1_qn ( u_chain_12_flop_1 QN ) ( u_chain_12_flop_2 SI ) + USE SIGNAL ;
    - scan_out[12] ( u_chain_12_flop_2 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_chain_13_flop_0 SI ) + USE SIGNAL ;
    - u_chain_13_flop_0_qn ( u_chain_13_flop_0 QN ) ( u_chain_13_flop_1 SI ) + USE SIGNAL ;
    - u_chain_13_flop_1_qn ( u_chain_13_flop_1 QN ) ( u_chain_13_flop_2 SI ) + USE SIGNAL ;
    - scan_out[13] ( u_chain_13_flop_2 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_chain_14_flop_0 SI ) + USE SIGNAL ;
    - u_chain_14_flop_0_qn ( u_chain_14_flop_0 QN ) ( u_chain_14_flop_1 SI ) + USE SIGNAL ;
    - u_chain_14_flop_1_qn ( u_chain_14_flop_1 QN ) ( u_chain_14_flop_2 SI ) + USE SIGNAL ;
    - scan_out[14] ( u_chain_14_flop_2 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_chain_15_flop_0 SI ) + USE SIGNAL ;
    - u_chain_15_flop_0_qn ( u_chain_15_flop_0 QN ) ( u_chain_15_flop_1 SI ) + USE SIGNAL ;
    - scan_out[15] ( u_chain_15_flop_1 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
