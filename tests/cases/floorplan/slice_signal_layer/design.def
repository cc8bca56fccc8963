VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecn_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 1420000 ) ;
ROW ROW_1_2 CoreSite 801120 15120 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_2_2 CoreSite 801120 18900 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_3_2 CoreSite 801120 22680 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_4_2 CoreSite 801120 26460 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_5_2 CoreSite 801120 30240 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_6_2 CoreSite 801120 34020 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_7_2 CoreSite 801120 37800 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_8_2 CoreSite 801120 41580 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_9_2 CoreSite 801120 45360 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_10_2 CoreSite 801120 49140 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_11_2 CoreSite 801120 52920 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_12_2 CoreSite 801120 56700 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_13_2 CoreSite 801120 60480 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_14_2 CoreSite 801120 64260 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_15_2 CoreSite 801120 68040 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_16_2 CoreSite 801120 71820 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_17_2 CoreSite 801120 75600 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_18_2 CoreSite 801120 79380 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_19_2 CoreSite 801120 83160 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_20_2 CoreSite 801120 86940 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_21_2 CoreSite 801120 90720 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_22_2 CoreSite 801120 94500 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_23_2 CoreSite 801120 98280 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_24_2 CoreSite 801120 102060 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_25_2 CoreSite 801120 105840 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_26_2 CoreSite 801120 109620 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_27_2 CoreSite 801120 113400 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_28_2 CoreSite 801120 117180 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_29_2 CoreSite 801120 120960 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_30_2 CoreSite 801120 124740 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_31_2 CoreSite 801120 128520 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_32_2 CoreSite 801120 132300 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_33_2 CoreSite 801120 136080 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_34_2 CoreSite 801120 139860 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_35_2 CoreSite 801120 143640 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_36_2 CoreSite 801120 147420 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_37_2 CoreSite 801120 151200 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_38_2 CoreSite 801120 154980 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_39_2 CoreSite 801120 158760 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_40_2 CoreSite 801120 162540 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_41_2 CoreSite 801120 166320 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_42_2 CoreSite 801120 170100 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_43_2 CoreSite 801120 173880 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_44_2 CoreSite 801120 177660 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_45_2 CoreSite 801120 181440 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_46_2 CoreSite 801120 185220 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_47_2 CoreSite 801120 189000 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_48_2 CoreSite 801120 192780 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_49_2 CoreSite 801120 196560 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_50_2 CoreSite 801120 200340 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_51_2 CoreSite 801120 204120 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_52_2 CoreSite 801120 207900 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_62_2 CoreSite 801120 245700 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_63_2 CoreSite 801120 249480 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_64_2 CoreSite 801120 253260 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_65_2 CoreSite 801120 257040 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_66_2 CoreSite 801120 260820 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_67_2 CoreSite 801120 264600 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_68_2 CoreSite 801120 268380 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_69_2 CoreSite 801120 272160 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_70_2 CoreSite 801120 275940 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_71_2 CoreSite 801120 279720 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_72_2 CoreSite 801120 283500 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_73_2 CoreSite 801120 287280 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_74_2 CoreSite 801120 291060 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_75_2 CoreSite 801120 294840 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_76_2 CoreSite 801120 298620 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_77_2 CoreSite 801120 302400 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_78_2 CoreSite 801120 306180 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_79_2 CoreSite 801120 309960 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_80_2 CoreSite 801120 313740 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_81_2 CoreSite 801120 317520 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_82_2 CoreSite 801120 321300 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_83_2 CoreSite 801120 325080 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_84_2 CoreSite 801120 328860 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_85_2 CoreSite 801120 332640 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_86_2 CoreSite 801120 336420 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_87_2 CoreSite 801120 340200 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_88_2 CoreSite 801120 343980 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_89_2 CoreSite 801120 347760 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_90_2 CoreSite 801120 351540 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_91_2 CoreSite 801120 355320 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_92_2 CoreSite 801120 359100 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_93_2 CoreSite 801120 362880 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_94_2 CoreSite 801120 366660 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_95_2 CoreSite 801120 370440 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_96_2 CoreSite 801120 374220 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_97_2 CoreSite 801120 378000 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_98_2 CoreSite 801120 381780 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_99_2 CoreSite 801120 385560 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_100_2 CoreSite 801120 389340 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_101_2 CoreSite 801120 393120 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_102_2 CoreSite 801120 396900 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_103_2 CoreSite 801120 400680 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_104_2 CoreSite 801120 404460 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_105_2 CoreSite 801120 408240 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_106_2 CoreSite 801120 412020 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_107_2 CoreSite 801120 415800 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_108_2 CoreSite 801120 419580 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_109_2 CoreSite 801120 423360 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_110_2 CoreSite 801120 427140 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_111_2 CoreSite 801120 430920 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_112_2 CoreSite 801120 434700 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_113_2 CoreSite 801120 438480 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_114_2 CoreSite 801120 442260 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_115_2 CoreSite 801120 446040 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_116_2 CoreSite 801120 449820 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_126_2 CoreSite 801120 487620 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 10080 453600 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 10080 457380 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 461160 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 10080 464940 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 10080 468720 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 10080 472500 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 10080 476280 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 10080 480060 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 10080 483840 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_127_2 CoreSite 801120 491400 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_128_2 CoreSite 801120 495180 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_129_2 CoreSite 801120 498960 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_130_2 CoreSite 801120 502740 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_131_2 CoreSite 801120 506520 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_132_2 CoreSite 801120 510300 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_133_2 CoreSite 801120 514080 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_134_2 CoreSite 801120 517860 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_135_2 CoreSite 801120 521640 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_136_2 CoreSite 801120 525420 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_137_2 CoreSite 801120 529200 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_138_2 CoreSite 801120 532980 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_139_2 CoreSite 801120 536760 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_140_2 CoreSite 801120 540540 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_141_2 CoreSite 801120 544320 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_142_2 CoreSite 801120 548100 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_143_2 CoreSite 801120 551880 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_144_2 CoreSite 801120 555660 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_145_2 CoreSite 801120 559440 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_146_2 CoreSite 801120 563220 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_147_2 CoreSite 801120 567000 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_148_2 CoreSite 801120 570780 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_149_2 CoreSite 801120 574560 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_150_2 CoreSite 801120 578340 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_151_2 CoreSite 801120 582120 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_152_2 CoreSite 801120 585900 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_153_2 CoreSite 801120 589680 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_154_2 CoreSite 801120 593460 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_155_2 CoreSite 801120 597240 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_156_2 CoreSite 801120 601020 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_157_2 CoreSite 801120 604800 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_158_2 CoreSite 801120 608580 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_159_2 CoreSite 801120 612360 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_160_2 CoreSite 801120 616140 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_161_2 CoreSite 801120 619920 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_162_2 CoreSite 801120 623700 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_163_2 CoreSite 801120 627480 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_164_2 CoreSite 801120 631260 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_165_2 CoreSite 801120 635040 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_166_2 CoreSite 801120 638820 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_167_2 CoreSite 801120 642600 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_168_2 CoreSite 801120 646380 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_169_2 CoreSite 801120 650160 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_170_2 CoreSite 801120 653940 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_171_2 CoreSite 801120 657720 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_172_2 CoreSite 801120 661500 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_173_2 CoreSite 801120 665280 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_174_2 CoreSite 801120 669060 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_175_2 CoreSite 801120 672840 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_176_2 CoreSite 801120 676620 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_177_2 CoreSite 801120 680400 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_178_2 CoreSite 801120 684180 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_179_2 CoreSite 801120 687960 FS DO 601 BY 1 STEP 480 0 ;
ROW ROW_180_2 CoreSite 801120 691740 N DO 601 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 10080 695520 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 10080 699300 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 10080 703080 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 10080 706860 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 10080 710640 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 10080 714420 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 10080 718200 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 10080 721980 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 10080 725760 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 10080 729540 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 10080 733320 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 10080 737100 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 10080 740880 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 10080 744660 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 10080 748440 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 10080 752220 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 10080 756000 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 10080 759780 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 10080 763560 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 10080 771120 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 10080 774900 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 10080 778680 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 10080 782460 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 10080 786240 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 10080 790020 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 10080 793800 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 10080 797580 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 10080 801360 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 10080 805140 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 10080 808920 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 10080 812700 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 10080 816480 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 10080 820260 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 10080 824040 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 10080 827820 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 10080 831600 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 10080 835380 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 10080 839160 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 10080 842940 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 10080 846720 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 10080 850500 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 10080 854280 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 10080 858060 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 10080 861840 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 10080 865620 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 10080 869400 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 10080 873180 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 10080 876960 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 10080 880740 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 10080 884520 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 10080 888300 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 10080 892080 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 10080 895860 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 10080 899640 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 10080 903420 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 10080 907200 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 10080 910980 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 10080 914760 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 10080 918540 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 10080 922320 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 10080 926100 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 10080 929880 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 10080 933660 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 10080 937440 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 10080 941220 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 10080 945000 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 10080 948780 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 10080 952560 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 10080 956340 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 10080 960120 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 10080 963900 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 10080 967680 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 10080 971460 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 10080 975240 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 10080 979020 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 10080 982800 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 10080 986580 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 10080 990360 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 10080 994140 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 10080 997920 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 10080 1001700 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 10080 1005480 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 10080 1009260 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 10080 1013040 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 10080 1016820 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 10080 1020600 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 10080 1024380 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 10080 1028160 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 10080 1031940 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 10080 1035720 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 10080 1039500 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 10080 1043280 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 10080 1047060 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 10080 1050840 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 10080 1054620 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 10080 1058400 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 10080 1062180 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 10080 1065960 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 10080 1069740 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 10080 1073520 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 10080 1077300 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 10080 1081080 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 10080 1084860 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 10080 1088640 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 10080 1092420 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 10080 1096200 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 10080 1099980 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 10080 1103760 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 10080 1107540 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 10080 1111320 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 10080 1115100 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 10080 1118880 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 10080 1122660 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 10080 1126440 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 10080 1130220 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 10080 1134000 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 10080 1137780 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 10080 1141560 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 10080 1145340 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 10080 1149120 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 10080 1152900 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 10080 1156680 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 10080 1160460 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 10080 1164240 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 10080 1168020 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 10080 1171800 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 10080 1175580 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 10080 1179360 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 10080 1183140 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 10080 1186920 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 10080 1190700 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 10080 1194480 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 10080 1198260 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 10080 1202040 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 10080 1205820 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 10080 1209600 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_318 CoreSite 10080 1213380 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_319 CoreSite 10080 1217160 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 10080 1220940 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_321 CoreSite 10080 1224720 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_322 CoreSite 10080 1228500 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 10080 1232280 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 10080 1236060 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 10080 1239840 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 10080 1243620 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_327 CoreSite 10080 1247400 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_328 CoreSite 10080 1251180 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_329 CoreSite 10080 1254960 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 10080 1258740 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_331 CoreSite 10080 1262520 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_332 CoreSite 10080 1266300 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_333 CoreSite 10080 1270080 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_334 CoreSite 10080 1273860 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_335 CoreSite 10080 1277640 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 10080 1281420 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_337 CoreSite 10080 1285200 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 10080 1288980 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 10080 1292760 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_340 CoreSite 10080 1296540 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_341 CoreSite 10080 1300320 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_342 CoreSite 10080 1304100 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_343 CoreSite 10080 1307880 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_344 CoreSite 10080 1311660 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_345 CoreSite 10080 1315440 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 10080 1319220 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_347 CoreSite 10080 1323000 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_348 CoreSite 10080 1326780 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_349 CoreSite 10080 1330560 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_350 CoreSite 10080 1334340 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_351 CoreSite 10080 1338120 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_352 CoreSite 10080 1341900 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_353 CoreSite 10080 1345680 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_354 CoreSite 10080 1349460 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_355 CoreSite 10080 1353240 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_356 CoreSite 10080 1357020 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_357 CoreSite 10080 1360800 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_358 CoreSite 10080 1364580 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_359 CoreSite 10080 1368360 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_360 CoreSite 10080 1372140 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_361 CoreSite 10080 1375920 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_362 CoreSite 10080 1379700 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_363 CoreSite 10080 1383480 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_364 CoreSite 10080 1387260 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 10080 1391040 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_366 CoreSite 10080 1394820 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_367 CoreSite 10080 1398600 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_368 CoreSite 10080 1402380 N DO 2249 BY 1 STEP 480 0 ;
ROW ROW_369 CoreSite 10080 1406160 FS DO 2249 BY 1 STEP 480 0 ;
ROW ROW_0_2 CoreSite 801120 11340 N DO 601 BY 1 STEP 480 0 ;
TRACKS X 480 DO 2291 STEP 480 LAYER Metal1 ;
TRACKS Y 480 DO 2958 STEP 480 LAYER Metal1 ;
TRACKS X 420 DO 2618 STEP 420 LAYER Metal2 ;
TRACKS Y 420 DO 3380 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 2291 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 2958 STEP 480 LAYER Metal3 ;
TRACKS X 420 DO 2618 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 3380 STEP 420 LAYER Metal4 ;
TRACKS X 3480 DO 316 STEP 3480 LAYER Metal5 ;
TRACKS Y 480 DO 2958 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 482 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 622 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 275 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 355 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 3 ;
    - u_buffer0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10560 253080 ) FS + HALO 6000 6000 6000 6000 ;
    - u_buffer1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10560 494820 ) FS + HALO 6000 6000 6000 6000 ;
    - u_table RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10560 11340 ) FS + HALO 6000 6000 6000 6000 ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -690000 ) ( 1100 690000 )
        + FIXED ( 301100 710000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -690000 ) ( 1100 690000 )
        + FIXED ( 401100 710000 ) N ;
    - breq_valid + NET breq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 452160 1419500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 603360 1419500 ) N ;
    - qreq_valid + NET qreq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 502560 1419500 ) N ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 200160 500 ) N ;
    - rx1_data_3_ + NET rx1_data_3_ + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 250560 500 ) N ;
    - scan_in_0_ + NET scan_in_0_ + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 552960 1419500 ) N ;
    - tx0_valid + NET tx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 300960 500 ) N ;
    - tx1_credit + NET tx1_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 351360 500 ) N ;
    - xreq_valid + NET xreq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 401760 1419500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - breq_valid ( PIN breq_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - qreq_valid ( PIN qreq_valid ) + USE SIGNAL ;
    - rx0_valid ( PIN rx0_valid ) + USE SIGNAL ;
    - rx1_data_3_ ( PIN rx1_data_3_ ) + USE SIGNAL ;
    - scan_in_0_ ( PIN scan_in_0_ ) + USE SIGNAL ;
    - tx0_valid ( PIN tx0_valid ) + USE SIGNAL
      + ROUTED Metal2 ( 300960 500 ) ( * 40000 )
      NEW Metal4 ( 300960 40000 ) ( * 200000 ) ;
    - tx1_credit ( PIN tx1_credit ) + USE SIGNAL
      + ROUTED Metal2 ( 351360 500 ) ( * 40000 )
      NEW TopMetal1 ( 351360 40000 ) ( * 200000 ) ;
    - xreq_valid ( PIN xreq_valid ) + USE SIGNAL ;
END NETS
END DESIGN
