# Bad floorplan for the layout check: square die, preamble buffer unmirrored, ports on the wrong edges, no scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - g_chan\[0\].u_channel.u_pbuf0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100320 1200420 ) N ;
    - g_chan\[0\].u_channel.u_pbuf1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100320 900900 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 1000000 0 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 0 100 )
        + PLACED ( 2000000 500000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 0 1500000 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
