VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 76000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 54270 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 54540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 54810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 55080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 55620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 55890 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 56430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 56700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 56970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 57240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 57510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 57780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 58050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 58590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 58860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 59130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 59940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 60210 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 60480 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 60750 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 61020 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 61290 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 61560 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 61830 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 62100 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 62370 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 62640 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 62910 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 63180 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 63450 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 63720 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 63990 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 64260 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 64530 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 65070 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 65340 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 65610 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 65880 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 66150 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 66420 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 66690 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 66960 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 67230 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 67500 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 67770 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 68040 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 68310 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 68580 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 68850 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 69390 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 69660 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 69930 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 70200 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 70470 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 70740 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 71010 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 71280 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 71550 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 71820 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 72090 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 72360 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 72630 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 72900 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 73170 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73440 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 73710 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 73980 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 74250 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 74520 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 74790 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 75060 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 75330 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 57 ;
    - u_bank0.u_macro fakeregfile_128x64 + PLACED ( 0 42400 ) FN ;
    - u_bank4.u_macro fakeregfile_128x64 + PLACED ( 0 0 ) S ;
    - u_bank1.u_macro fakeregfile_128x64 + PLACED ( 18360 42400 ) N ;
    - u_bank5.u_macro fakeregfile_128x64 + PLACED ( 18360 0 ) FS ;
    - u_bank2.u_macro fakeregfile_128x64 + PLACED ( 26720 42400 ) FN ;
    - u_bank6.u_macro fakeregfile_128x64 + PLACED ( 26720 0 ) S ;
    - u_bank3.u_macro fakeregfile_128x64 + PLACED ( 45080 42400 ) N ;
    - u_bank7.u_macro fakeregfile_128x64 + PLACED ( 45080 0 ) FS ;
    - u_chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3996 34830 ) N ;
    - u_chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 34830 ) N ;
    - u_chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 48978 34830 ) N ;
    - u_chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 48978 35640 ) N ;
    - u_chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 35640 ) N ;
    - u_chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3996 35640 ) N ;
    - u_chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3996 36450 ) N ;
    - u_chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 36450 ) N ;
    - u_chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 48978 36450 ) N ;
    - u_chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 48978 37260 ) N ;
    - u_chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 37260 ) N ;
    - u_chain3_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3996 37260 ) N ;
    - u_chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3996 38070 ) N ;
    - u_chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 38070 ) N ;
    - u_chain4_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 48978 38070 ) N ;
    - u_chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 48978 38880 ) N ;
    - u_chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 38880 ) N ;
    - u_chain5_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3996 38880 ) N ;
    - u_chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3996 39690 ) N ;
    - u_chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 39690 ) N ;
    - u_chain6_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 48978 39690 ) N ;
    - u_chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 48978 40500 ) N ;
    - u_chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 26514 40500 ) N ;
    - u_chain7_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3996 40500 ) N ;
    - spare_band00_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 5940 36180 ) FS ;
    - spare_band00_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 6102 36180 ) FS ;
    - spare_band00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 6264 36180 ) FS ;
    - spare_band01_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 19440 36180 ) FS ;
    - spare_band01_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 19602 36180 ) FS ;
    - spare_band01_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 19764 36180 ) FS ;
    - spare_band02_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 32940 36180 ) FS ;
    - spare_band02_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 33102 36180 ) FS ;
    - spare_band02_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 33264 36180 ) FS ;
    - spare_band03_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 46440 36180 ) FS ;
    - spare_band03_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 46602 36180 ) FS ;
    - spare_band03_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 46764 36180 ) FS ;
    - spare_band04_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 5940 39690 ) N ;
    - spare_band04_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 6102 39690 ) N ;
    - spare_band04_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 6264 39690 ) N ;
    - spare_band05_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 19440 39690 ) N ;
    - spare_band05_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 19602 39690 ) N ;
    - spare_band05_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 19764 39690 ) N ;
    - spare_band06_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 32940 39690 ) N ;
    - spare_band06_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 33102 39690 ) N ;
    - spare_band06_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 33264 39690 ) N ;
    - spare_band07_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 46440 39690 ) N ;
    - spare_band07_tielox1_0 TIELOx1_ASAP7_75t_R + FIXED ( 46602 39690 ) N ;
    - spare_band07_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 46764 39690 ) N ;
    - u_channel_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 20250 ) N ;
