VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 375 BY 1 STEP 480 0 ;
VIAS 2 ;
    - via1_2_2000_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via5_6_2000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 530 420  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 48 ;
    - clkbuf_0_clk_core sg13g2_buf_8 + SOURCE TIMING + PLACED ( 29280 34020 ) N ;
    - clkbuf_1_0__f_clk_core sg13g2_buf_4 + SOURCE TIMING + PLACED ( 19680 22680 ) FS ;
    - clkbuf_1_1__f_clk_core sg13g2_buf_4 + SOURCE TIMING + PLACED ( 38880 45360 ) FS ;
    - u_capture_gate.u_cell sg13g2_slgcp_1 + PLACED ( 43680 49140 ) N ;
    - clkbuf_0__00001_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 48480 52920 ) FS ;
    - sram_clock1 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 82080 26460 ) N ;
    - u_core.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 14880 15120 ) FS ;
    - u_core.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 29280 18900 ) N ;
    - u_core.count\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) FS ;
    - u_core.count\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 58080 18900 ) N ;
    - u_core.count\[4\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 16320 41580 ) N ;
    - u_core.count\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 30720 45360 ) FS ;
    - u_core.count\[6\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 45120 41580 ) N ;
    - u_core.count\[7\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 59520 45360 ) FS ;
    - u_core.count\[8\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 17760 56700 ) N ;
    - u_core.count\[9\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 32160 60480 ) FS ;
    - u_core.count\[10\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 46560 56700 ) N ;
    - u_core.count\[11\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60960 60480 ) FS ;
    - _00000_ sg13g2_nand2_1 + PLACED ( 58080 18900 ) N ;
    - _00001_ sg13g2_inv_1 + PLACED ( 61440 22680 ) FS ;
    - _00002_ sg13g2_xor2_1 + PLACED ( 64800 26460 ) N ;
    - _00003_ sg13g2_a22oi_1 + PLACED ( 68160 30240 ) FS ;
    - _00004_ sg13g2_nor2_1 + PLACED ( 71520 34020 ) N ;
    - _00005_ sg13g2_o21ai_2 + PLACED ( 74880 37800 ) FS ;
    - _00006_ sg13g2_and2_1 + PLACED ( 78240 41580 ) N ;
    - _00007_ sg13g2_inv_2 + PLACED ( 81600 45360 ) FS ;
    - _00008_ sg13g2_buf_1 + PLACED ( 84960 49140 ) N ;
    - _00009_ sg13g2_nand3_1 + PLACED ( 59520 52920 ) FS ;
    - _00010_ sg13g2_nand2_1 + PLACED ( 62880 18900 ) N ;
    - _00011_ sg13g2_inv_1 + PLACED ( 66240 22680 ) FS ;
    - _00012_ sg13g2_xor2_1 + PLACED ( 69600 26460 ) N ;
    - _00013_ sg13g2_a22oi_1 + PLACED ( 72960 30240 ) FS ;
    - _00014_ sg13g2_nor2_1 + PLACED ( 76320 34020 ) N ;
    - _00015_ sg13g2_o21ai_1 + PLACED ( 79680 37800 ) FS ;
    - _00016_ sg13g2_and2_1 + PLACED ( 83040 41580 ) N ;
    - _00017_ sg13g2_inv_2 + PLACED ( 86400 45360 ) FS ;
    - _00018_ sg13g2_buf_1 + PLACED ( 60960 49140 ) N ;
    - _00019_ sg13g2_nand3_1 + PLACED ( 64320 52920 ) FS ;
    - u_core.tie_enable sg13g2_tiehi + PLACED ( 12480 60480 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 53280 30240 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10080 11340 ) N ;
    - FILLER_0_8 sg13g2_fill_4 + SOURCE DIST + PLACED ( 13920 11340 ) N ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10080 15120 ) FS ;
    - FILLER_1_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 11040 15120 ) FS ;
    - FILLER_2_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 10080 18900 ) N ;
    - FILLER_13_40 sg13g2_fill_4 + SOURCE DIST + PLACED ( 29280 60480 ) N ;
    - FILLER_13_44 sg13g2_fill_4 + SOURCE DIST + PLACED ( 31200 60480 ) FS ;
    - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 120000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 30240 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 45360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 189840 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 18900 ) ( 189840 18900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 26460 ) ( 189840 26460 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 34020 ) ( 189840 34020 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 41580 ) ( 189840 41580 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 49140 ) ( 189840 49140 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 56700 ) ( 189840 56700 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 64260 ) ( 189840 64260 )
      NEW Metal5 2000 + SHAPE STRIPE ( 40000 11340 ) ( 40000 68040 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 60000 11120 ) ( 60000 108000 )
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 11340 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 18900 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 26460 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 34020 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 41580 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 49140 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 56700 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 40000 64260 ) via1_2_2000_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 60000 40000 ) via5_6_2000_2000_1_4_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 189840 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 22680 ) ( 189840 22680 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 30240 ) ( 189840 30240 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 37800 ) ( 189840 37800 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 45360 ) ( 189840 45360 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 52920 ) ( 189840 52920 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 60480 ) ( 189840 60480 )
      NEW Metal5 2000 + SHAPE STRIPE ( 100000 11340 ) ( 100000 68040 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 120000 11120 ) ( 120000 108000 )
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 15120 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 22680 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 30240 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 37800 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 45360 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 52920 ) via1_2_2000_440_1_5_410_410
      NEW Metal1 0 + SHAPE FOLLOWPIN ( 100000 60480 ) via1_2_2000_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 120000 40000 ) via5_6_2000_2000_1_4_840_840 ;
