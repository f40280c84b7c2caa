VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_access ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28080 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 128 ;
    - return_buffer_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - return_buffer_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - return_buffer_2_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - return_buffer_3_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - return_buffer_4_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - return_buffer_5_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 540 ) N ;
    - return_buffer_6_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - return_buffer_7_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 540 ) N ;
    - return_buffer_8_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 540 ) N ;
    - return_buffer_9_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 540 ) N ;
    - return_buffer_10_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
    - return_buffer_11_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 540 ) N ;
    - return_buffer_12_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 540 ) N ;
    - return_buffer_13_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 540 ) N ;
    - return_buffer_14_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 540 ) N ;
    - return_buffer_15_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 540 ) N ;
    - return_buffer_16_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - return_buffer_17_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - return_buffer_18_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - return_buffer_19_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 810 ) FS ;
    - return_buffer_20_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 810 ) FS ;
    - return_buffer_21_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 810 ) FS ;
    - return_buffer_22_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - return_buffer_23_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 810 ) FS ;
    - return_buffer_24_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 810 ) FS ;
    - return_buffer_25_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 810 ) FS ;
    - return_buffer_26_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 810 ) FS ;
    - return_buffer_27_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 810 ) FS ;
    - return_buffer_28_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 810 ) FS ;
    - return_buffer_29_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 810 ) FS ;
    - return_buffer_30_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 810 ) FS ;
    - return_buffer_31_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 810 ) FS ;
    - return_buffer_32_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - return_buffer_33_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - return_buffer_34_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - return_buffer_35_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - return_buffer_36_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - return_buffer_37_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 1080 ) N ;
    - return_buffer_38_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - return_buffer_39_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 1080 ) N ;
    - return_buffer_40_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - return_buffer_41_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 1080 ) N ;
    - return_buffer_42_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - return_buffer_43_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 1080 ) N ;
    - return_buffer_44_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 1080 ) N ;
    - return_buffer_45_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 1080 ) N ;
    - return_buffer_46_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
    - return_buffer_47_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 1080 ) N ;
    - return_buffer_48_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - return_buffer_49_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 1350 ) FS ;
    - return_buffer_50_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - return_buffer_51_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 1350 ) FS ;
    - return_buffer_52_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - return_buffer_53_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 1350 ) FS ;
    - return_buffer_54_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - return_buffer_55_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 1350 ) FS ;
    - return_buffer_56_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 1350 ) FS ;
    - return_buffer_57_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 1350 ) FS ;
    - return_buffer_58_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
    - return_buffer_59_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 1350 ) FS ;
    - return_buffer_60_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 1350 ) FS ;
    - return_buffer_61_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 1350 ) FS ;
    - return_buffer_62_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 1350 ) FS ;
    - return_buffer_63_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 1350 ) FS ;
    - return_buffer_64_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - return_buffer_65_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 1620 ) N ;
    - return_buffer_66_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - return_buffer_67_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 1620 ) N ;
    - return_buffer_68_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
    - return_buffer_69_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 1620 ) N ;
    - return_buffer_70_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - return_buffer_71_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 1620 ) N ;
    - return_buffer_72_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 1620 ) N ;
    - return_buffer_73_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 1620 ) N ;
    - return_buffer_74_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - return_buffer_75_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 1620 ) N ;
    - return_buffer_76_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 1620 ) N ;
    - return_buffer_77_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 1620 ) N ;
    - return_buffer_78_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 1620 ) N ;
    - return_buffer_79_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 1620 ) N ;
    - return_buffer_80_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
    - return_buffer_81_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 1890 ) FS ;
    - return_buffer_82_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - return_buffer_83_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 1890 ) FS ;
    - return_buffer_84_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 1890 ) FS ;
    - return_buffer_85_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 1890 ) FS ;
    - return_buffer_86_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - return_buffer_87_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 1890 ) FS ;
    - return_buffer_88_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 1890 ) FS ;
    - return_buffer_89_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 1890 ) FS ;
    - return_buffer_90_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 1890 ) FS ;
    - return_buffer_91_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 1890 ) FS ;
    - return_buffer_92_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 1890 ) FS ;
    - return_buffer_93_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 1890 ) FS ;
    - return_buffer_94_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 1890 ) FS ;
    - return_buffer_95_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 1890 ) FS ;
    - return_buffer_96_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - return_buffer_97_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 2160 ) N ;
    - return_buffer_98_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - return_buffer_99_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 2160 ) N ;
    - return_buffer_100_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - return_buffer_101_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 2160 ) N ;
    - return_buffer_102_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - return_buffer_103_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 2160 ) N ;
    - return_buffer_104_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 2160 ) N ;
    - return_buffer_105_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 2160 ) N ;
    - return_buffer_106_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - return_buffer_107_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 2160 ) N ;
    - return_buffer_108_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 2160 ) N ;
    - return_buffer_109_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 2160 ) N ;
    - return_buffer_110_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 2160 ) N ;
    - return_buffer_111_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 2160 ) N ;
    - return_buffer_112_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
    - return_buffer_113_reg SDFHx1_ASAP7_75t_R + PLACED ( 1890 2430 ) FS ;
    - return_buffer_114_reg SDFHx1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - return_buffer_115_reg SDFHx1_ASAP7_75t_R + PLACED ( 4590 2430 ) FS ;
    - return_buffer_116_reg SDFHx1_ASAP7_75t_R + PLACED ( 5940 2430 ) FS ;
    - return_buffer_117_reg SDFHx1_ASAP7_75t_R + PLACED ( 7290 2430 ) FS ;
    - return_buffer_118_reg SDFHx1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - return_buffer_119_reg SDFHx1_ASAP7_75t_R + PLACED ( 9990 2430 ) FS ;
    - return_buffer_120_reg SDFHx1_ASAP7_75t_R + PLACED ( 11340 2430 ) FS ;
    - return_buffer_121_reg SDFHx1_ASAP7_75t_R + PLACED ( 12690 2430 ) FS ;
    - return_buffer_122_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 2430 ) FS ;
    - return_buffer_123_reg SDFHx1_ASAP7_75t_R + PLACED ( 15390 2430 ) FS ;
    - return_buffer_124_reg SDFHx1_ASAP7_75t_R + PLACED ( 16740 2430 ) FS ;
    - return_buffer_125_reg SDFHx1_ASAP7_75t_R + PLACED ( 18090 2430 ) FS ;
    - return_buffer_126_reg SDFHx1_ASAP7_75t_R + PLACED ( 19440 2430 ) FS ;
    - return_buffer_127_reg SDFHx1_ASAP7_75t_R + PLACED ( 20790 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 28038 1620 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( return_buffer_0_reg CLK ) ( return_buffer_1_reg CLK ) ( return_buffer_2_reg CLK ) ( return_buffer_3_reg CLK ) ( return_buffer_4_reg CLK ) ( return_buffer_5_reg CLK ) ( return_buffer_6_reg CLK ) ( return_buffer_7_reg CLK ) ( return_buffer_8_reg CLK ) ( return_buffer_9_reg CLK ) ( return_buffer_10_reg CLK ) ( return_buffer_11_reg CLK ) ( return_buffer_12_reg CLK ) ( return_buffer_13_reg CLK ) ( return_buffer_14_reg CLK ) ( return_buffer_15_reg CLK ) ( return_buffer_16_reg CLK ) ( return_buffer_17_reg CLK ) ( return_buffer_18_reg CLK ) ( return_buffer_19_reg CLK ) ( return_buffer_20_reg CLK ) ( return_buffer_21_reg CLK ) ( return_buffer_22_reg CLK ) ( return_buffer_23_reg CLK ) ( return_buffer_24_reg CLK ) ( return_buffer_25_reg CLK ) ( return_buffer_26_reg CLK ) ( return_buffer_27_reg CLK ) ( return_buffer_28_reg CLK ) ( return_buffer_29_reg CLK ) ( return_buffer_30_reg CLK ) ( return_buffer_31_reg CLK ) ( return_buffer_32_reg CLK ) ( return_buffer_33_reg CLK ) ( return_buffer_34_reg CLK ) ( return_buffer_35_reg CLK ) ( return_buffer_36_reg CLK ) ( return_buffer_37_reg CLK ) ( return_buffer_38_reg CLK ) ( return_buffer_39_reg CLK ) ( return_buffer_40_reg CLK ) ( return_buffer_41_reg CLK ) ( return_buffer_42_reg CLK ) ( return_buffer_43_reg CLK ) ( return_buffer_44_reg CLK ) ( return_buffer_45_reg CLK ) ( return_buffer_46_reg CLK ) ( return_buffer_47_reg CLK ) ( return_buffer_48_reg CLK ) ( return_buffer_49_reg CLK ) ( return_buffer_50_reg CLK ) ( return_buffer_51_reg CLK ) ( return_buffer_52_reg CLK ) ( return_buffer_53_reg CLK ) ( return_buffer_54_reg CLK ) ( return_buffer_55_reg CLK ) ( return_buffer_56_reg CLK ) ( return_buffer_57_reg CLK ) ( return_buffer_58_reg CLK ) ( return_buffer_59_reg CLK ) ( return_buffer_60_reg CLK ) ( return_buffer_61_reg CLK ) ( return_buffer_62_reg CLK ) ( return_buffer_63_reg CLK ) ( return_buffer_64_reg CLK ) ( return_buffer_65_reg CLK ) ( return_buffer_66_reg CLK ) ( return_buffer_67_reg CLK ) ( return_buffer_68_reg CLK ) ( return_buffer_69_reg CLK ) ( return_buffer_70_reg CLK ) ( return_buffer_71_reg CLK ) ( return_buffer_72_reg CLK ) ( return_buffer_73_reg CLK ) ( return_buffer_74_reg CLK ) ( return_buffer_75_reg CLK ) ( return_buffer_76_reg CLK ) ( return_buffer_77_reg CLK ) ( return_buffer_78_reg CLK ) ( return_buffer_79_reg CLK ) ( return_buffer_80_reg CLK ) ( return_buffer_81_reg CLK ) ( return_buffer_82_reg CLK ) ( return_buffer_83_reg CLK ) ( return_buffer_84_reg CLK ) ( return_buffer_85_reg CLK ) ( return_buffer_86_reg CLK ) ( return_buffer_87_reg CLK ) ( return_buffer_88_reg CLK ) ( return_buffer_89_reg CLK ) ( return_buffer_90_reg CLK ) ( return_buffer_91_reg CLK ) ( return_buffer_92_reg CLK ) ( return_buffer_93_reg CLK ) ( return_buffer_94_reg CLK ) ( return_buffer_95_reg CLK ) ( return_buffer_96_reg CLK ) ( return_buffer_97_reg CLK ) ( return_buffer_98_reg CLK ) ( return_buffer_99_reg CLK ) ( return_buffer_100_reg CLK ) ( return_buffer_101_reg CLK ) ( return_buffer_102_reg CLK ) ( return_buffer_103_reg CLK ) ( return_buffer_104_reg CLK ) ( return_buffer_105_reg CLK ) ( return_buffer_106_reg CLK ) ( return_buffer_107_reg CLK ) ( return_buffer_108_reg CLK ) ( return_buffer_109_reg CLK ) ( return_buffer_110_reg CLK ) ( return_buffer_111_reg CLK ) ( return_buffer_112_reg CLK ) ( return_buffer_113_reg CLK ) ( return_buffer_114_reg CLK ) ( return_buffer_115_reg CLK ) ( return_buffer_116_reg CLK ) ( return_buffer_117_reg CLK ) ( return_buffer_118_reg CLK ) ( return_buffer_119_reg CLK ) ( return_buffer_120_reg CLK ) ( return_buffer_121_reg CLK ) ( return_buffer_122_reg CLK ) ( return_buffer_123_reg CLK ) ( return_buffer_124_reg CLK ) ( return_buffer_125_reg CLK ) ( return_buffer_126_reg CLK ) ( return_buffer_127_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
