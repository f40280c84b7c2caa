VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136080 90720 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 19440 89910 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - spare_0_inv0 INVx1_ASAP7_75t_R + FIXED ( 2160 540 ) N ;
    - spare_0_inv1 INVx1_ASAP7_75t_R + FIXED ( 2322 540 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + FIXED ( 2484 540 ) N ;
    - spare_0_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 2754 540 ) N ;
    - spare_0_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 3078 540 ) N ;
    - spare_0_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 3402 540 ) N ;
    - spare_0_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 3726 540 ) N ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 4050 540 ) N ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 4482 540 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 4914 540 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + FIXED ( 5454 540 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + FIXED ( 6102 540 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 7452 540 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 7614 540 ) N ;
    - spare_1_inv0 INVx1_ASAP7_75t_R + FIXED ( 100000 1080 ) N ;
    - spare_1_inv1 INVx1_ASAP7_75t_R + FIXED ( 100162 1080 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_R + FIXED ( 100324 1080 ) N ;
    - spare_1_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 100594 1080 ) N ;
    - spare_1_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 100918 1080 ) N ;
    - spare_1_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 101242 1080 ) N ;
    - spare_1_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 101566 1080 ) N ;
    - spare_1_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 101890 1080 ) N ;
    - spare_1_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 102322 1080 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 102754 1080 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + FIXED ( 103942 1080 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 105292 1080 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + FIXED ( 105454 1080 ) N ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 106000 540 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 106432 540 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 106864 540 ) N ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 107296 540 ) N ;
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
NETS 5 ;
    - spare_0_tielo ( spare_0_tielo L ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_buf A ) ( spare_0_nand0 A ) ( spare_0_nand0 B ) ( spare_0_nand1 A ) ( spare_0_nand1 B ) ( spare_0_aoi21 A1 ) ( spare_0_aoi21 A2 ) ( spare_0_aoi21 B ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_xor A ) ( spare_0_xor B ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_0_tiehi ( spare_0_tiehi H ) ( spare_0_nor0 A ) ( spare_0_nor0 B ) ( spare_0_nor1 A ) ( spare_0_nor1 B ) ( spare_0_oai21 A1 ) ( spare_0_oai21 A2 ) ( spare_0_oai21 B ) + USE SIGNAL ;
    - spare_1_tielo ( spare_1_tielo L ) ( spare_1_inv0 A ) ( spare_1_inv1 A ) ( spare_1_buf A ) ( spare_1_nand0 A ) ( spare_1_nand0 B ) ( spare_1_nand1 A ) ( spare_1_nand1 B ) ( spare_1_aoi21 A1 ) ( spare_1_aoi21 A2 ) ( spare_1_aoi21 B ) ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 ) ( spare_1_flop D ) + USE SIGNAL ;
    - spare_1_tiehi ( spare_1_tiehi H ) ( spare_1_nor0 A ) ( spare_1_nor0 B ) ( spare_1_nor1 A ) ( spare_1_nor1 B ) ( spare_1_oai21 A1 ) ( spare_1_oai21 A2 ) ( spare_1_oai21 B ) + USE SIGNAL ;
    - eco_term ( spare_1_nand0 Y ) ( inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