END COMPONENTS
PINS 21 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 27000 24 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 24000 24 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 30000 24 ) N ;
    - ctl_in_reset + NET ctl_in_reset + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 35100 ) N ;
    - ctl_out_reset + NET ctl_out_reset + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 35100 ) N ;
    - scan_in[0] + NET chain0_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 34830 ) N ;
    - scan_out[0] + NET chain0_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 34830 ) N ;
    - scan_in[1] + NET chain1_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 35640 ) N ;
    - scan_out[1] + NET chain1_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 35640 ) N ;
    - scan_in[2] + NET chain2_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 36450 ) N ;
    - scan_out[2] + NET chain2_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 36450 ) N ;
    - scan_in[3] + NET chain3_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 37260 ) N ;
    - scan_out[3] + NET chain3_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 37260 ) N ;
    - scan_in[4] + NET chain4_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 38070 ) N ;
    - scan_out[4] + NET chain4_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 38070 ) N ;
    - scan_in[5] + NET chain5_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 38880 ) N ;
    - scan_out[5] + NET chain5_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 38880 ) N ;
    - scan_in[6] + NET chain6_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 39690 ) N ;
    - scan_out[6] + NET chain6_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 39690 ) N ;
    - scan_in[7] + NET chain7_link0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 53976 40500 ) N ;
    - scan_out[7] + NET chain7_link4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 40500 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT + PARTIAL 40.000000 RECT ( 8360 0 ) ( 18360 33600 ) ;
    - PLACEMENT + SOFT + PARTIAL 40.000000 RECT ( 8360 42400 ) ( 18360 76000 ) ;
    - PLACEMENT + SOFT + PARTIAL 40.000000 RECT ( 35080 0 ) ( 45080 33600 ) ;
    - PLACEMENT + SOFT + PARTIAL 40.000000 RECT ( 35080 42400 ) ( 45080 76000 ) ;