END SPECIALNETS
NETS 42 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED Metal2 ( 240 32130 ) ( * 35910 )
      NEW Metal3 ( 240 35910 ) ( 29520 * )
      NEW Metal2 ( 240 35910 ) Via2_YX
      NEW Metal1 ( 240 32130 ) Via1_XY ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_1_0__f_clk_core A ) ( clkbuf_1_1__f_clk_core A ) + USE CLOCK
      + ROUTED Metal2 ( 29520 35910 ) ( * 47250 )
      NEW Metal3 ( 29520 47250 ) ( 39120 * )
      NEW Metal2 ( 29520 47250 ) Via2_YX
      NEW Metal1 ( 29520 35910 ) Via1_XY ;
    - clknet_1_0__leaf_clk_core ( clkbuf_1_0__f_clk_core X ) ( sram_clock1 A ) ( u_core.count\[0\]$_DFF_PN0_ CLK ) ( u_core.count\[1\]$_DFF_PN0_ CLK ) ( u_core.count\[2\]$_DFF_PN0_ CLK ) ( u_core.count\[3\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 19920 24570 ) ( * 20790 )
      NEW Metal3 ( 19920 20790 ) ( 58320 * )
      NEW Metal2 ( 19920 20790 ) Via2_YX
      NEW Metal1 ( 19920 24570 ) Via1_XY ;
    - clknet_1_1__leaf_clk_core ( clkbuf_1_1__f_clk_core X ) ( u_capture_gate.u_cell CLK ) ( u_core.count\[4\]$_DFF_PN0_ CLK ) ( u_core.count\[5\]$_DFF_PN0_ CLK ) ( u_core.count\[6\]$_DFF_PN0_ CLK ) ( u_core.count\[7\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 39120 47250 ) ( * 47250 )
      NEW Metal3 ( 39120 47250 ) ( 59760 * )
      NEW Metal2 ( 39120 47250 ) Via2_YX
      NEW Metal1 ( 39120 47250 ) Via1_XY ;
    - _00001_ ( u_capture_gate.u_cell GCLK ) ( clkbuf_0__00001_ A ) + USE CLOCK
      + ROUTED Metal2 ( 43920 51030 ) ( * 54810 )
      NEW Metal3 ( 43920 54810 ) ( 48720 * )
      NEW Metal2 ( 43920 54810 ) Via2_YX
      NEW Metal1 ( 43920 51030 ) Via1_XY ;
    - clknet_0__00001_ ( clkbuf_0__00001_ X ) ( u_core.count\[8\]$_DFF_PN0_ CLK ) ( u_core.count\[9\]$_DFF_PN0_ CLK ) ( u_core.count\[10\]$_DFF_PN0_ CLK ) ( u_core.count\[11\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 48720 54810 ) ( * 62370 )
      NEW Metal3 ( 48720 62370 ) ( 61200 * )
      NEW Metal2 ( 48720 62370 ) Via2_YX
      NEW Metal1 ( 48720 54810 ) Via1_XY ;
    - sram_clock ( sram_clock1 X ) ( u_sram A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 82320 28350 ) ( * 21890 )
      NEW Metal3 ( 82320 21890 ) ( 120240 * )
      NEW Metal2 ( 82320 21890 ) Via2_YX
      NEW Metal1 ( 82320 28350 ) Via1_XY ;
    - u_core.count\[0\] ( u_core.count\[0\]$_DFF_PN0_ Q ) ( _00000_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 15120 17010 ) ( * 20790 )
      NEW Metal3 ( 15120 20790 ) ( 58320 * )
      NEW Metal2 ( 15120 20790 ) Via2_YX
      NEW Metal1 ( 15120 17010 ) Via1_XY ;
    - u_core.count\[1\] ( u_core.count\[1\]$_DFF_PN0_ Q ) ( _00001_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 29520 20790 ) ( * 24570 )
      NEW Metal3 ( 29520 24570 ) ( 61680 * )
      NEW Metal2 ( 29520 24570 ) Via2_YX
      NEW Metal1 ( 29520 20790 ) Via1_XY ;
    - u_core.count\[2\] ( u_core.count\[2\]$_DFF_PN0_ Q ) ( _00002_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 43920 17010 ) ( * 28350 )
      NEW Metal3 ( 43920 28350 ) ( 65040 * )
      NEW Metal2 ( 43920 28350 ) Via2_YX
      NEW Metal1 ( 43920 17010 ) Via1_XY ;
    - u_core.count\[3\] ( u_core.count\[3\]$_DFF_PN0_ Q ) ( _00003_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 58320 20790 ) ( * 32130 )
      NEW Metal3 ( 58320 32130 ) ( 68400 * )
      NEW Metal2 ( 58320 32130 ) Via2_YX
      NEW Metal1 ( 58320 20790 ) Via1_XY ;
    - u_core.count\[4\] ( u_core.count\[4\]$_DFF_PN0_ Q ) ( _00004_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 16560 43470 ) ( * 35910 )
      NEW Metal3 ( 16560 35910 ) ( 71760 * )
      NEW Metal2 ( 16560 35910 ) Via2_YX
      NEW Metal1 ( 16560 43470 ) Via1_XY ;
    - u_core.count\[5\] ( u_core.count\[5\]$_DFF_PN0_ Q ) ( _00005_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 30960 47250 ) ( * 39690 )
      NEW Metal3 ( 30960 39690 ) ( 75120 * )
      NEW Metal2 ( 30960 39690 ) Via2_YX
      NEW Metal1 ( 30960 47250 ) Via1_XY ;
    - u_core.count\[6\] ( u_core.count\[6\]$_DFF_PN0_ Q ) ( _00006_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 45360 43470 ) ( * 43470 )
      NEW Metal3 ( 45360 43470 ) ( 78480 * )
      NEW Metal2 ( 45360 43470 ) Via2_YX
      NEW Metal1 ( 45360 43470 ) Via1_XY ;
    - u_core.count\[7\] ( u_core.count\[7\]$_DFF_PN0_ Q ) ( _00007_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 59760 47250 ) ( * 47250 )
      NEW Metal3 ( 59760 47250 ) ( 81840 * )
      NEW Metal2 ( 59760 47250 ) Via2_YX
      NEW Metal1 ( 59760 47250 ) Via1_XY ;
    - u_core.count\[8\] ( u_core.count\[8\]$_DFF_PN0_ Q ) ( _00008_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 18000 58590 ) ( * 51030 )
      NEW Metal3 ( 18000 51030 ) ( 85200 * )
      NEW Metal2 ( 18000 51030 ) Via2_YX
      NEW Metal1 ( 18000 58590 ) Via1_XY ;
    - u_core.count\[9\] ( u_core.count\[9\]$_DFF_PN0_ Q ) ( _00009_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 32400 62370 ) ( * 54810 )
      NEW Metal3 ( 32400 54810 ) ( 59760 * )
      NEW Metal2 ( 32400 54810 ) Via2_YX
      NEW Metal1 ( 32400 62370 ) Via1_XY ;
    - u_core.count\[10\] ( u_core.count\[10\]$_DFF_PN0_ Q ) ( _00010_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 46800 58590 ) ( * 20790 )
      NEW Metal3 ( 46800 20790 ) ( 63120 * )
      NEW Metal2 ( 46800 20790 ) Via2_YX
      NEW Metal1 ( 46800 58590 ) Via1_XY ;
    - u_core.count\[11\] ( u_core.count\[11\]$_DFF_PN0_ Q ) ( _00011_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 61200 62370 ) ( * 24570 )
      NEW Metal3 ( 61200 24570 ) ( 66480 * )
      NEW Metal2 ( 61200 24570 ) Via2_YX
      NEW Metal1 ( 61200 62370 ) Via1_XY ;
    - _00112_ ( _00000_ Y ) ( _00012_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 58320 20790 ) ( * 28350 )
      NEW Metal3 ( 58320 28350 ) ( 69840 * )
      NEW Metal2 ( 58320 28350 ) Via2_YX
      NEW Metal1 ( 58320 20790 ) Via1_XY ;
    - _00113_ ( _00001_ Y ) ( _00013_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 61680 24570 ) ( * 32130 )
      NEW Metal3 ( 61680 32130 ) ( 73200 * )
      NEW Metal2 ( 61680 32130 ) Via2_YX
      NEW Metal1 ( 61680 24570 ) Via1_XY ;
    - _00114_ ( _00002_ Y ) ( _00014_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 65040 28350 ) ( * 35910 )
      NEW Metal3 ( 65040 35910 ) ( 76560 * )
      NEW Metal2 ( 65040 35910 ) Via2_YX
      NEW Metal1 ( 65040 28350 ) Via1_XY ;
    - _00115_ ( _00003_ Y ) ( _00015_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 68400 32130 ) ( * 39690 )
      NEW Metal3 ( 68400 39690 ) ( 79920 * )
      NEW Metal2 ( 68400 39690 ) Via2_YX
      NEW Metal1 ( 68400 32130 ) Via1_XY ;
    - _00116_ ( _00004_ Y ) ( _00016_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 71760 35910 ) ( * 43470 )
      NEW Metal3 ( 71760 43470 ) ( 83280 * )
      NEW Metal2 ( 71760 43470 ) Via2_YX
      NEW Metal1 ( 71760 35910 ) Via1_XY ;
    - _00117_ ( _00005_ Y ) ( _00017_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 75120 39690 ) ( * 47250 )
      NEW Metal3 ( 75120 47250 ) ( 86640 * )
      NEW Metal2 ( 75120 47250 ) Via2_YX
      NEW Metal1 ( 75120 39690 ) Via1_XY ;
    - _00118_ ( _00006_ X ) ( _00018_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 78480 43470 ) ( * 51030 )
      NEW Metal3 ( 78480 51030 ) ( 61200 * )
      NEW Metal2 ( 78480 51030 ) Via2_YX
      NEW Metal1 ( 78480 43470 ) Via1_XY ;
    - _00119_ ( _00007_ Y ) ( _00019_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 81840 47250 ) ( * 54810 )
      NEW Metal3 ( 81840 54810 ) ( 64560 * )
      NEW Metal2 ( 81840 54810 ) Via2_YX
      NEW Metal1 ( 81840 47250 ) Via1_XY ;
    - _00200_ ( _00008_ X ) ( u_core.count\[1\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 85200 51030 ) ( * 20790 )
      NEW Metal3 ( 85200 20790 ) ( 29520 * )
      NEW Metal2 ( 85200 20790 ) Via2_YX
      NEW Metal1 ( 85200 51030 ) Via1_XY ;
    - _00201_ ( _00009_ Y ) ( u_core.count\[2\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 59760 54810 ) ( * 17010 )
      NEW Metal3 ( 59760 17010 ) ( 43920 * )
      NEW Metal2 ( 59760 17010 ) Via2_YX
      NEW Metal1 ( 59760 54810 ) Via1_XY ;
    - _00202_ ( _00010_ Y ) ( u_core.count\[3\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 63120 20790 ) ( * 20790 )
      NEW Metal3 ( 63120 20790 ) ( 58320 * )
      NEW Metal2 ( 63120 20790 ) Via2_YX
      NEW Metal1 ( 63120 20790 ) Via1_XY ;
    - _00203_ ( _00011_ Y ) ( u_core.count\[4\]$_DFF_PN0_ D ) ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 66480 24570 ) ( * 32130 )
      NEW Metal3 ( 66480 32130 ) ( 53520 * )
      NEW Metal2 ( 66480 32130 ) Via2_YX
      NEW Metal1 ( 66480 24570 ) Via1_XY ;
    - _00204_ ( _00012_ Y ) ( u_core.count\[5\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 69840 28350 ) ( * 47250 )
      NEW Metal3 ( 69840 47250 ) ( 30960 * )
      NEW Metal2 ( 69840 47250 ) Via2_YX
      NEW Metal1 ( 69840 28350 ) Via1_XY ;
    - _00205_ ( _00013_ Y ) ( u_core.count\[6\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 73200 32130 ) ( * 43470 )
      NEW Metal3 ( 73200 43470 ) ( 45360 * )
      NEW Metal2 ( 73200 43470 ) Via2_YX
      NEW Metal1 ( 73200 32130 ) Via1_XY ;
    - _00206_ ( _00014_ Y ) ( u_core.count\[7\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 76560 35910 ) ( * 47250 )
      NEW Metal3 ( 76560 47250 ) ( 59760 * )
      NEW Metal2 ( 76560 47250 ) Via2_YX
      NEW Metal1 ( 76560 35910 ) Via1_XY ;
    - _00207_ ( _00015_ Y ) ( u_core.count\[8\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 79920 39690 ) ( * 58590 )
      NEW Metal3 ( 79920 58590 ) ( 18000 * )
      NEW Metal2 ( 79920 58590 ) Via2_YX
      NEW Metal1 ( 79920 39690 ) Via1_XY ;
    - _00208_ ( _00016_ X ) ( u_core.count\[9\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 83280 43470 ) ( * 62370 )
      NEW Metal3 ( 83280 62370 ) ( 32400 * )
      NEW Metal2 ( 83280 62370 ) Via2_YX
      NEW Metal1 ( 83280 43470 ) Via1_XY ;
    - _00209_ ( _00017_ Y ) ( u_core.count\[10\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 86640 47250 ) ( * 58590 )
      NEW Metal3 ( 86640 58590 ) ( 46800 * )
      NEW Metal2 ( 86640 58590 ) Via2_YX
      NEW Metal1 ( 86640 47250 ) Via1_XY ;
    - _00210_ ( _00018_ X ) ( u_core.count\[11\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 61200 51030 ) ( * 62370 )
      NEW Metal3 ( 61200 62370 ) ( 61200 * )
      NEW Metal2 ( 61200 62370 ) Via2_YX
      NEW Metal1 ( 61200 51030 ) Via1_XY ;
    - _00211_ ( _00019_ Y ) ( u_core.count\[0\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 64560 54810 ) ( * 17010 )
      NEW Metal3 ( 64560 17010 ) ( 15120 * )
      NEW Metal2 ( 64560 17010 ) Via2_YX
      NEW Metal1 ( 64560 54810 ) Via1_XY ;
    - u_core.enable ( u_core.tie_enable L_HI ) ( u_capture_gate.u_cell GATE ) + USE SIGNAL
      + ROUTED Metal2 ( 12720 62370 ) ( * 51030 )
      NEW Metal3 ( 12720 51030 ) ( 43920 * )
      NEW Metal2 ( 12720 51030 ) Via2_YX
      NEW Metal1 ( 12720 62370 ) Via1_XY ;
    - scan_enable ( PIN scan_enable ) ( u_capture_gate.u_cell SCE ) + USE SIGNAL
      + ROUTED Metal2 ( 240 32130 ) ( * 51030 )
      NEW Metal3 ( 240 51030 ) ( 43920 * )
      NEW Metal2 ( 240 51030 ) Via2_YX
      NEW Metal1 ( 240 32130 ) Via1_XY ;
    - sram_address\[0\] ( _00019_ X ) ( u_sram A_ADDR[0] ) + USE SIGNAL
      + ROUTED Metal2 ( 64560 54810 ) ( * 21890 )
      NEW Metal3 ( 64560 21890 ) ( 120240 * )
      NEW Metal2 ( 64560 21890 ) Via2_YX
      NEW Metal1 ( 64560 54810 ) Via1_XY ;
END NETS
END DESIGN
