VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136080 90720 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 19440 89910 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - u_data0.u_macro fakeram_256x128 + FIXED ( 540 6168 ) S ;
    - u_data1.u_macro fakeram_256x128 + FIXED ( 118800 6168 ) FS ;
    - g_tag\[0\].u_tag.u_macro fakeram7_64x21 + FIXED ( 57132 8648 ) S ;
    - g_tag\[1\].u_tag.u_macro fakeram7_64x21 + FIXED ( 73440 8648 ) FS ;
    - g_tag\[2\].u_tag.u_macro fakeram7_64x21 + FIXED ( 57132 21992 ) S ;
    - g_tag\[3\].u_tag.u_macro fakeram7_64x21 + FIXED ( 73440 21992 ) FS ;
    - chain0_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
    - chain0_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 34320 540 ) N ;
    - chain1_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 38640 540 ) N ;
    - chain1_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 42960 540 ) N ;
    - chain2_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 47280 540 ) N ;
    - chain2_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 51600 540 ) N ;
    - chain3_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 55920 540 ) N ;
    - chain3_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 60240 540 ) N ;
    - chain4_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 64560 540 ) N ;
    - chain4_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 68880 540 ) N ;
    - chain5_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 73200 540 ) N ;
    - chain5_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 77520 540 ) N ;
    - chain6_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 81840 540 ) N ;
    - chain6_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 86160 540 ) N ;
    - chain7_a_reg SDFHx1_ASAP7_75t_R + PLACED ( 90480 540 ) N ;
    - chain7_b_reg SDFHx1_ASAP7_75t_R + PLACED ( 94800 540 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 100000 540 ) N ;
    - inv_1 INVx1_ASAP7_75t_SL + PLACED ( 100432 540 ) N ;
    - inv_2 INVx1_ASAP7_75t_SL + PLACED ( 100864 540 ) N ;
    - inv_3 INVx1_ASAP7_75t_SL + PLACED ( 101296 540 ) N ;
    - inv_4 INVx1_ASAP7_75t_SL + PLACED ( 101728 540 ) N ;
    - inv_5 INVx1_ASAP7_75t_SL + PLACED ( 102160 540 ) N ;
    - inv_6 INVx1_ASAP7_75t_SL + PLACED ( 102592 540 ) N ;
    - inv_7 INVx1_ASAP7_75t_SL + PLACED ( 103024 540 ) N ;
    - inv_8 INVx1_ASAP7_75t_SL + PLACED ( 103456 540 ) N ;
    - inv_9 INVx1_ASAP7_75t_SL + PLACED ( 103888 540 ) N ;
    - inv_10 INVx1_ASAP7_75t_SL + PLACED ( 104320 540 ) N ;
    - inv_11 INVx1_ASAP7_75t_SL + PLACED ( 104752 540 ) N ;
END COMPONENTS
PINS 23 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68508 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68700 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68900 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50940 42 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - ar_valid + NET ar_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80000 42 ) N ;
    - aw_valid + NET aw_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66600 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 69200 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66800 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 69400 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 69600 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67200 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 69800 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67400 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67600 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70200 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67800 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70400 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70600 42 ) N ;
END PINS
NETS 31 ;
    - clk ( PIN clk ) ( chain0_a_reg CLK ) ( chain0_b_reg CLK ) ( chain1_a_reg CLK ) ( chain1_b_reg CLK ) ( chain2_a_reg CLK ) ( chain2_b_reg CLK ) ( chain3_a_reg CLK ) ( chain3_b_reg CLK ) ( chain4_a_reg CLK ) ( chain4_b_reg CLK ) ( chain5_a_reg CLK ) ( chain5_b_reg CLK ) ( chain6_a_reg CLK ) ( chain6_b_reg CLK ) ( chain7_a_reg CLK ) ( chain7_b_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_a_reg SE ) ( chain0_b_reg SE ) ( chain1_a_reg SE ) ( chain1_b_reg SE ) ( chain2_a_reg SE ) ( chain2_b_reg SE ) ( chain3_a_reg SE ) ( chain3_b_reg SE ) ( chain4_a_reg SE ) ( chain4_b_reg SE ) ( chain5_a_reg SE ) ( chain5_b_reg SE ) ( chain6_a_reg SE ) ( chain6_b_reg SE ) ( chain7_a_reg SE ) ( chain7_b_reg SE ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) + USE SIGNAL ;
    - ar_valid ( PIN ar_valid ) + USE SIGNAL ;
    - aw_valid ( PIN aw_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_b_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_b_reg QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a_reg SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_b_reg QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_b_reg QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_a_reg SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_b_reg QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_a_reg SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_b_reg QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_a_reg SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_b_reg QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_a_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_b_reg QN ) + USE SIGNAL ;
    - chain0_a_reg_q ( chain0_a_reg QN ) ( chain0_b_reg SI ) + USE SIGNAL ;
    - chain1_a_reg_q ( chain1_a_reg QN ) ( chain1_b_reg SI ) + USE SIGNAL ;
    - chain2_a_reg_q ( chain2_a_reg QN ) ( chain2_b_reg SI ) + USE SIGNAL ;
    - chain3_a_reg_q ( chain3_a_reg QN ) ( chain3_b_reg SI ) + USE SIGNAL ;
    - chain4_a_reg_q ( chain4_a_reg QN ) ( chain4_b_reg SI ) + USE SIGNAL ;
    - chain5_a_reg_q ( chain5_a_reg QN ) ( chain5_b_reg SI ) + USE SIGNAL ;
    - chain6_a_reg_q ( chain6_a_reg QN ) ( chain6_b_reg SI ) + USE SIGNAL ;
    - chain7_a_reg_q ( chain7_a_reg QN ) ( chain7_b_reg SI ) + USE SIGNAL ;
END NETS
END DESIGN
