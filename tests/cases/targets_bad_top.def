VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_tile_a hed_tile + FIXED ( 20000 30000 ) N ;
    - u_tile_b hed_tile + FIXED ( 20000 70000 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
    - slow_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - hdr_in_valid + NET hdr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 35 60000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 25000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 25000 75000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 60000 25000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 120000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 75000 ) ( 60000 75000 ) ;
END SPECIALNETS
NETS 2 ;
    - hdr_in_valid ( PIN hdr_in_valid ) ( fast_0 A ) + USE SIGNAL
      + ROUTED M4 ( 35 60000 ) ( 2300 * ) VIA45
      NEW M5 ( 2300 60000 ) ( * 1200 ) ;
    - spine ( fast_0 Y ) ( u_tile_b clk ) + USE SIGNAL
      + ROUTED M7 ( 2300 1200 ) ( * 80000 ) VIA78
      NEW M8 ( 2300 80000 ) ( 20100 * ) VIA78 ;
END NETS
END DESIGN
