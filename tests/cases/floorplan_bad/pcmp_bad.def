# Floorplan with planted faults, for the floorplan check's own failing case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740220 1721760 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5913 BY 1 STEP 460 0 ;
ROW ROW_624 unithd 10120 1708160 FS DO 4637 BY 1 STEP 460 0 ;
COMPONENTS 49 ;
    - u_mtau.hist0.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50120 1190820 ) W ;
    - u_mtau.hist1.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 507620 1190820 ) W ;
    - u_mtau.hist2.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 965120 1190820 ) N ;
    - u_mtau.hist3.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1464900 1190820 ) W ;
    - u_mtau.bin_even_lo.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 150420 51800 ) N ;
    - u_mtau.bin_even_hi.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 690200 51800 ) N ;
    - u_mtau.bin_odd_lo.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1569980 51800 ) N ;
    - u_mtau.bin_odd_hi.macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2109760 51800 ) N ;
    - u_core_clock_mux.mux sky130_fd_sc_hd__mux2_4 + PLACED ( 1300000 800000 ) N ;
    - u_adc_a_clock_mux.mux sky130_fd_sc_hd__mux2_4 + PLACED ( 100000 1000000 ) N ;
    - u_core_regs.a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600000 700000 ) N ;
    - u_core_regs.u_sync.stage1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620000 702720 ) FS ;
    - u_fifo_a.c sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 640000 700000 ) N ;
    - u_core_regs.r1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 660000 702720 ) FS ;
    - u_core_regs.r2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 680000 700000 ) N ;
    - u_core_regs.r3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 700000 702720 ) FS ;
    - u_core_regs.r4 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 720000 700000 ) N ;
    - u_core_regs.r5 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 740000 702720 ) FS ;
    - u_core_regs.r6 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 760000 700000 ) N ;
    - u_core_regs.r7 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 780000 702720 ) FS ;
    - u_core_regs.r8 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 800000 700000 ) N ;
    - u_core_regs.r9 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 820000 702720 ) FS ;
    - u_core_regs.r10 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 840000 700000 ) N ;
    - u_core_regs.r11 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 860000 702720 ) FS ;
    - u_core_regs.r12 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 880000 700000 ) N ;
    - u_core_regs.r13 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 900000 702720 ) FS ;
    - u_core_regs.r14 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 920000 700000 ) N ;
    - u_core_regs.r15 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 940000 702720 ) FS ;
    - u_core_regs.plain sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000000 600000 ) N ;
    - u_stray sky130_fd_sc_hd__buf_2 + PLACED ( 2500000 1500000 ) N ;
    - spare_engine_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1000000 650000 ) N ;
    - spare_engine_0_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1002000 650000 ) N ;
    - spare_engine_1_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1020000 650000 ) N ;
    - scan_out_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 1200000 30000 ) N ;
    - scan_out_buffer_1 sky130_fd_sc_hd__buf_2 + PLACED ( 1203000 30000 ) N ;
    - scan_out_buffer_2 sky130_fd_sc_hd__buf_2 + PLACED ( 1206000 30000 ) N ;
    - scan_out_buffer_3 sky130_fd_sc_hd__buf_2 + PLACED ( 1209000 30000 ) N ;
    - scan_out_buffer_4 sky130_fd_sc_hd__buf_2 + PLACED ( 1212000 30000 ) N ;
    - scan_out_buffer_5 sky130_fd_sc_hd__buf_2 + PLACED ( 1215000 30000 ) N ;
    - scan_out_buffer_6 sky130_fd_sc_hd__buf_2 + PLACED ( 1218000 30000 ) N ;
    - scan_out_buffer_7 sky130_fd_sc_hd__buf_2 + PLACED ( 1221000 30000 ) N ;
    - scan_out_buffer_8 sky130_fd_sc_hd__buf_2 + PLACED ( 1224000 30000 ) N ;
    - scan_out_buffer_9 sky130_fd_sc_hd__buf_2 + PLACED ( 1227000 30000 ) N ;
    - scan_out_buffer_10 sky130_fd_sc_hd__buf_2 + PLACED ( 1230000 30000 ) N ;
    - scan_out_buffer_11 sky130_fd_sc_hd__buf_2 + PLACED ( 1233000 30000 ) N ;
    - scan_out_buffer_12 sky130_fd_sc_hd__buf_2 + PLACED ( 1236000 30000 ) N ;
    - scan_out_buffer_13 sky130_fd_sc_hd__buf_2 + PLACED ( 1239000 30000 ) N ;
    - scan_out_buffer_14 sky130_fd_sc_hd__buf_2 + PLACED ( 1242000 30000 ) N ;
    - scan_out_buffer_15 sky130_fd_sc_hd__buf_2 + PLACED ( 1245000 30000 ) N ;
