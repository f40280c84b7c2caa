VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ormer_vmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410208 217080 ) ;
ROW ROW_0 asap7sc7p5t 37260 540 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_801 asap7sc7p5t 37260 216270 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_access vmu_access + FIXED ( 3000 1080 ) N ;
    - u_bank0 vmu_bank + FIXED ( 86048 125280 ) N ;
    - u_bank1 vmu_bank + FIXED ( 234128 125280 ) N ;
    - u_bank2 vmu_bank + FIXED ( 86048 1080 ) FS ;
    - u_bank3 vmu_bank + FIXED ( 234128 1080 ) FS ;
    - u_reset_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
    - u_reset_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 41350 540 ) N ;
    - u_registers.u_request_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 42700 540 ) N ;
    - u_registers.u_request_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 44050 540 ) N ;
    - u_apb_reset_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 45400 540 ) N ;
    - u_apb_reset_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 46750 540 ) N ;
    - u_apb_port.u_acknowledge_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 48100 540 ) N ;
    - u_apb_port.u_acknowledge_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 49450 540 ) N ;
    - u_apb_port.prdata_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50800 540 ) N ;
END COMPONENTS
PINS 43 ;
    - lane0_req_valid + NET lane0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100000 ) N ;
    - vcmd_valid + NET vcmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 410166 100000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 217038 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 217038 ) N ;
    - apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 217038 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40500 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50500 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41500 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51500 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42500 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52500 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43500 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53500 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54000 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44500 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54500 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55000 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45500 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55500 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46000 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 56000 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46500 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 56500 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47000 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57000 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47500 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57500 42 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48000 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58000 42 ) N ;
