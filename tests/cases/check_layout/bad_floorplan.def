# Bad floorplan for the layout check: square die, preamble buffer unmirrored near the west edge, ports on the wrong
# edges and in the wrong band, channel 1's second strip in channel 0's band with its narrow channel open, a non-scan
# flop in a halo, a hard blockage at the east edge, a wire on TopMetal2, no scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - g_chan\[0\].u_channel.u_pbuf0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100320 1200420 ) N ;
    - g_chan\[0\].u_channel.u_pbuf1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100320 900900 ) N ;
    - g_chan\[1\].u_channel.u_fftbuf.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1000320 1500000 ) FS ;
    - g_chan\[1\].u_channel.u_chest.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000320 1584360 ) N ;
    - spare_q sg13g2_dfrbpq_1 + PLACED ( 500160 1020600 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 1000000 0 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 0 100 )
        + PLACED ( 2000000 500000 ) N ;
    - adc_valid[0] + NET adc_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 0 1800000 ) N ;
    - adc_valid[1] + NET adc_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 500 100 )
        + PLACED ( 0 1500000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 0 1500000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1950000 100000 ) ( 1990000 200000 ) ;
END BLOCKAGES
NETS 5 ;
    - clk_core ( PIN clk_core ) ( spare_q CLK ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) + USE SIGNAL ;
    - adc_valid[0] ( PIN adc_valid[0] ) + USE SIGNAL ;
    - adc_valid[1] ( PIN adc_valid[1] ) ( spare_q D ) + USE SIGNAL
      + ROUTED TopMetal2 ( 0 1500000 ) ( 500000 * )
      NEW TopMetal2 ( 500000 1500000 ) ( * 1021000 ) ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