END COMPONENTS
PINS 37 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1182230 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1185450 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1188670 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1191890 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1195110 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1198330 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1201550 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1204770 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1207990 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1211210 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1214430 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1217650 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1220870 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1224090 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1227310 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1230530 0 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1233750 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1236970 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1240190 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1243410 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1246630 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1249850 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1253070 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1256290 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1259510 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1262730 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1265950 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1269170 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1272390 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1275610 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1278830 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1282050 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1285270 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1288490 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 1291710 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 0 ) ( 150 800 )
        + FIXED ( 2110190 1721760 ) S ;
    - adc_a_clk + NET adc_a_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 0 ) ( 150 800 )
        + FIXED ( 2740220 900340 ) W ;
END PINS
BLOCKAGES 4 ;
    - LAYER met1 RECT ( 2143140 1123360 ) ( 2740220 1721760 ) ;
    - LAYER met2 RECT ( 2143140 1123360 ) ( 2740220 1721760 ) ;
    - LAYER met4 RECT ( 2143140 1123360 ) ( 2740220 1721760 ) ;
    - PLACEMENT RECT ( 2143140 1123360 ) ( 2740220 1721760 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met3 1600 + SHAPE STRIPE ( 0 501650 ) ( 2740220 501650 )
      NEW met5 1600 + SHAPE STRIPE ( 0 528850 ) ( 2740220 528850 )
      NEW met4 1600 + SHAPE STRIPE ( 30820 0 ) ( 30820 1118160 ) ;
    - VSS ( * VGND ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 525450 ) ( 2740220 525450 )
      NEW met4 1600 + SHAPE STRIPE ( 44620 0 ) ( 44620 1118160 ) ;
END SPECIALNETS
NETS 59 ;
    - core_clk ( PIN core_clk ) ( u_core_clock_mux.mux A0 ) + USE SIGNAL ;
    - adc_a_clk ( PIN adc_a_clk ) ( u_adc_a_clock_mux.mux A0 ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( u_core_clock_mux.mux A1 ) ( u_adc_a_clock_mux.mux A1 ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_core_clock_mux.mux S ) ( u_adc_a_clock_mux.mux S ) + USE SIGNAL ;
    - core_gclk ( u_core_clock_mux.mux X ) ( u_core_regs.a CLK ) ( u_core_regs.u_sync.stage1 CLK ) ( u_core_regs.r1 CLK ) ( u_core_regs.r2 CLK ) ( u_core_regs.r3 CLK ) ( u_core_regs.r4 CLK ) ( u_core_regs.r5 CLK ) ( u_core_regs.r6 CLK ) ( u_core_regs.r7 CLK ) ( u_core_regs.r8 CLK ) ( u_core_regs.r9 CLK ) ( u_core_regs.r10 CLK ) ( u_core_regs.r11 CLK ) ( u_core_regs.r12 CLK ) ( u_core_regs.r13 CLK ) ( u_core_regs.r14 CLK ) ( u_core_regs.r15 CLK ) ( u_core_regs.plain CLK ) ( spare_engine_1_sdfrtp_0 CLK ) + USE SIGNAL ;
    - adc_a_gclk ( u_adc_a_clock_mux.mux X ) ( u_fifo_a.c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_regs.a SCE ) ( u_core_regs.u_sync.stage1 SCE ) ( u_fifo_a.c SCE ) ( u_core_regs.r1 SCE ) ( u_core_regs.r2 SCE ) ( u_core_regs.r3 SCE ) ( u_core_regs.r4 SCE ) ( u_core_regs.r5 SCE ) ( u_core_regs.r6 SCE ) ( u_core_regs.r7 SCE ) ( u_core_regs.r8 SCE ) ( u_core_regs.r9 SCE ) ( u_core_regs.r10 SCE ) ( u_core_regs.r11 SCE ) ( u_core_regs.r12 SCE ) ( u_core_regs.r13 SCE ) ( u_core_regs.r14 SCE ) ( u_core_regs.r15 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_regs.a SCD ) + USE SIGNAL ;
    - chain_0_1 ( u_core_regs.a Q ) ( u_core_regs.u_sync.stage1 SCD ) + USE SIGNAL ;
    - chain_0_2 ( u_core_regs.u_sync.stage1 Q ) ( u_fifo_a.c SCD ) + USE SIGNAL ;
    - chain_0_3 ( u_fifo_a.c Q ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core_regs.r1 SCD ) + USE SIGNAL ;
    - chain_1_1 ( u_core_regs.r1 Q ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core_regs.r2 SCD ) + USE SIGNAL ;
    - chain_2_1 ( u_core_regs.r2 Q ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core_regs.r3 SCD ) + USE SIGNAL ;
    - chain_3_1 ( u_core_regs.r3 Q ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core_regs.r4 SCD ) + USE SIGNAL ;
    - chain_4_1 ( u_core_regs.r4 Q ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core_regs.r5 SCD ) + USE SIGNAL ;
    - chain_5_1 ( u_core_regs.r5 Q ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core_regs.r6 SCD ) + USE SIGNAL ;
    - chain_6_1 ( u_core_regs.r6 Q ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 X ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core_regs.r7 SCD ) + USE SIGNAL ;
    - chain_7_1 ( u_core_regs.r7 Q ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 X ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_core_regs.r8 SCD ) + USE SIGNAL ;
    - chain_8_1 ( u_core_regs.r8 Q ) ( scan_out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out_buffer_8 X ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_core_regs.r9 SCD ) + USE SIGNAL ;
    - chain_9_1 ( u_core_regs.r9 Q ) ( scan_out_buffer_9 A ) + USE SIGNAL ;
    - scan_out[9] ( scan_out_buffer_9 X ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_core_regs.r10 SCD ) + USE SIGNAL ;
    - chain_10_1 ( u_core_regs.r10 Q ) ( scan_out_buffer_10 A ) + USE SIGNAL ;
    - scan_out[10] ( scan_out_buffer_10 X ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_core_regs.r11 SCD ) + USE SIGNAL ;
    - chain_11_1 ( u_core_regs.r11 Q ) ( scan_out_buffer_11 A ) + USE SIGNAL ;
    - scan_out[11] ( scan_out_buffer_11 X ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_core_regs.r12 SCD ) + USE SIGNAL ;
    - chain_12_1 ( u_core_regs.r12 Q ) ( scan_out_buffer_12 A ) + USE SIGNAL ;
    - scan_out[12] ( scan_out_buffer_12 X ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_core_regs.r13 SCD ) + USE SIGNAL ;
    - chain_13_1 ( u_core_regs.r13 Q ) ( scan_out_buffer_13 A ) + USE SIGNAL ;
    - scan_out[13] ( scan_out_buffer_13 X ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_core_regs.r14 SCD ) + USE SIGNAL ;
    - chain_14_1 ( u_core_regs.r14 Q ) ( scan_out_buffer_14 A ) + USE SIGNAL ;
    - scan_out[14] ( scan_out_buffer_14 X ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_core_regs.r15 SCD ) + USE SIGNAL ;
    - chain_15_1 ( u_core_regs.r15 Q ) ( scan_out_buffer_15 A ) + USE SIGNAL ;
    - scan_out[15] ( scan_out_buffer_15 X ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - spare_engine_0_low ( spare_engine_0_tie LO ) ( spare_engine_0_sdfrtp_0 D ) ( spare_engine_0_sdfrtp_0 SCD ) ( spare_engine_0_sdfrtp_0 SCE ) ( spare_engine_0_sdfrtp_0 CLK ) ( spare_engine_0_sdfrtp_0 RESET_B ) ( spare_engine_1_sdfrtp_0 D ) ( spare_engine_1_sdfrtp_0 SCD ) ( spare_engine_1_sdfrtp_0 SCE ) ( spare_engine_1_sdfrtp_0 RESET_B ) + USE SIGNAL ;
    - spare_engine_1_used ( spare_engine_1_sdfrtp_0 Q ) ( u_stray A ) + USE SIGNAL ;
END NETS
END DESIGN
