VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tss_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49950 49950 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 925 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_way0.u_regfile fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- u_way1.u_regfile fakeregfile_128x64 + FIXED ( 9000 0 ) N ;
- u_way2.u_regfile fakeregfile_128x64 + FIXED ( 18000 0 ) N ;
- u_way3.u_regfile fakeregfile_128x64 + FIXED ( 27000 0 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20012 49904 ) N ;
- rst + NET rst + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20972 49904 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 21932 49904 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 22892 49904 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 23852 49904 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 24812 49904 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 25772 49904 ) N ;
END PINS
NETS 7 ;
- clk ( PIN clk ) ;
- rst ( PIN rst ) ;
- scan_en ( PIN scan_en ) ;
- scan_in ( PIN scan_in ) ;
- scan_out ( PIN scan_out ) ;
- in_valid ( PIN in_valid ) ;
- out_valid ( PIN out_valid ) ;
END NETS
END DESIGN
