VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 614000 128000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 54270 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 54540 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 54810 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 55080 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 55620 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 55890 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 56430 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 56700 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 56970 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 57240 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 57510 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 57780 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 58050 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 58590 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 58860 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 59130 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59670 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 59940 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 60210 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 60480 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 60750 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 61020 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 61290 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 61560 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 61830 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 62100 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 62370 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 62640 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 62910 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 63180 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 63450 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 63720 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 63990 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 64260 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 64530 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 65070 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 65340 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 65610 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 65880 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 66150 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 66420 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 66690 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 66960 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 67230 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 67500 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 67770 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 68040 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 68310 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 68580 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 68850 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 69390 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 69660 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 69930 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 70200 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 70470 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 70740 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 71010 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 71280 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 71550 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 71820 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 72090 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 72360 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 72630 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 72900 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 73170 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73440 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 73710 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 73980 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 74250 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 74520 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 74790 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 75060 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 75330 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 75870 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 76140 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 76410 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 76680 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 76950 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 77220 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 77490 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 77760 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 78030 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 78300 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 78570 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 78840 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 79110 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 79380 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 79650 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 79920 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 0 80190 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 0 80460 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 0 80730 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 81000 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 0 81270 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 0 81540 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 0 81810 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 82080 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 0 82350 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 0 82620 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 0 82890 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 0 83160 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 0 83430 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 0 83700 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 0 83970 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 84240 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 84510 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 84780 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 85050 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 85320 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 85590 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 85860 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 86670 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 86940 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 87210 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 87480 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 87750 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 0 88020 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 0 88290 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 88560 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 0 88830 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 0 89100 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 0 89370 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 0 89640 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 0 89910 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 0 90180 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 0 90450 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 90720 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 0 90990 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 0 91260 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 0 91530 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 91800 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 0 92070 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 0 92340 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 0 92610 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 92880 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 0 93150 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 0 93420 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 0 93690 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 0 93960 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 0 94230 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 0 94500 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 0 94770 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 95040 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 0 95310 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 95580 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 95850 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 96120 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 0 96390 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 0 96660 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 0 96930 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 0 97470 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 0 97740 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 0 98010 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 0 98280 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 0 98550 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 0 98820 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 0 99090 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 99360 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 0 99630 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 0 99900 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 0 100170 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 0 100440 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 0 100710 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 0 100980 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 0 101250 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 0 101520 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 0 101790 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 0 102060 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 0 102330 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 0 102600 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 0 102870 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 0 103140 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 0 103410 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 0 103680 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 0 103950 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 0 104220 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 0 104490 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 0 104760 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 0 105030 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 0 105300 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 0 105570 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 0 105840 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 0 106110 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 0 106380 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 0 106650 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 0 106920 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 0 107190 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 0 107460 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 107730 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 0 108000 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 0 108270 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 0 108540 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 0 108810 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 0 109080 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 0 109350 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 0 109620 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 0 109890 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 0 110160 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 0 110430 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 0 110700 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 0 110970 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 0 111240 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 0 111510 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 0 111780 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 0 112050 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 0 112320 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 0 112590 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 0 112860 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 0 113130 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 0 113400 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 0 113670 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 0 113940 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 0 114210 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 0 114480 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 0 114750 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 0 115020 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 0 115290 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 0 115560 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 0 115830 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 0 116100 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 0 116370 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 0 116640 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 0 116910 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 0 117180 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 0 117450 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 0 117720 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 0 117990 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 0 118260 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 0 118530 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 0 118800 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 0 119070 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 0 119340 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 0 119610 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 0 119880 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 0 120150 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 0 120420 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 0 120690 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 0 120960 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 0 121230 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 0 121500 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 0 121770 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 0 122040 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 0 122310 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 0 122580 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 0 122850 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 0 123120 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 0 123390 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 0 123660 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 0 123930 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 0 124200 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 0 124470 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t 0 124740 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 0 125010 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 0 125280 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 0 125550 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 0 125820 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 0 126090 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t 0 126360 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t 0 126630 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t 0 126900 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t 0 127170 N DO 11370 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 0 127440 FS DO 11370 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t 0 127710 N DO 11370 BY 1 STEP 54 0 ;
REGIONS 5 ;
    - channel_u_part0_u_part1 ( 86000 8000 ) ( 94000 126000 ) + TYPE FENCE ;
    - channel_u_part1_u_part2 ( 178000 8000 ) ( 186000 126000 ) + TYPE FENCE ;
    - channel_u_part3_u_part4 ( 408000 8000 ) ( 416000 126000 ) + TYPE FENCE ;
    - channel_u_part4_u_part5 ( 500000 8000 ) ( 508000 126000 ) + TYPE FENCE ;
    - east_column ( 592000 0 ) ( 614000 128000 ) ;
