VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_tile_0 hed_tile + FIXED ( 20000 30000 ) N ;
    - u_tile_1 hed_tile + FIXED ( 20000 62000 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
    - _102_ AND2x2_ASAP7_75t_L + PLACED ( 4320 1080 ) FS ;
    - u_dispatch.tile_valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 8640 1080 ) FS ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - spare_0_nand NAND2xp5_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + PLACED ( 6480 1350 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 9720 1080 ) FS ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - PHY_EDGE_ROW_1_Left_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
