VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fsi_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1958040 ) ;
ROW ROW_0 CoreSite 0 0 N DO 3125 BY 1 STEP 480 0 ;
ROW ROW_517 CoreSite 0 1954260 FS DO 3125 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
- u_rec3 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 280260 298620 ) FS ;
- u_rec2 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 280260 570780 ) N ;
- u_rec1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 280260 801360 ) FS ;
- u_rec0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 280260 1073520 ) N ;
- u_wb1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 756560 298620 ) FS ;
- u_wb0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 756560 801360 ) FS ;
- u_spec0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 600420 1765260 ) N ;
- u_spec1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 956640 1765260 ) N ;
- halo_intruder sg13g2_inv_1 + PLACED ( 400320 283500 ) N ;
- chain_first sg13g2_sdfrbp_1 + PLACED ( 100320 400680 ) N ;
- chain_second sg13g2_sdfrbp_1 + PLACED ( 120480 400680 ) N ;
- chain_lone sg13g2_sdfrbp_1 + PLACED ( 100320 600900 ) N ;
- u_regs.ctrl_reg sg13g2_sdfrbp_1 + PLACED ( 100320 1304100 ) N ;
- spare_regs_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 1500660 ) N ;
- spare_regs_0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 1216800 1500660 ) N ;
- spare_regs_0_tielo_0 sg13g2_tielo + FIXED ( 1218720 1500660 ) N ;
- spare_regs_0_tiehi_0 sg13g2_tiehi + FIXED ( 1220640 1500660 ) N ;

END COMPONENTS
PINS 42 ;
- adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 400000 ) N ;
- adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 470000 ) N ;
- adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 540000 ) N ;
- adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 610000 ) N ;
- adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 680000 ) N ;
- adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 750000 ) N ;
- adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 820000 ) N ;
- adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 890000 ) N ;
- adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 960000 ) N ;
- adc_data[8] + NET adc_data[8] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1030000 ) N ;
- adc_data[9] + NET adc_data[9] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1100000 ) N ;
- adc_data[10] + NET adc_data[10] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1170000 ) N ;
- adc_data[11] + NET adc_data[11] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1240000 ) N ;
- adc_frame + NET adc_frame + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1310000 ) N ;
- sweep_start + NET sweep_start + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 500 1380000 ) N ;
- east_data[0] + NET east_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 60000 ) N ;
- east_data[1] + NET east_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 100000 ) N ;
- east_data[2] + NET east_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 140000 ) N ;
- east_data[3] + NET east_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 180000 ) N ;
- east_data[4] + NET east_data[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 220000 ) N ;
- east_data[5] + NET east_data[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 260000 ) N ;
- east_data[6] + NET east_data[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 300000 ) N ;
- east_data[7] + NET east_data[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 340000 ) N ;
- east_data[8] + NET east_data[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 380000 ) N ;
- east_data[9] + NET east_data[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 420000 ) N ;
- east_data[10] + NET east_data[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 460000 ) N ;
- east_data[11] + NET east_data[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 500000 ) N ;
- east_data[12] + NET east_data[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 540000 ) N ;
- east_data[13] + NET east_data[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 580000 ) N ;
- east_valid + NET east_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 620000 ) N ;
- east_clk + NET east_clk + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 660000 ) N ;
- spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 260000 1957540 ) N ;
- spi_cs_n + NET spi_cs_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 310000 1957540 ) N ;
- spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 360000 1957540 ) N ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 410000 1957540 ) N ;
- bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 460000 1957540 ) N ;
- bist_fail + NET bist_fail + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 510000 1957540 ) N ;
- spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + FIXED ( 1499500 1500000 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 620000 500 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 700000 500 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 780000 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + FIXED ( 860000 500 ) N ;
END PINS
NETS 7 ;
- adc_data[0] ( PIN adc_data[0] ) ( chain_first SCD ) ;
- chain_net0 ( chain_first Q ) ( chain_second SCD ) ( spare_regs_0_sdfrbpq_1_0 SCD ) ;
- east_data[0] ( PIN east_data[0] ) ( chain_second Q ) ;
- adc_data[1] ( PIN adc_data[1] ) ( chain_lone SCD ) ;
- east_data[1] ( PIN east_data[1] ) ( chain_lone Q ) ;
- spare_low ( spare_regs_0_tielo_0 L_LO ) ( spare_regs_0_nand2_1_0 A ) ( spare_regs_0_nand2_1_0 B )
  ( spare_regs_0_sdfrbpq_1_0 D ) ( spare_regs_0_sdfrbpq_1_0 CLK ) ( spare_regs_0_sdfrbpq_1_0 SCE )
  ( spare_regs_0_sdfrbpq_1_0 RESET_B ) ;
- spare_used ( spare_regs_0_nand2_1_0 Y ) ( u_regs.ctrl_reg D ) ;
END NETS
END DESIGN
