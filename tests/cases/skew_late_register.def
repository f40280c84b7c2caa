VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 5000 ) ;

COMPONENTS 19 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- late0 BUFx2_ASAP7_75t_R + PLACED ( 2700 810 ) N ;
- late1 BUFx2_ASAP7_75t_R + PLACED ( 4860 810 ) N ;
- late2 BUFx2_ASAP7_75t_R + PLACED ( 7020 810 ) N ;
- late3 BUFx2_ASAP7_75t_R + PLACED ( 9180 810 ) N ;
- late4 BUFx2_ASAP7_75t_R + PLACED ( 11340 810 ) N ;
- late5 BUFx2_ASAP7_75t_R + PLACED ( 13500 810 ) N ;
- input_register DFFHQNx1_ASAP7_75t_R + PLACED ( 15660 1350 ) N ;
- core0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
- core1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1890 ) N ;
- core2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1890 ) N ;
- core3 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1890 ) N ;
- core4 DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 1890 ) N ;
- core5 DFFHQNx1_ASAP7_75t_R + PLACED ( 11340 1890 ) N ;
- core6 DFFHQNx1_ASAP7_75t_R + PLACED ( 13500 1890 ) N ;
- core7 DFFHQNx1_ASAP7_75t_R + PLACED ( 15660 1890 ) N ;
- core8 DFFHQNx1_ASAP7_75t_R + PLACED ( 17820 1890 ) N ;
- core9 DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 1890 ) N ;
- output_register DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 21 ;
- clk ( PIN clk ) ( root A ) ;
- clock_root ( root Y ) ( late0 A ) ( core0 CLK ) ( core1 CLK ) ( core2 CLK ) ( core3 CLK ) ( core4 CLK ) ( core5 CLK ) ( core6 CLK ) ( core7 CLK ) ( core8 CLK ) ( core9 CLK ) ( output_register CLK ) ;
- clock_late0 ( late0 Y ) ( late1 A ) ;
- clock_late1 ( late1 Y ) ( late2 A ) ;
- clock_late2 ( late2 Y ) ( late3 A ) ;
- clock_late3 ( late3 Y ) ( late4 A ) ;
- clock_late4 ( late4 Y ) ( late5 A ) ;
- clock_late5 ( late5 Y ) ( input_register CLK ) ;
- data_in ( PIN data_in ) ( input_register D ) ;
- input_q ( input_register QN ) ( core0 D ) ;
- core_q0 ( core0 QN ) ( core1 D ) ;
- core_q1 ( core1 QN ) ( core2 D ) ;
- core_q2 ( core2 QN ) ( core3 D ) ;
- core_q3 ( core3 QN ) ( core4 D ) ;
- core_q4 ( core4 QN ) ( core5 D ) ;
- core_q5 ( core5 QN ) ( core6 D ) ;
- core_q6 ( core6 QN ) ( core7 D ) ;
- core_q7 ( core7 QN ) ( core8 D ) ;
- core_q8 ( core8 QN ) ( core9 D ) ;
- core_q9 ( core9 QN ) ( output_register D ) ;
- data_out ( output_register QN ) ( PIN data_out ) ;
END NETS

END DESIGN