END PINS
NETS 75 ;
    - lane0_req_valid ( PIN lane0_req_valid ) + USE SIGNAL ;
    - vcmd_valid ( PIN vcmd_valid ) + USE SIGNAL ;
    - axi_arvalid ( PIN axi_arvalid ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - apb_clk ( PIN apb_clk ) ( u_apb_reset_sync.stage1$_DFF_P_ CLK ) ( u_apb_reset_sync.stage2$_DFF_P_ CLK ) ( u_apb_port.u_acknowledge_sync.stage1$_DFF_P_ CLK ) ( u_apb_port.u_acknowledge_sync.stage2$_DFF_P_ CLK ) ( u_apb_port.prdata_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - apb_rst_n ( PIN apb_rst_n ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_access clk ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) ( u_reset_sync.stage1$_DFF_P_ CLK ) ( u_reset_sync.stage2$_DFF_P_ CLK ) ( u_registers.u_request_sync.stage1$_DFF_P_ CLK ) ( u_registers.u_request_sync.stage2$_DFF_P_ CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reset_sync.stage1$_DFF_P_ SE ) ( u_reset_sync.stage2$_DFF_P_ SE ) ( u_registers.u_request_sync.stage1$_DFF_P_ SE ) ( u_registers.u_request_sync.stage2$_DFF_P_ SE ) ( u_apb_reset_sync.stage1$_DFF_P_ SE ) ( u_apb_reset_sync.stage2$_DFF_P_ SE ) ( u_apb_port.u_acknowledge_sync.stage1$_DFF_P_ SE ) ( u_apb_port.u_acknowledge_sync.stage2$_DFF_P_ SE ) ( u_apb_port.prdata_q$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reset_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_access scan_out[2] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_access scan_in[3] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_access scan_out[5] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_access scan_in[6] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_bank0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_bank0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_registers.u_request_sync.stage2$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_bank0 scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_bank0 scan_out[6] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_bank0 scan_in[7] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_bank1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_bank1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_bank1 scan_out[4] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_bank1 scan_in[5] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_bank1 scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_bank2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_bank2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_bank2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_bank2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_bank2 scan_in[4] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_bank2 scan_out[5] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_bank2 scan_in[6] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_bank2 scan_out[7] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_bank3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_bank3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_bank3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_bank3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_bank3 scan_in[4] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_bank3 scan_out[5] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_bank3 scan_in[6] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_bank3 scan_out[7] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_apb_reset_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_apb_port.prdata_q$_DFF_P_ QN ) + USE SIGNAL ;
    - u_reset_sync.stage1$_DFF_P__q ( u_reset_sync.stage1$_DFF_P_ QN ) ( u_reset_sync.stage2$_DFF_P_ SI ) + USE SIGNAL ;
    - u_reset_sync.stage2$_DFF_P__q ( u_reset_sync.stage2$_DFF_P_ QN ) ( u_access scan_in[0] ) + USE SIGNAL ;
    - u_access_scan_out_0 ( u_access scan_out[0] ) ( u_access scan_in[1] ) + USE SIGNAL ;
    - u_access_scan_out_1 ( u_access scan_out[1] ) ( u_access scan_in[2] ) + USE SIGNAL ;
    - u_access_scan_out_3 ( u_access scan_out[3] ) ( u_access scan_in[4] ) + USE SIGNAL ;
    - u_access_scan_out_4 ( u_access scan_out[4] ) ( u_access scan_in[5] ) + USE SIGNAL ;
    - u_access_scan_out_6 ( u_access scan_out[6] ) ( u_access scan_in[7] ) + USE SIGNAL ;
    - u_access_scan_out_7 ( u_access scan_out[7] ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - u_bank0_scan_out_1 ( u_bank0 scan_out[1] ) ( u_bank0 scan_in[2] ) + USE SIGNAL ;
    - u_bank0_scan_out_2 ( u_bank0 scan_out[2] ) ( u_bank0 scan_in[3] ) + USE SIGNAL ;
    - u_bank0_scan_out_3 ( u_bank0 scan_out[3] ) ( u_registers.u_request_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - u_registers.u_request_sync.stage1$_DFF_P__q ( u_registers.u_request_sync.stage1$_DFF_P_ QN ) ( u_registers.u_request_sync.stage2$_DFF_P_ SI ) + USE SIGNAL ;
    - u_bank0_scan_out_4 ( u_bank0 scan_out[4] ) ( u_bank0 scan_in[5] ) + USE SIGNAL ;
    - u_bank0_scan_out_5 ( u_bank0 scan_out[5] ) ( u_bank0 scan_in[6] ) + USE SIGNAL ;
    - u_bank0_scan_out_7 ( u_bank0 scan_out[7] ) ( u_bank1 scan_in[0] ) + USE SIGNAL ;
    - u_bank1_scan_out_0 ( u_bank1 scan_out[0] ) ( u_bank1 scan_in[1] ) + USE SIGNAL ;
    - u_bank1_scan_out_2 ( u_bank1 scan_out[2] ) ( u_bank1 scan_in[3] ) + USE SIGNAL ;
    - u_bank1_scan_out_3 ( u_bank1 scan_out[3] ) ( u_bank1 scan_in[4] ) + USE SIGNAL ;
    - u_bank1_scan_out_5 ( u_bank1 scan_out[5] ) ( u_bank1 scan_in[6] ) + USE SIGNAL ;
    - u_bank1_scan_out_6 ( u_bank1 scan_out[6] ) ( u_bank1 scan_in[7] ) + USE SIGNAL ;
    - u_bank2_scan_out_0 ( u_bank2 scan_out[0] ) ( u_bank2 scan_in[1] ) + USE SIGNAL ;
    - u_bank2_scan_out_2 ( u_bank2 scan_out[2] ) ( u_bank2 scan_in[3] ) + USE SIGNAL ;
    - u_bank2_scan_out_4 ( u_bank2 scan_out[4] ) ( u_bank2 scan_in[5] ) + USE SIGNAL ;
    - u_bank2_scan_out_6 ( u_bank2 scan_out[6] ) ( u_bank2 scan_in[7] ) + USE SIGNAL ;
    - u_bank3_scan_out_0 ( u_bank3 scan_out[0] ) ( u_bank3 scan_in[1] ) + USE SIGNAL ;
    - u_bank3_scan_out_2 ( u_bank3 scan_out[2] ) ( u_bank3 scan_in[3] ) + USE SIGNAL ;
    - u_bank3_scan_out_4 ( u_bank3 scan_out[4] ) ( u_bank3 scan_in[5] ) + USE SIGNAL ;
    - u_bank3_scan_out_6 ( u_bank3 scan_out[6] ) ( u_bank3 scan_in[7] ) + USE SIGNAL ;
    - u_apb_reset_sync.stage1$_DFF_P__q ( u_apb_reset_sync.stage1$_DFF_P_ QN ) ( u_apb_reset_sync.stage2$_DFF_P_ SI ) + USE SIGNAL ;
    - u_apb_reset_sync.stage2$_DFF_P__q ( u_apb_reset_sync.stage2$_DFF_P_ QN ) ( u_apb_port.u_acknowledge_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - u_apb_port.u_acknowledge_sync.stage1$_DFF_P__q ( u_apb_port.u_acknowledge_sync.stage1$_DFF_P_ QN ) ( u_apb_port.u_acknowledge_sync.stage2$_DFF_P_ SI ) + USE SIGNAL ;
    - u_apb_port.u_acknowledge_sync.stage2$_DFF_P__q ( u_apb_port.u_acknowledge_sync.stage2$_DFF_P_ QN ) ( u_apb_port.prdata_q$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