END REGIONS
COMPONENTS 66 ;
    - u_part0 ecr_partition + PLACED ( 2000 8000 ) FN ;
    - u_part1 ecr_partition + PLACED ( 94000 8000 ) FN ;
    - u_part2 ecr_partition + PLACED ( 186000 8000 ) FN ;
    - u_part3 ecr_partition + PLACED ( 324000 8000 ) N ;
    - u_part4 ecr_partition + PLACED ( 416000 8000 ) N ;
    - u_part5 ecr_partition + PLACED ( 508000 8000 ) N ;
    - u_lockup_c0_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 60000 ) N ;
    - u_lockup_c0_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 60000 ) N ;
    - u_lockup_c0_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 60000 ) N ;
    - u_lockup_c0_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 60000 ) N ;
    - u_lockup_c0_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 60000 ) N ;
    - u_lockup_c1_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 60270 ) N ;
    - u_lockup_c1_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 60270 ) N ;
    - u_lockup_c1_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 60270 ) N ;
    - u_lockup_c1_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 60270 ) N ;
    - u_lockup_c1_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 60270 ) N ;
    - u_lockup_c2_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 60540 ) N ;
    - u_lockup_c2_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 60540 ) N ;
    - u_lockup_c2_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 60540 ) N ;
    - u_lockup_c2_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 60540 ) N ;
    - u_lockup_c2_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 60540 ) N ;
    - u_lockup_c3_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 60810 ) N ;
    - u_lockup_c3_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 60810 ) N ;
    - u_lockup_c3_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 60810 ) N ;
    - u_lockup_c3_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 60810 ) N ;
    - u_lockup_c3_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 60810 ) N ;
    - u_lockup_c4_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 61080 ) N ;
    - u_lockup_c4_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 61080 ) N ;
    - u_lockup_c4_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 61080 ) N ;
    - u_lockup_c4_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 61080 ) N ;
    - u_lockup_c4_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 61080 ) N ;
    - u_lockup_c5_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 61350 ) N ;
    - u_lockup_c5_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 61350 ) N ;
    - u_lockup_c5_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 61350 ) N ;
    - u_lockup_c5_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 61350 ) N ;
    - u_lockup_c5_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 61350 ) N ;
    - u_lockup_c6_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 61620 ) N ;
    - u_lockup_c6_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 61620 ) N ;
    - u_lockup_c6_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 61620 ) N ;
    - u_lockup_c6_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 61620 ) N ;
    - u_lockup_c6_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 61620 ) N ;
    - u_lockup_c7_p4 DLLx1_ASAP7_75t_R + PLACED ( 503604 61890 ) N ;
    - u_lockup_c7_p3 DLLx1_ASAP7_75t_R + PLACED ( 411588 61890 ) N ;
    - u_lockup_c7_p2 DLLx1_ASAP7_75t_R + PLACED ( 320976 61890 ) N ;
    - u_lockup_c7_p1 DLLx1_ASAP7_75t_R + PLACED ( 181602 61890 ) N ;
    - u_lockup_c7_p0 DLLx1_ASAP7_75t_R + PLACED ( 89586 61890 ) N ;
    - spare_spine00_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 283446 67770 ) N ;
    - spare_spine00_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 283608 67770 ) N ;
    - spare_spine00_tiehix1_0 TIEHIx1_ASAP7_75t_R + FIXED ( 283932 67770 ) N ;
    - spare_spine00_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 284094 67770 ) N ;
    - spare_spine00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 284256 67770 ) N ;
    - u_spare_lockup_c0 DLLx1_ASAP7_75t_R + PLACED ( 281502 68310 ) N ;
    - spare_spine01_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 308394 67770 ) N ;
    - spare_spine01_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 308556 67770 ) N ;
    - spare_spine01_tiehix1_0 TIEHIx1_ASAP7_75t_R + FIXED ( 308880 67770 ) N ;
    - spare_spine01_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 309042 67770 ) N ;
    - spare_spine01_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 309204 67770 ) N ;
    - u_spare_lockup_c1 DLLx1_ASAP7_75t_R + PLACED ( 306504 68310 ) N ;
    - spare_column00_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 601938 63990 ) N + REGION east_column ;
    - spare_column00_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 602100 63990 ) N + REGION east_column ;
    - spare_column00_tiehix1_0 TIEHIx1_ASAP7_75t_R + FIXED ( 602424 63990 ) N + REGION east_column ;
    - spare_column00_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 602586 63990 ) N + REGION east_column ;
    - spare_column00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 602748 63990 ) N + REGION east_column ;
    - u_spare_lockup_c2 DLLx1_ASAP7_75t_R + PLACED ( 599994 64530 ) N + REGION east_column ;
    - u_column_buf BUFx2_ASAP7_75t_R + PLACED ( 598014 70200 ) FS + REGION east_column ;
    - u_west_tie TIELOx1_ASAP7_75t_R + PLACED ( 540 50220 ) FS ;