END BLOCKAGES
NETS 50 ;
    - core_clk ( PIN core_clk ) ( u_chain0_flop0 CLK ) ( u_chain0_flop1 CLK ) ( u_chain0_flop2 CLK ) ( u_chain1_flop0 CLK ) ( u_chain1_flop1 CLK ) ( u_chain1_flop2 CLK ) ( u_chain2_flop0 CLK ) ( u_chain2_flop1 CLK ) ( u_chain2_flop2 CLK ) ( u_chain3_flop0 CLK ) ( u_chain3_flop1 CLK ) ( u_chain3_flop2 CLK ) ( u_chain4_flop0 CLK ) ( u_chain4_flop1 CLK ) ( u_chain4_flop2 CLK ) ( u_chain5_flop0 CLK ) ( u_chain5_flop1 CLK ) ( u_chain5_flop2 CLK ) ( u_chain6_flop0 CLK ) ( u_chain6_flop1 CLK ) ( u_chain6_flop2 CLK ) ( u_chain7_flop0 CLK ) ( u_chain7_flop1 CLK ) ( u_chain7_flop2 CLK ) ( spare_band00_sdfhx1_0 CLK ) ( spare_band01_sdfhx1_0 CLK ) ( spare_band02_sdfhx1_0 CLK ) ( spare_band03_sdfhx1_0 CLK ) ( spare_band04_sdfhx1_0 CLK ) ( spare_band05_sdfhx1_0 CLK ) ( spare_band06_sdfhx1_0 CLK ) ( spare_band07_sdfhx1_0 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_chain0_flop0 SE ) ( u_chain0_flop1 SE ) ( u_chain0_flop2 SE ) ( u_chain1_flop0 SE ) ( u_chain1_flop1 SE ) ( u_chain1_flop2 SE ) ( u_chain2_flop0 SE ) ( u_chain2_flop1 SE ) ( u_chain2_flop2 SE ) ( u_chain3_flop0 SE ) ( u_chain3_flop1 SE ) ( u_chain3_flop2 SE ) ( u_chain4_flop0 SE ) ( u_chain4_flop1 SE ) ( u_chain4_flop2 SE ) ( u_chain5_flop0 SE ) ( u_chain5_flop1 SE ) ( u_chain5_flop2 SE ) ( u_chain6_flop0 SE ) ( u_chain6_flop1 SE ) ( u_chain6_flop2 SE ) ( u_chain7_flop0 SE ) ( u_chain7_flop1 SE ) ( u_chain7_flop2 SE ) ( spare_band00_sdfhx1_0 SE ) ( spare_band01_sdfhx1_0 SE ) ( spare_band02_sdfhx1_0 SE ) ( spare_band03_sdfhx1_0 SE ) ( spare_band04_sdfhx1_0 SE ) ( spare_band05_sdfhx1_0 SE ) ( spare_band06_sdfhx1_0 SE ) ( spare_band07_sdfhx1_0 SE ) ;
    - chain0_link0 ( PIN scan_in[0] ) ( u_chain0_flop0 SI ) ;
    - chain0_link1 ( u_chain0_flop0 QN ) ( u_chain0_flop1 SI ) ;
    - chain0_link2 ( u_chain0_flop1 QN ) ( u_chain0_flop2 SI ) ;
    - chain0_link3 ( u_chain0_flop2 QN ) ( spare_band02_sdfhx1_0 SI ) ;
    - chain0_link4 ( spare_band02_sdfhx1_0 QN ) ( PIN scan_out[0] ) ;
    - chain1_link0 ( PIN scan_in[1] ) ( u_chain1_flop0 SI ) ;
    - chain1_link1 ( u_chain1_flop0 QN ) ( u_chain1_flop1 SI ) ;
    - chain1_link2 ( u_chain1_flop1 QN ) ( u_chain1_flop2 SI ) ;
    - chain1_link3 ( u_chain1_flop2 QN ) ( spare_band00_sdfhx1_0 SI ) ;
    - chain1_link4 ( spare_band00_sdfhx1_0 QN ) ( PIN scan_out[1] ) ;
    - chain2_link0 ( PIN scan_in[2] ) ( u_chain2_flop0 SI ) ;
    - chain2_link1 ( u_chain2_flop0 QN ) ( u_chain2_flop1 SI ) ;
    - chain2_link2 ( u_chain2_flop1 QN ) ( u_chain2_flop2 SI ) ;
    - chain2_link3 ( u_chain2_flop2 QN ) ( spare_band03_sdfhx1_0 SI ) ;
    - chain2_link4 ( spare_band03_sdfhx1_0 QN ) ( PIN scan_out[2] ) ;
    - chain3_link0 ( PIN scan_in[3] ) ( u_chain3_flop0 SI ) ;
    - chain3_link1 ( u_chain3_flop0 QN ) ( u_chain3_flop1 SI ) ;
    - chain3_link2 ( u_chain3_flop1 QN ) ( u_chain3_flop2 SI ) ;
    - chain3_link3 ( u_chain3_flop2 QN ) ( spare_band01_sdfhx1_0 SI ) ;
    - chain3_link4 ( spare_band01_sdfhx1_0 QN ) ( PIN scan_out[3] ) ;
    - chain4_link0 ( PIN scan_in[4] ) ( u_chain4_flop0 SI ) ;
    - chain4_link1 ( u_chain4_flop0 QN ) ( u_chain4_flop1 SI ) ;
    - chain4_link2 ( u_chain4_flop1 QN ) ( u_chain4_flop2 SI ) ;
    - chain4_link3 ( u_chain4_flop2 QN ) ( spare_band06_sdfhx1_0 SI ) ;
    - chain4_link4 ( spare_band06_sdfhx1_0 QN ) ( PIN scan_out[4] ) ;
    - chain5_link0 ( PIN scan_in[5] ) ( u_chain5_flop0 SI ) ;
    - chain5_link1 ( u_chain5_flop0 QN ) ( u_chain5_flop1 SI ) ;
    - chain5_link2 ( u_chain5_flop1 QN ) ( u_chain5_flop2 SI ) ;
    - chain5_link3 ( u_chain5_flop2 QN ) ( spare_band04_sdfhx1_0 SI ) ;
    - chain5_link4 ( spare_band04_sdfhx1_0 QN ) ( PIN scan_out[5] ) ;
    - chain6_link0 ( PIN scan_in[6] ) ( u_chain6_flop0 SI ) ;
    - chain6_link1 ( u_chain6_flop0 QN ) ( u_chain6_flop1 SI ) ;
    - chain6_link2 ( u_chain6_flop1 QN ) ( u_chain6_flop2 SI ) ;
    - chain6_link3 ( u_chain6_flop2 QN ) ( spare_band07_sdfhx1_0 SI ) ;
    - chain6_link4 ( spare_band07_sdfhx1_0 QN ) ( PIN scan_out[6] ) ;
    - chain7_link0 ( PIN scan_in[7] ) ( u_chain7_flop0 SI ) ;
    - chain7_link1 ( u_chain7_flop0 QN ) ( u_chain7_flop1 SI ) ;
    - chain7_link2 ( u_chain7_flop1 QN ) ( u_chain7_flop2 SI ) ;
    - chain7_link3 ( u_chain7_flop2 QN ) ( spare_band05_sdfhx1_0 SI ) ;
    - chain7_link4 ( spare_band05_sdfhx1_0 QN ) ( PIN scan_out[7] ) ;
    - spare_band00_tie ( spare_band00_tielox1_0 L ) ( spare_band00_invx1_0 A ) ( spare_band00_sdfhx1_0 D ) ;
    - spare_band01_tie ( spare_band01_tielox1_0 L ) ( spare_band01_invx1_0 A ) ( spare_band01_sdfhx1_0 D ) ;
    - spare_band02_tie ( spare_band02_tielox1_0 L ) ( spare_band02_invx1_0 A ) ( spare_band02_sdfhx1_0 D ) ;
    - spare_band03_tie ( spare_band03_tielox1_0 L ) ( spare_band03_invx1_0 A ) ( spare_band03_sdfhx1_0 D ) ;
    - spare_band04_tie ( spare_band04_tielox1_0 L ) ( spare_band04_invx1_0 A ) ( spare_band04_sdfhx1_0 D ) ;
    - spare_band05_tie ( spare_band05_tielox1_0 L ) ( spare_band05_invx1_0 A ) ( spare_band05_sdfhx1_0 D ) ;
    - spare_band06_tie ( spare_band06_tielox1_0 L ) ( spare_band06_invx1_0 A ) ( spare_band06_sdfhx1_0 D ) ;
    - spare_band07_tie ( spare_band07_tielox1_0 L ) ( spare_band07_invx1_0 A ) ( spare_band07_sdfhx1_0 D ) ;
END NETS
END DESIGN
