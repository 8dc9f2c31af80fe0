VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 20088 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - fast_1 INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - fast_2 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - slow_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
END COMPONENTS
PINS 11 ;
    - hdr_in_valid + NET hdr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 20053 10020 ) N ;
    - hdr_out_valid + NET hdr_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 20053 12020 ) N ;
    - prog_data[0] + NET prog_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 4008 35 ) N ;
    - lmap_valid + NET lmap_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 5016 35 ) N ;
    - qmap_valid + NET qmap_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 6024 35 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 7032 35 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 8040 35 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 9048 35 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 10056 35 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 10044 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5000 -144 ) ( 5000 144 )
        + FIXED ( 10044 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18900 1080 )
      NEW M7 544 + SHAPE STRIPE ( 10044 1080 ) ( 10044 19008 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18900 1350 )
      NEW M6 288 + SHAPE STRIPE ( 1080 15000 ) ( 18900 15000 ) ;
END SPECIALNETS
NETS 3 ;
    - hdr_in_valid ( PIN hdr_in_valid ) ( fast_0 A ) + USE SIGNAL
      + ROUTED M4 ( 20053 10020 ) ( 2300 * ) VIA34
      NEW M3 ( 2300 10020 ) ( * 1200 ) VIA23
      NEW M2 ( 2300 1200 ) ( 2250 * ) VIA12 ;
    - hdr_out_valid ( PIN hdr_out_valid ) ( slow_0 Y ) + USE SIGNAL
      + ROUTED M6 ( 20053 12020 ) ( 3400 * ) VIA67
      NEW M7 ( 3400 12020 ) ( * 1400 ) ;
    - clk ( PIN clk ) ( fast_1 A ) + USE CLOCK
      + ROUTED M5 ( 8040 35 ) ( * 1100 ) VIA45 ;
END NETS
END DESIGN