END COMPONENTS
PINS 19 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 307000 24 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 20000 ) N ;
    - scan_in[0] + NET c0_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 40000 ) N ;
    - scan_out[0] + NET c0_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 60000 ) N ;
    - scan_in[1] + NET c1_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 41000 ) N ;
    - scan_out[1] + NET c1_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 61000 ) N ;
    - scan_in[2] + NET c2_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 42000 ) N ;
    - scan_out[2] + NET c2_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 62000 ) N ;
    - scan_in[3] + NET c3_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 43000 ) N ;
    - scan_out[3] + NET c3_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 63000 ) N ;
    - scan_in[4] + NET c4_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 44000 ) N ;
    - scan_out[4] + NET c4_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 64000 ) N ;
    - scan_in[5] + NET c5_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 45000 ) N ;
    - scan_out[5] + NET c5_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 65000 ) N ;
    - scan_in[6] + NET c6_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 46000 ) N ;
    - scan_out[6] + NET c6_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 66000 ) N ;
    - scan_in[7] + NET c7_l0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 47000 ) N ;
    - scan_out[7] + NET c7_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 67000 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 613976 30000 ) N ;
END PINS
NETS 107 ;
    - core_clk ( PIN core_clk ) ( u_part0 core_clk ) ( u_part1 core_clk ) ( u_part2 core_clk ) ( u_part3 core_clk ) ( u_part4 core_clk ) ( u_part5 core_clk ) ( u_lockup_c0_p4 CLK ) ( u_lockup_c0_p3 CLK ) ( u_lockup_c0_p2 CLK ) ( u_lockup_c0_p1 CLK ) ( u_lockup_c0_p0 CLK ) ( u_lockup_c1_p4 CLK ) ( u_lockup_c1_p3 CLK ) ( u_lockup_c1_p2 CLK ) ( u_lockup_c1_p1 CLK ) ( u_lockup_c1_p0 CLK ) ( u_lockup_c2_p4 CLK ) ( u_lockup_c2_p3 CLK ) ( u_lockup_c2_p2 CLK ) ( u_lockup_c2_p1 CLK ) ( u_lockup_c2_p0 CLK ) ( u_lockup_c3_p4 CLK ) ( u_lockup_c3_p3 CLK ) ( u_lockup_c3_p2 CLK ) ( u_lockup_c3_p1 CLK ) ( u_lockup_c3_p0 CLK ) ( u_lockup_c4_p4 CLK ) ( u_lockup_c4_p3 CLK ) ( u_lockup_c4_p2 CLK ) ( u_lockup_c4_p1 CLK ) ( u_lockup_c4_p0 CLK ) ( u_lockup_c5_p4 CLK ) ( u_lockup_c5_p3 CLK ) ( u_lockup_c5_p2 CLK ) ( u_lockup_c5_p1 CLK ) ( u_lockup_c5_p0 CLK ) ( u_lockup_c6_p4 CLK ) ( u_lockup_c6_p3 CLK ) ( u_lockup_c6_p2 CLK ) ( u_lockup_c6_p1 CLK ) ( u_lockup_c6_p0 CLK ) ( u_lockup_c7_p4 CLK ) ( u_lockup_c7_p3 CLK ) ( u_lockup_c7_p2 CLK ) ( u_lockup_c7_p1 CLK ) ( u_lockup_c7_p0 CLK ) ( spare_spine00_sdfhx1_0 CLK ) ( u_spare_lockup_c0 CLK ) ( spare_spine01_sdfhx1_0 CLK ) ( u_spare_lockup_c1 CLK ) ( spare_column00_sdfhx1_0 CLK ) ( u_spare_lockup_c2 CLK ) ;
    - c0_l0 ( PIN scan_in[0] ) ( spare_spine00_sdfhx1_0 SI ) ;
    - c0_s0 ( spare_spine00_sdfhx1_0 QN ) ( u_spare_lockup_c0 D ) ;
    - c0_s1 ( u_spare_lockup_c0 Q ) ( u_part5 scan_in[0] ) ;
    - c0_l1a ( u_part5 scan_out[0] ) ( u_lockup_c0_p4 D ) ;
    - c0_l1 ( u_lockup_c0_p4 Q ) ( u_part4 scan_in[0] ) ;
    - c0_l2a ( u_part4 scan_out[0] ) ( u_lockup_c0_p3 D ) ;
    - c0_l2 ( u_lockup_c0_p3 Q ) ( u_part3 scan_in[0] ) ;
    - c0_l3a ( u_part3 scan_out[0] ) ( u_lockup_c0_p2 D ) ;
    - c0_l3 ( u_lockup_c0_p2 Q ) ( u_part2 scan_in[0] ) ;
    - c0_l4a ( u_part2 scan_out[0] ) ( u_lockup_c0_p1 D ) ;
    - c0_l4 ( u_lockup_c0_p1 Q ) ( u_part1 scan_in[0] ) ;
    - c0_l5a ( u_part1 scan_out[0] ) ( u_lockup_c0_p0 D ) ;
    - c0_l5 ( u_lockup_c0_p0 Q ) ( u_part0 scan_in[0] ) ;
    - c0_end ( u_part0 scan_out[0] ) ( PIN scan_out[0] ) ;
    - c1_l0 ( PIN scan_in[1] ) ( spare_spine01_sdfhx1_0 SI ) ;
    - c1_s0 ( spare_spine01_sdfhx1_0 QN ) ( u_spare_lockup_c1 D ) ;
    - c1_s1 ( u_spare_lockup_c1 Q ) ( u_part5 scan_in[1] ) ;
    - c1_l1a ( u_part5 scan_out[1] ) ( u_lockup_c1_p4 D ) ;
    - c1_l1 ( u_lockup_c1_p4 Q ) ( u_part4 scan_in[1] ) ;
    - c1_l2a ( u_part4 scan_out[1] ) ( u_lockup_c1_p3 D ) ;
    - c1_l2 ( u_lockup_c1_p3 Q ) ( u_part3 scan_in[1] ) ;
    - c1_l3a ( u_part3 scan_out[1] ) ( u_lockup_c1_p2 D ) ;
    - c1_l3 ( u_lockup_c1_p2 Q ) ( u_part2 scan_in[1] ) ;
    - c1_l4a ( u_part2 scan_out[1] ) ( u_lockup_c1_p1 D ) ;
    - c1_l4 ( u_lockup_c1_p1 Q ) ( u_part1 scan_in[1] ) ;
    - c1_l5a ( u_part1 scan_out[1] ) ( u_lockup_c1_p0 D ) ;
    - c1_l5 ( u_lockup_c1_p0 Q ) ( u_part0 scan_in[1] ) ;
    - c1_end ( u_part0 scan_out[1] ) ( PIN scan_out[1] ) ;
    - c2_l0 ( PIN scan_in[2] ) ( spare_column00_sdfhx1_0 SI ) ;
    - c2_s0 ( spare_column00_sdfhx1_0 QN ) ( u_spare_lockup_c2 D ) ;
    - c2_s1 ( u_spare_lockup_c2 Q ) ( u_part5 scan_in[2] ) ;
    - c2_l1a ( u_part5 scan_out[2] ) ( u_lockup_c2_p4 D ) ;
    - c2_l1 ( u_lockup_c2_p4 Q ) ( u_part4 scan_in[2] ) ;
    - c2_l2a ( u_part4 scan_out[2] ) ( u_lockup_c2_p3 D ) ;
    - c2_l2 ( u_lockup_c2_p3 Q ) ( u_part3 scan_in[2] ) ;
    - c2_l3a ( u_part3 scan_out[2] ) ( u_lockup_c2_p2 D ) ;
    - c2_l3 ( u_lockup_c2_p2 Q ) ( u_part2 scan_in[2] ) ;
    - c2_l4a ( u_part2 scan_out[2] ) ( u_lockup_c2_p1 D ) ;
    - c2_l4 ( u_lockup_c2_p1 Q ) ( u_part1 scan_in[2] ) ;
    - c2_l5a ( u_part1 scan_out[2] ) ( u_lockup_c2_p0 D ) ;
    - c2_l5 ( u_lockup_c2_p0 Q ) ( u_part0 scan_in[2] ) ;
    - c2_end ( u_part0 scan_out[2] ) ( PIN scan_out[2] ) ;
    - c3_l0 ( PIN scan_in[3] ) ( u_part5 scan_in[3] ) ;
    - c3_l1a ( u_part5 scan_out[3] ) ( u_lockup_c3_p4 D ) ;
    - c3_l1 ( u_lockup_c3_p4 Q ) ( u_part4 scan_in[3] ) ;
    - c3_l2a ( u_part4 scan_out[3] ) ( u_lockup_c3_p3 D ) ;
    - c3_l2 ( u_lockup_c3_p3 Q ) ( u_part3 scan_in[3] ) ;
    - c3_l3a ( u_part3 scan_out[3] ) ( u_lockup_c3_p2 D ) ;
    - c3_l3 ( u_lockup_c3_p2 Q ) ( u_part2 scan_in[3] ) ;
    - c3_l4a ( u_part2 scan_out[3] ) ( u_lockup_c3_p1 D ) ;
    - c3_l4 ( u_lockup_c3_p1 Q ) ( u_part1 scan_in[3] ) ;
    - c3_l5a ( u_part1 scan_out[3] ) ( u_lockup_c3_p0 D ) ;
    - c3_l5 ( u_lockup_c3_p0 Q ) ( u_part0 scan_in[3] ) ;
    - c3_end ( u_part0 scan_out[3] ) ( PIN scan_out[3] ) ;
    - c4_l0 ( PIN scan_in[4] ) ( u_part5 scan_in[4] ) ;
    - c4_l1a ( u_part5 scan_out[4] ) ( u_lockup_c4_p4 D ) ;
    - c4_l1 ( u_lockup_c4_p4 Q ) ( u_part4 scan_in[4] ) ;
    - c4_l2a ( u_part4 scan_out[4] ) ( u_lockup_c4_p3 D ) ;
    - c4_l2 ( u_lockup_c4_p3 Q ) ( u_part3 scan_in[4] ) ;
    - c4_l3a ( u_part3 scan_out[4] ) ( u_lockup_c4_p2 D ) ;
    - c4_l3 ( u_lockup_c4_p2 Q ) ( u_part2 scan_in[4] ) ;
    - c4_l4a ( u_part2 scan_out[4] ) ( u_lockup_c4_p1 D ) ;
    - c4_l4 ( u_lockup_c4_p1 Q ) ( u_part1 scan_in[4] ) ;
    - c4_l5a ( u_part1 scan_out[4] ) ( u_lockup_c4_p0 D ) ;
    - c4_l5 ( u_lockup_c4_p0 Q ) ( u_part0 scan_in[4] ) ;
    - c4_end ( u_part0 scan_out[4] ) ( PIN scan_out[4] ) ;
    - c5_l0 ( PIN scan_in[5] ) ( u_part5 scan_in[5] ) ;
    - c5_l1a ( u_part5 scan_out[5] ) ( u_lockup_c5_p4 D ) ;
    - c5_l1 ( u_lockup_c5_p4 Q ) ( u_part4 scan_in[5] ) ;
    - c5_l2a ( u_part4 scan_out[5] ) ( u_lockup_c5_p3 D ) ;
    - c5_l2 ( u_lockup_c5_p3 Q ) ( u_part3 scan_in[5] ) ;
    - c5_l3a ( u_part3 scan_out[5] ) ( u_lockup_c5_p2 D ) ;
    - c5_l3 ( u_lockup_c5_p2 Q ) ( u_part2 scan_in[5] ) ;
    - c5_l4a ( u_part2 scan_out[5] ) ( u_lockup_c5_p1 D ) ;
    - c5_l4 ( u_lockup_c5_p1 Q ) ( u_part1 scan_in[5] ) ;
    - c5_l5a ( u_part1 scan_out[5] ) ( u_lockup_c5_p0 D ) ;
    - c5_l5 ( u_lockup_c5_p0 Q ) ( u_part0 scan_in[5] ) ;
    - c5_end ( u_part0 scan_out[5] ) ( PIN scan_out[5] ) ;
    - c6_l0 ( PIN scan_in[6] ) ( u_part5 scan_in[6] ) ;
    - c6_l1a ( u_part5 scan_out[6] ) ( u_lockup_c6_p4 D ) ;
    - c6_l1 ( u_lockup_c6_p4 Q ) ( u_part4 scan_in[6] ) ;
    - c6_l2a ( u_part4 scan_out[6] ) ( u_lockup_c6_p3 D ) ;
    - c6_l2 ( u_lockup_c6_p3 Q ) ( u_part3 scan_in[6] ) ;
    - c6_l3a ( u_part3 scan_out[6] ) ( u_lockup_c6_p2 D ) ;
    - c6_l3 ( u_lockup_c6_p2 Q ) ( u_part2 scan_in[6] ) ;
    - c6_l4a ( u_part2 scan_out[6] ) ( u_lockup_c6_p1 D ) ;
    - c6_l4 ( u_lockup_c6_p1 Q ) ( u_part1 scan_in[6] ) ;
    - c6_l5a ( u_part1 scan_out[6] ) ( u_lockup_c6_p0 D ) ;
    - c6_l5 ( u_lockup_c6_p0 Q ) ( u_part0 scan_in[6] ) ;
    - c6_end ( u_part0 scan_out[6] ) ( PIN scan_out[6] ) ;
    - c7_l0 ( PIN scan_in[7] ) ( u_part5 scan_in[7] ) ;
    - c7_l1a ( u_part5 scan_out[7] ) ( u_lockup_c7_p4 D ) ;
    - c7_l1 ( u_lockup_c7_p4 Q ) ( u_part4 scan_in[7] ) ;
    - c7_l2a ( u_part4 scan_out[7] ) ( u_lockup_c7_p3 D ) ;
    - c7_l2 ( u_lockup_c7_p3 Q ) ( u_part3 scan_in[7] ) ;
    - c7_l3a ( u_part3 scan_out[7] ) ( u_lockup_c7_p2 D ) ;
    - c7_l3 ( u_lockup_c7_p2 Q ) ( u_part2 scan_in[7] ) ;
    - c7_l4a ( u_part2 scan_out[7] ) ( u_lockup_c7_p1 D ) ;
    - c7_l4 ( u_lockup_c7_p1 Q ) ( u_part1 scan_in[7] ) ;
    - c7_l5a ( u_part1 scan_out[7] ) ( u_lockup_c7_p0 D ) ;
    - c7_l5 ( u_lockup_c7_p0 Q ) ( u_part0 scan_in[7] ) ;
    - c7_end ( u_part0 scan_out[7] ) ( PIN scan_out[7] ) ;
    - spare_spine00_tie ( spare_spine00_tielox1_0 L ) ( spare_spine00_invx1_0 A ) ( spare_spine00_nand2x1_0 A ) ( spare_spine00_nand2x1_0 B ) ( spare_spine00_sdfhx1_0 D ) ;
    - spare_spine01_tie ( spare_spine01_tielox1_0 L ) ( spare_spine01_invx1_0 A ) ( spare_spine01_nand2x1_0 A ) ( spare_spine01_nand2x1_0 B ) ( spare_spine01_sdfhx1_0 D ) ;
    - spare_column00_tie ( spare_column00_tielox1_0 L ) ( spare_column00_invx1_0 A ) ( spare_column00_nand2x1_0 A ) ( spare_column00_nand2x1_0 B ) ( spare_column00_sdfhx1_0 D ) ;
    - fabric_clk ( PIN fabric_clk )  ;
END NETS
END DESIGN
