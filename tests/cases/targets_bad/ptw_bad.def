VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 48330 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_core.u_lookup.u_upper_tag_ram_0.g_macro.u_macro fakeram7_256x32 + FIXED ( 60000 4000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - clock_root_core BUFx2_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - clock_root_ctrl BUFx2_ASAP7_75t_L + PLACED ( 10044 1350 ) FS ;
    - clock_macro_0 BUFx2_ASAP7_75t_SL + PLACED ( 20034 1080 ) N ;
    - clock_macro_1 BUFx2_ASAP7_75t_SL + PLACED ( 30024 1080 ) N ;
    - clock_macro_2 BUFx2_ASAP7_75t_SL + PLACED ( 40014 1080 ) N ;
    - e0_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 12042 1080 ) N ;
    - e0_ready DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - ctrl_state DFFHQNx1_ASAP7_75t_L + PLACED ( 12042 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( 0 -12 ) ( 192 12 )
        + PLACED ( 0 25000 ) N ;
    - clk_ctrl + NET clk_ctrl + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( 0 -12 ) ( 192 12 )
        + PLACED ( 0 26008 ) N ;
    - miss_valid + NET miss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 192 )
        + PLACED ( 5000 0 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 50016 0 ) N ;
    - miss_ready + NET miss_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 192 )
        + PLACED ( 60032 0 ) N ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( clock_root_core A ) ( clock_macro_0 A ) + USE CLOCK ;
    - clk_core_root ( clock_root_core Y ) ( e0_valid CLK ) ( e0_ready CLK ) + USE CLOCK ;
    - clk_macro_1 ( clock_macro_0 Y ) ( clock_macro_1 A ) + USE CLOCK ;
    - clk_macro_2 ( clock_macro_1 Y ) ( clock_macro_2 A ) + USE CLOCK ;
    - clk_macro ( clock_macro_2 Y ) ( u_core.u_lookup.u_upper_tag_ram_0.g_macro.u_macro clk ) + USE CLOCK ;
    - clk_ctrl ( PIN clk_ctrl ) ( clock_root_ctrl A ) + USE CLOCK ;
    - clk_ctrl_root ( clock_root_ctrl Y ) ( ctrl_state CLK ) + USE CLOCK ;
    - miss_valid ( PIN miss_valid ) ( e0_valid D )
      + ROUTED M8 ( 5000 400 ) ( 12000 400 ) ;
    - rsp_valid ( PIN rsp_valid ) ( e0_ready D )
      + ROUTED M2 ( 50016 400 ) ( 14000 400 ) ;
    - miss_ready ( PIN miss_ready ) ( e0_valid QN ) ;
END NETS
END DESIGN
