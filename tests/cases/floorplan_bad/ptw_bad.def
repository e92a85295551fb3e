VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122160 42160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_upper_tag_ram_0.g_macro.u_macro fakeram7_256x32 + FIXED ( 10000 1080 ) E ;
    - u_upper_data_ram_0.g_macro.u_macro fakeram_256x64 + FIXED ( 60000 1080 ) N ;
    - e0_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - chain0_first SDFHx1_ASAP7_75t_L + PLACED ( 32000 1080 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_L + PLACED ( 34000 1080 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_L + PLACED ( 36000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - miss_valid + NET miss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 122064 20000 ) N ;
    - miss_ready + NET miss_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 192 )
        + PLACED ( 5000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M8 ( 0 -20 ) ( 256 20 )
        + PLACED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 40000 42064 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 40480 42064 ) N ;
END PINS
NETS 6 ;
    - miss_valid ( PIN miss_valid ) ( e0_valid D ) ;
    - miss_ready ( PIN miss_ready ) ( e0_valid QN ) ;
    - clk_core ( PIN clk_core ) ( e0_valid CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) ;
    - chain0_link ( chain0_first QN ) ( chain0_second SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) ;
END NETS
END DESIGN
